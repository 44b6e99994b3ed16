// ------------------------------------------------------------------------------
// tge_sync.v   Two-stage synchronizer
// ------------------------------------------------------------------------------

module tge_sync #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    // Each bit is synchronized on its own, so a bus must be held stable
    // while it crosses or carry only independent bits.
    (* async_reg = "true" *) reg [WIDTH-1:0] stage1;
    (* async_reg = "true" *) reg [WIDTH-1:0] stage2;

    always @(posedge clk) begin
        stage1 <= d;
        stage2 <= stage1;
    end

    assign q = stage2;

endmodule
