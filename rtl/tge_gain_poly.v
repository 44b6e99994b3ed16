// ------------------------------------------------------------------------------
// tge_gain_poly.v   Gain polynomial by accumulation
// ------------------------------------------------------------------------------

// After a load in cycle c, gain holds gain(OFFSET) in cycle c + 2,
// gain(OFFSET + STEP) in c + 3 and so on. start_g1 is read in the load cycle.
// g0 and g1 must hold the new segment's values from cycle c + 1, and g0 the
// old segment's value in cycle c itself.

module tge_gain_poly #(
    parameter STEP   = 1,
    parameter OFFSET = 0
) (
    input  wire               clk,
    input  wire               load,
    input  wire [15:0]        start_g1,
    input  wire [14:0]        g0,
    input  wire [15:0]        g1,
    output reg  signed [16:0] gain
);

    wire signed [15:0] start_g1_signed = start_g1;
    wire signed [15:0] g1_signed       = g1;
    wire signed [16:0] g0_signed       = {2'b00, g0};

    // G1 u, at most 32768 x 239 in magnitude
    reg signed [23:0] product;

    always @(posedge clk) begin
        // A zero offset loads 0 without the product, so that a slope that is
        // still unknown before its segment starts can't reach the gain.
        if (load && OFFSET == 0) begin
            product <= 24'sd0;
        end else if (load) begin
            product <= start_g1_signed * OFFSET;
        end else begin
            product <= product + g1_signed * STEP;
        end
        gain <= g0_signed + (product >>> 8);
    end

endmodule
