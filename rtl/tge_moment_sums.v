// ------------------------------------------------------------------------------
// tge_moment_sums.v   Products, 17 iterated moment sums and holding copy
// ------------------------------------------------------------------------------

module tge_moment_sums (
    input  wire        clk,
    input  wire        reset,
    input  wire [10:0] rebuilt,
    input  wire [11:0] slope,
    input  wire [10:0] residual,
    input  wire        step,
    input  wire        last,
    input  wire [4:0]  moment_sel,
    output reg  [63:0] moment_data
);

    // ------------------------------------------------------------------------------
    // Sum widths
    // ------------------------------------------------------------------------------

    // Each width holds the largest sum a 240-step segment can reach, with
    // |s| <= 512, |d| <= 1024 and -1024 <= e <= 1023. The ss and dd families
    // are unsigned and zero extended, and the others are two's complement and
    // sign extended.
    localparam SS0_WIDTH = 26;
    localparam SS1_WIDTH = 33;
    localparam SS2_WIDTH = 40;
    localparam SD0_WIDTH = 28;
    localparam SD1_WIDTH = 35;
    localparam SD2_WIDTH = 42;
    localparam SD3_WIDTH = 48;
    localparam DD0_WIDTH = 28;
    localparam DD1_WIDTH = 35;
    localparam DD2_WIDTH = 42;
    localparam DD3_WIDTH = 48;
    localparam DD4_WIDTH = 53;
    localparam ES0_WIDTH = 28;
    localparam ES1_WIDTH = 35;
    localparam ED0_WIDTH = 29;
    localparam ED1_WIDTH = 36;
    localparam ED2_WIDTH = 43;

    // ------------------------------------------------------------------------------
    // Products
    // ------------------------------------------------------------------------------

    // Each product leaves its tree as a sum and carry row at the width of its
    // zero-order sum, and the final add is merged into that sum. A cycle
    // without a step has zero operands, so its rows are 0.
    wire [SS0_WIDTH-1:0] ss_sum;
    wire [SS0_WIDTH-1:0] ss_carry;
    wire [SD0_WIDTH-1:0] sd_sum;
    wire [SD0_WIDTH-1:0] sd_carry;
    wire [DD0_WIDTH-1:0] dd_sum;
    wire [DD0_WIDTH-1:0] dd_carry;
    wire [ES0_WIDTH-1:0] es_sum;
    wire [ES0_WIDTH-1:0] es_carry;
    wire [ED0_WIDTH-1:0] ed_sum;
    wire [ED0_WIDTH-1:0] ed_carry;

    tge_accum_multiplier #(
        .A_WIDTH (11),
        .B_WIDTH (11),
        .SQUARE  (1),
        .WIDTH   (SS0_WIDTH)
    ) u_ss (
        .clk   (clk),
        .a     (rebuilt),
        .b     (rebuilt),
        .sum   (ss_sum),
        .carry (ss_carry)
    );

    tge_accum_multiplier #(
        .A_WIDTH (12),
        .B_WIDTH (11),
        .WIDTH   (SD0_WIDTH)
    ) u_sd (
        .clk   (clk),
        .a     (slope),
        .b     (rebuilt),
        .sum   (sd_sum),
        .carry (sd_carry)
    );

    tge_accum_multiplier #(
        .A_WIDTH (12),
        .B_WIDTH (12),
        .SQUARE  (1),
        .WIDTH   (DD0_WIDTH)
    ) u_dd (
        .clk   (clk),
        .a     (slope),
        .b     (slope),
        .sum   (dd_sum),
        .carry (dd_carry)
    );

    tge_accum_multiplier #(
        .A_WIDTH (11),
        .B_WIDTH (11),
        .WIDTH   (ES0_WIDTH)
    ) u_es (
        .clk   (clk),
        .a     (rebuilt),
        .b     (residual),
        .sum   (es_sum),
        .carry (es_carry)
    );

    tge_accum_multiplier #(
        .A_WIDTH (12),
        .B_WIDTH (11),
        .WIDTH   (ED0_WIDTH)
    ) u_ed (
        .clk   (clk),
        .a     (slope),
        .b     (residual),
        .sum   (ed_sum),
        .carry (ed_carry)
    );

    // step and last follow the operands through the recoding and tree
    // stages
    reg recode_step;
    reg recode_last;
    reg tree_step;
    reg tree_last;

    always @(posedge clk) begin
        recode_step <= step;
        recode_last <= last;
        tree_step   <= recode_step;
        tree_last   <= recode_last;
    end

    // ------------------------------------------------------------------------------
    // Iterated sums
    // ------------------------------------------------------------------------------

    reg  [SS0_WIDTH-1:0] ss0;
    reg  [SS1_WIDTH-1:0] ss1;
    reg  [SS2_WIDTH-1:0] ss2;
    reg  [SD0_WIDTH-1:0] sd0;
    reg  [SD1_WIDTH-1:0] sd1;
    reg  [SD2_WIDTH-1:0] sd2;
    reg  [SD3_WIDTH-1:0] sd3;
    reg  [DD0_WIDTH-1:0] dd0;
    reg  [DD1_WIDTH-1:0] dd1;
    reg  [DD2_WIDTH-1:0] dd2;
    reg  [DD3_WIDTH-1:0] dd3;
    reg  [DD4_WIDTH-1:0] dd4;
    reg  [ES0_WIDTH-1:0] es0;
    reg  [ES1_WIDTH-1:0] es1;
    reg  [ED0_WIDTH-1:0] ed0;
    reg  [ED1_WIDTH-1:0] ed1;
    reg  [ED2_WIDTH-1:0] ed2;

    // Higher orders add the order below only on a step. The sums clear
    // after a segment's last step, so the next one starts from 0.
    wire clear;

    assign clear = reset | (tree_step & tree_last);

    wire [SS0_WIDTH-1:0] ss0_carried;
    wire [SS1_WIDTH-1:0] ss1_carried;
    wire [SD0_WIDTH-1:0] sd0_carried;
    wire [SD1_WIDTH-1:0] sd1_carried;
    wire [SD2_WIDTH-1:0] sd2_carried;
    wire [DD0_WIDTH-1:0] dd0_carried;
    wire [DD1_WIDTH-1:0] dd1_carried;
    wire [DD2_WIDTH-1:0] dd2_carried;
    wire [DD3_WIDTH-1:0] dd3_carried;
    wire [ES0_WIDTH-1:0] es0_carried;
    wire [ED0_WIDTH-1:0] ed0_carried;
    wire [ED1_WIDTH-1:0] ed1_carried;

    assign ss0_carried = ss0 & {SS0_WIDTH{tree_step}};
    assign ss1_carried = ss1 & {SS1_WIDTH{tree_step}};
    assign sd0_carried = sd0 & {SD0_WIDTH{tree_step}};
    assign sd1_carried = sd1 & {SD1_WIDTH{tree_step}};
    assign sd2_carried = sd2 & {SD2_WIDTH{tree_step}};
    assign dd0_carried = dd0 & {DD0_WIDTH{tree_step}};
    assign dd1_carried = dd1 & {DD1_WIDTH{tree_step}};
    assign dd2_carried = dd2 & {DD2_WIDTH{tree_step}};
    assign dd3_carried = dd3 & {DD3_WIDTH{tree_step}};
    assign es0_carried = es0 & {ES0_WIDTH{tree_step}};
    assign ed0_carried = ed0 & {ED0_WIDTH{tree_step}};
    assign ed1_carried = ed1 & {ED1_WIDTH{tree_step}};

    wire [SS0_WIDTH-1:0] ss0_next;
    wire [SS1_WIDTH-1:0] ss1_next;
    wire [SS2_WIDTH-1:0] ss2_next;
    wire [SD0_WIDTH-1:0] sd0_next;
    wire [SD1_WIDTH-1:0] sd1_next;
    wire [SD2_WIDTH-1:0] sd2_next;
    wire [SD3_WIDTH-1:0] sd3_next;
    wire [DD0_WIDTH-1:0] dd0_next;
    wire [DD1_WIDTH-1:0] dd1_next;
    wire [DD2_WIDTH-1:0] dd2_next;
    wire [DD3_WIDTH-1:0] dd3_next;
    wire [DD4_WIDTH-1:0] dd4_next;
    wire [ES0_WIDTH-1:0] es0_next;
    wire [ES1_WIDTH-1:0] es1_next;
    wire [ED0_WIDTH-1:0] ed0_next;
    wire [ED1_WIDTH-1:0] ed1_next;
    wire [ED2_WIDTH-1:0] ed2_next;

    assign ss0_next = ss0 + ss_sum + ss_carry;
    assign ss1_next = ss1 + {{(SS1_WIDTH - SS0_WIDTH){1'b0}}, ss0_carried};
    assign ss2_next = ss2 + {{(SS2_WIDTH - SS1_WIDTH){1'b0}}, ss1_carried};
    assign sd0_next = sd0 + sd_sum + sd_carry;
    assign sd1_next = sd1 + {{(SD1_WIDTH - SD0_WIDTH){sd0_carried[SD0_WIDTH-1]}}, sd0_carried};
    assign sd2_next = sd2 + {{(SD2_WIDTH - SD1_WIDTH){sd1_carried[SD1_WIDTH-1]}}, sd1_carried};
    assign sd3_next = sd3 + {{(SD3_WIDTH - SD2_WIDTH){sd2_carried[SD2_WIDTH-1]}}, sd2_carried};
    assign dd0_next = dd0 + dd_sum + dd_carry;
    assign dd1_next = dd1 + {{(DD1_WIDTH - DD0_WIDTH){1'b0}}, dd0_carried};
    assign dd2_next = dd2 + {{(DD2_WIDTH - DD1_WIDTH){1'b0}}, dd1_carried};
    assign dd3_next = dd3 + {{(DD3_WIDTH - DD2_WIDTH){1'b0}}, dd2_carried};
    assign dd4_next = dd4 + {{(DD4_WIDTH - DD3_WIDTH){1'b0}}, dd3_carried};
    assign es0_next = es0 + es_sum + es_carry;
    assign es1_next = es1 + {{(ES1_WIDTH - ES0_WIDTH){es0_carried[ES0_WIDTH-1]}}, es0_carried};
    assign ed0_next = ed0 + ed_sum + ed_carry;
    assign ed1_next = ed1 + {{(ED1_WIDTH - ED0_WIDTH){ed0_carried[ED0_WIDTH-1]}}, ed0_carried};
    assign ed2_next = ed2 + {{(ED2_WIDTH - ED1_WIDTH){ed1_carried[ED1_WIDTH-1]}}, ed1_carried};

    always @(posedge clk) begin
        if (clear) begin
            ss0 <= {SS0_WIDTH{1'b0}};
            ss1 <= {SS1_WIDTH{1'b0}};
            ss2 <= {SS2_WIDTH{1'b0}};
            sd0 <= {SD0_WIDTH{1'b0}};
            sd1 <= {SD1_WIDTH{1'b0}};
            sd2 <= {SD2_WIDTH{1'b0}};
            sd3 <= {SD3_WIDTH{1'b0}};
            dd0 <= {DD0_WIDTH{1'b0}};
            dd1 <= {DD1_WIDTH{1'b0}};
            dd2 <= {DD2_WIDTH{1'b0}};
            dd3 <= {DD3_WIDTH{1'b0}};
            dd4 <= {DD4_WIDTH{1'b0}};
            es0 <= {ES0_WIDTH{1'b0}};
            es1 <= {ES1_WIDTH{1'b0}};
            ed0 <= {ED0_WIDTH{1'b0}};
            ed1 <= {ED1_WIDTH{1'b0}};
            ed2 <= {ED2_WIDTH{1'b0}};
        end else begin
            ss0 <= ss0_next;
            ss1 <= ss1_next;
            ss2 <= ss2_next;
            sd0 <= sd0_next;
            sd1 <= sd1_next;
            sd2 <= sd2_next;
            sd3 <= sd3_next;
            dd0 <= dd0_next;
            dd1 <= dd1_next;
            dd2 <= dd2_next;
            dd3 <= dd3_next;
            dd4 <= dd4_next;
            es0 <= es0_next;
            es1 <= es1_next;
            ed0 <= ed0_next;
            ed1 <= ed1_next;
            ed2 <= ed2_next;
        end
    end

    // ------------------------------------------------------------------------------
    // Holding copy
    // ------------------------------------------------------------------------------

    // Loaded from the adders in the cycle of the segment's last step, the
    // same cycle in which the sums clear.
    reg  [SS0_WIDTH-1:0] hold_ss0;
    reg  [SS1_WIDTH-1:0] hold_ss1;
    reg  [SS2_WIDTH-1:0] hold_ss2;
    reg  [SD0_WIDTH-1:0] hold_sd0;
    reg  [SD1_WIDTH-1:0] hold_sd1;
    reg  [SD2_WIDTH-1:0] hold_sd2;
    reg  [SD3_WIDTH-1:0] hold_sd3;
    reg  [DD0_WIDTH-1:0] hold_dd0;
    reg  [DD1_WIDTH-1:0] hold_dd1;
    reg  [DD2_WIDTH-1:0] hold_dd2;
    reg  [DD3_WIDTH-1:0] hold_dd3;
    reg  [DD4_WIDTH-1:0] hold_dd4;
    reg  [ES0_WIDTH-1:0] hold_es0;
    reg  [ES1_WIDTH-1:0] hold_es1;
    reg  [ED0_WIDTH-1:0] hold_ed0;
    reg  [ED1_WIDTH-1:0] hold_ed1;
    reg  [ED2_WIDTH-1:0] hold_ed2;

    always @(posedge clk) begin
        if (tree_step & tree_last) begin
            hold_ss0 <= ss0_next;
            hold_ss1 <= ss1_next;
            hold_ss2 <= ss2_next;
            hold_sd0 <= sd0_next;
            hold_sd1 <= sd1_next;
            hold_sd2 <= sd2_next;
            hold_sd3 <= sd3_next;
            hold_dd0 <= dd0_next;
            hold_dd1 <= dd1_next;
            hold_dd2 <= dd2_next;
            hold_dd3 <= dd3_next;
            hold_dd4 <= dd4_next;
            hold_es0 <= es0_next;
            hold_es1 <= es1_next;
            hold_ed0 <= ed0_next;
            hold_ed1 <= ed1_next;
            hold_ed2 <= ed2_next;
        end
    end

    // ------------------------------------------------------------------------------
    // Read port
    // ------------------------------------------------------------------------------

    // One-hot select, so each bit is a plain AND-OR of the held sums. The
    // select comes straight from the solver and must reach the register in
    // the same cycle.
    wire [16:0] select;

    genvar index;
    generate
        for (index = 0; index < 17; index = index + 1) begin : decode
            assign select[index] = (moment_sel == index);
        end
    endgenerate

    always @(posedge clk) begin
        moment_data <= ({64{select[0]}} & {{(64 - SS0_WIDTH){1'b0}}, hold_ss0})
                     | ({64{select[1]}} & {{(64 - SS1_WIDTH){1'b0}}, hold_ss1})
                     | ({64{select[2]}} & {{(64 - SS2_WIDTH){1'b0}}, hold_ss2})
                     | ({64{select[3]}} & {{(64 - SD0_WIDTH){hold_sd0[SD0_WIDTH-1]}}, hold_sd0})
                     | ({64{select[4]}} & {{(64 - SD1_WIDTH){hold_sd1[SD1_WIDTH-1]}}, hold_sd1})
                     | ({64{select[5]}} & {{(64 - SD2_WIDTH){hold_sd2[SD2_WIDTH-1]}}, hold_sd2})
                     | ({64{select[6]}} & {{(64 - SD3_WIDTH){hold_sd3[SD3_WIDTH-1]}}, hold_sd3})
                     | ({64{select[7]}} & {{(64 - DD0_WIDTH){1'b0}}, hold_dd0})
                     | ({64{select[8]}} & {{(64 - DD1_WIDTH){1'b0}}, hold_dd1})
                     | ({64{select[9]}} & {{(64 - DD2_WIDTH){1'b0}}, hold_dd2})
                     | ({64{select[10]}} & {{(64 - DD3_WIDTH){1'b0}}, hold_dd3})
                     | ({64{select[11]}} & {{(64 - DD4_WIDTH){1'b0}}, hold_dd4})
                     | ({64{select[12]}} & {{(64 - ES0_WIDTH){hold_es0[ES0_WIDTH-1]}}, hold_es0})
                     | ({64{select[13]}} & {{(64 - ES1_WIDTH){hold_es1[ES1_WIDTH-1]}}, hold_es1})
                     | ({64{select[14]}} & {{(64 - ED0_WIDTH){hold_ed0[ED0_WIDTH-1]}}, hold_ed0})
                     | ({64{select[15]}} & {{(64 - ED1_WIDTH){hold_ed1[ED1_WIDTH-1]}}, hold_ed1})
                     | ({64{select[16]}} & {{(64 - ED2_WIDTH){hold_ed2[ED2_WIDTH-1]}}, hold_ed2});
    end

endmodule
