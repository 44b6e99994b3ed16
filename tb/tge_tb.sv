// ------------------------------------------------------------------------------
// tge_tb.sv   Self-checking top-level testbench of tge
// ------------------------------------------------------------------------------

`timescale 1ns/1ps

module tge_tb;

  // ------------------------------------------------------------------------------
  // Constants
  // ------------------------------------------------------------------------------

  localparam int  BEATS                 = 960;
  localparam int  LATENCY               = 3328;
  localparam int  GRANT_OFFSET          = 2369;
  localparam int  GRANT_FALL            = 1;
  localparam int  GRANT_AFTER_RESET_MIN = 8;
  localparam int  GRANT_AFTER_RESET_MAX = 40;
  localparam int  SLACK_INTERVAL        = 3663;
  localparam int  WINDOW_STEPS          = 16;
  localparam int  PASS2_RESET           = 1400;
  localparam int  MAX_BLOCKS            = 4;
  localparam int  STATUS_WORDS          = 18;
  localparam int  MAIN_RESET_MIN        = 16;
  localparam int  REG_RESET_MIN         = 8;
  localparam int  ACK_RISE_MIN          = 2;
  localparam int  ACK_RISE_MAX          = 12;
  localparam int  ACK_FALL_MAX          = 4;

  localparam logic [7:0] ADDR_ID           = 8'h00;
  localparam logic [7:0] ADDR_TARGET       = 8'h01;
  localparam logic [7:0] ADDR_COMMIT       = 8'h02;
  localparam logic [7:0] ADDR_PHASE        = 8'h08;
  localparam logic [7:0] ADDR_FREQ         = 8'h10;
  localparam logic [7:0] ADDR_GAIN         = 8'h18;
  localparam logic [7:0] ADDR_STATUS       = 8'h20;
  localparam logic [7:0] ADDR_FIT_VALID    = 8'h21;
  localparam logic [7:0] ADDR_DROP_COUNT   = 8'h23;
  localparam logic [7:0] ADDR_START_ERRORS = 8'h24;
  localparam logic [7:0] ADDR_FIT          = 8'h30;

  localparam logic [31:0] ID_VALUE     = 32'h5447_4501;
  localparam logic [31:0] TARGET_RESET = 32'h2040_4020;
  localparam logic [31:0] GAIN_RESET   = 32'h0000_1000;
  localparam int          COMMIT_BIT   = 20;
  localparam int          PROCESS_BIT  = 21;

  // ------------------------------------------------------------------------------
  // Ports of the engine
  // ------------------------------------------------------------------------------

  logic        clk       = 1'b0;
  logic        reg_clk   = 1'b0;
  logic        rst_n     = 1'b0;
  logic        reg_rst_n = 1'b0;

  logic        in_valid  = 1'b0;
  logic        in_start  = 1'b0;
  logic [2:0]  in_tag    = 3'd0;
  logic [31:0] in_data   = 32'd0;
  wire         in_grant;

  wire         out_valid;
  wire         out_start;
  wire  [2:0]  out_tag;
  wire  [39:0] out_data;

  logic        reg_req   = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr  = 8'd0;
  logic [31:0] reg_wdata = 32'd0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;

  logic        test_mode = 1'b0;
  logic        scan_en   = 1'b0;
  logic [15:0] scan_in   = 16'd0;
  wire  [15:0] scan_out;

  tge dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_start  (in_start),
    .in_tag    (in_tag),
    .in_data   (in_data),
    .in_grant  (in_grant),
    .out_valid (out_valid),
    .out_start (out_start),
    .out_tag   (out_tag),
    .out_data  (out_data),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ------------------------------------------------------------------------------
  // Run settings
  // ------------------------------------------------------------------------------

  string       test_name     = "workload";
  string       case_dir      = "tests/cases";
  real         period_ns     = 0.690;
  real         reg_period_ns = 4.0;
  real         reg_phase_ns  = 1.3;
  int          seed          = 1;
  logic [31:0] random_state  = 32'h1234_5678;
  int          cycle         = 0;

  task automatic fail(input string reason);
    $display("BENCH FAIL %s: %s (%0.3f ns, cycle %0d)", test_name, reason, $realtime, cycle);
    $finish;
  endtask

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  always @(posedge clk) cycle <= cycle + 1;

  task automatic start_watchdog(input real limit_ns);
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog after %0.0f ns", limit_ns));
      end
    join_none
  endtask

  // ------------------------------------------------------------------------------
  // Case vectors
  // ------------------------------------------------------------------------------

  logic [31:0] in_mem     [0:MAX_BLOCKS*BEATS-1];
  logic [39:0] out_mem    [0:MAX_BLOCKS*BEATS-1];
  logic [31:0] status_mem [0:MAX_BLOCKS*STATUS_WORDS-1];
  logic [31:0] cfg_mem    [0:MAX_BLOCKS*4-1];
  logic [31:0] tag_mem    [0:MAX_BLOCKS-1];

  task automatic load_case(input string name, input int blocks);
    string prefix;
    prefix = {case_dir, "/", name};
    for (int b = 0; b < MAX_BLOCKS; b++)
      tag_mem[b] = 32'hffff_ffff;
    $readmemh({prefix, "_in.hex"},     in_mem,     0, blocks * BEATS - 1);
    $readmemh({prefix, "_out.hex"},    out_mem,    0, blocks * BEATS - 1);
    $readmemh({prefix, "_status.hex"}, status_mem, 0, blocks * STATUS_WORDS - 1);
    $readmemh({prefix, "_cfg.hex"},    cfg_mem,    0, blocks * 4 - 1);
    $readmemh({prefix, "_tag.hex"},    tag_mem,    0, blocks - 1);

    // The status file repeats the tag, so a short or shifted file shows here
    for (int b = 0; b < blocks; b++) begin
      if (tag_mem[b] > 7)
        fail($sformatf("case %s: no tag for block %0d", name, b));
      if (status_mem[b * STATUS_WORDS + 17][18:16] !== tag_mem[b][2:0])
        fail($sformatf("case %s: status file does not match the tags at block %0d", name, b));
    end
  endtask

  function automatic logic [2:0] block_tag(input int blk);
    return tag_mem[blk][2:0];
  endfunction

  // ------------------------------------------------------------------------------
  // Reset bookkeeping
  // ------------------------------------------------------------------------------

  int  main_epoch       = 0;
  int  main_resets      = 0;
  real main_fall_time   = -1.0e9;
  real main_rise_time   = -1.0e9;
  int  rst_rise_cycle   = 0;
  bit  stream_checks_on = 1'b0;
  bit  reg_checks_on    = 1'b0;

  // Stream state seen by the checkers, cleared by every main reset
  int  open_cycle  = -1;
  int  close_cycle = -1;
  bit  grant_up    = 1'b0;

  // Expected output blocks
  int  expect_blk  [0:7];
  int  expect_last [0:7];
  int  expect_head = 0;
  int  expect_tail = 0;
  int  out_beat    = 0;

  // Finished blocks
  int  finished       = 0;
  int  done_count     = 0;
  int  checked_count  = 0;
  int  done_blk   [0:31];
  int  done_seq   [0:31];
  int  done_epoch [0:31];
  bit  skip_auto  [0:31];
  int  max_latency = 0;

  // Both resets must hold their minimum length, and the outputs behind them are
  // checked as the reset ends, because the reset must have acted by then.
  task automatic main_reset(input int cycles);
    main_resets++;
    main_epoch++;
    main_fall_time = $realtime;
    grant_up = 1'b0;
    open_cycle = -1;
    close_cycle = -1;
    rst_n = 1'b0;
    #(cycles * period_ns);
    if (in_grant !== 1'b0)
      fail("in_grant not low at the end of the main reset");
    if (out_valid !== 1'b0)
      fail("out_valid not low at the end of the main reset");
    main_rise_time = $realtime;
    rst_rise_cycle = cycle;
    expect_head = expect_tail;
    out_beat = 0;
    finished = 0;
    stream_checks_on = 1'b1;
    rst_n = 1'b1;
  endtask

  task automatic reg_reset(input int cycles);
    reg_rst_n = 1'b0;
    #(cycles * reg_period_ns);
    if (reg_ack !== 1'b0)
      fail("reg_ack not low at the end of the register port reset");
    reg_checks_on = 1'b1;
    reg_rst_n = 1'b1;
  endtask

  task automatic power_up();
    fork
      main_reset(MAIN_RESET_MIN);
      reg_reset(REG_RESET_MIN);
    join
  endtask

  // ------------------------------------------------------------------------------
  // Input stream driver
  // ------------------------------------------------------------------------------

  bit [MAX_BLOCKS-1:0] opened    = '0;
  bit [MAX_BLOCKS-1:0] cfg_ready = '0;
  int last_in    [0:MAX_BLOCKS-1];
  int driver_beat = 0;

  task automatic drive_idle();
    logic [31:0] noise;
    noise = next_random();
    in_valid = 1'b0;
    in_start = 1'b0;
    in_tag = noise[2:0];
    in_data = next_random();
  endtask

  task automatic present(input int blk, input int beat, input bit start, input logic [2:0] tag);
    in_valid = 1'b1;
    in_start = start;
    in_tag = tag;
    in_data = in_mem[blk * BEATS + beat];
  endtask

  // A block starts only while in_grant is high. grant_delay cycles of in_grant
  // pass before its first beat, idle_len idle cycles follow every idle_every-th
  // beat, and a main reset cuts the block off.
  task automatic send_block(input int blk, input int grant_delay, input int idle_every,
                            input int idle_len, input int extra_start_beat, output bit sent);
    int        my_epoch;
    int        beat;
    int        delay_left;
    int        idle_left;
    logic [31:0] noise;

    sent = 1'b0;
    beat = 0;
    delay_left = grant_delay;
    idle_left = 0;
    my_epoch = main_epoch;

    // Grant and first beat
    while (beat == 0) begin
      @(negedge clk);
      drive_idle();
      if (main_epoch != my_epoch) begin
        my_epoch = main_epoch;
        delay_left = grant_delay;
      end
      if (rst_n !== 1'b1 || in_grant !== 1'b1 || !cfg_ready[blk])
        continue;
      if (delay_left > 0) begin
        delay_left--;
        continue;
      end
      present(blk, 0, 1'b1, block_tag(blk));
      open_cycle = cycle;
      opened[blk] = 1'b1;
      beat = 1;
      driver_beat = 1;
    end

    // Rest of the block
    while (beat < BEATS) begin
      @(negedge clk);
      if (main_epoch != my_epoch || rst_n !== 1'b1) begin
        drive_idle();
        driver_beat = beat;
        return;
      end
      if (idle_left > 0) begin
        idle_left--;
        drive_idle();
        continue;
      end
      noise = next_random();
      present(blk, beat, beat == extra_start_beat, noise[2:0]);
      if (idle_every > 0 && beat % idle_every == idle_every / 2)
        idle_left = idle_len;
      beat++;
      driver_beat = beat;
    end
    close_cycle = cycle;
    last_in[blk] = cycle;
    expect_blk[expect_tail % 8] = blk;
    expect_last[expect_tail % 8] = cycle;
    expect_tail++;
    sent = 1'b1;

    @(negedge clk);
    drive_idle();
  endtask

  // Valid beats outside any block, from beat first of block blk on
  task automatic send_loose(input int blk, input int first, input int count, input bit start);
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      present(blk, (first + i) % BEATS, start, 3'd0);
    end
    @(negedge clk);
    drive_idle();
  endtask

  task automatic send_checked(input int blk, input int grant_delay);
    bit sent;
    send_block(blk, grant_delay, 0, 0, -1, sent);
    if (!sent)
      fail($sformatf("block %0d was cut off", blk));
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // ------------------------------------------------------------------------------
  // Grant checker
  // ------------------------------------------------------------------------------

  // in_grant is a level: high from its rise until the cycle after an opening
  // beat, low while the block loads and until 2,369 cycles after its last beat.
  always @(negedge clk) begin
    logic expected;
    if (stream_checks_on && rst_n === 1'b1) begin
      if (in_grant !== 1'b0 && in_grant !== 1'b1)
        fail("in_grant unknown");
      if (!grant_up) begin
        if (in_grant === 1'b1) begin
          if (cycle - rst_rise_cycle < GRANT_AFTER_RESET_MIN)
            fail($sformatf("in_grant rose %0d cycles after the main reset", cycle - rst_rise_cycle));
          grant_up = 1'b1;
        end else if (cycle - rst_rise_cycle > GRANT_AFTER_RESET_MAX)
          fail("in_grant did not rise after the main reset");
      end else begin
        expected = 1'b1;
        if (open_cycle >= 0 && cycle >= open_cycle + GRANT_FALL) begin
          if (close_cycle < open_cycle)
            expected = 1'b0;
          else if (cycle < close_cycle + GRANT_OFFSET)
            expected = 1'b0;
        end
        if (in_grant !== expected)
          fail($sformatf("in_grant is %b, expected %b (opened %0d, closed %0d)",
                         in_grant, expected, open_cycle, close_cycle));
      end
    end
  end

  // ------------------------------------------------------------------------------
  // Output monitor
  // ------------------------------------------------------------------------------

  always @(negedge clk) begin
    int blk;
    int last;
    int latency;
    if (stream_checks_on) begin
      if (out_valid === 1'b1) begin
        if (expect_head == expect_tail)
          fail("output beat with no block in process");
        blk = expect_blk[expect_head % 8];
        last = expect_last[expect_head % 8];
        if (cycle != last + GRANT_OFFSET + out_beat)
          fail($sformatf("block %0d beat %0d in cycle %0d, expected %0d",
                         blk, out_beat, cycle, last + GRANT_OFFSET + out_beat));
        if (out_data !== out_mem[blk * BEATS + out_beat])
          fail($sformatf("block %0d beat %0d: out_data %h, expected %h",
                         blk, out_beat, out_data, out_mem[blk * BEATS + out_beat]));
        if (out_start !== (out_beat == 0))
          fail($sformatf("block %0d beat %0d: out_start %b", blk, out_beat, out_start));
        if (out_tag !== block_tag(blk))
          fail($sformatf("block %0d beat %0d: out_tag %0d, expected %0d",
                         blk, out_beat, out_tag, block_tag(blk)));
        out_beat++;
        if (out_beat == BEATS) begin
          latency = cycle - last;
          if (latency != LATENCY)
            fail($sformatf("block %0d latency %0d cycles", blk, latency));
          if (latency > max_latency)
            max_latency = latency;
          finished++;
          done_blk[done_count] = blk;
          done_seq[done_count] = finished;
          done_epoch[done_count] = main_epoch;
          done_count++;
          expect_head++;
          out_beat = 0;
        end
      end else if (out_valid === 1'b0) begin
        if (out_start !== 1'b0 || out_tag !== 3'd0 || out_data !== 40'd0)
          fail("out_start, out_tag or out_data not 0 while out_valid is low");
        if (rst_n === 1'b1 && expect_head != expect_tail
            && cycle >= expect_last[expect_head % 8] + GRANT_OFFSET + out_beat)
          fail($sformatf("block %0d beat %0d missing", expect_blk[expect_head % 8], out_beat));
      end else
        fail("out_valid unknown");
    end
  end

  // ------------------------------------------------------------------------------
  // Register port host
  // ------------------------------------------------------------------------------

  bit  host_busy     = 1'b0;
  int  host_acks     = 0;
  int  ack_rises     = 0;
  real last_ack_time = 0.0;
  logic req_sampled  = 1'b0;
  logic ack_before   = 1'b0;

  // A pending access may be acknowledged from a main domain that has not yet
  // seen its reset, so acknowledges are blocked only after this window.
  real ack_block_ns;

  always @(posedge reg_clk) req_sampled = reg_req;

  always @(negedge reg_clk) begin
    if (reg_checks_on && reg_rst_n === 1'b1) begin
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1)
        fail("reg_ack unknown");
      if (reg_ack === 1'b1 && ack_before === 1'b0) begin
        ack_rises++;
        if (req_sampled !== 1'b1)
          fail("reg_ack rose with no request");
        if (rst_n === 1'b0 && $realtime - main_fall_time > ack_block_ns)
          fail($sformatf("reg_ack rose %0.1f ns into a main reset", $realtime - main_fall_time));
      end
      if (reg_ack === 1'b0 && ack_before === 1'b1 && req_sampled === 1'b1)
        fail("reg_ack fell while reg_req is high");
    end
    ack_before = reg_ack;
  end

  // One four-phase transfer. ok is 0 when a register port reset cut it off
  // before the acknowledge; the host, in the same reset, then drops reg_req.
  task automatic reg_xfer(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                          input int rise_max, input int hold, output logic [31:0] rdata,
                          output bit ok);
    int count;
    logic [31:0] noise;
    ok = 1'b0;
    rdata = 32'hxxxx_xxxx;
    while (host_busy)
      @(negedge reg_clk);
    host_busy = 1'b1;
    @(negedge reg_clk);
    if (reg_rst_n !== 1'b1) begin
      host_busy = 1'b0;
      return;
    end
    reg_write = write;
    reg_addr = addr;
    reg_wdata = write ? wdata : next_random();
    reg_req = 1'b1;

    // Acknowledge
    count = 0;
    forever begin
      @(negedge reg_clk);
      if (reg_rst_n !== 1'b1) begin
        reg_req = 1'b0;
        host_busy = 1'b0;
        return;
      end
      count++;
      if (reg_ack === 1'b1)
        break;
      if (count > rise_max)
        fail($sformatf("no acknowledge %0d reg_clk cycles after a request to %h", rise_max, addr));
    end
    if (count - 1 < ACK_RISE_MIN)
      fail($sformatf("reg_ack rose %0d cycles after the request", count - 1));
    last_ack_time = $realtime;
    host_acks++;
    rdata = reg_rdata;
    if (write && reg_rdata !== 32'd0)
      fail("reg_rdata not 0 for a write");
    if (!write && ^reg_rdata === 1'bx)
      fail($sformatf("unknown read data %h from %h", reg_rdata, addr));
    ok = 1'b1;

    // Held request
    for (int i = 0; i < hold; i++) begin
      @(negedge reg_clk);
      if (reg_ack !== 1'b1)
        fail("reg_ack fell while reg_req is held high");
    end

    // Release, with the request inputs changed at once
    reg_req = 1'b0;
    noise = next_random();
    reg_write = noise[0];
    reg_addr = noise[15:8];
    reg_wdata = next_random();
    count = 0;
    forever begin
      @(negedge reg_clk);
      if (reg_rst_n !== 1'b1)
        break;
      count++;
      if (reg_ack === 1'b0)
        break;
      if (!write && reg_rdata !== rdata)
        fail("reg_rdata changed while reg_ack is high");
      if (count > ACK_FALL_MAX + 1)
        fail($sformatf("reg_ack still high %0d reg_clk cycles after the request fell", count - 1));
    end
    host_busy = 1'b0;
  endtask

  task automatic write_register(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit ok;
    reg_xfer(1'b1, addr, data, ACK_RISE_MAX + 1, 0, rdata, ok);
    if (!ok)
      fail($sformatf("write to %h not acknowledged", addr));
  endtask

  task automatic read_register(input logic [7:0] addr, output logic [31:0] data);
    bit ok;
    reg_xfer(1'b0, addr, 32'd0, ACK_RISE_MAX + 1, 0, data, ok);
    if (!ok)
      fail($sformatf("read of %h not acknowledged", addr));
  endtask

  task automatic check_register(input logic [7:0] addr, input logic [31:0] expected);
    logic [31:0] data;
    read_register(addr, data);
    if (data !== expected)
      fail($sformatf("register %h reads %h, expected %h", addr, data, expected));
  endtask

  // ------------------------------------------------------------------------------
  // Register map
  // ------------------------------------------------------------------------------

  function automatic bit is_writable(input logic [7:0] addr);
    return addr == ADDR_TARGET || (addr >= ADDR_PHASE && addr < ADDR_GAIN + 8);
  endfunction

  function automatic logic [31:0] reset_value(input logic [7:0] addr);
    if (addr == ADDR_ID)
      return ID_VALUE;
    if (addr == ADDR_TARGET)
      return TARGET_RESET;
    if (addr >= ADDR_GAIN && addr < ADDR_GAIN + 8)
      return GAIN_RESET;
    return 32'd0;
  endfunction

  function automatic logic [31:0] stored_value(input logic [7:0] addr, input logic [31:0] data);
    if (addr >= ADDR_FREQ && addr < ADDR_FREQ + 8)
      return {{12{data[19]}}, data[19:0]};
    if (addr >= ADDR_GAIN && addr < ADDR_GAIN + 8)
      return {17'd0, data[14:0]};
    return data;
  endfunction

  // ------------------------------------------------------------------------------
  // Configuration and status
  // ------------------------------------------------------------------------------

  task automatic stage_config(input int blk);
    logic [2:0] tag;
    tag = block_tag(blk);
    write_register(ADDR_TARGET, cfg_mem[blk * 4]);
    write_register(ADDR_PHASE + tag, cfg_mem[blk * 4 + 1]);
    write_register(ADDR_FREQ + tag, cfg_mem[blk * 4 + 2]);
    write_register(ADDR_GAIN + tag, cfg_mem[blk * 4 + 3]);
  endtask

  task automatic program_config(input int blk);
    stage_config(blk);
    write_register(ADDR_COMMIT, 32'd0);
    cfg_ready[blk] = 1'b1;
  endtask

  // STATUS first, then the snapshot words; a main reset in between abandons the check
  task automatic check_status(input int blk, input int seq, input int epoch);
    logic [31:0] data;
    logic [31:0] expected;
    read_register(ADDR_STATUS, data);
    if (main_epoch != epoch)
      return;
    expected = status_mem[blk * STATUS_WORDS + 17];
    if (data[15:0] !== seq[15:0] || data[18:16] !== expected[18:16] || data[31:22] !== 10'd0
        || data[19] !== 1'b0)
      fail($sformatf("STATUS %h after block %0d, expected sequence %0d and tag %0d",
                     data, blk, seq, expected[18:16]));
    if (main_resets == 1 && expected[15:0] != seq[15:0])
      fail($sformatf("status file gives sequence %0d for block %0d", expected[15:0], blk));
    check_snapshot(blk, epoch);
  endtask

  task automatic check_snapshot(input int blk, input int epoch);
    logic [31:0] data;
    logic [31:0] expected;
    read_register(ADDR_FIT_VALID, data);
    expected = status_mem[blk * STATUS_WORDS];
    if (main_epoch != epoch)
      return;
    if (data !== expected)
      fail($sformatf("FIT_VALID %h after block %0d, expected %h", data, blk, expected));
    for (int s = 0; s < 16; s++) begin
      read_register(ADDR_FIT + s, data);
      expected = status_mem[blk * STATUS_WORDS + 1 + s];
      if (main_epoch != epoch)
        return;
      if (data !== expected)
        fail($sformatf("FIT[%0d] %h after block %0d, expected %h", s, data, blk, expected));
    end
  endtask

  // Every finished block's status is read once it is out
  initial begin
    forever begin
      wait (checked_count < done_count);
      if (!skip_auto[checked_count] && done_epoch[checked_count] == main_epoch)
        check_status(done_blk[checked_count], done_seq[checked_count], done_epoch[checked_count]);
      checked_count++;
    end
  end

  task automatic wait_status_checked(input int count);
    wait (checked_count >= count);
  endtask

  task automatic check_counters(input int drops, input int start_errors);
    check_register(ADDR_DROP_COUNT, drops);
    check_register(ADDR_START_ERRORS, start_errors);
  endtask

  // ------------------------------------------------------------------------------
  // Run workload
  // ------------------------------------------------------------------------------

  task automatic run_workload();
    int interval;
    load_case("workload", 4);
    start_watchdog((4 * LATENCY + 3000) * period_ns + 2000.0);
    power_up();
    program_config(0);
    fork
      for (int b = 1; b < 4; b++) begin
        wait (opened[b - 1]);
        program_config(b);
      end
    join_none
    for (int b = 0; b < 4; b++)
      send_checked(b, 0);
    wait_status_checked(4);
    check_counters(0, 0);

    interval = 0;
    for (int b = 1; b < 4; b++)
      if (last_in[b] - last_in[b - 1] > interval)
        interval = last_in[b] - last_in[b - 1];
    if (interval > LATENCY)
      fail($sformatf("block interval %0d cycles at the full rate", interval));
    $display("FIGURE latency_cycles %0d", max_latency);
    $display("FIGURE block_interval_cycles %0d", interval);
  endtask

  // ------------------------------------------------------------------------------
  // Run slack
  // ------------------------------------------------------------------------------

  // 135 cycles from the grant to the first beat and 20 bursts of 10 idle cycles
  // inside the block spend the 335 cycles of slack.
  task automatic run_slack();
    bit sent;
    int interval;
    load_case("slack", 2);
    start_watchdog((3 * SLACK_INTERVAL + 2000) * period_ns + 2000.0);
    power_up();
    program_config(0);
    fork
      begin
        wait (opened[0]);
        program_config(1);
      end
    join_none
    for (int b = 0; b < 2; b++) begin
      send_block(b, 135, 48, 10, -1, sent);
      if (!sent)
        fail($sformatf("block %0d was cut off", b));
    end
    wait_status_checked(2);
    check_counters(0, 0);
    interval = last_in[1] - last_in[0];
    $display("slack: block interval %0d cycles", interval);
    if (interval > SLACK_INTERVAL)
      fail($sformatf("block interval %0d cycles with 335 cycles of slack", interval));
  endtask

  // ------------------------------------------------------------------------------
  // Run lanes
  // ------------------------------------------------------------------------------

  task automatic run_lanes();
    load_case("lanes", 2);
    start_watchdog((2 * LATENCY + 3000) * period_ns + 2000.0);
    power_up();
    program_config(0);
    fork
      begin
        wait (opened[0]);
        program_config(1);
      end
    join_none
    for (int b = 0; b < 2; b++)
      send_checked(b, 0);
    wait_status_checked(2);
  endtask

  // ------------------------------------------------------------------------------
  // Run solver
  // ------------------------------------------------------------------------------

  // Each block is built so that one subtraction of a fit negates a product
  // of mantissa -2^17, whose negation is renormalized.
  task automatic run_solver();
    load_case("solver", 2);
    start_watchdog((2 * LATENCY + 3000) * period_ns + 2000.0);
    power_up();
    program_config(0);
    fork
      begin
        wait (opened[0]);
        program_config(1);
      end
    join_none
    for (int b = 0; b < 2; b++)
      send_checked(b, 0);
    wait_status_checked(2);
    check_counters(0, 0);
  endtask

  // ------------------------------------------------------------------------------
  // Run protocol
  // ------------------------------------------------------------------------------

  task automatic run_protocol();
    bit sent;
    int tail;
    load_case("protocol", 2);
    start_watchdog((3 * LATENCY + 6000) * period_ns + 4000.0);
    power_up();
    program_config(0);
    cfg_ready[1] = 1'b1;
    wait (grant_up);

    // Granted but no block open: beats without in_start, and in_start without in_valid
    send_loose(0, 100, 3, 1'b0);
    @(negedge clk);
    in_start = 1'b1;
    @(negedge clk);
    drive_idle();

    // in_start inside the block, idle cycles, in_tag changing after the opening beat
    send_block(0, 5, 97, 1, 300, sent);
    if (!sent)
      fail("block 0 was cut off");

    // Beyond the 960th beat, then in_start beats with no grant
    send_loose(0, 0, 4, 1'b0);
    send_loose(0, 0, 1, 1'b1);
    wait_cycles(500);
    send_loose(0, 0, 2, 1'b1);
    check_counters(10, 1);

    // The upstream keeps the next block back until block 0 is out; in_grant stays up
    wait_status_checked(1);
    wait_cycles(200);

    // Main reset at beat 500 of block 1; the rest of it follows the new grant
    fork
      send_block(1, 0, 0, 0, -1, sent);
      begin
        wait (opened[1] && driver_beat == 500);
        main_reset(MAIN_RESET_MIN);
      end
    join
    if (sent)
      fail("block 1 was not cut off by the main reset");
    tail = BEATS - driver_beat;
    wait (grant_up);
    wait_cycles(2);
    send_loose(1, driver_beat, tail, 1'b0);
    check_counters(tail, 0);
    check_register(ADDR_STATUS, 32'd0);

    // Main reset after the grant and before the first beat; the upstream was
    // itself held while in_grant rose and starts 400 cycles later
    wait_cycles(20);
    main_reset(MAIN_RESET_MIN);
    send_checked(1, 400);
    wait_status_checked(2);
    check_counters(0, 0);
    if (finished != 1)
      fail($sformatf("%0d blocks finished after the last main reset", finished));
  endtask

  // ------------------------------------------------------------------------------
  // Run status
  // ------------------------------------------------------------------------------

  task automatic check_staged(input logic [2:0] tag, input logic [31:0] target,
                              input logic [31:0] phase, input logic [31:0] freq,
                              input logic [31:0] gain);
    check_register(ADDR_TARGET, target);
    check_register(ADDR_PHASE + tag, phase);
    check_register(ADDR_FREQ + tag, stored_value(ADDR_FREQ + tag, freq));
    check_register(ADDR_GAIN + tag, stored_value(ADDR_GAIN + tag, gain));
  endtask

  task automatic run_status();
    logic [31:0] data;
    logic [31:0] staged_target;
    logic [31:0] staged_phase;
    logic [31:0] staged_freq;
    logic [31:0] staged_gain;
    logic [2:0]  tag;
    int          finish_cycle;
    int          status_ack_cycle;
    int          seq;
    load_case("status", 3);
    start_watchdog((4 * LATENCY + 3000) * period_ns + 4000.0);
    tag = block_tag(1);
    staged_target = 32'h1030_3010;
    staged_phase = 32'h0123_4567;
    staged_freq = 32'h000f_0f0f;
    staged_gain = 32'h0000_0800;
    skip_auto[1] = 1'b1;
    power_up();

    // Block 0 committed, then block 1 staged across block 0's opening
    program_config(0);
    cfg_ready[0] = 1'b0;
    read_register(ADDR_STATUS, data);
    if (data !== (32'd1 << COMMIT_BIT))
      fail($sformatf("STATUS %h after a commit, expected only commit pending", data));
    write_register(ADDR_TARGET, cfg_mem[4]);
    fork
      send_checked(0, 0);
      begin
        cfg_ready[0] = 1'b1;
        write_register(ADDR_FREQ + tag, cfg_mem[6]);
      end
    join_none
    wait (opened[0]);
    write_register(ADDR_COMMIT, 32'd0);
    write_register(ADDR_PHASE + tag, cfg_mem[5]);
    write_register(ADDR_GAIN + tag, cfg_mem[7]);
    write_register(ADDR_COMMIT, 32'd0);

    // A staged set without a commit must reach neither block 1 nor block 2
    write_register(ADDR_TARGET, staged_target);
    write_register(ADDR_PHASE + tag, staged_phase);
    write_register(ADDR_FREQ + tag, staged_freq);
    write_register(ADDR_GAIN + tag, staged_gain);
    read_register(ADDR_STATUS, data);
    if (data[COMMIT_BIT] !== 1'b1)
      fail($sformatf("STATUS %h: no commit pending before block 1", data));
    check_staged(tag, staged_target, staged_phase, staged_freq, staged_gain);
    cfg_ready[1] = 1'b1;
    cfg_ready[2] = 1'b1;
    wait (expect_tail == 1);
    send_checked(1, 0);
    wait_cycles(500);
    read_register(ADDR_STATUS, data);
    if (data[COMMIT_BIT] !== 1'b0 || data[PROCESS_BIT] !== 1'b1)
      fail($sformatf("STATUS %h while block 1 is in process", data));
    fork
      send_checked(2, 0);
    join_none
    wait_status_checked(1);

    // STATUS read shortly before block 1 ends, the snapshot words after it
    finish_cycle = last_in[1] + LATENCY;
    wait (cycle >= finish_cycle - 100);
    read_register(ADDR_STATUS, data);
    status_ack_cycle = cycle;
    seq = data[15:0];
    $display("status: STATUS of sequence %0d read %0d cycles before block 1 ended",
             seq, finish_cycle - status_ack_cycle);
    if (seq == 1) begin
      check_snapshot(0, main_epoch);
      if (cycle <= finish_cycle)
        fail("status reads ended before block 1 did");
    end else if (seq == 2 && status_ack_cycle > finish_cycle) begin
      check_snapshot(1, main_epoch);
    end else
      fail($sformatf("STATUS %h read in cycle %0d, block 1 ends in %0d",
                     data, status_ack_cycle, finish_cycle));
    wait (checked_count >= 2);
    check_status(1, 2, main_epoch);
    check_staged(tag, staged_target, staged_phase, staged_freq, staged_gain);

    wait_status_checked(3);
    read_register(ADDR_STATUS, data);
    if (data[COMMIT_BIT] !== 1'b0 || data[PROCESS_BIT] !== 1'b0)
      fail($sformatf("STATUS %h with no block in process", data));
    check_counters(0, 0);
  endtask

  // ------------------------------------------------------------------------------
  // Run regs
  // ------------------------------------------------------------------------------

  task automatic run_regs();
    logic [31:0] shadow [0:255];
    logic [31:0] pattern;
    start_watchdog(40000.0);
    power_up();

    // Reset values of every address
    for (int a = 0; a < 256; a++)
      check_register(a[7:0], reset_value(a[7:0]));

    // Writable registers, two patterns each, read back at once
    for (int a = 0; a < 256; a++) begin
      shadow[a] = reset_value(a[7:0]);
      if (is_writable(a[7:0])) begin
        pattern = next_random();
        write_register(a[7:0], pattern);
        check_register(a[7:0], stored_value(a[7:0], pattern));
        pattern = ~pattern;
        write_register(a[7:0], pattern);
        check_register(a[7:0], stored_value(a[7:0], pattern));
        shadow[a] = stored_value(a[7:0], pattern);
      end
    end

    // Ones to every other address, COMMIT among them
    for (int a = 0; a < 256; a++)
      if (!is_writable(a[7:0]))
        write_register(a[7:0], 32'hffff_ffff);
    shadow[ADDR_STATUS] = 32'd1 << COMMIT_BIT;
    for (int a = 0; a < 256; a++)
      check_register(a[7:0], shadow[a]);
    if (host_acks != ack_rises)
      fail($sformatf("%0d acknowledges for %0d transfers", ack_rises, host_acks));
  endtask

  // ------------------------------------------------------------------------------
  // Reset sweeps
  // ------------------------------------------------------------------------------

  // Length of a transfer from the request to the fall of reg_ack, in ns
  task automatic measure_transfer(output real length);
    logic [31:0] data;
    bit ok;
    real start;
    @(negedge reg_clk);
    start = $realtime;
    reg_xfer(1'b0, ADDR_ID, 32'd0, ACK_RISE_MAX + 1, 0, data, ok);
    length = $realtime - start;
    if (!ok || data !== ID_VALUE)
      fail("calibration read of ID failed");
  endtask

  // One reset, or both, starts at each main clock step of one register
  // transfer. Even steps write PHASE[1], odd steps read; afterwards an access
  // is made in the first reg_clk cycle after the reset and the outcomes are
  // read back.
  task automatic reset_sweep(input bit do_main, input bit do_reg);
    real         length;
    real         step_ns;
    real         offset;
    real         fall_time;
    int          steps;
    bit          is_write;
    bit          ok;
    logic [31:0] value;
    logic [31:0] prior;
    logic [31:0] old_value;
    logic [31:0] data;
    logic [31:0] rdata;
    logic [31:0] after_value;
    logic [7:0]  loop_addr;
    real         ack_time;
    bit          executed_before;

    measure_transfer(length);
    step_ns = period_ns + 0.011;
    steps = $rtoi((length + 2.0 * reg_period_ns) / step_ns) + 1;
    prior = 32'd0;
    write_register(ADDR_PHASE + 1, prior);
    $display("%s: transfer of %0.1f ns, %0d reset starts", test_name, length, steps);

    for (int k = 0; k < steps; k++) begin
      is_write = (k % 2 == 0);
      value = {8'ha5, 8'(k), 16'(next_random())};
      old_value = {8'h3c, 8'(k), 16'h55aa};
      loop_addr = is_write ? ADDR_PHASE + 1 : (do_main ? ADDR_TARGET : ADDR_PHASE + 1);
      if (!is_write && do_main)
        write_register(ADDR_TARGET, old_value);
      if (!is_write && !do_main)
        old_value = prior;
      offset = k * step_ns;

      @(negedge reg_clk);
      fork
        reg_xfer(is_write, loop_addr, value, 60, 0, rdata, ok);
        begin
          #(offset);
          fall_time = $realtime;
          fork
            if (do_main)
              main_reset(MAIN_RESET_MIN);
            if (do_reg)
              reg_reset(REG_RESET_MIN);
          join
        end
      join
      ack_time = ok ? last_ack_time : 1.0e12;

      // The acknowledge crosses two reg_clk flops, so one seen less than two
      // reg_clk periods after rst_n rose belongs to an access that was
      // executed before the reset, and must not be executed again after it.
      executed_before = ack_time < main_rise_time + 2.0 * reg_period_ns;

      // Main domain alone: the access is done before the reset or after it
      if (do_main && !do_reg) begin
        if (!ok)
          fail("transfer lost in a main reset");
        write_register(ADDR_PHASE + 2, value ^ 32'hffff_ffff);
        if (is_write) begin
          read_register(ADDR_PHASE + 1, data);
          if (executed_before)
            after_value = 32'd0;
          else if (ack_time > fall_time + ack_block_ns)
            after_value = value;
          else
            after_value = (data === value) ? value : 32'd0;
          if (data !== after_value)
            fail($sformatf("step %0d: PHASE[1] %h after a write acknowledged %0.1f ns from the reset",
                           k, data, ack_time - fall_time));
        end else begin
          if (executed_before && rdata !== old_value)
            fail($sformatf("step %0d: read %h before the reset, expected %h", k, rdata, old_value));
          if (ack_time > fall_time + ack_block_ns && rdata !== TARGET_RESET)
            fail($sformatf("step %0d: read %h after the reset, expected %h", k, rdata, TARGET_RESET));
          if (rdata !== old_value && rdata !== TARGET_RESET)
            fail($sformatf("step %0d: read %h across the reset", k, rdata));
          check_register(ADDR_TARGET, TARGET_RESET);
        end
        check_register(ADDR_PHASE + 2, value ^ 32'hffff_ffff);
      end

      // Register port alone: the access in flight is done once or not at all
      if (do_reg && !do_main) begin
        read_register(ADDR_PHASE + 1, data);
        if (is_write) begin
          if (ok && data !== value)
            fail($sformatf("step %0d: acknowledged write lost, PHASE[1] %h", k, data));
          if (data !== value && data !== prior)
            fail($sformatf("step %0d: PHASE[1] %h after a cut write", k, data));
        end else begin
          if (ok && rdata !== prior)
            fail($sformatf("step %0d: read %h, expected %h", k, rdata, prior));
          if (data !== prior)
            fail($sformatf("step %0d: PHASE[1] %h after a cut read", k, data));
        end
        prior = value ^ 32'h0f0f_0f0f;
        write_register(ADDR_PHASE + 1, prior);
        check_register(ADDR_PHASE + 1, prior);
      end

      // Both resets: the main reset returns every register to its reset value
      if (do_main && do_reg) begin
        write_register(ADDR_PHASE + 2, value ^ 32'hffff_ffff);
        read_register(ADDR_PHASE + 1, data);
        if (is_write) begin
          if (data !== 32'd0 && data !== value)
            fail($sformatf("step %0d: PHASE[1] %h after both resets", k, data));
          if (data === value && ok && ack_time < fall_time)
            fail($sformatf("step %0d: write acknowledged before the resets survived them", k));
        end else begin
          if (ok && rdata !== old_value && rdata !== TARGET_RESET)
            fail($sformatf("step %0d: read %h across both resets", k, rdata));
          check_register(ADDR_TARGET, TARGET_RESET);
        end
        check_register(ADDR_PHASE + 2, value ^ 32'hffff_ffff);
      end
    end
  endtask

  // ------------------------------------------------------------------------------
  // Run reset_main
  // ------------------------------------------------------------------------------

  task automatic run_reset_main();
    logic [31:0] rdata;
    bit ok;
    int target;
    load_case("reset", 1);
    start_watchdog((3 + 2 * WINDOW_STEPS) * LATENCY * period_ns + 30000.0);
    cfg_ready[0] = 1'b1;
    power_up();
    reset_sweep(1'b1, 1'b0);

    // A request made while the main domain is in reset waits for it, and
    // beats in reset are neither taken nor counted
    fork
      main_reset(200);
      begin
        #((MAIN_RESET_MIN + 2) * period_ns);
        reg_xfer(1'b1, ADDR_PHASE + 3, 32'h1357_9bdf, 80, 0, rdata, ok);
        if (!ok)
          fail("write in the main reset not acknowledged");
      end
      begin
        @(negedge clk);
        while (rst_n === 1'b0) begin
          present(0, 0, 1'b1, 3'd1);
          @(negedge clk);
        end
        drive_idle();
      end
    join
    if (last_ack_time < main_rise_time)
      fail("write acknowledged while the main domain was in reset");
    check_register(ADDR_PHASE + 3, 32'h1357_9bdf);
    check_counters(0, 0);

    // reg_ack high at the main reset stays high until reg_req falls, and the
    // access is not repeated
    fork
      reg_xfer(1'b1, ADDR_PHASE + 4, 32'h2468_ace0, ACK_RISE_MAX + 1, 20, rdata, ok);
      begin
        wait (reg_ack === 1'b1);
        @(negedge reg_clk);
        main_reset(MAIN_RESET_MIN);
      end
    join
    check_register(ADDR_PHASE + 4, 32'd0);

    // Main reset in the final resample stops the output; the block is then
    // sent again as soon as in_grant rises
    fork
      send_checked(0, 0);
      begin
        wait (out_beat == 300);
        main_reset(MAIN_RESET_MIN);
      end
    join
    if (done_count != 0)
      fail("a cut block finished");
    fork
      send_checked(0, 0);
      check_register(ADDR_STATUS, 32'd0);
    join
    wait_status_checked(1);
    check_counters(0, 0);

    // Main reset in each cycle of one detector window in pass 2, each
    // followed by the block once more, which must be exact
    for (int k = 0; k < WINDOW_STEPS; k++) begin
      send_checked(0, 0);
      target = last_in[0] + PASS2_RESET + k;
      wait_status_checked(1 + k);
      if (cycle >= target)
        fail($sformatf("status reads still running at step %0d of the pass 2 reset sweep", k));
      while (cycle < target)
        @(negedge clk);
      main_reset(MAIN_RESET_MIN);
      send_checked(0, 0);
    end
    wait_status_checked(1 + WINDOW_STEPS);
    check_counters(0, 0);
  endtask

  // ------------------------------------------------------------------------------
  // Run reset_reg
  // ------------------------------------------------------------------------------

  task automatic run_reset_reg();
    logic [31:0] rdata;
    bit ok;
    load_case("reset", 1);
    start_watchdog(2 * LATENCY * period_ns + 30000.0);
    cfg_ready[0] = 1'b1;
    power_up();
    reset_sweep(1'b0, 1'b1);

    // Register port reset in the middle of a block and of a STATUS read
    fork
      send_checked(0, 0);
      begin
        wait (expect_tail == 1);
        wait (cycle >= last_in[0] + 1000);
        fork
          reg_xfer(1'b0, ADDR_STATUS, 32'd0, 60, 0, rdata, ok);
          begin
            #(reg_period_ns * 2.5);
            reg_reset(REG_RESET_MIN);
          end
        join
        check_register(ADDR_STATUS, 32'd1 << PROCESS_BIT);
      end
    join
    wait_status_checked(1);
    check_counters(0, 0);
  endtask

  // ------------------------------------------------------------------------------
  // Run reset_both
  // ------------------------------------------------------------------------------

  task automatic run_reset_both();
    logic [31:0] rdata;
    logic [31:0] data;
    bit ok;
    load_case("reset", 1);
    start_watchdog(3 * LATENCY * period_ns + 30000.0);
    cfg_ready[0] = 1'b1;
    power_up();
    reset_sweep(1'b1, 1'b1);

    // Both resets in pass 1 of a block, with a write in flight
    fork
      send_checked(0, 0);
      begin
        wait (expect_tail == 1);
        wait (cycle >= last_in[0] + 500);
        fork
          reg_xfer(1'b1, ADDR_GAIN + 6, 32'h0000_0800, 60, 0, rdata, ok);
          begin
            #(reg_period_ns * 1.5);
            fork
              main_reset(MAIN_RESET_MIN);
              reg_reset(REG_RESET_MIN);
            join
          end
        join
      end
    join
    fork
      begin
        read_register(ADDR_GAIN + 6, data);
        if (data !== GAIN_RESET && data !== 32'h0000_0800)
          fail($sformatf("GAIN[6] %h after both resets", data));
        write_register(ADDR_GAIN + 6, GAIN_RESET);
      end
      send_checked(0, 0);
    join
    wait_status_checked(1);
    check_counters(0, 0);
  endtask

  // ------------------------------------------------------------------------------
  // Run selection
  // ------------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("reg_period_ns=%f", reg_period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_dir));
    random_state = 32'h9e37_79b9 ^ seed;
    reg_phase_ns = 0.1 + (seed % 18) * 0.1;
    ack_block_ns = 5.0 * reg_period_ns + 4.0 * period_ns;
    for (int i = 0; i < 32; i++)
      skip_auto[i] = 1'b0;

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(reg_phase_ns);
        forever #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
      end
    join_none

    case (test_name)
      "workload":   run_workload();
      "slack":      run_slack();
      "lanes":      run_lanes();
      "solver":     run_solver();
      "protocol":   run_protocol();
      "status":     run_status();
      "regs":       run_regs();
      "reset_main": run_reset_main();
      "reset_reg":  run_reset_reg();
      "reset_both": run_reset_both();
      default:      fail("unknown test");
    endcase

    if (host_acks != ack_rises)
      fail($sformatf("%0d acknowledges for %0d transfers", ack_rises, host_acks));
    $display("BENCH PASS");
    $finish;
  end

endmodule
