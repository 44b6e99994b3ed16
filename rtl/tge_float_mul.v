// ------------------------------------------------------------------------------
// tge_float_mul.v   Solver float multiplier, two stages
// ------------------------------------------------------------------------------

module tge_float_mul (
    input  wire        clk,
    input  wire [17:0] a_mantissa,
    input  wire [18:0] a_negative,
    input  wire [9:0]  a_exponent,
    input  wire [17:0] b_mantissa,
    input  wire [9:0]  b_exponent,
    output reg  [17:0] product_mantissa,
    output reg  [11:0] product_exponent,
    output wire        product_zero
);

    // ------------------------------------------------------------------------------
    // Stage 1: partial products and exponent sum
    // ------------------------------------------------------------------------------

    wire [35:0] product_sum;
    wire [35:0] product_carry;

    tge_solver_multiplier #(
        .A_WIDTH  (18),
        .B_WIDTH  (18),
        .WIDTH    (36),
        .NEGATIVE (1),
        .ADDEND   (0)
    ) u_multiplier (
        .clk        (clk),
        .a          (a_mantissa),
        .a_negative (a_negative),
        .b          (b_mantissa),
        .addend     (36'd0),
        .sum        (product_sum),
        .carry      (product_carry)
    );

    reg [11:0] exponent_sum;
    reg        zero;

    always @(posedge clk) begin
        exponent_sum <= {{2{a_exponent[9]}}, a_exponent} + {{2{b_exponent[9]}}, b_exponent};
        zero         <= (a_mantissa == 18'd0) | (b_mantissa == 18'd0);
    end

    // ------------------------------------------------------------------------------
    // Stage 2: final add and normalization
    // ------------------------------------------------------------------------------

    // Normalized operands give a product magnitude from 2^32 to 2^34, so the
    // bit length is 32 to 35 and one of four windows holds the mantissa.
    wire [35:0] product = product_sum + product_carry;
    wire [35:0] folded  = product ^ {36{product[35]}};

    always @* begin
        if (folded[34]) begin
            product_mantissa = product[35:18];
            product_exponent = exponent_sum + 12'd18;
        end else if (folded[33]) begin
            product_mantissa = product[34:17];
            product_exponent = exponent_sum + 12'd17;
        end else if (folded[32]) begin
            product_mantissa = product[33:16];
            product_exponent = exponent_sum + 12'd16;
        end else begin
            product_mantissa = product[32:15];
            product_exponent = exponent_sum + 12'd15;
        end
        if (zero) begin
            product_mantissa = 18'd0;
            product_exponent = 12'd0;
        end
    end

    assign product_zero = zero;

endmodule
