// ------------------------------------------------------------------------------
// tge_solver.v   Segment fits, coefficient table and fit status
// ------------------------------------------------------------------------------

module tge_solver #(
    parameter LANES = 4
) (
    input  wire                clk,
    input  wire                reset,
    input  wire [11:0]         tick,
    input  wire [31:0]         cfg_phase,
    input  wire [19:0]         cfg_freq,
    input  wire [14:0]         cfg_gain,
    input  wire [LANES-1:0]    seg_done,
    input  wire [2*LANES-1:0]  seg_index,
    input  wire [64*LANES-1:0] moment_data,
    output reg  [5*LANES-1:0]  moment_sel,
    output reg  [LANES-1:0]    coef_we,
    output reg  [1:0]          coef_index,
    output reg  [29:0]         coef_c0,
    output reg  [19:0]         coef_c1,
    output reg  [11:0]         coef_c2,
    output reg  [15:0]         coef_g0,
    output reg  [15:0]         coef_g1,
    input  wire [3:0]          outres_sel,
    output reg  [29:0]         outres_c0,
    output reg  [19:0]         outres_c1,
    output reg  [11:0]         outres_c2,
    output reg  [15:0]         outres_g0,
    output reg  [15:0]         outres_g1,
    output reg  [31:0]         fit_valid,
    output reg  [511:0]        fit_word
);

    // ------------------------------------------------------------------------------
    // Timetable
    // ------------------------------------------------------------------------------

    // Table rows are written one a tick after the configuration is taken,
    // and a group that starts at or after the second pass's first sample
    // belongs to pass 2.
    localparam [11:0] TICK_CONFIG = 12'd2;
    localparam [11:0] TICK_ROWS   = 12'd3;
    localparam [11:0] PASS2_START = 12'd1185;

    // Program rows: the last finish write ends in row 223, flags are taken
    // in row 224 and the pass 1 rows go to the interpolators in rows 225 to
    // 228.
    localparam [7:0] ROW_COMMIT = 8'd224;
    localparam [7:0] ROW_SEND   = 8'd225;
    localparam [7:0] ROW_LAST   = 8'd228;
    localparam [7:0] ROW_IDLE   = 8'd255;

    localparam [2:0] STEP_C0    = 3'd0;
    localparam [2:0] STEP_PHASE = 3'd1;
    localparam [2:0] STEP_C1    = 3'd2;
    localparam [2:0] STEP_C2    = 3'd3;
    localparam [2:0] STEP_GAIN  = 3'd4;
    localparam [2:0] STEP_G0    = 3'd5;
    localparam [2:0] STEP_G1B   = 3'd7;

    localparam signed [33:0] PHASE_LIMIT = 34'sd251658240;

    localparam CLUSTERS = LANES / 2;

    // ------------------------------------------------------------------------------
    // Input registers
    // ------------------------------------------------------------------------------

    reg [11:0]        tick_q;
    reg [31:0]        phase_q;
    reg [19:0]        freq_q;
    reg [14:0]        gain_q;
    reg [LANES-1:0]   done_q;
    reg [2*LANES-1:0] index_q;

    always @(posedge clk) begin
        tick_q  <= tick;
        phase_q <= cfg_phase;
        freq_q  <= cfg_freq;
        gain_q  <= cfg_gain;
        index_q <= seg_index;
    end

    always @(posedge clk) begin
        if (reset) begin
            done_q <= {LANES{1'b0}};
        end else begin
            done_q <= seg_done;
        end
    end

    // ------------------------------------------------------------------------------
    // Group start
    // ------------------------------------------------------------------------------

    reg [LANES-1:0]   pending;
    reg [2*LANES-1:0] lane_index;
    reg               pass2;
    reg [7:0]         program_counter;
    reg [7:0]         row_number;
    reg               group_start;

    wire idle  = program_counter == ROW_IDLE;
    wire start = idle & (&(pending | done_q));

    integer lane;

    always @(posedge clk) begin
        if (reset) begin
            pending <= {LANES{1'b0}};
        end else begin
            pending <= start ? {LANES{1'b0}} : pending | done_q;
        end
    end

    always @(posedge clk) begin
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            if (done_q[lane]) begin
                lane_index[2*lane +: 2] <= index_q[2*lane +: 2];
            end
        end
        if (start) begin
            pass2 <= tick_q >= PASS2_START;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            program_counter <= ROW_IDLE;
            group_start     <= 1'b0;
        end else begin
            group_start <= start;
            if (start) begin
                program_counter <= 8'd0;
            end else if (program_counter == ROW_LAST) begin
                program_counter <= ROW_IDLE;
            end else if (!idle) begin
                program_counter <= program_counter + 8'd1;
            end
        end
    end

    // ------------------------------------------------------------------------------
    // Program
    // ------------------------------------------------------------------------------

    wire [53:0] row;

    tge_solver_program u_program (
        .clk     (clk),
        .address (program_counter),
        .row     (row)
    );

    always @(posedge clk) begin
        row_number <= program_counter;
    end

    wire phase = row_number[0];

    // Lanes of one parity load in the rows of that parity.
    always @(posedge clk) begin
        if (reset) begin
            moment_sel <= {5*LANES{1'b0}};
        end else begin
            for (lane = 0; lane < LANES; lane = lane + 1) begin
                if (row[37] && (lane % 2) == phase) begin
                    moment_sel[5*lane +: 5] <= row[42:38];
                end
            end
        end
    end

    // ------------------------------------------------------------------------------
    // Coefficient table
    // ------------------------------------------------------------------------------

    // Row layout: C0 in 92:63, C1 in 62:43, C2 in 42:31, G0 in 30:16 and G1
    // in 15:0.
    reg  [92:0] table_row [0:4*LANES-1];
    wire [92:0] working   [0:LANES-1];

    genvar slot;
    generate
        for (slot = 0; slot < LANES; slot = slot + 1) begin : select
            assign working[slot] = table_row[4*slot + lane_index[2*slot +: 2]];
        end
    endgenerate

    // Pass 1 rows, one a tick
    reg  signed [33:0] phase_sum;
    reg  signed [33:0] phase_step;

    wire        init_active = (tick_q >= TICK_ROWS) && (tick_q < TICK_ROWS + 12'd16);
    wire [3:0]  init_slot   = tick_q[3:0] - TICK_ROWS[3:0];
    wire [29:0] init_c0     = (phase_sum > PHASE_LIMIT)  ? PHASE_LIMIT[29:0] :
                              (phase_sum < -PHASE_LIMIT) ? -PHASE_LIMIT[29:0] : phase_sum[29:0];

    always @(posedge clk) begin
        if (tick_q == TICK_CONFIG) begin
            phase_sum  <= {{2{phase_q[31]}}, phase_q};
            phase_step <= ({{14{freq_q[19]}}, freq_q} <<< 8) - ({{14{freq_q[19]}}, freq_q} <<< 4);
        end else if (init_active) begin
            phase_sum <= phase_sum + phase_step;
        end
    end

    // ------------------------------------------------------------------------------
    // Clusters
    // ------------------------------------------------------------------------------

    wire [LANES-1:0]      lane_valid;
    wire [CLUSTERS-1:0]   finish_enable;
    wire [3*CLUSTERS-1:0] finish_step;
    wire [CLUSTERS-1:0]   finish_lane;
    wire [30*CLUSTERS-1:0] finish_value;

    genvar cluster;
    generate
        for (cluster = 0; cluster < CLUSTERS; cluster = cluster + 1) begin : pair
            tge_solver_cluster u_cluster (
                .clk               (clk),
                .group_start       (group_start),
                .phase             (phase),
                .row               (row),
                .moment_even       (moment_data[128*cluster +: 64]),
                .moment_odd        (moment_data[128*cluster + 64 +: 64]),
                .coefficients_even (working[2*cluster]),
                .coefficients_odd  (working[2*cluster + 1]),
                .valid_even        (lane_valid[2*cluster]),
                .valid_odd         (lane_valid[2*cluster + 1]),
                .finish_enable     (finish_enable[cluster]),
                .finish_step       (finish_step[3*cluster +: 3]),
                .finish_lane       (finish_lane[cluster]),
                .finish_value      (finish_value[30*cluster +: 30])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------------
    // Table writes
    // ------------------------------------------------------------------------------

    integer entry;
    integer owner;

    always @(posedge clk) begin
        for (entry = 0; entry < 4 * LANES; entry = entry + 1) begin
            if (init_active && init_slot == entry) begin
                table_row[entry] <= {init_c0, freq_q, 12'd0, gain_q, 16'd0};
            end
        end
        for (owner = 0; owner < CLUSTERS; owner = owner + 1) begin
            for (entry = 0; entry < 4 * LANES; entry = entry + 1) begin
                if (finish_enable[owner]
                        && lane_valid[2*owner + finish_lane[owner]]
                        && entry == 4 * (2*owner + finish_lane[owner]) + lane_index[2*(2*owner + finish_lane[owner]) +: 2]) begin
                    case (finish_step[3*owner +: 3])
                        STEP_C0:  table_row[entry][92:63] <= finish_value[30*owner +: 30];
                        STEP_C1:  table_row[entry][62:43] <= finish_value[30*owner +: 20];
                        STEP_C2:  table_row[entry][42:31] <= finish_value[30*owner +: 12];
                        STEP_G0:  table_row[entry][30:16] <= finish_value[30*owner +: 15];
                        STEP_G1B: table_row[entry][15:0]  <= finish_value[30*owner +: 16];
                        default:  ;
                    endcase
                end
            end
        end
    end

    // ------------------------------------------------------------------------------
    // Fit status
    // ------------------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset || tick_q == TICK_CONFIG) begin
            fit_valid <= 32'd0;
        end else if (row_number == ROW_COMMIT) begin
            for (lane = 0; lane < LANES; lane = lane + 1) begin
                fit_valid[16*pass2 + 4*lane + lane_index[2*lane +: 2]] <= lane_valid[lane];
            end
        end
    end

    always @(posedge clk) begin
        if (tick_q == TICK_CONFIG) begin
            fit_word <= 512'd0;
        end else begin
            for (owner = 0; owner < CLUSTERS; owner = owner + 1) begin
                for (entry = 0; entry < 4 * LANES; entry = entry + 1) begin
                    if (pass2
                            && finish_enable[owner]
                            && lane_valid[2*owner + finish_lane[owner]]
                            && entry == 4 * (2*owner + finish_lane[owner]) + lane_index[2*(2*owner + finish_lane[owner]) +: 2]) begin
                        if (finish_step[3*owner +: 3] == STEP_PHASE) begin
                            fit_word[32*entry +: 16] <= finish_value[30*owner +: 16];
                        end
                        if (finish_step[3*owner +: 3] == STEP_GAIN) begin
                            fit_word[32*entry + 16 +: 16] <= finish_value[30*owner +: 16];
                        end
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------------
    // Pass 1 results to the interpolators
    // ------------------------------------------------------------------------------

    wire       sending   = !pass2 && row_number >= ROW_SEND && row_number <= ROW_LAST;
    wire [7:0] send_lane = row_number - ROW_SEND;

    always @(posedge clk) begin
        if (reset) begin
            coef_we <= {LANES{1'b0}};
        end else begin
            for (lane = 0; lane < LANES; lane = lane + 1) begin
                coef_we[lane] <= sending && send_lane == lane;
            end
        end
    end

    always @(posedge clk) begin
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            if (sending && send_lane == lane) begin
                coef_index <= lane_index[2*lane +: 2];
                coef_c0    <= working[lane][92:63];
                coef_c1    <= working[lane][62:43];
                coef_c2    <= working[lane][42:31];
                coef_g0    <= {1'b0, working[lane][30:16]};
                coef_g1    <= working[lane][15:0];
            end
        end
    end

    // ------------------------------------------------------------------------------
    // Final coefficient read port
    // ------------------------------------------------------------------------------

    always @(posedge clk) begin
        outres_c0 <= table_row[outres_sel][92:63];
        outres_c1 <= table_row[outres_sel][62:43];
        outres_c2 <= table_row[outres_sel][42:31];
        outres_g0 <= {1'b0, table_row[outres_sel][30:16]};
        outres_g1 <= table_row[outres_sel][15:0];
    end

endmodule
