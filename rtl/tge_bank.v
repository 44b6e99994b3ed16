// ------------------------------------------------------------------------------
// tge_bank.v   Sample bank with registered read data
// ------------------------------------------------------------------------------

module tge_bank (
    input  wire        clk,
    input  wire        ce,
    input  wire        we,
    input  wire [6:0]  addr,
    input  wire [63:0] wdata,
    output reg  [63:0] rdata
);

    wire [63:0] ram_rdata;

    fakeram7_128x64 u_ram (
        .clk     (clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (ram_rdata)
    );

    // Read data register beside the macro
    always @(posedge clk) begin
        rdata <= ram_rdata;
    end

endmodule
