// ------------------------------------------------------------------------------
// tge.v   Timing and gain engine top level
// ------------------------------------------------------------------------------

module tge #(
    parameter LANES = 4
) (
    input  wire        in_valid,
    input  wire        in_start,
    input  wire [2:0]  in_tag,
    input  wire [31:0] in_data,
    output wire        in_grant,

    output wire        out_valid,
    output wire        out_start,
    output wire [2:0]  out_tag,
    output wire [39:0] out_data,

    input  wire        reg_clk,
    input  wire        reg_rst_n,
    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [7:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output wire        reg_ack,
    output wire [31:0] reg_rdata,

    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [15:0] scan_in,
    output wire [15:0] scan_out
);

    // ------------------------------------------------------------------------------
    // Lane count check
    // ------------------------------------------------------------------------------

    // Only four lanes are built and verified. Any other value instantiates a
    // module that does not exist, so elaboration stops here.
    generate
        if (LANES != 4) begin : lanes_check
            tge_lanes_must_be_4 unsupported_lane_count ();
        end
    endgenerate

    // Scan chains are stitched in the layout
    assign scan_out = 16'd0;

    // ------------------------------------------------------------------------------
    // Main reset
    // ------------------------------------------------------------------------------

    wire rst_n_sync;

    tge_sync #(
        .WIDTH (1)
    ) u_reset_sync (
        .clk (clk),
        .d   (rst_n),
        .q   (rst_n_sync)
    );

    // In test mode a low port asserts the reset at once and the synchronizer
    // releases it. The port enters through an AND with test_mode rather than
    // a mux, since synthesis builds a mux with a consensus term that keeps
    // the port's path to reset_stage open in operation.
    wire reset_request = ~rst_n_sync | (test_mode & ~rst_n);

    reg             reset_stage;
    reg             reset_input;
    reg             reset_seq;
    reg             reset_regs;
    reg             reset_solver;
    reg             reset_outres;
    reg [LANES-1:0] reset_lane;

    always @(posedge clk) begin
        reset_stage  <= reset_request;
        reset_input  <= reset_stage;
        reset_seq    <= reset_stage;
        reset_regs   <= reset_stage;
        reset_solver <= reset_stage;
        reset_outres <= reset_stage;
        reset_lane   <= {LANES{reset_stage}};
    end

    // ------------------------------------------------------------------------------
    // Register port reset
    // ------------------------------------------------------------------------------

    wire reg_rst_n_sync;

    tge_sync #(
        .WIDTH (1)
    ) u_reg_reset_sync (
        .clk (reg_clk),
        .d   (reg_rst_n),
        .q   (reg_rst_n_sync)
    );

    wire reg_reset_request = ~reg_rst_n_sync | (test_mode & ~reg_rst_n);

    reg reg_reset_stage;
    reg reg_reset_regs;

    always @(posedge reg_clk) begin
        reg_reset_stage <= reg_reset_request;
        reg_reset_regs  <= reg_reset_stage;
    end

    // ------------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------------

    wire [11:0]         tick;
    wire                proc_buffer;
    wire [2:0]          proc_tag;
    wire                grant_request;
    wire                block_finish;
    wire                busy;
    wire                lane_clock_enable;
    wire                solver_clock_enable;
    wire                outres_clock_enable;

    wire                block_open;
    wire                block_close;
    wire                close_buffer;
    wire [2:0]          load_tag;

    wire [LANES-1:0]    post_valid;
    wire [10*LANES-1:0] post_t;

    tge_seq #(
        .LANES (LANES)
    ) u_seq (
        .clk                 (clk),
        .reset               (reset_seq),
        .block_close         (block_close),
        .close_buffer        (close_buffer),
        .load_tag            (load_tag),
        .posterior_valid     (post_valid),
        .posterior_step      (post_t),
        .tick                (tick),
        .proc_buffer         (proc_buffer),
        .proc_tag            (proc_tag),
        .grant_request       (grant_request),
        .block_finish        (block_finish),
        .busy                (busy),
        .lane_clock_enable   (lane_clock_enable),
        .solver_clock_enable (solver_clock_enable),
        .outres_clock_enable (outres_clock_enable)
    );

    // ------------------------------------------------------------------------------
    // Input writer
    // ------------------------------------------------------------------------------

    wire [2*LANES-1:0]  input_we;
    wire [14*LANES-1:0] input_waddr;
    wire [63:0]         input_wdata;
    wire [15:0]         drop_count;
    wire [15:0]         start_errors;

    tge_input #(
        .LANES (LANES)
    ) u_input (
        .clk           (clk),
        .reset         (reset_input),
        .in_valid      (in_valid),
        .in_start      (in_start),
        .in_tag        (in_tag),
        .in_data       (in_data),
        .in_grant      (in_grant),
        .grant_request (grant_request),
        .bank_we       (input_we),
        .bank_waddr    (input_waddr),
        .bank_wdata    (input_wdata),
        .load_tag      (load_tag),
        .block_open    (block_open),
        .block_close   (block_close),
        .close_buffer  (close_buffer),
        .drop_count    (drop_count),
        .start_errors  (start_errors)
    );

    // ------------------------------------------------------------------------------
    // Register port
    // ------------------------------------------------------------------------------

    wire [31:0]  cfg_taps;
    wire [31:0]  cfg_phase;
    wire [19:0]  cfg_freq;
    wire [14:0]  cfg_gain;
    wire [31:0]  fit_valid;
    wire [511:0] fit_word;

    tge_regs u_regs (
        .reg_clk      (reg_clk),
        .reg_reset    (reg_reset_regs),
        .reg_req      (reg_req),
        .reg_write    (reg_write),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_ack      (reg_ack),
        .reg_rdata    (reg_rdata),
        .clk          (clk),
        .reset        (reset_regs),
        .load_tag     (load_tag),
        .block_open   (block_open),
        .block_finish (block_finish),
        .proc_tag     (proc_tag),
        .busy         (busy),
        .drop_count   (drop_count),
        .start_errors (start_errors),
        .fit_valid    (fit_valid),
        .fit_word     (fit_word),
        .cfg_taps     (cfg_taps),
        .cfg_phase    (cfg_phase),
        .cfg_freq     (cfg_freq),
        .cfg_gain     (cfg_gain)
    );

    // ------------------------------------------------------------------------------
    // Solver and output resampler clocks
    // ------------------------------------------------------------------------------

    wire solver_clk;
    wire outres_clk;

    tge_clock_gate u_gate_solver (
        .clk         (clk),
        .enable      (solver_clock_enable | reset_solver),
        .test_enable (test_mode),
        .gated_clk   (solver_clk)
    );

    tge_clock_gate u_gate_outres (
        .clk         (clk),
        .enable      (outres_clock_enable | reset_outres),
        .test_enable (test_mode),
        .gated_clk   (outres_clk)
    );

    // ------------------------------------------------------------------------------
    // Solver
    // ------------------------------------------------------------------------------

    wire [LANES-1:0]    seg_done;
    wire [2*LANES-1:0]  seg_index;
    wire [64*LANES-1:0] moment_data;
    wire [5*LANES-1:0]  moment_sel;

    wire [LANES-1:0]    coef_we;
    wire [1:0]          coef_index;
    wire [29:0]         coef_c0;
    wire [19:0]         coef_c1;
    wire [11:0]         coef_c2;
    wire [15:0]         coef_g0;
    wire [15:0]         coef_g1;

    wire [3:0]          outres_sel;
    wire [29:0]         outres_c0;
    wire [19:0]         outres_c1;
    wire [11:0]         outres_c2;
    wire [15:0]         outres_g0;
    wire [15:0]         outres_g1;

    tge_solver #(
        .LANES (LANES)
    ) u_solver (
        .clk         (solver_clk),
        .reset       (reset_solver),
        .tick        (tick),
        .cfg_phase   (cfg_phase),
        .cfg_freq    (cfg_freq),
        .cfg_gain    (cfg_gain),
        .seg_done    (seg_done),
        .seg_index   (seg_index),
        .moment_data (moment_data),
        .moment_sel  (moment_sel),
        .coef_we     (coef_we),
        .coef_index  (coef_index),
        .coef_c0     (coef_c0),
        .coef_c1     (coef_c1),
        .coef_c2     (coef_c2),
        .coef_g0     (coef_g0),
        .coef_g1     (coef_g1),
        .outres_sel  (outres_sel),
        .outres_c0   (outres_c0),
        .outres_c1   (outres_c1),
        .outres_c2   (outres_c2),
        .outres_g0   (outres_g0),
        .outres_g1   (outres_g1),
        .fit_valid   (fit_valid),
        .fit_word    (fit_word)
    );

    // ------------------------------------------------------------------------------
    // Output resampler
    // ------------------------------------------------------------------------------

    wire        outres_re;
    wire [1:0]  outres_rlane;
    wire [6:0]  outres_raddr;
    reg  [63:0] outres_rdata;

    tge_outres #(
        .LANES (LANES)
    ) u_outres (
        .clk        (outres_clk),
        .reset      (reset_outres),
        .tick       (tick),
        .proc_tag   (proc_tag),
        .coef_sel   (outres_sel),
        .coef_c0    (outres_c0),
        .coef_c1    (outres_c1),
        .coef_c2    (outres_c2),
        .coef_g0    (outres_g0),
        .coef_g1    (outres_g1),
        .bank_re    (outres_re),
        .bank_rlane (outres_rlane),
        .bank_raddr (outres_raddr),
        .bank_rdata (outres_rdata),
        .out_valid  (out_valid),
        .out_start  (out_start),
        .out_tag    (out_tag),
        .out_data   (out_data)
    );

    // ------------------------------------------------------------------------------
    // Lanes and sample banks
    // ------------------------------------------------------------------------------

    wire [64*LANES-1:0] lane_rdata;
    wire [64*LANES-1:0] alpha_out;
    wire [64*LANES-1:0] beta_out;

    genvar k;

    generate
        for (k = 0; k < LANES; k = k + 1) begin : lane

            // Lane clocks. The solver reads the fit accumulator's holding
            // copies after the lane window closes, so the accumulator runs in
            // the solver's window.
            wire lane_clk;
            wire accum_clk;

            tge_clock_gate u_gate (
                .clk         (clk),
                .enable      (lane_clock_enable | reset_lane[k]),
                .test_enable (test_mode),
                .gated_clk   (lane_clk)
            );

            tge_clock_gate u_gate_accum (
                .clk         (clk),
                .enable      (solver_clock_enable | reset_lane[k]),
                .test_enable (test_mode),
                .gated_clk   (accum_clk)
            );

            // Bank ports
            wire        interp_re;
            wire [6:0]  interp_raddr;
            wire        outres_here = outres_re & (outres_rlane == k);
            wire        read_enable = interp_re | outres_here;
            wire [6:0]  read_addr   = interp_re ? interp_raddr : outres_raddr;
            wire [63:0] buffer0_rdata;
            wire [63:0] buffer1_rdata;

            wire        buffer0_we   = input_we[k];
            wire        buffer1_we   = input_we[LANES + k];
            wire        buffer0_read = read_enable & ~proc_buffer;
            wire        buffer1_read = read_enable & proc_buffer;

            // The writer loads only the buffer that is not in process, so a
            // bank never sees a read and a write together.
            tge_bank u_bank_b0 (
                .clk   (clk),
                .ce    (buffer0_we | buffer0_read),
                .we    (buffer0_we),
                .addr  (buffer0_we ? input_waddr[7*k +: 7] : read_addr),
                .wdata (input_wdata),
                .rdata (buffer0_rdata)
            );

            tge_bank u_bank_b1 (
                .clk   (clk),
                .ce    (buffer1_we | buffer1_read),
                .we    (buffer1_we),
                .addr  (buffer1_we ? input_waddr[7*(LANES + k) +: 7] : read_addr),
                .wdata (input_wdata),
                .rdata (buffer1_rdata)
            );

            assign lane_rdata[64*k +: 64] = proc_buffer ? buffer1_rdata : buffer0_rdata;

            // Interpolator
            wire       y_valid;
            wire [9:0] y_data;

            tge_interp #(
                .LANE  (k),
                .LANES (LANES)
            ) u_interp (
                .clk        (lane_clk),
                .reset      (reset_lane[k]),
                .tick       (tick),
                .cfg_phase  (cfg_phase),
                .cfg_freq   (cfg_freq),
                .cfg_gain   (cfg_gain),
                .coef_we    (coef_we[k]),
                .coef_index (coef_index),
                .coef_c0    (coef_c0),
                .coef_c1    (coef_c1),
                .coef_c2    (coef_c2),
                .coef_g0    (coef_g0),
                .coef_g1    (coef_g1),
                .bank_re    (interp_re),
                .bank_raddr (interp_raddr),
                .bank_rdata (lane_rdata[64*k +: 64]),
                .y_valid    (y_valid),
                .y_data     (y_data)
            );

            // Detector, with boundary metrics from the neighbor lanes
            wire [63:0] alpha_in;
            wire [63:0] beta_in;
            wire [9:0]  post_y;
            wire [5:0]  post_q;

            if (k == 0) begin : first_lane
                assign alpha_in = 64'd0;
            end else begin : inner_alpha
                assign alpha_in = alpha_out[64*(k - 1) +: 64];
            end

            if (k == LANES - 1) begin : last_lane
                assign beta_in = 64'd0;
            end else begin : inner_beta
                assign beta_in = beta_out[64*(k + 1) +: 64];
            end

            tge_detector #(
                .LANE (k)
            ) u_detector (
                .clk        (lane_clk),
                .reset      (reset_lane[k]),
                .tick       (tick),
                .taps       (cfg_taps),
                .y_valid    (y_valid),
                .y_data     (y_data),
                .alpha_in   (alpha_in),
                .beta_in    (beta_in),
                .alpha_out  (alpha_out[64*k +: 64]),
                .beta_out   (beta_out[64*k +: 64]),
                .post_valid (post_valid[k]),
                .post_t     (post_t[10*k +: 10]),
                .post_y     (post_y),
                .post_q     (post_q)
            );

            // Fit accumulator
            tge_accum #(
                .LANE (k)
            ) u_accum (
                .clk         (accum_clk),
                .reset       (reset_lane[k]),
                .tick        (tick),
                .taps        (cfg_taps),
                .post_valid  (post_valid[k]),
                .post_t      (post_t[10*k +: 10]),
                .post_y      (post_y),
                .post_q      (post_q),
                .seg_done    (seg_done[k]),
                .seg_index   (seg_index[2*k +: 2]),
                .moment_sel  (moment_sel[5*k +: 5]),
                .moment_data (moment_data[64*k +: 64])
            );

        end
    endgenerate

    // ------------------------------------------------------------------------------
    // Output resampler read data
    // ------------------------------------------------------------------------------

    // Bank data return two cycles after the read, so the lane select is
    // delayed to match.
    reg [1:0] outres_rlane_delay1;
    reg [1:0] outres_rlane_delay2;

    always @(posedge clk) begin
        outres_rlane_delay1 <= outres_rlane;
        outres_rlane_delay2 <= outres_rlane_delay1;
    end

    always @(*) begin
        outres_rdata = lane_rdata[64*outres_rlane_delay2 +: 64];
    end

endmodule
