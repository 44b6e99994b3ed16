// ------------------------------------------------------------------------------
// tge_solver_cluster.v   Two lanes' fits on one set of float units
// ------------------------------------------------------------------------------

module tge_solver_cluster (
    input  wire        clk,
    input  wire        group_start,
    input  wire        phase,
    input  wire [53:0] row,
    input  wire [63:0] moment_even,
    input  wire [63:0] moment_odd,
    input  wire [92:0] coefficients_even,
    input  wire [92:0] coefficients_odd,
    output wire        valid_even,
    output wire        valid_odd,
    output wire        finish_enable,
    output wire [2:0]  finish_step,
    output wire        finish_lane,
    output wire [29:0] finish_value
);

    // ------------------------------------------------------------------------------
    // Register files
    // ------------------------------------------------------------------------------

    // Sizes come from the program's register allocation. Each word holds a
    // mantissa in 27:10 and an exponent in 9:0.
    localparam M_SIZE = 36;
    localparam L_SIZE = 16;
    localparam R_SIZE = 14;

    localparam [1:0] MODE_MULTIPLY = 2'd0;
    localparam [1:0] MODE_SUBTRACT = 2'd1;

    localparam [1:0] USE_RECIP  = 2'd2;
    localparam [1:0] USE_FINISH = 2'd3;

    reg [27:0] file_m [0:M_SIZE-1];
    reg [27:0] file_l [0:L_SIZE-1];
    reg [27:0] file_r [0:R_SIZE-1];

    // ------------------------------------------------------------------------------
    // Row fields
    // ------------------------------------------------------------------------------

    wire       issue_valid  = row[0];
    wire [1:0] issue_mode   = row[2:1];
    wire       issue_lane   = row[3];
    wire [4:0] issue_a      = row[8:4];
    wire [5:0] issue_b      = row[14:9];
    wire [5:0] issue_target = row[20:15];
    wire [1:0] read_use     = row[22:21];
    wire [5:0] read_source  = row[28:23];
    wire       read_lane    = row[29];
    wire [3:0] read_recip   = row[33:30];
    wire [2:0] read_step    = row[36:34];
    wire       load_valid   = row[37];
    wire [4:0] load_source  = row[42:38];
    wire [1:0] load_scale   = row[44:43];
    wire       load_clear   = row[45];
    wire       load_final   = row[46];
    wire [6:0] load_target  = row[53:47];

    // ------------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------------

    // fint of 2, 478, 56882, -2, 477, 239 and 1, selected after the M file
    wire [5:0] constant_index = issue_b - M_SIZE;
    reg [27:0] constant;

    always @* begin
        case (constant_index)
            6'd0:    constant = {18'h10000, 10'h3f1};
            6'd1:    constant = {18'h1de00, 10'h3f8};
            6'd2:    constant = {18'h1bc64, 10'h3ff};
            6'd3:    constant = {18'h20000, 10'h3f0};
            6'd4:    constant = {18'h1dd00, 10'h3f8};
            6'd5:    constant = {18'h1de00, 10'h3f7};
            default: constant = {18'h10000, 10'h3f0};
        endcase
    end

    // ------------------------------------------------------------------------------
    // Operand reads
    // ------------------------------------------------------------------------------

    // Each read is an AND-OR over the entries that its select can name.
    reg [27:0] operand_a;
    reg [27:0] operand_b;
    reg [27:0] operand_c;

    integer entry;

    always @* begin
        operand_a = 28'd0;
        for (entry = 0; entry < L_SIZE; entry = entry + 1) begin
            operand_a = operand_a | ({28{issue_a == entry}} & file_l[entry]);
        end
        for (entry = 0; entry < R_SIZE; entry = entry + 1) begin
            operand_a = operand_a | ({28{issue_a == entry + L_SIZE}} & file_r[entry]);
        end
    end

    always @* begin
        operand_b = (issue_b < M_SIZE) ? 28'd0 : constant;
        for (entry = 0; entry < M_SIZE; entry = entry + 1) begin
            operand_b = operand_b | ({28{issue_b == entry}} & file_m[entry]);
        end
    end

    always @* begin
        operand_c = 28'd0;
        for (entry = 0; entry < M_SIZE; entry = entry + 1) begin
            operand_c = operand_c | ({28{read_source == entry}} & file_m[entry]);
        end
        for (entry = 0; entry < L_SIZE; entry = entry + 1) begin
            operand_c = operand_c | ({28{read_source == entry + M_SIZE}} & file_l[entry]);
        end
    end

    // ------------------------------------------------------------------------------
    // Float unit
    // ------------------------------------------------------------------------------

    reg [27:0] multiplier_a;
    reg [18:0] multiplier_minus;
    reg [27:0] multiplier_b;
    reg        stage1_valid;
    reg [1:0]  stage1_mode;
    reg        stage1_lane;
    reg [5:0]  stage1_target;
    reg        stage2_valid;
    reg [1:0]  stage2_mode;
    reg        stage2_lane;
    reg [5:0]  stage2_target;

    always @(posedge clk) begin
        multiplier_a     <= operand_a;
        multiplier_minus <= -{operand_a[27], operand_a[27:10]};
        multiplier_b     <= operand_b;
        stage1_valid  <= issue_valid;
        stage1_mode   <= issue_mode;
        stage1_lane   <= issue_lane;
        stage1_target <= issue_target;
        stage2_valid  <= stage1_valid;
        stage2_mode   <= stage1_mode;
        stage2_lane   <= stage1_lane;
        stage2_target <= stage1_target;
    end

    wire [17:0] product_mantissa;
    wire [11:0] product_exponent;
    wire        product_zero;

    tge_float_mul u_mul (
        .clk              (clk),
        .a_mantissa       (multiplier_a[27:10]),
        .a_negative       (multiplier_minus),
        .a_exponent       (multiplier_a[9:0]),
        .b_mantissa       (multiplier_b[27:10]),
        .b_exponent       (multiplier_b[9:0]),
        .product_mantissa (product_mantissa),
        .product_exponent (product_exponent),
        .product_zero     (product_zero)
    );

    wire product_range = ~product_zero & (product_exponent[11:9] != 3'b000) & (product_exponent[11:9] != 3'b111);
    wire write_l       = stage2_valid & (stage2_mode == MODE_MULTIPLY);

    reg [17:0] add_mantissa;
    reg [11:0] add_exponent;
    reg        add_zero;
    reg [27:0] addend;
    reg        stage3_valid;
    reg        stage3_subtract;
    reg        stage3_lane;
    reg [5:0]  stage3_target;
    reg        stage4_valid;
    reg        stage4_lane;
    reg [5:0]  stage4_target;
    reg        stage5_valid;
    reg        stage5_lane;
    reg [5:0]  stage5_target;

    always @(posedge clk) begin
        add_mantissa    <= product_mantissa;
        add_exponent    <= product_exponent;
        add_zero        <= product_zero;
        addend          <= operand_c;
        stage3_valid    <= stage2_valid & (stage2_mode != MODE_MULTIPLY);
        stage3_subtract <= stage2_mode == MODE_SUBTRACT;
        stage3_lane     <= stage2_lane;
        stage3_target   <= stage2_target;
        stage4_valid    <= stage3_valid;
        stage4_lane     <= stage3_lane;
        stage4_target   <= stage3_target;
        stage5_valid    <= stage4_valid;
        stage5_lane     <= stage4_lane;
        stage5_target   <= stage4_target;
    end

    wire [17:0] sum_mantissa;
    wire [11:0] sum_exponent;
    wire        sum_zero;

    tge_float_add u_add (
        .clk             (clk),
        .subtract        (stage3_subtract),
        .p_mantissa      (add_mantissa),
        .p_exponent      (add_exponent),
        .p_zero          (add_zero),
        .c_mantissa      (addend[27:10]),
        .c_exponent      (addend[9:0]),
        .result_mantissa (sum_mantissa),
        .result_exponent (sum_exponent),
        .result_zero     (sum_zero)
    );

    // The result is registered once before it fans out to the M file.
    reg [27:0] result;
    reg        result_range;
    reg        stage6_valid;
    reg        stage6_lane;
    reg [5:0]  stage6_target;

    always @(posedge clk) begin
        result        <= {sum_mantissa, sum_exponent[9:0]};
        result_range  <= ~sum_zero & (sum_exponent[11:9] != 3'b000) & (sum_exponent[11:9] != 3'b111);
        stage6_valid  <= stage5_valid;
        stage6_lane   <= stage5_lane;
        stage6_target <= stage5_target;
    end

    // ------------------------------------------------------------------------------
    // Reciprocal
    // ------------------------------------------------------------------------------

    wire [17:0] recip_mantissa;
    wire [11:0] recip_exponent;

    // The pivot enters from the C register, one cycle after the read.
    tge_float_recip u_recip (
        .clk             (clk),
        .mantissa        (addend[27:10]),
        .exponent        (addend[9:0]),
        .result_mantissa (recip_mantissa),
        .result_exponent (recip_exponent)
    );

    reg [4:0] recip_valid;
    reg [4:0] recip_lane;
    reg [3:0] recip_target [0:4];

    integer stage;

    always @(posedge clk) begin
        recip_valid     <= {recip_valid[3:0], read_use == USE_RECIP};
        recip_lane      <= {recip_lane[3:0], read_lane};
        recip_target[0] <= read_recip;
        for (stage = 1; stage < 5; stage = stage + 1) begin
            recip_target[stage] <= recip_target[stage-1];
        end
    end

    wire pivot_bad   = recip_valid[0] & (addend[27] | (addend[27:10] == 18'd0));
    wire recip_range = (recip_exponent[11:9] != 3'b000) & (recip_exponent[11:9] != 3'b111);

    // ------------------------------------------------------------------------------
    // Converter
    // ------------------------------------------------------------------------------

    wire        convert_enable;
    wire [6:0]  convert_target;
    wire [17:0] convert_mantissa;
    wire [9:0]  convert_exponent;

    tge_solver_convert u_convert (
        .clk            (clk),
        .phase          (phase),
        .load_valid     (load_valid),
        .load_source    (load_source),
        .load_scale     (load_scale),
        .load_clear     (load_clear),
        .load_final     (load_final),
        .load_target    (load_target),
        .moment_even    (moment_even),
        .moment_odd     (moment_odd),
        .gain_even      (coefficients_even[30:16]),
        .slope_even     (coefficients_even[15:0]),
        .gain_odd       (coefficients_odd[30:16]),
        .slope_odd      (coefficients_odd[15:0]),
        .write_enable   (convert_enable),
        .write_target   (convert_target),
        .write_mantissa (convert_mantissa),
        .write_exponent (convert_exponent)
    );

    // ------------------------------------------------------------------------------
    // Finish unit
    // ------------------------------------------------------------------------------

    reg        finish_start;
    reg [2:0]  finish_select;
    reg        finish_owner;
    reg [27:0] finish_operand;

    always @(posedge clk) begin
        finish_start   <= read_use == USE_FINISH;
        finish_select  <= read_step;
        finish_owner   <= read_lane;
        finish_operand <= operand_c;
    end

    tge_solver_finish u_finish (
        .clk          (clk),
        .start        (finish_start),
        .step         (finish_select),
        .lane         (finish_owner),
        .mantissa     (finish_operand[27:10]),
        .exponent     (finish_operand[9:0]),
        .row_even     (coefficients_even),
        .row_odd      (coefficients_odd),
        .write_enable (finish_enable),
        .write_step   (finish_step),
        .write_lane   (finish_lane),
        .write_value  (finish_value)
    );

    // ------------------------------------------------------------------------------
    // File writes
    // ------------------------------------------------------------------------------

    integer index;

    always @(posedge clk) begin
        for (index = 0; index < M_SIZE; index = index + 1) begin
            if (stage6_valid && stage6_target == index) begin
                file_m[index] <= result;
            end else if (convert_enable && !convert_target[6] && convert_target[5:0] == index) begin
                file_m[index] <= {convert_mantissa, convert_exponent};
            end
        end
        for (index = 0; index < L_SIZE; index = index + 1) begin
            if (write_l && stage2_target == index) begin
                file_l[index] <= {product_mantissa, product_exponent[9:0]};
            end
        end
        for (index = 0; index < R_SIZE; index = index + 1) begin
            if (recip_valid[4] && recip_target[4] == index) begin
                file_r[index] <= {recip_mantissa, recip_exponent[9:0]};
            end else if (convert_enable && convert_target[6] && convert_target[5:0] == index) begin
                file_r[index] <= {convert_mantissa, convert_exponent};
            end
        end
    end

    // ------------------------------------------------------------------------------
    // Fit valid flags
    // ------------------------------------------------------------------------------

    // A flag clears on a pivot that is not positive and on any result with an
    // exponent outside -512 to 511, one cycle after the check.
    reg [1:0] valid;
    reg [1:0] fail;

    wire [1:0] fail_product = {2{stage2_valid & product_range}} & {stage2_lane, ~stage2_lane};
    wire [1:0] fail_sum     = {2{stage6_valid & result_range}} & {stage6_lane, ~stage6_lane};
    wire [1:0] fail_pivot   = {2{pivot_bad}} & {recip_lane[0], ~recip_lane[0]};
    wire [1:0] fail_recip   = {2{recip_valid[4] & recip_range}} & {recip_lane[4], ~recip_lane[4]};

    always @(posedge clk) begin
        fail <= fail_product | fail_sum | fail_pivot | fail_recip;
        if (group_start) begin
            valid <= 2'b11;
        end else begin
            valid <= valid & ~fail;
        end
    end

    assign valid_even = valid[0];
    assign valid_odd  = valid[1];

endmodule
