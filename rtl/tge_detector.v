// ------------------------------------------------------------------------------
// tge_detector.v   Max-log BCJR detector of one lane
// ------------------------------------------------------------------------------

module tge_detector #(
    parameter LANE = 0
) (
    input  wire        clk,
    input  wire        reset,
    input  wire [11:0] tick,
    input  wire [31:0] taps,
    input  wire        y_valid,
    input  wire [9:0]  y_data,
    input  wire [63:0] alpha_in,
    input  wire [63:0] beta_in,
    output reg  [63:0] alpha_out,
    output reg  [63:0] beta_out,
    output reg         post_valid,
    output reg  [9:0]  post_t,
    output reg  [9:0]  post_y,
    output wire [5:0]  post_q
);

    // ------------------------------------------------------------------------------
    // Entry registers
    // ------------------------------------------------------------------------------

    reg        sample_valid;
    reg [9:0]  sample;
    reg [31:0] target;

    always @(posedge clk) begin
        if (reset) begin
            sample_valid <= 1'b0;
        end else begin
            sample_valid <= y_valid;
        end
    end

    always @(posedge clk) begin
        sample <= y_data;
        target <= taps;
    end

    // ------------------------------------------------------------------------------
    // Noiseless values of input bit 0
    // ------------------------------------------------------------------------------

    wire [9:0] tap0;
    wire [9:0] tap1;
    wire [9:0] tap2;
    wire [9:0] tap3;
    wire [79:0] expected_next;
    reg  [79:0] expected;

    assign tap0 = {{2{target[7]}}, target[7:0]};
    assign tap1 = {{2{target[15]}}, target[15:8]};
    assign tap2 = {{2{target[23]}}, target[23:16]};
    assign tap3 = {{2{target[31]}}, target[31:24]};

    // A negated tap is its complement plus one, and the ones of each value
    // join the sum as one constant.
    genvar e;
    generate
        for (e = 0; e < 8; e = e + 1) begin : g_expected
            localparam [9:0] ONES = (e / 4) % 2 + (e / 2) % 2 + e % 2;

            wire [9:0] term1;
            wire [9:0] term2;
            wire [9:0] term3;

            assign term1 = tap1 ^ {10{(e / 4) % 2 == 1}};
            assign term2 = tap2 ^ {10{(e / 2) % 2 == 1}};
            assign term3 = tap3 ^ {10{e % 2 == 1}};
            assign expected_next[10*e +: 10] = tap0 + term1 + term2 + term3 + ONES;
        end
    endgenerate

    always @(posedge clk) begin
        expected <= expected_next;
    end

    // ------------------------------------------------------------------------------
    // Pass timing
    // ------------------------------------------------------------------------------

    // count is 0 in the cycle in which the forward recursion takes step 0. In
    // window period p the acquisition runs over window p - 1 and the backward
    // recursion over window p - 3, both in reverse, so every event of a pass
    // is one count value.
    reg       running;
    reg [9:0] count;
    reg       forward_active;
    reg       backward_active;
    reg       second_pass;
    wire      start;
    wire      window_end;
    wire      boundary;

    assign start = sample_valid & ~running;
    assign window_end = count[3:0] == 4'd15;
    assign boundary = count == 10'd991;

    always @(posedge clk) begin
        if (reset) begin
            running <= 1'b0;
        end else if (start) begin
            running <= 1'b1;
        end else if (count == 10'd1010) begin
            running <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (start) begin
            count <= 10'd0;
        end else if (running) begin
            count <= count + 10'd1;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            forward_active <= 1'b0;
        end else if (start) begin
            forward_active <= 1'b1;
        end else if (count == 10'd959) begin
            forward_active <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            backward_active <= 1'b0;
        end else if (running && count == 10'd47) begin
            backward_active <= 1'b1;
        end else if (count == 10'd1007) begin
            backward_active <= 1'b0;
        end
    end

    // Pass 2 starts at tick 1185 and pass 1 is idle by tick 1031, so tick
    // 1024 splits them. The flag holds while a pass runs.
    always @(posedge clk) begin
        if (!running) begin
            second_pass <= tick[11] | tick[10];
        end
    end

    // ------------------------------------------------------------------------------
    // Sample history and window reversal
    // ------------------------------------------------------------------------------

    // history holds the samples of the last 30 cycles. Tap 2i of it gives the
    // sample of the acquisition's step i in a window, so that the window comes
    // out reversed, and the backward recursion takes the same stream 32
    // cycles later.
    reg  [299:0] history;
    wire [159:0] even_taps;
    wire [3:0]   tap_select;
    reg  [9:0]   reversed;
    reg  [359:0] delay;
    wire [9:0]   backward_sample;

    always @(posedge clk) begin
        history <= {history[289:0], sample};
    end

    assign even_taps[9:0] = sample;

    genvar j;
    generate
        for (j = 1; j < 16; j = j + 1) begin : g_tap
            assign even_taps[10*j +: 10] = history[10*(2*j-1) +: 10];
        end
    endgenerate

    assign tap_select = count[3:0] + 4'd2;

    always @(posedge clk) begin
        reversed <= even_taps[10*tap_select +: 10];
    end

    always @(posedge clk) begin
        delay <= {delay[349:0], reversed};
    end

    assign backward_sample = delay[319:310];

    // ------------------------------------------------------------------------------
    // Branch metrics
    // ------------------------------------------------------------------------------

    wire [79:0] forward_branch;
    wire [79:0] acquisition_branch;
    wire [79:0] backward_branch;

    tge_branch_metric u_forward_branch (
        .clk      (clk),
        .sample   (sample),
        .expected (expected),
        .branch   (forward_branch)
    );

    tge_branch_metric u_acquisition_branch (
        .clk      (clk),
        .sample   (reversed),
        .expected (expected),
        .branch   (acquisition_branch)
    );

    tge_branch_metric u_backward_branch (
        .clk      (clk),
        .sample   (backward_sample),
        .expected (expected),
        .branch   (backward_branch)
    );

    // ------------------------------------------------------------------------------
    // Recursions
    // ------------------------------------------------------------------------------

    wire [63:0] alpha;
    wire [63:0] alpha_start;
    wire [63:0] acquisition_next;
    wire [63:0] beta;
    wire [63:0] beta_next;
    wire [63:0] beta_end;
    wire [63:0] beta_load;

    assign alpha_start = second_pass ? alpha_in : 64'd0;

    tge_acs_forward u_forward (
        .clk         (clk),
        .load        (~forward_active),
        .load_metric (alpha_start),
        .branch      (forward_branch),
        .metric      (alpha)
    );

    tge_acs_backward u_acquisition (
        .clk         (clk),
        .load        (window_end),
        .load_metric (64'd0),
        .branch      (acquisition_branch),
        .metric      (),
        .metric_next (acquisition_next)
    );

    // The last window starts from the boundary metrics instead of an
    // acquisition result.
    assign beta_end = second_pass ? beta_in : 64'd0;
    assign beta_load = boundary ? beta_end : acquisition_next;

    tge_acs_backward u_backward (
        .clk         (clk),
        .load        (window_end),
        .load_metric (beta_load),
        .branch      (backward_branch),
        .metric      (beta),
        .metric_next (beta_next)
    );

    // ------------------------------------------------------------------------------
    // Window memory
    // ------------------------------------------------------------------------------

    // The read address leads the backward step by the two cycles of the
    // registered read.
    wire [5:0]  read_lead;
    wire [5:0]  read_address;
    wire [63:0] window_alpha;

    assign read_lead = count[5:0] + 6'd2;
    assign read_address = {read_lead[5:4] + 2'd1, ~read_lead[3:0]};

    tge_window_mem u_window_mem (
        .clk   (clk),
        .wen   (forward_active),
        .waddr (count[5:0]),
        .wdata (alpha),
        .ren   (running),
        .raddr (read_address),
        .rdata (window_alpha)
    );

    // ------------------------------------------------------------------------------
    // Boundary metrics of pass 1
    // ------------------------------------------------------------------------------

    always @(posedge clk) begin
        if (running && count == 10'd960 && !second_pass) begin
            alpha_out <= alpha;
        end
    end

    always @(posedge clk) begin
        if (running && count == 10'd63 && !second_pass) begin
            beta_out <= beta_next;
        end
    end

    // ------------------------------------------------------------------------------
    // Posterior and output
    // ------------------------------------------------------------------------------

    tge_posterior u_posterior (
        .clk         (clk),
        .alpha       (window_alpha),
        .beta        (beta),
        .branch      (backward_branch),
        .soft_symbol (post_q)
    );

    reg        offset_valid;
    reg        total_valid;
    reg        partial_valid;
    wire [9:0] post_step;

    always @(posedge clk) begin
        if (reset) begin
            offset_valid <= 1'b0;
            total_valid <= 1'b0;
            partial_valid <= 1'b0;
            post_valid <= 1'b0;
        end else begin
            offset_valid <= backward_active;
            total_valid <= offset_valid;
            partial_valid <= total_valid;
            post_valid <= partial_valid;
        end
    end

    // The step leaving the posterior was taken by the backward recursion
    // four cycles before, at window 0 from count 48.
    assign post_step = count - 10'd51;

    always @(posedge clk) begin
        post_t <= {post_step[9:4], ~post_step[3:0]};
        post_y <= delay[359:350];
    end

endmodule
