// ------------------------------------------------------------------------------
// tge_clock_gate.v   Clock gate wrapper as the kit's gate cell
// ------------------------------------------------------------------------------

// Synthesis reads this view in place of rtl/tge_clock_gate.v, because the
// library bars latches; the cell holds the same latch and AND gate.
module tge_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clk
);

    ICGx1_ASAP7_75t_L u_cell (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (test_enable),
        .GCLK (gated_clk)
    );

endmodule
