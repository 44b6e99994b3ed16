// ------------------------------------------------------------------------------
// tge_accum.v   Fit accumulator of one lane
// ------------------------------------------------------------------------------

module tge_accum #(
    parameter LANE = 0
) (
    input  wire        clk,
    input  wire        reset,
    input  wire [11:0] tick,
    input  wire [31:0] taps,
    input  wire        post_valid,
    input  wire [9:0]  post_t,
    input  wire [9:0]  post_y,
    input  wire [5:0]  post_q,
    output reg         seg_done,
    output reg  [1:0]  seg_index,
    input  wire [4:0]  moment_sel,
    output wire [63:0] moment_data
);

    // ------------------------------------------------------------------------------
    // Input registers
    // ------------------------------------------------------------------------------

    reg        entry_valid;
    reg [9:0]  entry_t;
    reg [9:0]  entry_y;
    reg [5:0]  entry_q;
    reg [31:0] target;

    always @(posedge clk) begin
        if (reset) begin
            entry_valid <= 1'b0;
        end else begin
            entry_valid <= post_valid;
        end
    end

    always @(posedge clk) begin
        entry_t <= post_t;
        entry_y <= post_y;
        entry_q <= post_q;
        target  <= taps;
    end

    // Negated taps for the Booth digits, registered because the products
    // have no time for the negation. They follow the taps by one cycle,
    // long before a block's first posterior.
    reg [8:0] target_negated0;
    reg [8:0] target_negated1;
    reg [8:0] target_negated2;
    reg [8:0] target_negated3;

    always @(posedge clk) begin
        target_negated0 <= 9'd0 - {target[7], target[7:0]};
        target_negated1 <= 9'd0 - {target[15], target[15:8]};
        target_negated2 <= 9'd0 - {target[23], target[23:16]};
        target_negated3 <= 9'd0 - {target[31], target[31:24]};
    end

    // ------------------------------------------------------------------------------
    // Step order
    // ------------------------------------------------------------------------------

    wire       ordered_valid;
    wire [9:0] ordered_t;
    wire [9:0] ordered_y;
    wire [5:0] ordered_q;

    tge_reorder u_reorder (
        .clk       (clk),
        .reset     (reset),
        .in_valid  (entry_valid),
        .in_t      (entry_t),
        .in_y      (entry_y),
        .in_q      (entry_q),
        .out_valid (ordered_valid),
        .out_t     (ordered_t),
        .out_y     (ordered_y),
        .out_q     (ordered_q)
    );

    // ------------------------------------------------------------------------------
    // Tap products
    // ------------------------------------------------------------------------------

    // q is recoded into radix-4 Booth digits (single, double and negate for
    // each of three digits), which halves the rows of the tap products.
    wire [2:0] q_single;
    wire [2:0] q_double;
    wire [2:0] q_negate;
    wire [6:0] q_bits;

    assign q_bits = {ordered_q, 1'b0};

    genvar digit;
    generate
        for (digit = 0; digit < 3; digit = digit + 1) begin : recode
            wire [2:0] triple;

            assign triple          = q_bits[2*digit+2:2*digit];
            assign q_single[digit] = triple[1] ^ triple[0];
            assign q_double[digit] = (triple[2] & ~triple[1] & ~triple[0]) | (~triple[2] & triple[1] & triple[0]);
            assign q_negate[digit] = triple[2];
        end
    endgenerate

    // Digits of the three previous steps. They hold garbage at the start of
    // a pass, which reaches only s(0) to s(2) and so no valid step.
    reg [8:0] digits_minus1;
    reg [8:0] digits_minus2;
    reg [8:0] digits_minus3;

    always @(posedge clk) begin
        if (ordered_valid) begin
            digits_minus1 <= {q_negate, q_double, q_single};
            digits_minus2 <= digits_minus1;
            digits_minus3 <= digits_minus2;
        end
    end

    // |h q| <= 2048, so each product fits 13 bits
    wire [12:0] product0;
    wire [12:0] product1;
    wire [12:0] product2;
    wire [12:0] product3;

    tge_tap_product u_tap0 (
        .tap         (target[7:0]),
        .tap_negated (target_negated0),
        .single      (q_single),
        .double      (q_double),
        .negate      (q_negate),
        .product     (product0)
    );

    tge_tap_product u_tap1 (
        .tap         (target[15:8]),
        .tap_negated (target_negated1),
        .single      (digits_minus1[2:0]),
        .double      (digits_minus1[5:3]),
        .negate      (digits_minus1[8:6]),
        .product     (product1)
    );

    tge_tap_product u_tap2 (
        .tap         (target[23:16]),
        .tap_negated (target_negated2),
        .single      (digits_minus2[2:0]),
        .double      (digits_minus2[5:3]),
        .negate      (digits_minus2[8:6]),
        .product     (product2)
    );

    tge_tap_product u_tap3 (
        .tap         (target[31:24]),
        .tap_negated (target_negated3),
        .single      (digits_minus3[2:0]),
        .double      (digits_minus3[5:3]),
        .negate      (digits_minus3[8:6]),
        .product     (product3)
    );

    reg               tap_valid;
    reg        [9:0]  tap_t;
    reg        [9:0]  tap_y;
    reg signed [12:0] tap_product0;
    reg signed [12:0] tap_product1;
    reg signed [12:0] tap_product2;
    reg signed [12:0] tap_product3;

    always @(posedge clk) begin
        if (reset) begin
            tap_valid <= 1'b0;
        end else begin
            tap_valid <= ordered_valid;
        end
    end

    always @(posedge clk) begin
        tap_t        <= ordered_t;
        tap_y        <= ordered_y;
        tap_product0 <= product0;
        tap_product1 <= product1;
        tap_product2 <= product2;
        tap_product3 <= product3;
    end

    // ------------------------------------------------------------------------------
    // Rebuilt sample
    // ------------------------------------------------------------------------------

    wire signed [14:0] raw_sum;

    assign raw_sum = {{2{tap_product0[12]}}, tap_product0} + {{2{tap_product1[12]}}, tap_product1} + {{2{tap_product2[12]}}, tap_product2} + {{2{tap_product3[12]}}, tap_product3};

    reg               rebuilt_valid;
    reg        [9:0]  rebuilt_t;
    reg        [9:0]  rebuilt_y;
    reg signed [10:0] rebuilt_s;

    always @(posedge clk) begin
        if (reset) begin
            rebuilt_valid <= 1'b0;
        end else begin
            rebuilt_valid <= tap_valid;
        end
    end

    always @(posedge clk) begin
        rebuilt_t <= tap_t;
        rebuilt_y <= tap_y;
        rebuilt_s <= raw_sum[14:4];
    end

    // ------------------------------------------------------------------------------
    // Step emission
    // ------------------------------------------------------------------------------

    // Step t - 1 is emitted when s(t) arrives, since d(t - 1) needs it. Step
    // 959 has no successor, so it is emitted alone in the cycle after step 959
    // arrives. Its products are 0 but it still iterates the sums.
    reg signed [10:0] s_minus1;
    reg signed [10:0] s_minus2;
    reg signed [9:0]  y_minus1;

    always @(posedge clk) begin
        if (rebuilt_valid) begin
            s_minus1 <= rebuilt_s;
            s_minus2 <= s_minus1;
            y_minus1 <= rebuilt_y;
        end
    end

    reg flush;

    always @(posedge clk) begin
        if (reset) begin
            flush <= 1'b0;
        end else begin
            flush <= rebuilt_valid & (rebuilt_t == 10'd959);
        end
    end

    // flags of the emitted step t - 1, decoded from t
    wire       emit;
    wire       product_valid;
    wire       segment_last;
    wire [1:0] segment;

    assign emit          = (rebuilt_valid & (rebuilt_t != 10'd0)) | flush;
    assign product_valid = rebuilt_valid & (rebuilt_t >= 10'd5);
    assign segment_last  = flush | (rebuilt_valid & ((rebuilt_t == 10'd240) | (rebuilt_t == 10'd480) | (rebuilt_t == 10'd720)));
    assign segment[1]    = flush | (rebuilt_t >= 10'd481);
    assign segment[0]    = flush | ((rebuilt_t >= 10'd241) & (rebuilt_t < 10'd481)) | (rebuilt_t >= 10'd721);

    // Operands of invalid steps are forced to 0, which zeroes all five
    // products. The residual is cleared too, because the history is unknown
    // after reset and a four-state simulation would carry it into the sums.
    reg        step;
    reg        step_last;
    reg [1:0]  step_segment;
    reg [10:0] step_s;
    reg [11:0] step_d;
    reg [10:0] step_e;

    always @(posedge clk) begin
        if (reset) begin
            step <= 1'b0;
        end else begin
            step <= emit;
        end
    end

    always @(posedge clk) begin
        step_last    <= segment_last;
        step_segment <= segment;
        step_s       <= product_valid ? s_minus1 : 11'sd0;
        step_d       <= product_valid ? rebuilt_s - s_minus2 : 12'sd0;
        step_e       <= product_valid ? y_minus1 - s_minus1 : 11'sd0;
    end

    // ------------------------------------------------------------------------------
    // Moment sums
    // ------------------------------------------------------------------------------

    tge_moment_sums u_moment_sums (
        .clk         (clk),
        .reset       (reset),
        .rebuilt     (step_s),
        .slope       (step_d),
        .residual    (step_e),
        .step        (step),
        .last        (step_last),
        .moment_sel  (moment_sel),
        .moment_data (moment_data)
    );

    // ------------------------------------------------------------------------------
    // Segment completion
    // ------------------------------------------------------------------------------

    // The holding copy loads at the end of the second cycle after the step
    // leaves here, so the pulse is three cycles behind the step.
    reg       done_recode;
    reg       done_pending;
    reg [1:0] recode_segment;
    reg [1:0] done_segment;

    always @(posedge clk) begin
        if (reset) begin
            done_recode  <= 1'b0;
            done_pending <= 1'b0;
            seg_done     <= 1'b0;
        end else begin
            done_recode  <= step & step_last;
            done_pending <= done_recode;
            seg_done     <= done_pending;
        end
    end

    always @(posedge clk) begin
        recode_segment <= step_segment;
        done_segment   <= recode_segment;
    end

    always @(posedge clk) begin
        if (reset) begin
            seg_index <= 2'd0;
        end else if (done_pending) begin
            seg_index <= done_segment;
        end
    end

endmodule
