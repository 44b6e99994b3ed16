// ------------------------------------------------------------------------------
// tge_farrow.v   Cubic Farrow interpolator with gain and clamp
// ------------------------------------------------------------------------------

// window, offset and mu belong to one cycle, gain to the sixth cycle after
// it, and y holds the result from the ninth. TAP_STAGE adds a register after
// the tap select, which delays gain and y by one cycle more. offset points at
// x(-1) in the 40-sample window and never exceeds 36. gain stays within
// -30592 to 63358, the range of the gain polynomial.

module tge_farrow #(
    parameter TAP_STAGE = 0
) (
    input  wire         clk,
    input  wire [319:0] window,
    input  wire [5:0]   offset,
    input  wire [7:0]   mu,
    input  wire [16:0]  gain,
    output reg  [9:0]   y
);

    // ------------------------------------------------------------------------------
    // Tap select
    // ------------------------------------------------------------------------------

    // Each stage keeps only the samples that later stages can still reach.
    // Samples past the end of a stage's input are don't-care, so they pass
    // unshifted.
    wire [279:0] select32 = offset[5] ? {window[279:64], window[319:256]} : window[279:0];
    wire [151:0] select16 = offset[4] ? select32[279:128] : select32[151:0];
    wire [87:0]  select8  = offset[3] ? select16[151:64]  : select16[87:0];
    wire [55:0]  select4  = offset[2] ? select8[87:32]    : select8[55:0];
    wire [39:0]  select2  = offset[1] ? select4[55:16]    : select4[39:0];
    wire [31:0]  taps     = offset[0] ? select2[39:8]     : select2[31:0];

    wire [31:0] taps_used;
    wire [7:0]  mu_used;

    generate
        if (TAP_STAGE != 0) begin : tap_register
            reg [31:0] taps_q;
            reg [7:0]  mu_q;
            always @(posedge clk) begin
                taps_q <= taps;
                mu_q   <= mu;
            end
            assign taps_used = taps_q;
            assign mu_used   = mu_q;
        end else begin : tap_direct
            assign taps_used = taps;
            assign mu_used   = mu;
        end
    endgenerate

    wire signed [7:0] x_m1 = taps_used[7:0];
    wire signed [7:0] x_0  = taps_used[15:8];
    wire signed [7:0] x_1  = taps_used[23:16];
    wire signed [7:0] x_2  = taps_used[31:24];

    // ------------------------------------------------------------------------------
    // Polynomial coefficients
    // ------------------------------------------------------------------------------

    // A3 is needed first; A2 and A1 follow a cycle later from the held taps
    wire signed [10:0] a3_next = x_2 - x_m1 + 11'sd3 * (x_0 - x_1);

    reg signed [10:0] a3;
    reg signed [7:0]  xm1_s1;
    reg signed [7:0]  x1_s1;
    reg signed [7:0]  x2_s1;
    reg signed [7:0]  x0_s1;
    reg [7:0]         mu_s1;

    always @(posedge clk) begin
        a3     <= a3_next;
        xm1_s1 <= x_m1;
        x0_s1  <= x_0;
        x1_s1  <= x_1;
        x2_s1  <= x_2;
        mu_s1  <= mu_used;
    end

    wire signed [11:0] a2_next = 12'sd2 * xm1_s1 - 12'sd5 * x0_s1 + 12'sd4 * x1_s1 - x2_s1;
    wire signed [8:0]  a1_next = x1_s1 - xm1_s1;

    reg signed [11:0] a2_s2;
    reg signed [8:0]  a1_s2;
    reg signed [8:0]  a1_s3;
    reg signed [8:0]  a1_s4;
    reg signed [7:0]  x0_s2;
    reg signed [7:0]  x0_s3;
    reg signed [7:0]  x0_s4;
    reg signed [7:0]  x0_s5;
    reg signed [7:0]  x0_s6;
    reg [7:0]         mu_s2;
    reg [7:0]         mu_s3;
    reg [7:0]         mu_s4;
    reg [7:0]         mu_s5;

    always @(posedge clk) begin
        a2_s2 <= a2_next;
        a1_s2 <= a1_next;
        a1_s3 <= a1_s2;
        a1_s4 <= a1_s3;
        x0_s2 <= x0_s1;
        x0_s3 <= x0_s2;
        x0_s4 <= x0_s3;
        x0_s5 <= x0_s4;
        x0_s6 <= x0_s5;
        mu_s2 <= mu_s1;
        mu_s3 <= mu_s2;
        mu_s4 <= mu_s3;
        mu_s5 <= mu_s4;
    end

    // ------------------------------------------------------------------------------
    // Horner steps
    // ------------------------------------------------------------------------------

    // Each product stays in carry-save form until the next coefficient is
    // added. floor(P / 256) + A equals floor((P + 256 A) / 256), so one adder
    // resolves the pair and adds the coefficient.
    wire [20:0] h3_sum;
    wire [20:0] h3_carry;

    tge_multiplier #(
        .A_WIDTH  (11),
        .B_WIDTH  (8),
        .P_WIDTH  (21)
    ) u_multiply_a3 (
        .clk   (clk),
        .a     (a3),
        .b     (mu_s1),
        .sum   (h3_sum),
        .carry (h3_carry)
    );

    wire [20:0] b2_total = {a2_s2[11], a2_s2, 8'd0} + h3_sum + h3_carry;

    reg signed [12:0] b2;

    always @(posedge clk) begin
        b2 <= b2_total[20:8];
    end

    wire [20:0] h2_sum;
    wire [20:0] h2_carry;

    tge_multiplier #(
        .A_WIDTH  (13),
        .B_WIDTH  (8),
        .P_WIDTH  (21)
    ) u_multiply_b2 (
        .clk   (clk),
        .a     (b2),
        .b     (mu_s3),
        .sum   (h2_sum),
        .carry (h2_carry)
    );

    wire [20:0] b1_total = {{4{a1_s4[8]}}, a1_s4, 8'd0} + h2_sum + h2_carry;

    reg signed [12:0] b1;

    always @(posedge clk) begin
        b1 <= b1_total[20:8];
    end

    wire [20:0] h1_sum;
    wire [20:0] h1_carry;

    tge_multiplier #(
        .A_WIDTH  (13),
        .B_WIDTH  (8),
        .P_WIDTH  (21)
    ) u_multiply_b1 (
        .clk   (clk),
        .a     (b1),
        .b     (mu_s5),
        .sum   (h1_sum),
        .carry (h1_carry)
    );

    wire [20:0] f_total = {{4{x0_s6[7]}}, x0_s6, 9'd0} + h1_sum + h1_carry;

    reg signed [12:0] f;

    always @(posedge clk) begin
        f <= f_total[20:8];
    end

    // ------------------------------------------------------------------------------
    // Gain and clamp
    // ------------------------------------------------------------------------------

    // Radix-4 Booth digits of the gain, two bits a digit. The top digit is
    // bit 15 less bit 16, which the gain range keeps at 0 or 1.
    wire [8:0] one_next;
    wire [7:0] two_next;
    wire [7:0] negative_next;

    genvar digit;

    generate
        for (digit = 0; digit < 8; digit = digit + 1) begin : booth
            wire high   = gain[2*digit+1];
            wire middle = gain[2*digit];
            wire low;
            if (digit == 0) begin : first
                assign low = 1'b0;
            end else begin : later
                assign low = gain[2*digit-1];
            end
            assign one_next[digit]      = middle ^ low;
            assign two_next[digit]      = (high & ~middle & ~low) | (~high & middle & low);
            assign negative_next[digit] = high;
        end
    endgenerate

    assign one_next[8] = gain[15] & ~gain[16];

    reg [8:0] gain_one;
    reg [7:0] gain_two;
    reg [7:0] gain_negative;

    always @(posedge clk) begin
        gain_one      <= one_next;
        gain_two      <= two_next;
        gain_negative <= negative_next;
    end

    wire [28:0] product_sum;
    wire [28:0] product_carry;

    tge_booth_multiplier #(
        .A_WIDTH (13),
        .DIGITS  (9),
        .P_WIDTH (29)
    ) u_multiply_gain (
        .clk      (clk),
        .a        (f),
        .one      (gain_one),
        .two      ({1'b0, gain_two}),
        .negative (gain_negative),
        .sum      (product_sum),
        .carry    (product_carry)
    );

    wire [28:0]        product = product_sum + product_carry;
    wire signed [16:0] scaled  = product[28:12];

    always @(posedge clk) begin
        if (scaled < -17'sd512) begin
            y <= 10'h200;
        end else if (scaled > 17'sd511) begin
            y <= 10'h1FF;
        end else begin
            y <= scaled[9:0];
        end
    end

endmodule
