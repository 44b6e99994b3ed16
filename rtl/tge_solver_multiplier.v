// ------------------------------------------------------------------------------
// tge_solver_multiplier.v   Booth multiplier with addend, carry-save output
// ------------------------------------------------------------------------------

module tge_solver_multiplier #(
    parameter A_WIDTH  = 18,
    parameter B_WIDTH  = 18,
    parameter WIDTH    = 36,
    parameter NEGATIVE = 0,
    parameter ADDEND   = 1
) (
    input  wire               clk,
    input  wire [A_WIDTH-1:0] a,
    input  wire [A_WIDTH:0]   a_negative,
    input  wire [B_WIDTH-1:0] b,
    input  wire [WIDTH-1:0]   addend,
    output reg  [WIDTH-1:0]   sum,
    output reg  [WIDTH-1:0]   carry
);

    // ------------------------------------------------------------------------------
    // Tree shape
    // ------------------------------------------------------------------------------

    // B_WIDTH must be even. Rows: one per Booth digit, one for the negation
    // ones unless the caller supplies -a (NEGATIVE), and one for the addend
    // (ADDEND). With NEGATIVE set, a_negative must equal -a.
    localparam DIGITS = B_WIDTH / 2;
    localparam EXTRA  = (NEGATIVE ? 0 : 1) + (ADDEND ? 1 : 0);
    localparam ROWS   = DIGITS + EXTRA;

    function integer reduced;
        input integer rows;
        begin
            reduced = rows - rows / 3;
        end
    endfunction

    function integer depth;
        input integer rows;
        integer count;
        begin
            depth = 0;
            count = rows;
            while (count > 2) begin
                count = reduced(count);
                depth = depth + 1;
            end
        end
    endfunction

    function integer rows_at_level;
        input integer level;
        integer index;
        begin
            rows_at_level = ROWS;
            for (index = 0; index < level; index = index + 1) begin
                rows_at_level = reduced(rows_at_level);
            end
        end
    endfunction

    function integer level_base;
        input integer level;
        integer index;
        begin
            level_base = 0;
            for (index = 0; index < level; index = index + 1) begin
                level_base = level_base + rows_at_level(index);
            end
        end
    endfunction

    localparam LEVELS = depth(ROWS);
    localparam SPACE  = level_base(LEVELS + 1);
    localparam FINAL  = level_base(LEVELS);

    wire [WIDTH-1:0] row [0:SPACE-1];

    // ------------------------------------------------------------------------------
    // Booth digits
    // ------------------------------------------------------------------------------

    wire [WIDTH-1:0] single   = {{(WIDTH - A_WIDTH){a[A_WIDTH-1]}}, a};
    wire [WIDTH-1:0] double   = single << 1;
    wire [WIDTH-1:0] minus    = {{(WIDTH - A_WIDTH - 1){a_negative[A_WIDTH]}}, a_negative};
    wire [WIDTH-1:0] minus2   = minus << 1;
    wire [B_WIDTH:0] digits   = {b, 1'b0};

    genvar digit;
    generate
        for (digit = 0; digit < DIGITS; digit = digit + 1) begin : booth
            wire [2:0] code        = digits[2*digit +: 3];
            wire       take_single = code[1] ^ code[0];
            wire       take_double = (code == 3'b011) | (code == 3'b100);
            wire       negative    = code[2];

            if (NEGATIVE) begin : exact
                wire [WIDTH-1:0] product = ({WIDTH{take_single & ~negative}} & single)
                                         | ({WIDTH{take_double & ~negative}} & double)
                                         | ({WIDTH{take_single & negative}}  & minus)
                                         | ({WIDTH{take_double & negative}}  & minus2);

                assign row[digit] = product << (2 * digit);
            end else begin : inverted
                wire [WIDTH-1:0] magnitude = ({WIDTH{take_single}} & single) | ({WIDTH{take_double}} & double);

                assign row[digit] = (magnitude ^ {WIDTH{negative}}) << (2 * digit);
            end
        end
    endgenerate

    genvar position;
    generate
        if (!NEGATIVE) begin : ones_row
            wire [WIDTH-1:0] ones;

            for (position = 0; position < WIDTH; position = position + 1) begin : bit_slot
                if (position % 2 == 0 && position < 2 * DIGITS) begin : carry_in
                    assign ones[position] = digits[position + 2];
                end else begin : empty
                    assign ones[position] = 1'b0;
                end
            end

            assign row[DIGITS] = ones;
        end
        if (ADDEND) begin : addend_row
            assign row[ROWS - 1] = addend;
        end
    endgenerate

    // ------------------------------------------------------------------------------
    // Carry-save reduction
    // ------------------------------------------------------------------------------

    genvar level;
    genvar group;
    genvar spare;
    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : reduce
            localparam IN     = level_base(level);
            localparam COUNT  = rows_at_level(level);
            localparam OUT    = level_base(level + 1);
            localparam GROUPS = COUNT / 3;

            for (group = 0; group < GROUPS; group = group + 1) begin : adder
                wire [WIDTH-1:0] x = row[IN + 3 * group];
                wire [WIDTH-1:0] y = row[IN + 3 * group + 1];
                wire [WIDTH-1:0] z = row[IN + 3 * group + 2];

                assign row[OUT + 2 * group]     = x ^ y ^ z;
                assign row[OUT + 2 * group + 1] = ((x & y) | (z & (x ^ y))) << 1;
            end

            for (spare = 3 * GROUPS; spare < COUNT; spare = spare + 1) begin : through
                assign row[OUT + 2 * GROUPS + spare - 3 * GROUPS] = row[IN + spare];
            end
        end
    endgenerate

    // ------------------------------------------------------------------------------
    // Output rows
    // ------------------------------------------------------------------------------

    always @(posedge clk) begin
        sum   <= row[FINAL];
        carry <= row[FINAL + 1];
    end

endmodule
