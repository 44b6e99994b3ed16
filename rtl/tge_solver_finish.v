// ------------------------------------------------------------------------------
// tge_solver_finish.v   Coefficient update and fit figures of one cluster
// ------------------------------------------------------------------------------

module tge_solver_finish (
    input  wire        clk,
    input  wire        start,
    input  wire [2:0]  step,
    input  wire        lane,
    input  wire [17:0] mantissa,
    input  wire [9:0]  exponent,
    input  wire [92:0] row_even,
    input  wire [92:0] row_odd,
    output reg         write_enable,
    output reg  [2:0]  write_step,
    output reg         write_lane,
    output reg  [29:0] write_value
);

    // ------------------------------------------------------------------------------
    // Steps
    // ------------------------------------------------------------------------------

    localparam [2:0] STEP_C0    = 3'd0;
    localparam [2:0] STEP_PHASE = 3'd1;
    localparam [2:0] STEP_C1    = 3'd2;
    localparam [2:0] STEP_C2    = 3'd3;
    localparam [2:0] STEP_GAIN  = 3'd4;
    localparam [2:0] STEP_G0    = 3'd5;
    localparam [2:0] STEP_G1A   = 3'd6;
    localparam [2:0] STEP_G1B   = 3'd7;

    localparam [11:0] BIG_SHIFT = 12'd24;

    // ------------------------------------------------------------------------------
    // Stages 1 and 2: floor(v, k)
    // ------------------------------------------------------------------------------

    // Shifts up to 24 are exact in 42 bits. A larger shift only tells the
    // sign, because the result then saturates every clamp.
    reg  [11:0] scale;

    always @* begin
        case (step)
            STEP_C0, STEP_C1, STEP_C2: scale = 12'd24;
            STEP_PHASE, STEP_GAIN:     scale = 12'd12;
            STEP_G1B:                  scale = 12'd8;
            default:                   scale = 12'd0;
        endcase
    end

    wire [92:0] row = lane ? row_odd : row_even;

    reg  [43:0] base_value;

    always @* begin
        case (step)
            STEP_C0:  base_value = {{14{row[92]}}, row[92:63]};
            STEP_C1:  base_value = {{24{row[62]}}, row[62:43]};
            STEP_C2:  base_value = {{32{row[42]}}, row[42:31]};
            STEP_G0:  base_value = {29'd0, row[30:16]};
            STEP_G1B: base_value = {{28{row[15]}}, row[15:0]};
            default:  base_value = 44'd0;
        endcase
    end

    // The shift is taken one cycle ahead of the barrel shifter.
    reg [11:0] shift;
    reg [17:0] value;
    reg [43:0] base_early;
    reg        stage0_valid;
    reg [2:0]  stage0_step;
    reg        stage0_lane;

    always @(posedge clk) begin
        shift        <= {{2{exponent[9]}}, exponent} + scale;
        value        <= mantissa;
        base_early   <= base_value;
        stage0_valid <= start;
        stage0_step  <= step;
        stage0_lane  <= lane;
    end

    wire        left       = ~shift[11];
    wire [11:0] right      = -shift;
    wire [4:0]  right_cap  = (right > 12'd18) ? 5'd18 : right[4:0];
    wire [41:0] wide       = {{24{value[17]}}, value};
    wire [41:0] lowered    = $signed(wide) >>> right_cap;
    wire [41:0] raised     = wide << shift[4:0];

    reg [43:0] base;
    reg [41:0] term;
    reg        term_big;
    reg [17:0] term_mantissa;
    reg [11:0] term_shift;
    reg        stage1_valid;
    reg [2:0]  stage1_step;
    reg        stage1_lane;

    always @(posedge clk) begin
        base          <= base_early;
        term          <= left ? raised : lowered;
        term_big      <= left & (shift > BIG_SHIFT);
        term_mantissa <= value;
        term_shift    <= shift;
        stage1_valid  <= stage0_valid;
        stage1_step   <= stage0_step;
        stage1_lane   <= stage0_lane;
    end

    // ------------------------------------------------------------------------------
    // Stage 3: base minus terms
    // ------------------------------------------------------------------------------

    // The first gain slope term waits here for the second, which follows it
    // in the next cycle.
    reg [41:0] first;
    reg        first_big;
    reg [17:0] first_mantissa;
    reg [11:0] first_shift;

    always @(posedge clk) begin
        if (stage1_valid && stage1_step == STEP_G1A) begin
            first          <= term;
            first_big      <= term_big;
            first_mantissa <= term_mantissa;
            first_shift    <= term_shift;
        end
    end

    wire [43:0] term_wide  = {{2{term[41]}}, term};
    wire [43:0] first_wide = {{2{first[41]}}, first};
    wire        additive   = (stage1_step == STEP_PHASE) | (stage1_step == STEP_GAIN);
    wire        pair       = stage1_step == STEP_G1B;
    wire [43:0] total      = additive ? term_wide : base - term_wide - (pair ? first_wide : 44'd0);

    // Two large slope terms: the one with the larger shift decides the sign
    // of their sum, unless the shifts are within one, where the aligned
    // mantissas are added exactly in the last stage.
    wire [11:0] gap        = first_shift - term_shift;
    wire [19:0] first_m    = {{2{first_mantissa[17]}}, first_mantissa};
    wire [19:0] term_m     = {{2{term_mantissa[17]}}, term_mantissa};
    wire        gap_small  = (gap == 12'd0) | (gap == 12'd1) | (gap == 12'hfff);
    wire        first_wins = ~gap[11];
    wire        pair_big   = pair & (first_big | term_big);

    reg [43:0] stage2_total;
    reg [15:0] stage2_base;
    reg [19:0] stage2_first;
    reg [19:0] stage2_second;
    reg        stage2_pair;
    reg        stage2_close;
    reg        stage2_single;
    reg        stage2_high;
    reg        stage2_valid;
    reg [2:0]  stage2_step;
    reg        stage2_lane;

    always @(posedge clk) begin
        stage2_total  <= total;
        stage2_base   <= base[15:0];
        stage2_first  <= (gap == 12'd1) ? first_m << 1 : first_m;
        stage2_second <= (gap == 12'hfff) ? term_m << 1 : term_m;
        stage2_pair   <= pair_big;
        stage2_close  <= gap_small;
        stage2_single <= ~pair & term_big;
        if (pair_big) begin
            stage2_high <= first_wins ? first_mantissa[17] : term_mantissa[17];
        end else begin
            stage2_high <= additive ? ~term_mantissa[17] : term_mantissa[17];
        end
        stage2_valid  <= stage1_valid & (stage1_step != STEP_G1A);
        stage2_step   <= stage1_step;
        stage2_lane   <= stage1_lane;
    end

    // ------------------------------------------------------------------------------
    // Stage 4: clamp
    // ------------------------------------------------------------------------------

    reg [43:0] low;
    reg [43:0] high;

    always @* begin
        case (stage2_step)
            STEP_C0: begin
                low  = -44'd251658240;
                high = 44'd251658240;
            end
            STEP_C1: begin
                low  = -44'd524288;
                high = 44'd524287;
            end
            STEP_C2: begin
                low  = -44'd2048;
                high = 44'd2047;
            end
            STEP_G0: begin
                low  = 44'd0;
                high = 44'd32767;
            end
            default: begin
                low  = -44'd32768;
                high = 44'd32767;
            end
        endcase
    end

    wire [19:0] stage2_near = stage2_first + stage2_second;
    wire        near_zero   = stage2_near == 20'd0;
    wire keep_base = stage2_pair & stage2_close & near_zero;
    wire at_limit      = stage2_single | (stage2_pair & ~(stage2_close & near_zero));
    wire limit_high = (stage2_pair & stage2_close) ? stage2_near[19] : stage2_high;

    wire [43:0] clamped = keep_base ? {{28{stage2_base[15]}}, stage2_base} :
                          at_limit      ? (limit_high ? high : low) :
                          ($signed(stage2_total) < $signed(low))  ? low :
                          ($signed(stage2_total) > $signed(high)) ? high : stage2_total;

    always @(posedge clk) begin
        write_enable <= stage2_valid;
        write_step   <= stage2_step;
        write_lane   <= stage2_lane;
        write_value  <= clamped[29:0];
    end

endmodule
