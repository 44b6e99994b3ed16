// ------------------------------------------------------------------------------
// tge_branch_metric.v   Sixteen registered branch metrics of one step
// ------------------------------------------------------------------------------

module tge_branch_metric (
    input  wire        clk,
    input  wire [9:0]  sample,
    input  wire [79:0] expected,
    output reg  [79:0] branch
);

    // ------------------------------------------------------------------------------
    // Distance and saturation per branch
    // ------------------------------------------------------------------------------

    // Branch 8b + s uses e(b, s). The noiseless values of b = 1 are the negated
    // values of b = 0 for state 7 - s, so only the eight of b = 0 come in.
    wire [10:0] distance [0:15];
    wire [5:0]  magnitude [0:15];
    wire [79:0] metric;

    genvar p;
    generate
        for (p = 0; p < 16; p = p + 1) begin : g_branch
            wire [10:0] sample_wide;
            wire [10:0] expected_wide;
            wire        negative;
            wire        over_positive;
            wire        within_negative;

            assign sample_wide = {sample[9], sample};

            if (p < 8) begin : g_plus
                assign expected_wide = {expected[10*p+9], expected[10*p +: 10]};
                assign distance[p] = sample_wide - expected_wide;
            end else begin : g_minus
                assign expected_wide = {expected[10*(15-p)+9], expected[10*(15-p) +: 10]};
                assign distance[p] = sample_wide + expected_wide;
            end

            // |d| >> 2 of a negative d is (~d >> 2) plus a carry out of the two
            // low bits, which avoids a full negation before the shift.
            assign negative = distance[p][10];
            assign over_positive = |distance[p][9:7];
            assign within_negative = &distance[p][9:7];
            assign magnitude[p] = {1'b0, ~distance[p][6:2]} + {5'd0, distance[p][1:0] == 2'b00};

            assign metric[5*p +: 5] = negative ? ((within_negative & ~magnitude[p][5]) ? magnitude[p][4:0] : 5'd31)
                                        : (over_positive ? 5'd31 : distance[p][6:2]);
        end
    endgenerate

    always @(posedge clk) begin
        branch <= metric;
    end

endmodule
