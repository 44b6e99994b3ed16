// ------------------------------------------------------------------------------
// tge_window_mem.v   Window memory with registered read data
// ------------------------------------------------------------------------------

module tge_window_mem (
    input  wire        clk,
    input  wire        wen,
    input  wire [5:0]  waddr,
    input  wire [63:0] wdata,
    input  wire        ren,
    input  wire [5:0]  raddr,
    output reg  [63:0] rdata
);

    wire [63:0] ram_rdata;

    fakeregfile_64x64 u_ram (
        .rclk      (clk),
        .wclk      (clk),
        .ren_in    (ren),
        .wen_in    (wen),
        .raddr_in  (raddr),
        .waddr_in  (waddr),
        .wdata_in  (wdata),
        .wmask_in  ({64{1'b1}}),
        .rdata_out (ram_rdata)
    );

    // Read data are registered beside the macro before any logic.
    always @(posedge clk) begin
        rdata <= ram_rdata;
    end

endmodule
