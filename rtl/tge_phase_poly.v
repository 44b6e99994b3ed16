// ------------------------------------------------------------------------------
// tge_phase_poly.v   Phase polynomial by forward differences
// ------------------------------------------------------------------------------

// After a load the output steps through phi(OFFSET), phi(OFFSET + STEP),
// phi(OFFSET + 2 STEP) and so on, exactly. The coefficients are read only in
// the load cycle.

module tge_phase_poly #(
    parameter STEP   = 1,
    parameter OFFSET = 0
) (
    input  wire        clk,
    input  wire        load,
    input  wire [29:0] c0,
    input  wire [19:0] c1,
    input  wire [11:0] c2,
    output reg  signed [29:0] phi
);

    // ------------------------------------------------------------------------------
    // Difference widths
    // ------------------------------------------------------------------------------

    // The first difference peaks near STEP c1 + 2 STEP 239 c2, the second is
    // 2 STEP^2 c2.
    localparam SLOPE_WIDTH = (STEP == 1) ? 22 : 24;
    localparam BEND_WIDTH  = (STEP == 1) ? 13 : 17;

    localparam integer C1_START = STEP;
    localparam integer C2_START = 2 * OFFSET * STEP + STEP * STEP;
    localparam integer C2_BEND  = 2 * STEP * STEP;

    wire signed [29:0] c0_signed = c0;
    wire signed [19:0] c1_signed = c1;
    wire signed [11:0] c2_signed = c2;

    wire signed [29:0]            phi_start   = c0_signed + c1_signed * OFFSET + c2_signed * (OFFSET * OFFSET);
    wire signed [SLOPE_WIDTH-1:0] slope_start = c1_signed * C1_START + c2_signed * C2_START;
    wire signed [BEND_WIDTH-1:0]  bend_start  = c2_signed * C2_BEND;

    // ------------------------------------------------------------------------------
    // Accumulators
    // ------------------------------------------------------------------------------

    reg signed [SLOPE_WIDTH-1:0] slope;
    reg signed [BEND_WIDTH-1:0]  bend;

    always @(posedge clk) begin
        if (load) begin
            phi   <= phi_start;
            slope <= slope_start;
            bend  <= bend_start;
        end else begin
            phi   <= phi + slope;
            slope <= slope + bend;
        end
    end

endmodule
