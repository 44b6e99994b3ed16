// ------------------------------------------------------------------------------
// tge_csa_tree.v   Carry-save adder tree of full-width rows
// ------------------------------------------------------------------------------

// Reduces ROWS addends to a sum and a carry row, modulo 2^WIDTH, with 3:2
// compressors in as few levels as the row count allows.

module tge_csa_tree #(
    parameter ROWS  = 8,
    parameter WIDTH = 21
) (
    input  wire [ROWS*WIDTH-1:0] rows,
    output wire [WIDTH-1:0]      sum,
    output wire [WIDTH-1:0]      carry
);

    // ------------------------------------------------------------------------------
    // Tree size
    // ------------------------------------------------------------------------------

    function integer rows_after;
        input integer count;
        input integer levels;
        integer remaining;
        integer level;
        begin
            remaining = count;
            for (level = 0; level < levels; level = level + 1) begin
                if (remaining > 2) begin
                    remaining = 2 * (remaining / 3) + remaining % 3;
                end
            end
            rows_after = remaining;
        end
    endfunction

    function integer level_count;
        input integer count;
        integer remaining;
        integer level;
        begin
            remaining = count;
            level_count = 0;
            for (level = 0; level < 16; level = level + 1) begin
                if (remaining > 2) begin
                    remaining = 2 * (remaining / 3) + remaining % 3;
                    level_count = level_count + 1;
                end
            end
        end
    endfunction

    localparam LEVELS = level_count(ROWS);

    // ------------------------------------------------------------------------------
    // 3:2 levels
    // ------------------------------------------------------------------------------

    genvar level;
    genvar k;

    generate
        for (level = 0; level <= LEVELS; level = level + 1) begin : tree
            localparam COUNT = rows_after(ROWS, level);
            wire [COUNT*WIDTH-1:0] value;

            if (level == 0) begin : inputs
                assign value = rows;
            end else begin : reduce
                localparam INPUTS = rows_after(ROWS, level - 1);
                for (k = 0; k < INPUTS / 3; k = k + 1) begin : adder
                    wire [WIDTH-1:0] x = tree[level-1].value[(3*k)*WIDTH +: WIDTH];
                    wire [WIDTH-1:0] y = tree[level-1].value[(3*k+1)*WIDTH +: WIDTH];
                    wire [WIDTH-1:0] z = tree[level-1].value[(3*k+2)*WIDTH +: WIDTH];
                    assign value[(2*k)*WIDTH +: WIDTH]   = x ^ y ^ z;
                    assign value[(2*k+1)*WIDTH +: WIDTH] = ((x & y) | (x & z) | (y & z)) << 1;
                end
                for (k = 0; k < INPUTS % 3; k = k + 1) begin : pass
                    assign value[(2*(INPUTS/3)+k)*WIDTH +: WIDTH] = tree[level-1].value[(3*(INPUTS/3)+k)*WIDTH +: WIDTH];
                end
            end
        end
    endgenerate

    assign sum   = tree[LEVELS].value[0 +: WIDTH];
    assign carry = tree[LEVELS].value[WIDTH +: WIDTH];

endmodule
