// ------------------------------------------------------------------------------
// tge_float_add.v   Solver float add or subtract, three stages
// ------------------------------------------------------------------------------

module tge_float_add (
    input  wire        clk,
    input  wire        subtract,
    input  wire [17:0] p_mantissa,
    input  wire [11:0] p_exponent,
    input  wire        p_zero,
    input  wire [17:0] c_mantissa,
    input  wire [9:0]  c_exponent,
    output reg  [17:0] result_mantissa,
    output reg  [11:0] result_exponent,
    output wire        result_zero
);

    localparam [17:0] MANTISSA_LOW = 18'h10000;
    localparam [17:0] MANTISSA_MIN = 18'h20000;

    // ------------------------------------------------------------------------------
    // Stage 1: negation and alignment
    // ------------------------------------------------------------------------------

    // A negated product stays normalized, except at the two powers of two,
    // where its exponent moves by one. The exponent differences for all three
    // cases are formed in parallel with the mantissa tests.
    wire        at_low = subtract & (p_mantissa == MANTISSA_LOW);
    wire        at_min = subtract & (p_mantissa == MANTISSA_MIN);

    reg  [17:0] q_mantissa;

    always @* begin
        if (at_low) begin
            q_mantissa = MANTISSA_MIN;
        end else if (at_min) begin
            q_mantissa = MANTISSA_LOW;
        end else if (subtract) begin
            q_mantissa = -p_mantissa;
        end else begin
            q_mantissa = p_mantissa;
        end
    end

    wire [12:0] c_wide      = {{3{c_exponent[9]}}, c_exponent};
    wire [12:0] p_wide      = {p_exponent[11], p_exponent};
    wire [12:0] q_exponent  = at_low ? p_wide - 13'd1 : at_min ? p_wide + 13'd1 : p_wide;
    wire [12:0] ahead       = c_wide - p_wide;
    wire [12:0] ahead_low   = c_wide - p_wide + 13'd1;
    wire [12:0] ahead_min   = c_wide - p_wide - 13'd1;
    wire [12:0] behind      = p_wide - c_wide;
    wire [12:0] behind_low  = p_wide - c_wide - 13'd1;
    wire [12:0] behind_min  = p_wide - c_wide + 13'd1;
    wire [12:0] difference  = at_low ? ahead_low : at_min ? ahead_min : ahead;
    wire [12:0] reverse     = at_low ? behind_low : at_min ? behind_min : behind;
    wire        c_zero      = c_mantissa == 18'd0;
    wire        c_larger    = ~difference[12];
    wire [12:0] distance    = c_larger ? difference : reverse;
    wire [4:0]  shift       = (distance > 13'd18) ? 5'd18 : distance[4:0];

    wire [18:0] c_full = {c_mantissa[17], c_mantissa};
    wire [18:0] q_full = {q_mantissa[17], q_mantissa};

    reg [18:0] c_aligned;
    reg [18:0] q_aligned;
    reg [11:0] top_exponent;

    always @(posedge clk) begin
        if (p_zero) begin
            c_aligned    <= c_full;
            q_aligned    <= 19'd0;
            top_exponent <= {{2{c_exponent[9]}}, c_exponent};
        end else if (c_zero) begin
            c_aligned    <= 19'd0;
            q_aligned    <= q_full;
            top_exponent <= q_exponent[11:0];
        end else if (c_larger) begin
            c_aligned    <= c_full;
            q_aligned    <= $signed(q_full) >>> shift;
            top_exponent <= {{2{c_exponent[9]}}, c_exponent};
        end else begin
            c_aligned    <= $signed(c_full) >>> shift;
            q_aligned    <= q_full;
            top_exponent <= q_exponent[11:0];
        end
    end

    // ------------------------------------------------------------------------------
    // Stage 2: add
    // ------------------------------------------------------------------------------

    reg [18:0] total;
    reg [11:0] total_base;

    always @(posedge clk) begin
        total      <= c_aligned + q_aligned;
        total_base <= top_exponent - 12'd17;
    end

    // ------------------------------------------------------------------------------
    // Stage 3: normalization
    // ------------------------------------------------------------------------------

    wire [18:0] folded = total ^ {19{total[18]}};

    reg [4:0] length;
    integer   bit_index;

    always @* begin
        length = 5'd0;
        for (bit_index = 0; bit_index < 19; bit_index = bit_index + 1) begin
            if (folded[bit_index]) begin
                length = bit_index[4:0] + 5'd1;
            end
        end
    end

    // The result exponent is E + length - 17 in both directions.
    wire [18:0] raised = total << (5'd17 - length);

    always @* begin
        result_exponent = total_base + {7'd0, length};
        if (length == 5'd18) begin
            result_mantissa = total[18:1];
        end else begin
            result_mantissa = raised[17:0];
        end
        if (total == 19'd0) begin
            result_mantissa = 18'd0;
            result_exponent = 12'd0;
        end
    end

    assign result_zero = total == 19'd0;

endmodule
