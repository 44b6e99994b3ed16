// ------------------------------------------------------------------------------
// tge_accum_multiplier.v   Booth multiplier with carry-save output register
// ------------------------------------------------------------------------------

module tge_accum_multiplier #(
    parameter A_WIDTH = 12,
    parameter B_WIDTH = 12,
    parameter SQUARE  = 0,
    parameter WIDTH   = 28
) (
    input  wire               clk,
    input  wire [A_WIDTH-1:0] a,
    input  wire [B_WIDTH-1:0] b,
    output reg  [WIDTH-1:0]   sum,
    output reg  [WIDTH-1:0]   carry
);

    // ------------------------------------------------------------------------------
    // Tree shape
    // ------------------------------------------------------------------------------

    // Radix-4 Booth digits of b give one row each, and one more row holds
    // the sign constant and the last digit's negation bit.
    localparam DIGITS = (B_WIDTH + 1) / 2;
    localparam ROWS   = DIGITS + 1;

    // Each level turns every group of three rows into two and passes the
    // remainder through.
    function integer rows_at;
        input integer level;
        integer count;
        integer index;
        begin
            count = ROWS;
            for (index = 0; index < level; index = index + 1) begin
                count = 2 * (count / 3) + count % 3;
            end
            rows_at = count;
        end
    endfunction

    function integer level_count;
        input integer rows;
        integer count;
        integer levels;
        begin
            count  = rows;
            levels = 0;
            while (count > 2) begin
                count  = 2 * (count / 3) + count % 3;
                levels = levels + 1;
            end
            level_count = levels;
        end
    endfunction

    function integer row_offset;
        input integer level;
        integer index;
        integer offset;
        begin
            offset = 0;
            for (index = 0; index < level; index = index + 1) begin
                offset = offset + rows_at(index);
            end
            row_offset = offset;
        end
    endfunction

    localparam LEVELS = level_count(ROWS);
    localparam TOTAL  = row_offset(LEVELS + 1);
    localparam LAST   = row_offset(LEVELS);

    wire [WIDTH*TOTAL-1:0] tree;

    // ------------------------------------------------------------------------------
    // Booth digits and operand registers
    // ------------------------------------------------------------------------------

    // b is recoded into radix-4 Booth digits before its register, which
    // takes the recoding off the tree's path. Every tree has its own
    // registers, so each drives one tree only. A square recodes a.
    wire [B_WIDTH-1:0] recoded;

    generate
        if (SQUARE != 0) begin : square
            assign recoded = a;
        end else begin : product
            assign recoded = b;
        end
    endgenerate

    wire [B_WIDTH+2:0] booth_bits;
    reg  [A_WIDTH-1:0] operand;
    reg  [DIGITS-1:0]  single;
    reg  [DIGITS-1:0]  double;
    reg  [DIGITS-1:0]  negate;

    assign booth_bits = {recoded[B_WIDTH-1], recoded[B_WIDTH-1], recoded, 1'b0};

    always @(posedge clk) begin
        operand <= a;
    end

    genvar digit;
    generate
        for (digit = 0; digit < DIGITS; digit = digit + 1) begin : recode
            wire [2:0] triple;

            assign triple = booth_bits[2*digit+2:2*digit];

            always @(posedge clk) begin
                single[digit] <= triple[1] ^ triple[0];
                double[digit] <= (triple[2] & ~triple[1] & ~triple[0]) | (~triple[2] & triple[1] & triple[0]);
                negate[digit] <= triple[2];
            end
        end
    endgenerate

    // ------------------------------------------------------------------------------
    // Booth rows
    // ------------------------------------------------------------------------------

    // A row carries its (A_WIDTH + 1)-bit multiple with the sign bit
    // inverted, which stands for the sign extension less 2^(A_WIDTH + 2i).
    // Those terms and nothing else make up the constant of the last row, so
    // no row is sign extended and the sum is exact modulo 2^WIDTH. A negative
    // digit takes the complement of its multiple, and the one that completes
    // the negation sits in the next row below its first bit, where that row
    // is still zero.
    function [WIDTH-1:0] sign_constant;
        input integer digits;
        integer index;
        reg [WIDTH-1:0] total;
        begin
            total = {WIDTH{1'b0}};
            for (index = 0; index < digits; index = index + 1) begin
                total = total - ({{(WIDTH - 1){1'b0}}, 1'b1} << (A_WIDTH + 2 * index));
            end
            sign_constant = total;
        end
    endfunction

    localparam [WIDTH-1:0] CONSTANT = sign_constant(DIGITS);

    wire [A_WIDTH:0] single_multiple;
    wire [A_WIDTH:0] double_multiple;

    assign single_multiple = {operand[A_WIDTH-1], operand};
    assign double_multiple = {operand, 1'b0};

    generate
        for (digit = 0; digit < DIGITS; digit = digit + 1) begin : booth_row
            wire [A_WIDTH:0] multiple;
            wire [A_WIDTH:0] signed_multiple;
            wire [WIDTH-1:0] row;

            assign multiple        = ({(A_WIDTH + 1){single[digit]}} & single_multiple) | ({(A_WIDTH + 1){double[digit]}} & double_multiple);
            assign signed_multiple = multiple ^ {(A_WIDTH + 1){negate[digit]}};
            assign row             = {{(WIDTH - A_WIDTH - 1){1'b0}}, ~signed_multiple[A_WIDTH], signed_multiple[A_WIDTH-1:0]};

            if (digit == 0) begin : first
                assign tree[0 +: WIDTH] = row;
            end else begin : later
                assign tree[digit*WIDTH +: WIDTH] = (row << (2 * digit)) | ({{(WIDTH - 1){1'b0}}, negate[digit - 1]} << (2 * digit - 2));
            end
        end
    endgenerate

    assign tree[DIGITS*WIDTH +: WIDTH] = CONSTANT | ({{(WIDTH - 1){1'b0}}, negate[DIGITS - 1]} << (2 * DIGITS - 2));

    // ------------------------------------------------------------------------------
    // Carry-save reduction
    // ------------------------------------------------------------------------------

    genvar level;
    genvar group;
    genvar rest;
    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : reduce
            localparam IN_BASE  = row_offset(level);
            localparam IN_ROWS  = rows_at(level);
            localparam OUT_BASE = row_offset(level + 1);
            localparam GROUPS   = IN_ROWS / 3;

            for (group = 0; group < GROUPS; group = group + 1) begin : compress
                wire [WIDTH-1:0] x;
                wire [WIDTH-1:0] y;
                wire [WIDTH-1:0] z;

                assign x = tree[(IN_BASE + 3*group)*WIDTH +: WIDTH];
                assign y = tree[(IN_BASE + 3*group + 1)*WIDTH +: WIDTH];
                assign z = tree[(IN_BASE + 3*group + 2)*WIDTH +: WIDTH];

                assign tree[(OUT_BASE + 2*group)*WIDTH +: WIDTH]     = x ^ y ^ z;
                assign tree[(OUT_BASE + 2*group + 1)*WIDTH +: WIDTH] = ((x & y) | (x & z) | (y & z)) << 1;
            end

            for (rest = 0; rest < IN_ROWS % 3; rest = rest + 1) begin : pass
                assign tree[(OUT_BASE + 2*GROUPS + rest)*WIDTH +: WIDTH] = tree[(IN_BASE + 3*GROUPS + rest)*WIDTH +: WIDTH];
            end
        end
    endgenerate

    // ------------------------------------------------------------------------------
    // Carry-save register
    // ------------------------------------------------------------------------------

    always @(posedge clk) begin
        sum   <= tree[LAST*WIDTH +: WIDTH];
        carry <= tree[(LAST + 1)*WIDTH +: WIDTH];
    end

endmodule
