// ------------------------------------------------------------------------------
// power_up_x_tb.sv   Power-up in either reset order from an unknown state
// ------------------------------------------------------------------------------

`timescale 1ns/1ps

module power_up_x_tb;

  // ------------------------------------------------------------------------------
  // Constants
  // ------------------------------------------------------------------------------

  localparam real CLK_PERIOD            = 0.690;
  localparam real REG_PHASE             = 1.3;
  localparam int  MAIN_RESET_MIN        = 16;
  localparam int  REG_RESET_MIN         = 8;
  localparam int  REG_SETTLE_CYCLES     = 32;
  localparam int  MAIN_SETTLE_CYCLES    = 256;
  localparam int  GRANT_AFTER_RESET_MIN = 8;
  localparam int  GRANT_AFTER_RESET_MAX = 40;
  localparam int  FLOPS_LISTED          = 20;
  localparam int  REGISTERS_LISTED      = 40;

  real reg_period = 4.0;
  bit  register_first;

  // ------------------------------------------------------------------------------
  // Ports of the engine
  // ------------------------------------------------------------------------------

  logic        clk       = 1'b0;
  logic        reg_clk   = 1'b0;
  logic        rst_n     = 1'b0;
  logic        reg_rst_n = 1'b0;

  wire         in_grant;
  wire         out_valid;
  wire         out_start;
  wire  [2:0]  out_tag;
  wire  [39:0] out_data;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire  [15:0] scan_out;

  tge dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (1'b0),
    .in_start  (1'b0),
    .in_tag    (3'd0),
    .in_data   (32'd0),
    .in_grant  (in_grant),
    .out_valid (out_valid),
    .out_start (out_start),
    .out_tag   (out_tag),
    .out_data  (out_data),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (1'b0),
    .reg_write (1'b0),
    .reg_addr  (8'd0),
    .reg_wdata (32'd0),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (16'd0),
    .scan_out  (scan_out)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;

  // The period is read from the plusarg at time zero, before the first edge
  initial begin
    #(REG_PHASE);
    forever #(reg_period / 2) reg_clk = ~reg_clk;
  end

  // ------------------------------------------------------------------------------
  // Faults
  // ------------------------------------------------------------------------------

  typedef enum int {
    GRANT_UNKNOWN,
    VALID_UNKNOWN,
    START_UNKNOWN,
    TAG_UNKNOWN,
    DATA_UNKNOWN,
    ACK_UNKNOWN,
    VALID_HIGH,
    FRAME_NOT_ZERO,
    ACK_HIGH,
    GRANT_LATE,
    LATCH_UNKNOWN,
    END_OUTPUT_UNKNOWN,
    END_LATCH_UNKNOWN,
    END_FLOP_UNKNOWN,
    RUN_STUCK,
    FAULTS
  } fault_type;

  string fault_name [FAULTS] = '{
    "in_grant unknown",
    "out_valid unknown",
    "out_start unknown",
    "out_tag unknown",
    "out_data unknown",
    "reg_ack unknown",
    "out_valid high without a block",
    "out_start, out_tag or out_data not 0 while out_valid is low",
    "reg_ack high without a request",
    "in_grant rise outside its window",
    "clock gate latch unknown",
    "control output unknown at the end",
    "clock gate latch unknown at the end",
    "reset flop unknown at the end",
    "run did not reach its end"
  };

  // Only the first sample of each fault is printed, with the number of
  // faulty samples.
  int bad_count [FAULTS];
  int bad_first [FAULTS];

  function automatic void fault(fault_type kind, int cycle);
    if (bad_count[kind] == 0) bad_first[kind] = cycle;
    bad_count[kind]++;
  endfunction

  // ------------------------------------------------------------------------------
  // Clock gate latches
  // ------------------------------------------------------------------------------

  // The netlist's own include file lists its gates. Its check_gate_latches
  // calls latch_unknown once for each gate whose latch is unknown, during the
  // run and once more at the end.
  `include "gate_latches.svh"

  int    latch_samples [GATE_LATCHES];
  int    latch_first   [GATE_LATCHES];
  int    latch_gates;
  string latch_first_gate;
  bit    end_check;
  int    end_latches;
  string end_first_gate;

  function automatic void latch_unknown(int gate, int cycle);
    if (end_check) begin
      if (end_latches == 0) end_first_gate = gate_latch_name[gate];
      end_latches++;
      fault(END_LATCH_UNKNOWN, cycle);
      return;
    end
    if (bad_count[LATCH_UNKNOWN] == 0) latch_first_gate = gate_latch_name[gate];
    if (latch_samples[gate] == 0) begin
      latch_first[gate] = cycle;
      latch_gates++;
    end
    latch_samples[gate]++;
    fault(LATCH_UNKNOWN, cycle);
  endfunction

  // ------------------------------------------------------------------------------
  // Flops with a reset
  // ------------------------------------------------------------------------------

  // Generated from the RTL for this netlist. Flops without a reset by design
  // are not in it, and values are not judged, only whether they are known.
  `include "reset_flops.svh"

  int    register_bits    [RESET_REGISTERS];
  int    register_unknown [RESET_REGISTERS];
  int    flops_unknown;
  string first_flops [$];

  function automatic void reset_flop_unknown(int flop);
    if (flops_unknown < FLOPS_LISTED) first_flops.push_back(reset_flop_name[flop]);
    flops_unknown++;
    register_unknown[reset_flop_register[flop]]++;
    fault(END_FLOP_UNKNOWN, 0);
  endfunction

  // ------------------------------------------------------------------------------
  // Reset release
  // ------------------------------------------------------------------------------

  // Both resets are low from time zero. Without +register_first the main
  // reset rises first, after its minimum, and the register port reset after
  // its own. With it the order is reversed.
  bit  main_released;
  bit  register_released;
  bit  finished;
  real main_rise_time;
  real register_rise_time;

  task automatic release_main;
    repeat (MAIN_RESET_MIN) @(posedge clk);
    if (register_first) wait (register_released);
    @(negedge clk);
    rst_n          = 1'b1;
    main_rise_time = $realtime;
    main_released  = 1'b1;
  endtask

  task automatic release_register;
    repeat (REG_RESET_MIN) @(posedge reg_clk);
    if (!register_first) wait (main_released);
    @(negedge reg_clk);
    reg_rst_n          = 1'b1;
    register_rise_time = $realtime;
    register_released  = 1'b1;
  endtask

  // ------------------------------------------------------------------------------
  // Main domain outputs
  // ------------------------------------------------------------------------------

  // Outputs and latches are sampled at the falling edge, from the cycle in
  // which the main reset rises to the end. Cycle numbers count from that edge.
  int grant_rise = -1;

  initial begin
    int cycle;

    wait (main_released);
    cycle = 0;
    while (!finished) begin
      if ($isunknown(in_grant))  fault(GRANT_UNKNOWN, cycle);
      if ($isunknown(out_valid)) fault(VALID_UNKNOWN, cycle);
      if ($isunknown(out_start)) fault(START_UNKNOWN, cycle);
      if ($isunknown(out_tag))   fault(TAG_UNKNOWN, cycle);
      if ($isunknown(out_data))  fault(DATA_UNKNOWN, cycle);
      check_gate_latches(cycle);
      if (out_valid === 1'b1)    fault(VALID_HIGH, cycle);
      if (out_valid !== 1'b1 && (out_start !== 1'b0 || out_tag !== 3'd0 || out_data !== 40'd0)) begin
        fault(FRAME_NOT_ZERO, cycle);
      end
      if (in_grant === 1'b1 && grant_rise < 0) grant_rise = cycle;
      @(negedge clk);
      cycle++;
    end
  end

  // ------------------------------------------------------------------------------
  // Register domain outputs
  // ------------------------------------------------------------------------------

  initial begin
    int cycle;

    wait (register_released);
    cycle = 0;
    while (!finished) begin
      if ($isunknown(reg_ack)) fault(ACK_UNKNOWN, cycle);
      if (reg_ack === 1'b1)    fault(ACK_HIGH, cycle);
      @(negedge reg_clk);
      cycle++;
    end
  end

  // ------------------------------------------------------------------------------
  // End of the run
  // ------------------------------------------------------------------------------

  string end_outputs;

  task automatic check_end;
    end_check = 1'b1;
    end_outputs = "";
    if ($isunknown(in_grant))  end_outputs = {end_outputs, " in_grant"};
    if ($isunknown(out_valid)) end_outputs = {end_outputs, " out_valid"};
    if ($isunknown(out_start)) end_outputs = {end_outputs, " out_start"};
    if ($isunknown(out_tag))   end_outputs = {end_outputs, " out_tag"};
    if ($isunknown(out_data))  end_outputs = {end_outputs, " out_data"};
    if ($isunknown(reg_ack))   end_outputs = {end_outputs, " reg_ack"};
    if (end_outputs != "") fault(END_OUTPUT_UNKNOWN, 0);
    check_gate_latches(0);
    check_reset_flops();
    if (grant_rise < GRANT_AFTER_RESET_MIN || grant_rise > GRANT_AFTER_RESET_MAX) begin
      fault(GRANT_LATE, grant_rise);
    end
  endtask

  // A run that hangs still gives a result line, and fails.
  initial begin
    real limit;

    #1;
    limit = 4.0 * ((MAIN_RESET_MIN + MAIN_SETTLE_CYCLES) * CLK_PERIOD
                   + (REG_RESET_MIN + REG_SETTLE_CYCLES + 2) * reg_period) + 100.0;
    #(limit);
    fault(RUN_STUCK, 0);
    report();
    $finish;
  end

  // ------------------------------------------------------------------------------
  // Report
  // ------------------------------------------------------------------------------

  task automatic report;
    int failures;
    int registers;

    failures = 0;
    for (int kind = 0; kind < FAULTS; kind++) begin
      if (bad_count[kind] == 0) continue;
      failures++;
      case (kind)
        LATCH_UNKNOWN: begin
          $display("RESET FAIL %s: %0d of %0d gates, first %s in cycle %0d after its reset",
                   fault_name[kind], latch_gates, GATE_LATCHES, latch_first_gate, bad_first[kind]);
        end
        END_OUTPUT_UNKNOWN: begin
          $display("RESET FAIL %s:%s", fault_name[kind], end_outputs);
        end
        END_LATCH_UNKNOWN: begin
          $display("RESET FAIL %s: %0d of %0d gates, first %s",
                   fault_name[kind], end_latches, GATE_LATCHES, end_first_gate);
        end
        END_FLOP_UNKNOWN: begin
          registers = 0;
          foreach (register_unknown[index]) if (register_unknown[index] != 0) registers++;
          $display("RESET FAIL %s: %0d of %0d flops in %0d of %0d registers, first %s",
                   fault_name[kind], flops_unknown, RESET_FLOPS, registers, RESET_REGISTERS, first_flops[0]);
        end
        GRANT_LATE: begin
          $display("RESET FAIL %s: rose in cycle %0d after its reset, window %0d to %0d",
                   fault_name[kind], grant_rise, GRANT_AFTER_RESET_MIN, GRANT_AFTER_RESET_MAX);
        end
        RUN_STUCK: begin
          $display("RESET FAIL %s: still running at %0.1f ns", fault_name[kind], $realtime);
        end
        default: begin
          $display("RESET FAIL %s: %0d samples, first in cycle %0d after its reset",
                   fault_name[kind], bad_count[kind], bad_first[kind]);
        end
      endcase
    end

    // Unknown latches and flops by name
    for (int gate = 0; gate < GATE_LATCHES; gate++) begin
      if (latch_samples[gate] == 0) continue;
      $display("RESET LATCH %s: unknown in %0d cycles, first in cycle %0d",
               gate_latch_name[gate], latch_samples[gate], latch_first[gate]);
    end
    foreach (first_flops[index]) $display("RESET FLOP %s", first_flops[index]);
    registers = 0;
    foreach (register_unknown[index]) begin
      if (register_unknown[index] == 0) continue;
      if (registers < REGISTERS_LISTED) begin
        $display("RESET REGISTER %s: %0d of %0d bits unknown",
                 reset_register_name[index], register_unknown[index], register_bits[index]);
      end
      registers++;
    end

    if (failures != 0) begin
      $error("RESET FAIL: %0d faults", failures);
    end else begin
      $display("RESET: in_grant rose %0d cycles after rst_n", grant_rise);
      $display("RESET PASS: in_grant, out_valid, out_start, out_tag, out_data, reg_ack, %0d clock gate latches and %0d reset flops known after power-up",
               GATE_LATCHES, RESET_FLOPS);
    end
  endtask

  // ------------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("reg_period_ns=%f", reg_period));
    register_first = $test$plusargs("register_first");
    foreach (reset_flop_register[flop]) register_bits[reset_flop_register[flop]]++;

    $display("RESET: power-up from an unknown state, rst_n low %0d clk cycles, reg_rst_n low %0d reg_clk cycles of %0.1f ns, %s released first",
             MAIN_RESET_MIN, REG_RESET_MIN, reg_period, register_first ? "reg_rst_n" : "rst_n");
    fork
      release_main();
      release_register();
    join

    // Both resets have passed their synchronizers and pipelines long before
    // the end, which follows both clocks' settle cycles.
    repeat (REG_SETTLE_CYCLES) @(posedge reg_clk);
    repeat (MAIN_SETTLE_CYCLES) @(posedge clk);
    @(negedge clk);
    finished = 1'b1;
    check_end();
    $display("RESET: rst_n rose at %0.3f ns, reg_rst_n at %0.3f ns, end check at %0.3f ns",
             main_rise_time, register_rise_time, $realtime);
    $display("RESET: %0d clock gate latches and %0d flops with a reset in %0d registers checked at the end",
             GATE_LATCHES, RESET_FLOPS, RESET_REGISTERS);
    report();
    $finish;
  end

endmodule
