// ------------------------------------------------------------------------------
// scan_shift_tb.sv   Scan shift test of the layout netlist
// ------------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  // ------------------------------------------------------------------------------
  // Constants
  // ------------------------------------------------------------------------------

  localparam int  CHAINS       = 16;
  localparam int  MAX_BITS     = 16384;
  localparam int  PRBS_EXTRA   = 64;
  localparam int  RUN_LENGTH   = 64;
  localparam real SHIFT_PERIOD = 10.0;

  // ------------------------------------------------------------------------------
  // Ports of the engine
  // ------------------------------------------------------------------------------

  // The resets stay released, since a scan flop takes SI whatever its reset
  // logic gives while scan_en is high.
  logic        clk       = 1'b0;
  logic        reg_clk   = 1'b0;
  logic        rst_n     = 1'b1;
  logic        reg_rst_n = 1'b1;
  logic        test_mode = 1'b1;
  logic        scan_en   = 1'b1;
  logic [15:0] scan_in   = 16'd0;
  wire  [15:0] scan_out;

  wire         in_grant;
  wire         out_valid;
  wire         out_start;
  wire  [2:0]  out_tag;
  wire  [39:0] out_data;
  wire         reg_ack;
  wire  [31:0] reg_rdata;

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
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Both clock ports run at the shift rate in phase, since no chain crosses
  // between them.
  always #(SHIFT_PERIOD / 2) clk     = ~clk;
  always #(SHIFT_PERIOD / 2) reg_clk = ~reg_clk;

  // ------------------------------------------------------------------------------
  // Chain table
  // ------------------------------------------------------------------------------

  int         length [CHAINS];
  bit         parity [CHAINS];
  bit         known  [CHAINS];
  string      clock  [CHAINS];

  task automatic read_chains(string file_name);
    int    file;
    string line;
    int    chain;
    int    flops;
    int    inverted;
    string port;

    file = $fopen(file_name, "r");
    if (file == 0) $fatal(1, "SCAN FAIL: no chain table %s", file_name);
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line[0] == "#") continue;
      if ($sscanf(line, "%d %s %d %d", chain, port, flops, inverted) != 4) continue;
      if (chain < 0 || chain >= CHAINS) $fatal(1, "SCAN FAIL: chain %0d in the table", chain);
      length[chain] = flops;
      parity[chain] = inverted[0];
      clock[chain]  = port;
      known[chain]  = 1'b1;
    end
    $fclose(file);
    for (int c = 0; c < CHAINS; c++) begin
      if (!known[c]) $fatal(1, "SCAN FAIL: chain %0d missing from the table", c);
    end
  endtask

  // ------------------------------------------------------------------------------
  // Pattern
  // ------------------------------------------------------------------------------

  // Each chain gets its own PRBS23 phase, so chains of equal length that swap
  // inputs are told apart. A run of zeros and a run of ones follow.
  bit [CHAINS-1:0] pattern [MAX_BITS];
  int              bits;

  task automatic make_pattern(int longest);
    bit [22:0] state [CHAINS];

    bits = longest + PRBS_EXTRA + 2 * RUN_LENGTH;
    if (longest + bits > MAX_BITS) $fatal(1, "SCAN FAIL: chain of %0d flops is too long for the bench", longest);
    for (int c = 0; c < CHAINS; c++) state[c] = 23'h5a5a5 ^ (23'h13579 * (c + 1));
    for (int n = 0; n < bits; n++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (n < longest + PRBS_EXTRA) begin
          pattern[n][c] = state[c][22];
          state[c]      = {state[c][21:0], state[c][22] ^ state[c][17]};
        end else begin
          pattern[n][c] = (n >= longest + PRBS_EXTRA + RUN_LENGTH);
        end
      end
    end
  endtask

  // ------------------------------------------------------------------------------
  // Shift and compare
  // ------------------------------------------------------------------------------

  // Inputs change and outputs are sampled at the falling edge. After n rising
  // edges the output of a chain of L flops holds input bit n - L.
  int wrong       [CHAINS];
  int first_wrong [CHAINS];
  int checked     [CHAINS];

  initial begin
    string file_name;
    int    longest;
    int    cycles;
    int    failed;
    bit    want;
    logic  got;

    if (!$value$plusargs("chains=%s", file_name)) $fatal(1, "SCAN FAIL: no +chains=FILE");
    read_chains(file_name);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] > longest) longest = length[c];
      first_wrong[c] = -1;
    end
    make_pattern(longest);
    cycles = longest + bits;
    $display("SCAN: %0d chains, longest %0d flops, %0d pattern bits, %0d shift cycles", CHAINS, longest, bits, cycles);

    for (int n = 0; n <= cycles; n++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (n < length[c] || n >= length[c] + bits) continue;
        want = pattern[n - length[c]][c] ^ parity[c];
        got  = scan_out[c];
        checked[c]++;
        if (got !== want) begin
          if (wrong[c] == 0) first_wrong[c] = n - length[c];
          wrong[c]++;
        end
      end
      scan_in = (n < bits) ? pattern[n] : '0;
    end

    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (wrong[c] != 0) begin
        failed++;
        $display("SCAN FAIL chain %0d: %0d of %0d bits wrong, first at bit %0d (%0d flops on %s, parity %0d)",
                 c, wrong[c], checked[c], first_wrong[c], length[c], clock[c], parity[c]);
      end else begin
        $display("SCAN chain %0d: %0d flops on %s, parity %0d, %0d bits exact", c, length[c], clock[c], parity[c], checked[c]);
      end
    end
    if (failed != 0) $error("SCAN FAIL: %0d of %0d chains wrong", failed, CHAINS);
    else $display("SCAN PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
