// ------------------------------------------------------------------------------
// tge_acs_backward.v   Backward state metric recursion
// ------------------------------------------------------------------------------

module tge_acs_backward (
    input  wire        clk,
    input  wire        load,
    input  wire [63:0] load_metric,
    input  wire [79:0] branch,
    output reg  [63:0] metric,
    output wire [63:0] metric_next
);

    // ------------------------------------------------------------------------------
    // Add, compare, select per state
    // ------------------------------------------------------------------------------

    genvar s;
    generate
        for (s = 0; s < 8; s = s + 1) begin : g_state
            localparam ZERO_NEXT = s / 2;
            localparam ONE_NEXT  = 4 + s / 2;

            wire [7:0] zero_sum;
            wire [7:0] one_sum;
            wire [7:0] difference;

            assign zero_sum = metric[8*ZERO_NEXT +: 8] + {3'd0, branch[5*s +: 5]};
            assign one_sum = metric[8*ONE_NEXT +: 8] + {3'd0, branch[5*(8+s) +: 5]};

            // Modulo compare: input bit 1 wins when its sum is less by the
            // sign of the 8-bit difference.
            assign difference = one_sum - zero_sum;
            assign metric_next[8*s +: 8] = difference[7] ? one_sum : zero_sum;
        end
    endgenerate

    always @(posedge clk) begin
        if (load) begin
            metric <= load_metric;
        end else begin
            metric <= metric_next;
        end
    end

endmodule
