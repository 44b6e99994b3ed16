// ------------------------------------------------------------------------------
// tge_clock_gate.v   Latch-based clock gate
// ------------------------------------------------------------------------------

module tge_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clk
);

    reg enable_latch;

    // The latch is open while clk is low and holds through the high phase,
    // so an enable that changes after the rising edge can't cut the pulse.
    always @(clk or enable or test_enable) begin
        if (!clk) begin
            enable_latch = enable | test_enable;
        end
    end

    assign gated_clk = clk & enable_latch;

endmodule
