// ------------------------------------------------------------------------------
// tge_acs_forward.v   Forward state metric recursion
// ------------------------------------------------------------------------------

module tge_acs_forward (
    input  wire        clk,
    input  wire        load,
    input  wire [63:0] load_metric,
    input  wire [79:0] branch,
    output reg  [63:0] metric
);

    // ------------------------------------------------------------------------------
    // Add, compare, select per next state
    // ------------------------------------------------------------------------------

    wire [63:0] metric_next;

    genvar n;
    generate
        for (n = 0; n < 8; n = n + 1) begin : g_state
            localparam EVEN = 2 * (n % 4);
            localparam ODD  = EVEN + 1;
            localparam BIT  = n / 4;

            wire [7:0] even_sum;
            wire [7:0] odd_sum;
            wire [7:0] difference;

            assign even_sum = metric[8*EVEN +: 8] + {3'd0, branch[5*(8*BIT+EVEN) +: 5]};
            assign odd_sum = metric[8*ODD +: 8] + {3'd0, branch[5*(8*BIT+ODD) +: 5]};

            // Modulo compare: the odd branch wins when its sum is less by the
            // sign of the 8-bit difference.
            assign difference = odd_sum - even_sum;
            assign metric_next[8*n +: 8] = difference[7] ? odd_sum : even_sum;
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
