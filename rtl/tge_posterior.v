// ------------------------------------------------------------------------------
// tge_posterior.v   Symbol posterior and soft symbol of one step
// ------------------------------------------------------------------------------

module tge_posterior (
    input  wire        clk,
    input  wire [63:0] alpha,
    input  wire [63:0] beta,
    input  wire [79:0] branch,
    output reg  [5:0]  soft_symbol
);

    // ------------------------------------------------------------------------------
    // Metrics normalized to state 0
    // ------------------------------------------------------------------------------

    // State 0 normalizes to 0, so only states 1 to 7 are kept.
    wire [63:8] forward_offset;
    wire [63:8] backward_offset;
    reg  [63:8] forward_reg;
    reg  [63:8] backward_reg;
    reg  [79:0] branch_reg;

    genvar n;
    generate
        for (n = 1; n < 8; n = n + 1) begin : g_offset
            assign forward_offset[8*n +: 8] = alpha[8*n +: 8] - alpha[7:0];
            assign backward_offset[8*n +: 8] = beta[8*n +: 8] - beta[7:0];
        end
    endgenerate

    always @(posedge clk) begin
        forward_reg <= forward_offset;
        backward_reg <= backward_offset;
        branch_reg <= branch;
    end

    // ------------------------------------------------------------------------------
    // Path totals
    // ------------------------------------------------------------------------------

    wire [63:0]  forward_normal;
    wire [63:0]  backward_normal;
    wire [159:0] total;

    assign forward_normal = {forward_reg, 8'd0};
    assign backward_normal = {backward_reg, 8'd0};

    genvar s;
    genvar b;
    generate
        for (b = 0; b < 2; b = b + 1) begin : g_bit
            for (s = 0; s < 8; s = s + 1) begin : g_state
                localparam NEXT = 4 * b + s / 2;

                wire [7:0] forward_term;
                wire [7:0] backward_term;

                assign forward_term = forward_normal[8*s +: 8];
                assign backward_term = backward_normal[8*NEXT +: 8];
                assign total[10*(8*b+s) +: 10] = {{2{forward_term[7]}}, forward_term}
                                               + {5'd0, branch_reg[5*(8*b+s) +: 5]}
                                               + {{2{backward_term[7]}}, backward_term};
            end
        end
    endgenerate

    reg [159:0] total_reg;

    always @(posedge clk) begin
        total_reg <= total;
    end

    // ------------------------------------------------------------------------------
    // Minimum over states, first two levels
    // ------------------------------------------------------------------------------

    wire [39:0] partial;

    genvar h;
    generate
        for (h = 0; h < 4; h = h + 1) begin : g_half
            wire signed [9:0] t0;
            wire signed [9:0] t1;
            wire signed [9:0] t2;
            wire signed [9:0] t3;
            wire signed [9:0] low;
            wire signed [9:0] high;

            assign t0 = total_reg[40*h +: 10];
            assign t1 = total_reg[40*h+10 +: 10];
            assign t2 = total_reg[40*h+20 +: 10];
            assign t3 = total_reg[40*h+30 +: 10];
            assign low = (t1 < t0) ? t1 : t0;
            assign high = (t3 < t2) ? t3 : t2;
            assign partial[10*h +: 10] = (high < low) ? high : low;
        end
    endgenerate

    reg [39:0] partial_reg;

    always @(posedge clk) begin
        partial_reg <= partial;
    end

    // ------------------------------------------------------------------------------
    // Log-likelihood ratio and clamp
    // ------------------------------------------------------------------------------

    wire signed [9:0]  zero_low;
    wire signed [9:0]  zero_high;
    wire signed [9:0]  one_low;
    wire signed [9:0]  one_high;
    wire signed [9:0]  zero_min;
    wire signed [9:0]  one_min;
    wire signed [10:0] ratio;
    wire [5:0]         clamped;

    assign zero_low = partial_reg[9:0];
    assign zero_high = partial_reg[19:10];
    assign one_low = partial_reg[29:20];
    assign one_high = partial_reg[39:30];
    assign zero_min = (zero_high < zero_low) ? zero_high : zero_low;
    assign one_min = (one_high < one_low) ? one_high : one_low;
    assign ratio = {one_min[9], one_min} - {zero_min[9], zero_min};

    // saturates at 16 from 16 up and at -16 from -16 down
    assign clamped = (!ratio[10] && ratio[9:4] != 6'b000000) ? 6'd16 :
                     (ratio[10] && ratio[9:4] != 6'b111111) ? 6'b110000 :
                     ratio[5:0];

    always @(posedge clk) begin
        soft_symbol <= clamped;
    end

endmodule
