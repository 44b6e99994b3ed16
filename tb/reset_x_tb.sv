// ------------------------------------------------------------------------------
// reset_x_tb.sv   Control outputs after reset from an unknown state
// ------------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_x_tb;

  // ------------------------------------------------------------------------------
  // Constants
  // ------------------------------------------------------------------------------

  localparam real CLK_PERIOD            = 0.690;
  localparam real REG_PERIOD            = 4.0;
  localparam real REG_PHASE             = 1.3;
  localparam int  MAIN_RESET_MIN        = 16;
  localparam int  REG_RESET_MIN         = 8;
  localparam int  MAIN_CHECK_CYCLES     = 256;
  localparam int  REG_CHECK_CYCLES      = 32;
  localparam int  GRANT_AFTER_RESET_MIN = 8;
  localparam int  GRANT_AFTER_RESET_MAX = 40;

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

  initial begin
    #(REG_PHASE);
    forever #(REG_PERIOD / 2) reg_clk = ~reg_clk;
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
    "clock gate latch unknown"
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
  // calls latch_unknown once for each gate whose latch is unknown.
  `include "gate_latches.svh"

  int    latch_samples [GATE_LATCHES];
  int    latch_first   [GATE_LATCHES];
  int    latch_gates;
  string latch_first_gate;

  function automatic void latch_unknown(int gate, int cycle);
    if (bad_count[LATCH_UNKNOWN] == 0) latch_first_gate = gate_latch_name[gate];
    if (latch_samples[gate] == 0) begin
      latch_first[gate] = cycle;
      latch_gates++;
    end
    latch_samples[gate]++;
    fault(LATCH_UNKNOWN, cycle);
  endfunction

  // ------------------------------------------------------------------------------
  // Main domain outputs
  // ------------------------------------------------------------------------------

  // Outputs are sampled at the falling edge, from the cycle in which the reset
  // rises. Cycle numbers count from that edge.
  int grant_rise = -1;

  // With +register_first the main reset is released only after the register
  // port reset has been low for its minimum, the power-up order of the
  // integration notes. Without it rst_n rises first.
  task automatic check_main;
    repeat (MAIN_RESET_MIN) @(posedge clk);
    if ($test$plusargs("register_first")) begin
      wait (reg_rst_n === 1'b1);
    end
    @(negedge clk);
    rst_n = 1'b1;
    for (int cycle = 0; cycle < MAIN_CHECK_CYCLES; cycle++) begin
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
    end
    if (grant_rise < GRANT_AFTER_RESET_MIN || grant_rise > GRANT_AFTER_RESET_MAX) begin
      fault(GRANT_LATE, grant_rise);
    end
  endtask

  // ------------------------------------------------------------------------------
  // Register domain outputs
  // ------------------------------------------------------------------------------

  task automatic check_register;
    repeat (REG_RESET_MIN) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    for (int cycle = 0; cycle < REG_CHECK_CYCLES; cycle++) begin
      if ($isunknown(reg_ack)) fault(ACK_UNKNOWN, cycle);
      if (reg_ack === 1'b1)    fault(ACK_HIGH, cycle);
      @(negedge reg_clk);
    end
  endtask

  // ------------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------------

  initial begin
    int failures;

    $display("RESET: rst_n low %0d clk cycles, reg_rst_n low %0d reg_clk cycles, from an unknown state",
             MAIN_RESET_MIN, REG_RESET_MIN);
    fork
      check_main();
      check_register();
    join

    failures = 0;
    for (int kind = 0; kind < FAULTS; kind++) begin
      if (bad_count[kind] == 0) continue;
      failures++;
      if (kind == LATCH_UNKNOWN) begin
        $display("RESET FAIL %s: %0d of %0d gates, first %s in cycle %0d after its reset",
                 fault_name[kind], latch_gates, GATE_LATCHES, latch_first_gate, bad_first[kind]);
      end else begin
        $display("RESET FAIL %s: %0d samples, first in cycle %0d after its reset",
                 fault_name[kind], bad_count[kind], bad_first[kind]);
      end
    end
    for (int gate = 0; gate < GATE_LATCHES; gate++) begin
      if (latch_samples[gate] == 0) continue;
      $display("RESET LATCH %s: unknown in %0d cycles, first in cycle %0d",
               gate_latch_name[gate], latch_samples[gate], latch_first[gate]);
    end
    if (failures != 0) begin
      $error("RESET FAIL: %0d faults", failures);
    end else begin
      $display("RESET: in_grant rose %0d cycles after rst_n", grant_rise);
      $display("RESET PASS: in_grant, out_valid, out_start, out_tag, out_data, reg_ack and %0d clock gate latches known after reset",
               GATE_LATCHES);
    end
    $finish;
  end

endmodule
