// ------------------------------------------------------------------------------
// tge_input.v   Input stream grant and sample bank writer
// ------------------------------------------------------------------------------

module tge_input #(
    parameter LANES = 4
) (
    input  wire                 clk,
    input  wire                 reset,

    input  wire                 in_valid,
    input  wire                 in_start,
    input  wire [2:0]           in_tag,
    input  wire [31:0]          in_data,
    output wire                 in_grant,

    input  wire                 grant_request,

    output reg  [2*LANES-1:0]   bank_we,
    output wire [14*LANES-1:0]  bank_waddr,
    output reg  [63:0]          bank_wdata,

    output reg  [2:0]           load_tag,
    output wire                 block_open,
    output wire                 block_close,
    output wire                 close_buffer,
    output reg  [15:0]          drop_count,
    output reg  [15:0]          start_errors
);

    // ------------------------------------------------------------------------------
    // Block geometry
    // ------------------------------------------------------------------------------

    localparam [9:0] BLOCK_BEATS    = 10'd960;
    localparam [6:0] LANE_WORDS     = 480 / LANES;
    localparam [6:0] OVERLAP_WORDS  = 7'd2;
    localparam [3:0] STARTUP_CYCLES = 4'd8;

    // ------------------------------------------------------------------------------
    // Pin capture
    // ------------------------------------------------------------------------------

    reg        beat_valid;
    reg        beat_start;
    reg [2:0]  beat_tag;
    reg [31:0] beat_data;

    always @(posedge clk) begin
        beat_valid <= in_valid;
        beat_start <= in_start;
        beat_tag   <= in_tag;
        beat_data  <= in_data;
    end

    // ------------------------------------------------------------------------------
    // Block framing
    // ------------------------------------------------------------------------------

    reg       block_active;
    reg       grant_level;
    reg [9:0] beat_index;
    reg       last_beat_next;
    reg       open_ready;
    reg       load_buffer;

    wire beat_in_block = beat_valid & block_active;
    wire beat_dropped  = beat_valid & ~block_active & ~block_open;
    wire word_complete = beat_in_block & beat_index[0];
    wire block_active_next;

    // open_ready is the grant of the beat's own pin cycle, cleared while a
    // block is open, so the opening test is a single gate behind the capture.
    assign block_open        = beat_valid & beat_start & open_ready;
    assign block_close       = beat_valid & last_beat_next;
    assign close_buffer      = load_buffer;
    assign block_active_next = block_open | (block_active & ~block_close);

    always @(posedge clk) begin
        if (reset) begin
            block_active   <= 1'b0;
            beat_index     <= 10'd0;
            last_beat_next <= 1'b0;
            open_ready     <= 1'b0;
            load_buffer    <= 1'b0;
            load_tag       <= 3'd0;
        end else begin
            block_active <= block_active_next;
            open_ready   <= grant_level & ~block_active_next;

            if (block_open) begin
                beat_index <= 10'd1;
                load_tag   <= beat_tag;
            end else if (beat_in_block) begin
                beat_index <= beat_index + 10'd1;
            end

            if (beat_in_block) begin
                last_beat_next <= (beat_index == BLOCK_BEATS - 10'd2);
            end

            if (block_close) begin
                load_buffer <= ~load_buffer;
            end
        end
    end

    // ------------------------------------------------------------------------------
    // Grant
    // ------------------------------------------------------------------------------

    reg [3:0] startup_count;

    // The opening beat drops the grant in the cycle after its own, one gate
    // behind the capture flops, and grant_level follows a cycle later.
    assign in_grant = grant_level & ~block_open;

    always @(posedge clk) begin
        if (reset) begin
            startup_count <= 4'd0;
            grant_level   <= 1'b0;
        end else begin
            if (startup_count != STARTUP_CYCLES) begin
                startup_count <= startup_count + 4'd1;
            end

            if (block_open) begin
                grant_level <= 1'b0;
            end else if (grant_request || startup_count == STARTUP_CYCLES - 4'd1) begin
                grant_level <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------------
    // Word pairing
    // ------------------------------------------------------------------------------

    reg [31:0]      low_half;
    reg [6:0]       lane_word;
    reg [LANES-1:0] lane_select;

    always @(posedge clk) begin
        if (block_open || (beat_in_block && !beat_index[0])) begin
            low_half <= beat_data;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            lane_word   <= 7'd0;
            lane_select <= {LANES{1'b0}};
        end else if (block_open) begin
            lane_word   <= 7'd0;
            lane_select <= {{(LANES-1){1'b0}}, 1'b1};
        end else if (word_complete) begin
            if (lane_word == LANE_WORDS - 7'd1) begin
                lane_word   <= 7'd0;
                lane_select <= {lane_select[LANES-2:0], 1'b0};
            end else begin
                lane_word <= lane_word + 7'd1;
            end
        end
    end

    // ------------------------------------------------------------------------------
    // Bank targets
    // ------------------------------------------------------------------------------

    // A lane's bank holds its own words at 2 to 121, the last two words of
    // the lane below at 0 and 1 and the first two of the lane above at 122
    // and 123, so each word goes to one bank or to two.
    wire       word_head  = (lane_word < OVERLAP_WORDS);
    wire       word_tail  = (lane_word >= LANE_WORDS - OVERLAP_WORDS);
    wire [6:0] own_addr   = lane_word + OVERLAP_WORDS;
    wire [6:0] below_addr = lane_word + (LANE_WORDS + OVERLAP_WORDS);
    wire [6:0] above_addr = lane_word - (LANE_WORDS - OVERLAP_WORDS);

    reg  [LANES-1:0] target_lanes;
    reg  [7*LANES-1:0] target_addr;
    integer          lane;

    always @(*) begin
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            target_lanes[lane]         = lane_select[lane];
            target_addr[7*lane +: 7]   = own_addr;
            if (lane < LANES - 1) begin
                if (lane_select[lane + 1] && word_head) begin
                    target_lanes[lane]       = 1'b1;
                    target_addr[7*lane +: 7] = below_addr;
                end
            end
            if (lane > 0) begin
                if (lane_select[lane - 1] && word_tail) begin
                    target_lanes[lane]       = 1'b1;
                    target_addr[7*lane +: 7] = above_addr;
                end
            end
        end
    end

    // ------------------------------------------------------------------------------
    // Bank write port
    // ------------------------------------------------------------------------------

    reg [7*LANES-1:0] lane_waddr;

    always @(posedge clk) begin
        if (reset) begin
            bank_we <= {2*LANES{1'b0}};
        end else if (word_complete) begin
            bank_we <= load_buffer ? {target_lanes, {LANES{1'b0}}} : {{LANES{1'b0}}, target_lanes};
        end else begin
            bank_we <= {2*LANES{1'b0}};
        end
    end

    always @(posedge clk) begin
        if (word_complete) begin
            lane_waddr <= target_addr;
            bank_wdata <= {beat_data, low_half};
        end
    end

    // Both buffers of a lane share the address
    assign bank_waddr = {lane_waddr, lane_waddr};

    // ------------------------------------------------------------------------------
    // Protocol counters
    // ------------------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset) begin
            drop_count   <= 16'd0;
            start_errors <= 16'd0;
        end else begin
            if (beat_dropped && drop_count != 16'hffff) begin
                drop_count <= drop_count + 16'd1;
            end
            if (beat_in_block && beat_start && start_errors != 16'hffff) begin
                start_errors <= start_errors + 16'd1;
            end
        end
    end

endmodule
