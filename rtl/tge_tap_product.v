// ------------------------------------------------------------------------------
// tge_tap_product.v   Target tap times a Booth-recoded q
// ------------------------------------------------------------------------------

module tge_tap_product (
    input  wire [7:0]  tap,
    input  wire [8:0]  tap_negated,
    input  wire [2:0]  single,
    input  wire [2:0]  double,
    input  wire [2:0]  negate,
    output wire [12:0] product
);

    // ------------------------------------------------------------------------------
    // Digit multiples
    // ------------------------------------------------------------------------------

    // Each radix-4 digit selects 0, h, 2h, -h or -2h. The negated tap comes
    // in precomputed, so a negative digit needs no extra one and a product
    // has three rows.
    // -2h reaches 256, so the multiples take 10 bits.
    wire [9:0] plus_single;
    wire [9:0] plus_double;
    wire [9:0] minus_single;
    wire [9:0] minus_double;

    assign plus_single  = {{2{tap[7]}}, tap};
    assign plus_double  = {tap[7], tap, 1'b0};
    assign minus_single = {tap_negated[8], tap_negated};
    assign minus_double = {tap_negated, 1'b0};

    wire [9:0] multiple0;
    wire [9:0] multiple1;
    wire [9:0] multiple2;

    assign multiple0 = ({10{single[0] & ~negate[0]}} & plus_single) | ({10{double[0] & ~negate[0]}} & plus_double) | ({10{single[0] & negate[0]}} & minus_single) | ({10{double[0] & negate[0]}} & minus_double);
    assign multiple1 = ({10{single[1] & ~negate[1]}} & plus_single) | ({10{double[1] & ~negate[1]}} & plus_double) | ({10{single[1] & negate[1]}} & minus_single) | ({10{double[1] & negate[1]}} & minus_double);
    assign multiple2 = ({10{single[2] & ~negate[2]}} & plus_single) | ({10{double[2] & ~negate[2]}} & plus_double) | ({10{single[2] & negate[2]}} & minus_single) | ({10{double[2] & negate[2]}} & minus_double);

    // ------------------------------------------------------------------------------
    // Sum
    // ------------------------------------------------------------------------------

    wire [12:0] row0;
    wire [12:0] row1;
    wire [12:0] row2;

    // The rows wrap at 13 bits, which is exact because the product fits.
    assign row0 = {{3{multiple0[9]}}, multiple0};
    assign row1 = {multiple1[9], multiple1, 2'b00};
    assign row2 = {multiple2[8:0], 4'b0000};

    assign product = row0 + row1 + row2;

endmodule
