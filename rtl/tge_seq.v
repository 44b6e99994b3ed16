// ------------------------------------------------------------------------------
// tge_seq.v   Block timetable and unit clock windows
// ------------------------------------------------------------------------------

module tge_seq #(
    parameter LANES = 4
) (
    input  wire                clk,
    input  wire                reset,

    input  wire                block_close,
    input  wire                close_buffer,
    input  wire [2:0]          load_tag,

    input  wire [LANES-1:0]    posterior_valid,
    input  wire [10*LANES-1:0] posterior_step,

    output reg  [11:0]         tick,
    output reg                 proc_buffer,
    output reg  [2:0]          proc_tag,
    output reg                 grant_request,
    output reg                 block_finish,
    output reg                 busy,
    output reg                 lane_clock_enable,
    output reg                 solver_clock_enable,
    output reg                 outres_clock_enable
);

    // ------------------------------------------------------------------------------
    // Timetable (ticks after the last input beat)
    // ------------------------------------------------------------------------------

    localparam [11:0] TICK_FIRST        = 12'd2;
    localparam [11:0] TICK_LAST         = 12'd3330;
    localparam [11:0] PASS1_DRAIN_END   = 12'd1036;
    localparam [11:0] PASS2_START       = 12'd1185;
    localparam [11:0] PASS2_DRAIN_END   = 12'd2204;
    localparam [11:0] FINAL_START       = 12'd2353;
    localparam [11:0] GRANT_TICK        = 12'd2368;
    localparam [11:0] FINISH_TICK       = 12'd3328;
    localparam [11:0] LANE_WINDOW_END   = 12'd2300;
    localparam [11:0] OUTRES_WINDOW     = 12'd2300;
    localparam [2:0]  SOLVER_TAIL       = 3'd7;
    localparam [9:0]  LAST_STEP         = 10'd944;
    localparam        TURNAROUND_LIMIT  = 180;

    // ------------------------------------------------------------------------------
    // Block counter
    // ------------------------------------------------------------------------------

    wire tick_running = (tick != 12'd0) && (tick != TICK_LAST);

    always @(posedge clk) begin
        if (reset) begin
            tick <= 12'd0;
        end else if (block_close) begin
            tick <= TICK_FIRST;
        end else if (tick == TICK_LAST) begin
            tick <= 12'd0;
        end else if (tick != 12'd0) begin
            tick <= tick + 12'd1;
        end
    end

    // ------------------------------------------------------------------------------
    // Block in process
    // ------------------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset) begin
            proc_buffer <= 1'b0;
            proc_tag    <= 3'd0;
        end else if (block_close) begin
            proc_buffer <= close_buffer;
            proc_tag    <= load_tag;
        end
    end

    // Each flag is set one tick early so that it is high in its own tick
    always @(posedge clk) begin
        if (reset) begin
            busy          <= 1'b0;
            grant_request <= 1'b0;
            block_finish  <= 1'b0;
        end else begin
            busy          <= block_close | tick_running;
            grant_request <= (tick == GRANT_TICK - 12'd1);
            block_finish  <= (tick == FINISH_TICK - 12'd1);
        end
    end

    // ------------------------------------------------------------------------------
    // Clock windows
    // ------------------------------------------------------------------------------

    // The solver's clock runs through the final resample, which reads the
    // solver's registered coefficient port, and for eight cycles after the
    // counter returns to zero, so it can settle the finished block's state.
    reg [2:0] solver_tail;

    always @(posedge clk) begin
        if (reset) begin
            solver_tail <= 3'd0;
        end else if (tick == TICK_LAST) begin
            solver_tail <= SOLVER_TAIL;
        end else if (solver_tail != 3'd0) begin
            solver_tail <= solver_tail - 3'd1;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            lane_clock_enable   <= 1'b0;
            solver_clock_enable <= 1'b0;
            outres_clock_enable <= 1'b0;
        end else begin
            lane_clock_enable   <= block_close | (tick != 12'd0 && tick < LANE_WINDOW_END);
            solver_clock_enable <= block_close | (tick != 12'd0) | (solver_tail != 3'd0);
            outres_clock_enable <= ~block_close & (tick >= OUTRES_WINDOW - 12'd1) & (tick != TICK_LAST);
        end
    end

    // ------------------------------------------------------------------------------
    // Turnaround check
    // ------------------------------------------------------------------------------

    // Step 944 closes a lane's last window, so it is the pass's last posterior.
    // It must come by the end of the drain and at most 180 cycles before the
    // next resampling starts.
    integer lane;

    always @(posedge clk) begin
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            if (!reset && posterior_valid[lane] && posterior_step[10*lane +: 10] == LAST_STEP) begin
                if (tick < PASS2_START) begin
                    assert (tick <= PASS1_DRAIN_END && tick + TURNAROUND_LIMIT + 1 >= PASS2_START);
                end else begin
                    assert (tick <= PASS2_DRAIN_END && tick + TURNAROUND_LIMIT + 1 >= FINAL_START);
                end
            end
        end
    end

endmodule
