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
    // Rows not listed are empty.
    reg [53:0] entry;

    always @* begin
        case (address)
            8'd0  : entry = 54'h00602000000000;
            8'd1  : entry = 54'h00602000000000;
            8'd2  : entry = 54'h00606000000000;
            8'd3  : entry = 54'h00e06000000000;
            8'd4  : entry = 54'h0160e000000000;
            8'd5  : entry = 54'h01e0e000000000;
            8'd6  : entry = 54'h00206000400000;
            8'd7  : entry = 54'h00206060400000;
            8'd8  : entry = 54'h0248a000000000;
            8'd9  : entry = 54'h02c8a000000000;
            8'd10 : entry = 54'h03612000000000;
            8'd11 : entry = 54'h02612000000101;
            8'd12 : entry = 54'h02e16000008319;
            8'd13 : entry = 54'h03e16000010501;
            8'd14 : entry = 54'h00212000040003;
            8'd15 : entry = 54'h0021200004021b;
            8'd16 : entry = 54'h04496002218719;
            8'd17 : entry = 54'h05496022a48023;
            8'd18 : entry = 54'h05e1e000020d01;
            8'd19 : entry = 54'h0661e003228919;
            8'd20 : entry = 54'h0029608445823b;
            8'd21 : entry = 54'h002960e4468403;
            8'd22 : entry = 54'h04d1a02226061b;
            8'd23 : entry = 54'h0751a003258423;
            8'd24 : entry = 54'h07e22022280043;
            8'd25 : entry = 54'h09622005a8863b;
            8'd26 : entry = 54'h09e260042a025b;
            8'd27 : entry = 54'h0ae26026231321;
            8'd28 : entry = 54'h00222025239739;
            8'd29 : entry = 54'h00222000040b01;
            8'd30 : entry = 54'h05ca6000048f19;
            8'd31 : entry = 54'h0b4a6000089a63;
            8'd32 : entry = 54'h002a60000b987b;
            8'd33 : entry = 54'h002a6005a80443;
            8'd34 : entry = 54'h0452a028ac0083;
            8'd35 : entry = 54'h0a52a007a8865b;
            8'd36 : entry = 54'h05632004ac829b;
            8'd37 : entry = 54'h0d6320292b8c03;
            8'd38 : entry = 54'h07e36027252121;
            8'd39 : entry = 54'h0de3600429081b;
            8'd40 : entry = 54'h00226108c5a939;
            8'd41 : entry = 54'h00226025280c23;
            8'd42 : entry = 54'h001aa16bc5883b;
            8'd43 : entry = 54'h001aa007a89aa3;
            8'd44 : entry = 54'h0b5ae0292c18bb;
            8'd45 : entry = 54'h0e5ae0082c8c43;
            8'd46 : entry = 54'h0f63a028ae8483;
            8'd47 : entry = 54'h1063a005af885b;
            8'd48 : entry = 54'h0863e009b0869b;
            8'd49 : entry = 54'h05e3e02b263121;
            8'd50 : entry = 54'h04e4202aa6b339;
            8'd51 : entry = 54'h116420000cae63;
            8'd52 : entry = 54'h236460000ea47b;
            8'd53 : entry = 54'h23e46008270a03;
            8'd54 : entry = 54'h2464a025afaea3;
            8'd55 : entry = 54'h24e4a004a89ac3;
            8'd56 : entry = 54'h0000000cb08e1b;
            8'd57 : entry = 54'h0000000eac24bb;
            8'd58 : entry = 54'h000000273198db;
            8'd59 : entry = 54'h0000002fb20c83;
            8'd60 : entry = 54'h00000030a72341;
            8'd61 : entry = 54'h0000000429889b;
            8'd62 : entry = 54'h0000000007b159;
            8'd63 : entry = 54'h0000002a240a23;
            8'd64 : entry = 54'h000000000a0e3b;
            8'd65 : entry = 54'h00000009aa8a43;
            8'd66 : entry = 54'h0000002aa7b2e3;
            8'd67 : entry = 54'h000000042c0e5b;
            8'd68 : entry = 54'h0000000fadbafb;
            8'd69 : entry = 54'h0000002a299403;
            8'd70 : entry = 54'h0000002c28aec3;
            8'd71 : entry = 54'h00000007a4341b;
            8'd72 : entry = 54'h0000001227a4db;
            8'd73 : entry = 54'h0000002dab0a83;
            8'd74 : entry = 54'h00000029aa1c63;
            8'd75 : entry = 54'h0000000b202341;
            8'd76 : entry = 54'h000000042d8e9b;
            8'd77 : entry = 54'h00000287ce427b;
            8'd78 : entry = 54'h0000002e20c759;
            8'd79 : entry = 54'h0000002a2a9423;
            8'd80 : entry = 54'h000002edc8343b;
            8'd81 : entry = 54'h0000000f289ca3;
            8'd82 : entry = 54'h0000003025c2bb;
            8'd83 : entry = 54'h0000000aa79443;
            8'd84 : entry = 54'h0000002c2b3203;
            8'd85 : entry = 54'h000000082c345b;
            8'd86 : entry = 54'h00000008a4ba1b;
            8'd87 : entry = 54'h00000025aa9cc3;
            8'd88 : entry = 54'h00000027adc2db;
            8'd89 : entry = 54'h0000000b281483;
            8'd90 : entry = 54'h0000002da8a663;
            8'd91 : entry = 54'h00000004a5b49b;
            8'd92 : entry = 54'h0000000aa7907b;
            8'd93 : entry = 54'h000000312c28e3;
            8'd94 : entry = 54'h000000282ab8fb;
            8'd95 : entry = 54'h00000008ab26a3;
            8'd96 : entry = 54'h00000025a810bb;
            8'd97 : entry = 54'h00000007a4a803;
            8'd98 : entry = 54'h0000002c25b81b;
            8'd99 : entry = 54'h0000000aada6c3;
            8'd100: entry = 54'h0000002da12da1;
            8'd101: entry = 54'h000000082810db;
            8'd102: entry = 54'h000000000193b9;
            8'd103: entry = 54'h00000025a4a2e3;
            8'd104: entry = 54'h00000000059efb;
            8'd105: entry = 54'h0000000b283023;
            8'd106: entry = 54'h00000028282a3b;
            8'd107: entry = 54'h00000004a82203;
            8'd108: entry = 54'h00000025a81e1b;
            8'd109: entry = 54'h0000000da00000;
            8'd110: entry = 54'h00000028200000;
            8'd111: entry = 54'h00000308481223;
            8'd112: entry = 54'h0000036848163b;
            8'd113: entry = 54'h00000008200000;
            8'd114: entry = 54'h00000028200000;
            8'd117: entry = 54'h000000000021c1;
            8'd118: entry = 54'h0000000000a1d9;
            8'd120: entry = 54'h0000000004b003;
            8'd121: entry = 54'h0000000004aa1b;
            8'd122: entry = 54'h00000004a00000;
            8'd123: entry = 54'h00000025a00000;
            8'd126: entry = 54'h000000000113a1;
            8'd127: entry = 54'h000000000193b9;
            8'd129: entry = 54'h0000000004b223;
            8'd130: entry = 54'h0000000004ba3b;
            8'd131: entry = 54'h00000008a25021;
            8'd132: entry = 54'h00000027a2d039;
            8'd133: entry = 54'h0000000004a803;
            8'd134: entry = 54'h0000000004b81b;
            8'd135: entry = 54'h00000004a4d203;
            8'd136: entry = 54'h00000024a5d21b;
            8'd137: entry = 54'h00000014a00000;
            8'd138: entry = 54'h00000035200000;
            8'd139: entry = 54'h00000000021341;
            8'd140: entry = 54'h00000000029359;
            8'd142: entry = 54'h00000000041a43;
            8'd143: entry = 54'h0000000004185b;
            8'd144: entry = 54'h00000009a34a41;
            8'd145: entry = 54'h0000002423ca59;
            8'd146: entry = 54'h00000000042e23;
            8'd147: entry = 54'h0000000004243b;
            8'd148: entry = 54'h00000004244c25;
            8'd149: entry = 54'h00000024244c3d;
            8'd150: entry = 54'h00000015a41c03;
            8'd151: entry = 54'h0000003624421b;
            8'd152: entry = 54'h00000004244e05;
            8'd153: entry = 54'h00000024264e1d;
            8'd154: entry = 54'h00000004200000;
            8'd155: entry = 54'h00000024200000;
            8'd156: entry = 54'h00000000031121;
            8'd157: entry = 54'h00000000039139;
            8'd159: entry = 54'h00000000000063;
            8'd160: entry = 54'h0000000000027b;
            8'd161: entry = 54'h00000005205663;
            8'd162: entry = 54'h0000002d20d67b;
            8'd163: entry = 54'h0000001fa10443;
            8'd164: entry = 54'h0000003fa0065b;
            8'd165: entry = 54'h00000000200000;
            8'd166: entry = 54'h00000020200000;
            8'd167: entry = 54'h00000000000c23;
            8'd168: entry = 54'h0000000000083b;
            8'd169: entry = 54'h00000001210161;
            8'd170: entry = 54'h00000020218379;
            8'd171: entry = 54'h00000000000a03;
            8'd172: entry = 54'h00000000000e1b;
            8'd173: entry = 54'h00000000200000;
            8'd174: entry = 54'h00000020200000;
            8'd177: entry = 54'h00000000020101;
            8'd178: entry = 54'h00000000028119;
            8'd179: entry = 54'h00000000005465;
            8'd180: entry = 54'h0000000000d47d;
            8'd181: entry = 54'h00000014a00000;
            8'd182: entry = 54'h00000035200000;
            8'd185: entry = 54'h00000000020161;
            8'd186: entry = 54'h00000000028181;
            8'd187: entry = 54'h00000000030379;
            8'd188: entry = 54'h00000000038399;
            8'd189: entry = 54'h00000004600000;
            8'd190: entry = 54'h00000404600000;
            8'd191: entry = 54'h00000804e00000;
            8'd192: entry = 54'h00000c12e00000;
            8'd193: entry = 54'h00001000600000;
            8'd194: entry = 54'h00001414e00000;
            8'd195: entry = 54'h00001815600000;
            8'd196: entry = 54'h00001c13e00000;
            8'd197: entry = 54'h00000026600000;
            8'd198: entry = 54'h00000426600000;
            8'd199: entry = 54'h00000825e00000;
            8'd200: entry = 54'h00000c33600000;
            8'd201: entry = 54'h00001020e00000;
            8'd202: entry = 54'h00001435e00000;
            8'd203: entry = 54'h00001836600000;
            8'd204: entry = 54'h00001c34600000;
            default: entry = 54'd0;
        endcase
    end

    always @(posedge clk) begin
        row <= entry;
    end

endmodule
