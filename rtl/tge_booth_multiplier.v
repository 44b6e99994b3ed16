// ------------------------------------------------------------------------------
// tge_booth_multiplier.v   Radix-4 Booth multiplier, carry-save result
// ------------------------------------------------------------------------------

// a is signed. Digit i of the multiplier is 0, 1 or 2 by one and two, negated
// by negative, and weighs 4^i. The product is sum + carry modulo 2^P_WIDTH.
// Each negative digit's +1 goes into a free low bit of the next row, so the
// last digit must never be negative; the caller guarantees that.

module tge_booth_multiplier #(
    parameter A_WIDTH = 13,
    parameter DIGITS  = 9,
    parameter P_WIDTH = 29
) (
    input  wire                clk,
    input  wire [A_WIDTH-1:0]  a,
    input  wire [DIGITS-1:0]   one,
    input  wire [DIGITS-1:0]   two,
    input  wire [DIGITS-2:0]   negative,
    output reg  [P_WIDTH-1:0]  sum,
    output reg  [P_WIDTH-1:0]  carry
);

    wire [P_WIDTH-1:0] a_single = {{(P_WIDTH - A_WIDTH){a[A_WIDTH-1]}}, a};
    wire [P_WIDTH-1:0] a_double = a_single << 1;

    // ------------------------------------------------------------------------------
    // Partial products
    // ------------------------------------------------------------------------------

    wire [DIGITS*P_WIDTH-1:0] rows;

    genvar digit;

    generate
        for (digit = 0; digit < DIGITS; digit = digit + 1) begin : product
            wire [P_WIDTH-1:0] magnitude = ({P_WIDTH{one[digit]}} & a_single) | ({P_WIDTH{two[digit]}} & a_double);
            wire [P_WIDTH-1:0] signed_row;
            wire [P_WIDTH-1:0] correction;

            if (digit < DIGITS - 1) begin : may_negate
                assign signed_row = magnitude ^ {P_WIDTH{negative[digit]}};
            end else begin : positive
                assign signed_row = magnitude;
            end

            if (digit == 0) begin : first
                assign correction = {P_WIDTH{1'b0}};
            end else begin : carried
                assign correction = {{(P_WIDTH - 1){1'b0}}, negative[digit-1]} << (2 * digit - 2);
            end

            assign rows[digit*P_WIDTH +: P_WIDTH] = (signed_row << (2 * digit)) | correction;
        end
    endgenerate

    // ------------------------------------------------------------------------------
    // Reduction and carry-save register
    // ------------------------------------------------------------------------------

    wire [P_WIDTH-1:0] tree_sum;
    wire [P_WIDTH-1:0] tree_carry;

    tge_csa_tree #(
        .ROWS  (DIGITS),
        .WIDTH (P_WIDTH)
    ) u_tree (
        .rows  (rows),
        .sum   (tree_sum),
        .carry (tree_carry)
    );

    always @(posedge clk) begin
        sum   <= tree_sum;
        carry <= tree_carry;
    end

endmodule
