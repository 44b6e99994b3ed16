// ------------------------------------------------------------------------------
// tge_regs.v   Register port, crossing and register file
// ------------------------------------------------------------------------------

module tge_regs (
    input  wire         reg_clk,
    input  wire         reg_reset,
    input  wire         reg_req,
    input  wire         reg_write,
    input  wire [7:0]   reg_addr,
    input  wire [31:0]  reg_wdata,
    output reg          reg_ack,
    output reg  [31:0]  reg_rdata,

    input  wire         clk,
    input  wire         reset,
    input  wire [2:0]   load_tag,
    input  wire         block_open,
    input  wire         block_finish,
    input  wire [2:0]   proc_tag,
    input  wire         busy,
    input  wire [15:0]  drop_count,
    input  wire [15:0]  start_errors,
    input  wire [31:0]  fit_valid,
    input  wire [511:0] fit_word,

    output reg  [31:0]  cfg_taps,
    output reg  [31:0]  cfg_phase,
    output reg  [19:0]  cfg_freq,
    output reg  [14:0]  cfg_gain
);

    // ------------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------------

    localparam [7:0]  ADDR_ID           = 8'h00;
    localparam [7:0]  ADDR_TARGET       = 8'h01;
    localparam [7:0]  ADDR_COMMIT       = 8'h02;
    localparam [4:0]  ADDR_PHASE        = 5'h01;
    localparam [4:0]  ADDR_FREQ         = 5'h02;
    localparam [4:0]  ADDR_GAIN         = 5'h03;
    localparam [7:0]  ADDR_STATUS       = 8'h20;
    localparam [7:0]  ADDR_FIT_VALID    = 8'h21;
    localparam [7:0]  ADDR_DROP_COUNT   = 8'h23;
    localparam [7:0]  ADDR_START_ERRORS = 8'h24;

    localparam [31:0] ID_VALUE          = 32'h54474501;
    localparam [31:0] TARGET_RESET      = 32'h20404020;
    localparam [14:0] GAIN_RESET        = 15'h1000;

    // ------------------------------------------------------------------------------
    // Register clock side of the handshake
    // ------------------------------------------------------------------------------

    reg         request_level;
    reg         held_write;
    reg  [7:0]  held_addr;
    reg  [31:0] held_wdata;
    reg         acknowledge_level;
    reg  [31:0] read_hold;
    wire        acknowledge_sync;

    tge_sync #(
        .WIDTH (1)
    ) u_sync_to_register (
        .clk (reg_clk),
        .d   (acknowledge_level),
        .q   (acknowledge_sync)
    );

    wire port_idle      = ~request_level & ~reg_ack;
    wire request_accept = port_idle & reg_req & ~acknowledge_sync;

    // A new request waits until the main domain has dropped the previous
    // acknowledge. A main reset clears acknowledge_level, so no acknowledge
    // is raised for an access that the reset caught before it executed.
    always @(posedge reg_clk) begin
        if (reg_reset) begin
            request_level <= 1'b0;
            reg_ack       <= 1'b0;
            reg_rdata     <= 32'd0;
        end else if (request_accept) begin
            request_level <= 1'b1;
        end else if (request_level) begin
            if (acknowledge_sync) begin
                request_level <= 1'b0;
                reg_ack       <= 1'b1;
                reg_rdata     <= read_hold;
            end
        end else if (reg_ack && !reg_req) begin
            reg_ack   <= 1'b0;
            reg_rdata <= 32'd0;
        end
    end

    // The held request has no reset, so a register port reset can't change
    // it while the main domain reads it.
    always @(posedge reg_clk) begin
        if (!reg_reset && request_accept) begin
            held_write <= reg_write;
            held_addr  <= reg_addr;
            held_wdata <= reg_wdata;
        end
    end

    // ------------------------------------------------------------------------------
    // Main clock side of the handshake
    // ------------------------------------------------------------------------------

    wire        request_sync;
    reg         access_pending;
    reg         access_write;
    reg  [7:0]  access_addr;
    reg  [31:0] access_wdata;
    reg  [31:0] read_value;

    tge_sync #(
        .WIDTH (1)
    ) u_sync_to_main (
        .clk (clk),
        .d   (request_level),
        .q   (request_sync)
    );

    reg  [2:0]  settle_count;

    wire access_start   = request_sync & ~access_pending & ~acknowledge_level & (settle_count == 3'd0);
    wire access_execute = access_pending & ~reset;
    wire write_execute  = access_execute & access_write;

    // Requests wait four cycles after a main reset. An acknowledge that
    // crossed while the reset cleared it may still be taken by the register
    // side, and the wait lets request_sync fall before a second execution.
    always @(posedge clk) begin
        if (reset) begin
            settle_count <= 3'd4;
        end else if (settle_count != 3'd0) begin
            settle_count <= settle_count - 3'd1;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            access_pending    <= 1'b0;
            acknowledge_level <= 1'b0;
        end else begin
            access_pending    <= access_start;
            acknowledge_level <= access_pending | (acknowledge_level & request_sync);
        end
    end

    // The held request has been stable for two clocks when it is copied
    always @(posedge clk) begin
        if (access_start && !reset) begin
            access_write <= held_write;
            access_addr  <= held_addr;
            access_wdata <= held_wdata;
        end
    end

    // Read data has no reset, so a main reset can't change it while it
    // crosses back.
    always @(posedge clk) begin
        if (access_execute) begin
            read_hold <= access_write ? 32'd0 : read_value;
        end
    end

    // ------------------------------------------------------------------------------
    // Block events
    // ------------------------------------------------------------------------------

    reg       block_open_seen;
    reg       block_finish_seen;
    reg [2:0] load_tag_seen;

    always @(posedge clk) begin
        if (reset) begin
            block_open_seen   <= 1'b0;
            block_finish_seen <= 1'b0;
            load_tag_seen     <= 3'd0;
        end else begin
            block_open_seen   <= block_open;
            block_finish_seen <= block_finish;
            load_tag_seen     <= load_tag;
        end
    end

    // ------------------------------------------------------------------------------
    // Configuration sets
    // ------------------------------------------------------------------------------

    reg [31:0]  staged_target;
    reg [255:0] staged_phase;
    reg [159:0] staged_freq;
    reg [119:0] staged_gain;

    reg         pending_valid;
    reg [31:0]  pending_target;
    reg [255:0] pending_phase;
    reg [159:0] pending_freq;
    reg [119:0] pending_gain;

    reg [31:0]  active_target;
    reg [255:0] active_phase;
    reg [159:0] active_freq;
    reg [119:0] active_gain;

    wire commit_write = write_execute && access_addr == ADDR_COMMIT;
    wire [2:0] track  = access_addr[2:0];

    integer slot;

    always @(posedge clk) begin
        if (reset) begin
            staged_target <= TARGET_RESET;
            staged_phase  <= {8{32'd0}};
            staged_freq   <= {8{20'd0}};
            staged_gain   <= {8{GAIN_RESET}};
        end else if (write_execute) begin
            if (access_addr == ADDR_TARGET) begin
                staged_target <= access_wdata;
            end
            // Constant slices per track, because a write at a variable
            // offset is read back wrongly by the netlist that the mutation
            // checks simulate.
            for (slot = 0; slot < 8; slot = slot + 1) begin
                if (access_addr[7:3] == ADDR_PHASE && track == slot) begin
                    staged_phase[32*slot +: 32] <= access_wdata;
                end
                if (access_addr[7:3] == ADDR_FREQ && track == slot) begin
                    staged_freq[20*slot +: 20] <= access_wdata[19:0];
                end
                if (access_addr[7:3] == ADDR_GAIN && track == slot) begin
                    staged_gain[15*slot +: 15] <= access_wdata[14:0];
                end
            end
        end
    end

    // A commit in the cycle of a block opening becomes pending after the
    // older pending set has gone active.
    always @(posedge clk) begin
        if (reset) begin
            pending_valid  <= 1'b0;
            pending_target <= TARGET_RESET;
            pending_phase  <= {8{32'd0}};
            pending_freq   <= {8{20'd0}};
            pending_gain   <= {8{GAIN_RESET}};
        end else if (commit_write) begin
            pending_valid  <= 1'b1;
            pending_target <= staged_target;
            pending_phase  <= staged_phase;
            pending_freq   <= staged_freq;
            pending_gain   <= staged_gain;
        end else if (block_open_seen) begin
            pending_valid  <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            active_target <= TARGET_RESET;
            active_phase  <= {8{32'd0}};
            active_freq   <= {8{20'd0}};
            active_gain   <= {8{GAIN_RESET}};
        end else if (block_open_seen && pending_valid) begin
            active_target <= pending_target;
            active_phase  <= pending_phase;
            active_freq   <= pending_freq;
            active_gain   <= pending_gain;
        end
    end

    // ------------------------------------------------------------------------------
    // Active configuration of the loaded track
    // ------------------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset) begin
            cfg_taps  <= TARGET_RESET;
            cfg_phase <= 32'd0;
            cfg_freq  <= 20'd0;
            cfg_gain  <= GAIN_RESET;
        end else begin
            cfg_taps  <= active_target;
            cfg_phase <= active_phase[32*load_tag_seen +: 32];
            cfg_freq  <= active_freq[20*load_tag_seen +: 20];
            cfg_gain  <= active_gain[15*load_tag_seen +: 15];
        end
    end

    // ------------------------------------------------------------------------------
    // Status and snapshot
    // ------------------------------------------------------------------------------

    reg [15:0]  status_sequence;
    reg [2:0]   status_tag;
    reg [31:0]  status_fit_valid;
    reg [511:0] status_fit;
    reg [31:0]  snapshot_fit_valid;
    reg [511:0] snapshot_fit;

    wire status_read = access_execute && !access_write && access_addr == ADDR_STATUS;

    always @(posedge clk) begin
        if (reset) begin
            status_sequence  <= 16'd0;
            status_tag       <= 3'd0;
            status_fit_valid <= 32'd0;
            status_fit       <= 512'd0;
        end else if (block_finish_seen) begin
            status_sequence  <= status_sequence + 16'd1;
            status_tag       <= proc_tag;
            status_fit_valid <= fit_valid;
            status_fit       <= fit_word;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            snapshot_fit_valid <= 32'd0;
            snapshot_fit       <= 512'd0;
        end else if (status_read) begin
            snapshot_fit_valid <= status_fit_valid;
            snapshot_fit       <= status_fit;
        end
    end

    // ------------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------------

    always @(*) begin
        read_value = 32'd0;
        case (access_addr[7:3])
            5'h00: begin
                if (access_addr == ADDR_ID) begin
                    read_value = ID_VALUE;
                end
                if (access_addr == ADDR_TARGET) begin
                    read_value = staged_target;
                end
            end
            ADDR_PHASE: begin
                read_value = staged_phase[32*track +: 32];
            end
            ADDR_FREQ: begin
                read_value = {{12{staged_freq[20*track + 19]}}, staged_freq[20*track +: 20]};
            end
            ADDR_GAIN: begin
                read_value = {17'd0, staged_gain[15*track +: 15]};
            end
            5'h04: begin
                if (access_addr == ADDR_STATUS) begin
                    read_value = {10'd0, busy, pending_valid, 1'b0, status_tag, status_sequence};
                end
                if (access_addr == ADDR_FIT_VALID) begin
                    read_value = snapshot_fit_valid;
                end
                if (access_addr == ADDR_DROP_COUNT) begin
                    read_value = {16'd0, drop_count};
                end
                if (access_addr == ADDR_START_ERRORS) begin
                    read_value = {16'd0, start_errors};
                end
            end
            5'h06,
            5'h07: begin
                read_value = snapshot_fit[32*access_addr[3:0] +: 32];
            end
            default: begin
                read_value = 32'd0;
            end
        endcase
    end

endmodule
