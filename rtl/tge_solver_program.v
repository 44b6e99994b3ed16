// ------------------------------------------------------------------------------
// tge_solver_program.v   Solver program table
// ------------------------------------------------------------------------------

module tge_solver_program (
    input  wire        clk,
    input  wire [7:0]  address,
    output reg  [53:0] row
);

    // ------------------------------------------------------------------------------
    // Row fields, least significant first
    // ------------------------------------------------------------------------------

    // Float unit issue: valid 1, mode 2 (multiply, subtract, add), lane 1,
    // operand a 5, operand b 6, destination 6.
    // C port read: use 2 (float unit, reciprocal, finish), source 6, lane 1,
    // reciprocal destination 4, finish step 3.
    // Converter: valid 1, source 5, scale 2, clear 1, final 1, target 7.
    // Rows not listed are empty. The rows are generated, with the schedule,
    // by model/gen_solver_program.py and pasted here unchanged.
    reg [53:0] entry;

    always @* begin
        case (address)
            8'd0  : entry = 54'h00602000000000;
            8'd1  : entry = 54'h00602000000000;
            8'd2  : entry = 54'h00606000000000;
            8'd3  : entry = 54'h00e06000000000;
            8'd4  : entry = 54'h00206000000000;
            8'd5  : entry = 54'h00206000000000;
            8'd6  : entry = 54'h0148a000400000;
            8'd7  : entry = 54'h01c8a060400000;
            8'd8  : entry = 54'h0260e000000000;
            8'd9  : entry = 54'h02e0e000000000;
            8'd10 : entry = 54'h03612000000000;
            8'd11 : entry = 54'h03e12000000000;
            8'd12 : entry = 54'h0161e000000101;
            8'd13 : entry = 54'h01e1e000008319;
            8'd14 : entry = 54'h00212000010901;
            8'd15 : entry = 54'h00212000040003;
            8'd16 : entry = 54'h04c9600004021b;
            8'd17 : entry = 54'h05496001218b19;
            8'd18 : entry = 54'h04616021a58023;
            8'd19 : entry = 54'h06616000068803;
            8'd20 : entry = 54'h07622003220d01;
            8'd21 : entry = 54'h01622003228f19;
            8'd22 : entry = 54'h0029608441823b;
            8'd23 : entry = 54'h002960e4458a1b;
            8'd24 : entry = 54'h01d1a023a78823;
            8'd25 : entry = 54'h0851a023a88a3b;
            8'd26 : entry = 54'h00222001290043;
            8'd27 : entry = 54'h00222021aa025b;
            8'd28 : entry = 54'h09ca6004a31721;
            8'd29 : entry = 54'h07ca6025238739;
            8'd30 : entry = 54'h08e26000041101;
            8'd31 : entry = 54'h0ae26000049919;
            8'd32 : entry = 54'h002a6000049a63;
            8'd33 : entry = 54'h002a60000b967b;
            8'd34 : entry = 54'h0b52a007a50843;
            8'd35 : entry = 54'h0952a028ac0a5b;
            8'd36 : entry = 54'h0a632007248c03;
            8'd37 : entry = 54'h0ce320212b8083;
            8'd38 : entry = 54'h00226004a70e1b;
            8'd39 : entry = 54'h00226001a1029b;
            8'd40 : entry = 54'h001aa025252521;
            8'd41 : entry = 54'h001aa02825a939;
            8'd42 : entry = 54'h055ae104c78c23;
            8'd43 : entry = 54'h09dae16bcd0e3b;
            8'd44 : entry = 54'h0c6360072d8c43;
            8'd45 : entry = 54'h0e6360212b9aa3;
            8'd46 : entry = 54'h0ee3a009a78e5b;
            8'd47 : entry = 54'h0f63a0052f96bb;
            8'd48 : entry = 54'h0163e027ad0883;
            8'd49 : entry = 54'h1063e02c310a9b;
            8'd50 : entry = 54'h10e42008a19263;
            8'd51 : entry = 54'h11e4202aa62f21;
            8'd52 : entry = 54'h23646007a81c7b;
            8'd53 : entry = 54'h23e46000068539;
            8'd54 : entry = 54'h2464a02d279003;
            8'd55 : entry = 54'h24e4a0000d12a3;
            8'd56 : entry = 54'h00000001ad981b;
            8'd57 : entry = 54'h0000000dab9cbb;
            8'd58 : entry = 54'h00000028288c83;
            8'd59 : entry = 54'h00000027af9ac3;
            8'd60 : entry = 54'h0000000b2a8e9b;
            8'd61 : entry = 54'h0000000d3116db;
            8'd62 : entry = 54'h000000292b1023;
            8'd63 : entry = 54'h00000031272f41;
            8'd64 : entry = 54'h00000008a9183b;
            8'd65 : entry = 54'h0000000007bf59;
            8'd66 : entry = 54'h0000002aab9043;
            8'd67 : entry = 54'h0000000005185b;
            8'd68 : entry = 54'h0000000b2886e3;
            8'd69 : entry = 54'h000000292c20fb;
            8'd70 : entry = 54'h0000000d29a803;
            8'd71 : entry = 54'h0000002baa9083;
            8'd72 : entry = 54'h0000000c2b12c3;
            8'd73 : entry = 54'h0000000529321b;
            8'd74 : entry = 54'h00000008ad189b;
            8'd75 : entry = 54'h0000002e289cdb;
            8'd76 : entry = 54'h00000029ae1e63;
            8'd77 : entry = 54'h0000002aac367b;
            8'd78 : entry = 54'h0000000b2ba823;
            8'd79 : entry = 54'h00000029203f41;
            8'd80 : entry = 54'h0000000ea1323b;
            8'd81 : entry = 54'h00000288c0c559;
            8'd82 : entry = 54'h0000002f251ea3;
            8'd83 : entry = 54'h000002ec4ab6bb;
            8'd84 : entry = 54'h0000000bab2843;
            8'd85 : entry = 54'h0000002528b25b;
            8'd86 : entry = 54'h000000012d1ec3;
            8'd87 : entry = 54'h000000302e8603;
            8'd88 : entry = 54'h0000000aabb6db;
            8'd89 : entry = 54'h0000000b21201b;
            8'd90 : entry = 54'h0000002d252883;
            8'd91 : entry = 54'h00000028aab29b;
            8'd92 : entry = 54'h00000010ab2663;
            8'd93 : entry = 54'h00000031a8a47b;
            8'd94 : entry = 54'h0000000bad38e3;
            8'd95 : entry = 54'h000000212bb0fb;
            8'd96 : entry = 54'h000000052526a3;
            8'd97 : entry = 54'h0000002aa124bb;
            8'd98 : entry = 54'h0000000b2ab803;
            8'd99 : entry = 54'h00000028aeb01b;
            8'd100: entry = 54'h0000000d2526c3;
            8'd101: entry = 54'h0000002ba124db;
            8'd102: entry = 54'h00000005213ba1;
            8'd103: entry = 54'h0000002aa185b9;
            8'd104: entry = 54'h00000000052ce3;
            8'd105: entry = 54'h000000000122fb;
            8'd106: entry = 54'h000000052ab423;
            8'd107: entry = 54'h000000212aae3b;
            8'd108: entry = 54'h0000000aaaac03;
            8'd109: entry = 54'h0000002eaaa21b;
            8'd110: entry = 54'h00000005200000;
            8'd111: entry = 54'h00000021200000;
            8'd113: entry = 54'h0000030aca9423;
            8'd114: entry = 54'h0000036aca843b;
            8'd115: entry = 54'h0000000aa00000;
            8'd116: entry = 54'h0000002aa00000;
            8'd120: entry = 54'h00000000002bc1;
            8'd121: entry = 54'h0000000000abd9;
            8'd123: entry = 54'h00000000013403;
            8'd124: entry = 54'h00000000012e1b;
            8'd125: entry = 54'h00000005200000;
            8'd126: entry = 54'h00000021200000;
            8'd130: entry = 54'h000000000105a1;
            8'd131: entry = 54'h000000000185b9;
            8'd133: entry = 54'h00000000010623;
            8'd134: entry = 54'h0000000001203b;
            8'd135: entry = 54'h0000000b224e21;
            8'd136: entry = 54'h00000028a2ce39;
            8'd137: entry = 54'h00000000015003;
            8'd138: entry = 54'h0000000001b803;
            8'd139: entry = 54'h0000001421b01b;
            8'd140: entry = 54'h0000000121d01b;
            8'd141: entry = 54'h00000021200000;
            8'd142: entry = 54'h00000034a00000;
            8'd145: entry = 54'h00000000020741;
            8'd146: entry = 54'h00000000028759;
            8'd148: entry = 54'h00000000049a43;
            8'd149: entry = 54'h0000000004965b;
            8'd150: entry = 54'h00000009a34841;
            8'd151: entry = 54'h0000002923c859;
            8'd152: entry = 54'h0000000004ca25;
            8'd153: entry = 54'h00000000049223;
            8'd154: entry = 54'h00000015249c3b;
            8'd155: entry = 54'h00000004a4ca3d;
            8'd156: entry = 54'h00000024a00000;
            8'd157: entry = 54'h00000035a4cc05;
            8'd158: entry = 54'h00000000051e03;
            8'd159: entry = 54'h00000004a5361b;
            8'd160: entry = 54'h00000004a54c1d;
            8'd161: entry = 54'h00000024a00000;
            8'd162: entry = 54'h00000024a00000;
            8'd165: entry = 54'h00000000031521;
            8'd166: entry = 54'h00000000039539;
            8'd168: entry = 54'h00000000000063;
            8'd169: entry = 54'h0000000000027b;
            8'd170: entry = 54'h0000000a205463;
            8'd171: entry = 54'h0000002ca0547b;
            8'd172: entry = 54'h0000001fa00000;
            8'd173: entry = 54'h0000003fa08843;
            8'd174: entry = 54'h00000000000a5b;
            8'd175: entry = 54'h00000000200000;
            8'd176: entry = 54'h00000020200000;
            8'd177: entry = 54'h00000000010161;
            8'd178: entry = 54'h00000000000c23;
            8'd179: entry = 54'h00000000000e3b;
            8'd180: entry = 54'h00000000a18179;
            8'd181: entry = 54'h00000020200000;
            8'd183: entry = 54'h00000000001003;
            8'd184: entry = 54'h0000000000181b;
            8'd185: entry = 54'h00000000200000;
            8'd186: entry = 54'h00000020200000;
            8'd190: entry = 54'h00000000020101;
            8'd191: entry = 54'h00000000028119;
            8'd192: entry = 54'h00000000005265;
            8'd193: entry = 54'h0000000000d27d;
            8'd194: entry = 54'h00000014200000;
            8'd195: entry = 54'h00000034a00000;
            8'd199: entry = 54'h00000000020161;
            8'd200: entry = 54'h00000000028181;
            8'd201: entry = 54'h00000000030379;
            8'd202: entry = 54'h00000000038399;
            8'd203: entry = 54'h00000004e00000;
            8'd204: entry = 54'h00000404e00000;
            8'd205: entry = 54'h00000801600000;
            8'd206: entry = 54'h00000c12600000;
            8'd207: entry = 54'h00001000600000;
            8'd208: entry = 54'h00001414600000;
            8'd209: entry = 54'h00001814e00000;
            8'd210: entry = 54'h00001c13600000;
            8'd211: entry = 54'h00000025600000;
            8'd212: entry = 54'h00000425600000;
            8'd213: entry = 54'h00000821e00000;
            8'd214: entry = 54'h00000c32e00000;
            8'd215: entry = 54'h00001020e00000;
            8'd216: entry = 54'h00001435600000;
            8'd217: entry = 54'h00001835e00000;
            8'd218: entry = 54'h00001c33e00000;
            default: entry = 54'd0;
        endcase
    end

    always @(posedge clk) begin
        row <= entry;
    end

endmodule
