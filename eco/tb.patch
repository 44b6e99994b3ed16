--- a/tb/tge_tb.sv
+++ b/tb/tge_tb.sv
@@ -27,6 +27,22 @@
   localparam int  ACK_RISE_MAX          = 12;
   localparam int  ACK_FALL_MAX          = 4;
 
+  // Register port rules of a main reset
+  localparam int  WINDOW_REG_CYCLES     = 2;
+  localparam int  WINDOW_CLK_CYCLES     = 6;
+  localparam int  AFTER_RESET_REG       = 7;
+  localparam int  AFTER_RESET_CLK       = 10;
+  localparam int  LONG_RESET_MARGIN     = 200;
+
+  // Reset runs at long reg_clk periods
+  localparam real FULL_LOOP_PERIOD_MAX  = 4.0;
+  localparam real LOOP_READ_PERIOD_MAX  = 5.5;
+  localparam real FULL_SWEEP_PERIOD_MAX = 7.0;
+  localparam int  FINE_BEFORE           = 3;
+  localparam int  FINE_AFTER            = 6;
+  localparam int  STATUS_CUT_REG        = 24;
+  localparam int  LONG_LOOP_STRIDE      = 5;
+
   localparam logic [7:0] ADDR_ID           = 8'h00;
   localparam logic [7:0] ADDR_TARGET       = 8'h01;
   localparam logic [7:0] ADDR_COMMIT       = 8'h02;
@@ -116,6 +132,11 @@
   logic [31:0] random_state  = 32'h1234_5678;
   int          cycle         = 0;
 
+  // Reset rule timing
+  real         ack_window_ns;
+  real         ack_after_reset_ns;
+  int          long_reset_cycles;
+
   task automatic fail(input string reason);
     $display("BENCH FAIL %s: %s (%0.3f ns, cycle %0d)", test_name, reason, $realtime, cycle);
     $finish;
@@ -130,15 +151,32 @@
 
   always @(posedge clk) cycle <= cycle + 1;
 
+  // A later call replaces the limit, so that each part of the resets run
+  // gets its own
+  real watchdog_end   = 0.0;
+  real watchdog_limit = 0.0;
+  bit  watchdog_on    = 1'b0;
+
   task automatic start_watchdog(input real limit_ns);
-    fork
-      begin
-        #(limit_ns);
-        fail($sformatf("watchdog after %0.0f ns", limit_ns));
-      end
-    join_none
+    watchdog_end = $realtime + limit_ns;
+    watchdog_limit = limit_ns;
+    if (!watchdog_on) begin
+      watchdog_on = 1'b1;
+      fork
+        begin
+          while ($realtime < watchdog_end)
+            #(watchdog_end - $realtime + 0.001);
+          fail($sformatf("watchdog after %0.0f ns", watchdog_limit));
+        end
+      join_none
+    end
   endtask
 
+  // Watchdog limits count main clock and reg_clk cycles apart
+  function automatic real watch_ns(input int main_cycles, input int reg_cycles);
+    return main_cycles * period_ns + reg_cycles * reg_period_ns;
+  endfunction
+
   // ------------------------------------------------------------------------------
   // Case vectors
   // ------------------------------------------------------------------------------
@@ -454,15 +492,30 @@
   int  host_acks     = 0;
   int  ack_rises     = 0;
   real last_ack_time = 0.0;
+  real last_ack_rise = 0.0;
+  real ack_rise_time = 0.0;
   logic req_sampled  = 1'b0;
   logic ack_before   = 1'b0;
 
-  // A pending access may be acknowledged from a main domain that has not yet
-  // seen its reset, so acknowledges are blocked only after this window.
-  real ack_block_ns;
-
   always @(posedge reg_clk) req_sampled = reg_req;
 
+  // The checks below take the time of the edge, not of the sample
+  always @(posedge reg_ack) ack_rise_time = $realtime;
+
+  function automatic bit in_main_reset(input real t);
+    return t >= main_fall_time && (rst_n === 1'b0 || t < main_rise_time);
+  endfunction
+
+  // After a main reset reg_ack may rise up to 7 reg_clk plus 10 clk cycles
+  // after rst_n rose, if that is later than the usual 12 reg_clk cycles
+  function automatic real ack_deadline(input real sample_time);
+    real from_request;
+    real from_reset;
+    from_request = sample_time + ACK_RISE_MAX * reg_period_ns;
+    from_reset = main_rise_time + ack_after_reset_ns;
+    return (from_reset > from_request) ? from_reset : from_request;
+  endfunction
+
   always @(negedge reg_clk) begin
     if (reg_checks_on && reg_rst_n === 1'b1) begin
       if (reg_ack !== 1'b0 && reg_ack !== 1'b1)
@@ -471,8 +524,11 @@
         ack_rises++;
         if (req_sampled !== 1'b1)
           fail("reg_ack rose with no request");
-        if (rst_n === 1'b0 && $realtime - main_fall_time > ack_block_ns)
-          fail($sformatf("reg_ack rose %0.1f ns into a main reset", $realtime - main_fall_time));
+        // An acknowledge that crossed before the main domain saw the reset
+        // may still rise inside the window, and none after it
+        if (in_main_reset(ack_rise_time) && ack_rise_time - main_fall_time > ack_window_ns)
+          fail($sformatf("reg_ack rose %0.3f ns into a main reset, window %0.3f ns",
+                         ack_rise_time - main_fall_time, ack_window_ns));
       end
       if (reg_ack === 1'b0 && ack_before === 1'b1 && req_sampled === 1'b1)
         fail("reg_ack fell while reg_req is high");
@@ -486,6 +542,7 @@
                           input int rise_max, input int hold, output logic [31:0] rdata,
                           output bit ok);
     int count;
+    real sample_time;
     logic [31:0] noise;
     ok = 1'b0;
     rdata = 32'hxxxx_xxxx;
@@ -501,6 +558,7 @@
     reg_addr = addr;
     reg_wdata = write ? wdata : next_random();
     reg_req = 1'b1;
+    sample_time = $realtime + reg_period_ns / 2.0;
 
     // Acknowledge
     count = 0;
@@ -516,10 +574,17 @@
         break;
       if (count > rise_max)
         fail($sformatf("no acknowledge %0d reg_clk cycles after a request to %h", rise_max, addr));
+      if (rst_n === 1'b1 && $realtime - reg_period_ns / 2.0 >= ack_deadline(sample_time))
+        fail($sformatf("no acknowledge %0.1f ns after rst_n rose, %0.1f ns after a request to %h",
+                       $realtime - main_rise_time, $realtime - sample_time, addr));
     end
     if (count - 1 < ACK_RISE_MIN)
       fail($sformatf("reg_ack rose %0d cycles after the request", count - 1));
+    if (!in_main_reset(ack_rise_time) && ack_rise_time > ack_deadline(sample_time))
+      fail($sformatf("reg_ack rose %0.1f ns after rst_n rose, %0.1f ns after a request to %h",
+                     ack_rise_time - main_rise_time, ack_rise_time - sample_time, addr));
     last_ack_time = $realtime;
+    last_ack_rise = ack_rise_time;
     host_acks++;
     rdata = reg_rdata;
     if (write && reg_rdata !== 32'd0)
@@ -686,7 +751,7 @@
   task automatic run_workload();
     int interval;
     load_case("workload", 4);
-    start_watchdog((4 * LATENCY + 3000) * period_ns + 2000.0);
+    start_watchdog(watch_ns(4 * LATENCY + 3000, 500));
     power_up();
     program_config(0);
     fork
@@ -720,7 +785,7 @@
     bit sent;
     int interval;
     load_case("slack", 2);
-    start_watchdog((3 * SLACK_INTERVAL + 2000) * period_ns + 2000.0);
+    start_watchdog(watch_ns(3 * SLACK_INTERVAL + 2000, 500));
     power_up();
     program_config(0);
     fork
@@ -748,7 +813,7 @@
 
   task automatic run_lanes();
     load_case("lanes", 2);
-    start_watchdog((2 * LATENCY + 3000) * period_ns + 2000.0);
+    start_watchdog(watch_ns(2 * LATENCY + 3000, 500));
     power_up();
     program_config(0);
     fork
@@ -770,7 +835,7 @@
   // of mantissa -2^17, whose negation is renormalized.
   task automatic run_solver();
     load_case("solver", 2);
-    start_watchdog((2 * LATENCY + 3000) * period_ns + 2000.0);
+    start_watchdog(watch_ns(2 * LATENCY + 3000, 500));
     power_up();
     program_config(0);
     fork
@@ -793,7 +858,7 @@
     bit sent;
     int tail;
     load_case("protocol", 2);
-    start_watchdog((3 * LATENCY + 6000) * period_ns + 4000.0);
+    start_watchdog(watch_ns(3 * LATENCY + 6000, 1000));
     power_up();
     program_config(0);
     cfg_ready[1] = 1'b1;
@@ -874,7 +939,7 @@
     int          status_ack_cycle;
     int          seq;
     load_case("status", 3);
-    start_watchdog((4 * LATENCY + 3000) * period_ns + 4000.0);
+    start_watchdog(watch_ns(4 * LATENCY + 3000, 1000));
     tag = block_tag(1);
     staged_target = 32'h1030_3010;
     staged_phase = 32'h0123_4567;
@@ -960,7 +1025,7 @@
   task automatic run_regs();
     logic [31:0] shadow [0:255];
     logic [31:0] pattern;
-    start_watchdog(40000.0);
+    start_watchdog(watch_ns(0, 10000));
     power_up();
 
     // Reset values of every address
@@ -996,8 +1061,9 @@
   // Reset sweeps
   // ------------------------------------------------------------------------------
 
-  // Length of a transfer from the request to the fall of reg_ack, in ns
-  task automatic measure_transfer(output real length);
+  // Length of a transfer from the request to the fall of reg_ack, and the
+  // rise of reg_ack, in ns after the reg_clk edge that starts it
+  task automatic measure_transfer(output real length, output real ack_offset);
     logic [31:0] data;
     bit ok;
     real start;
@@ -1005,20 +1071,62 @@
     start = $realtime;
     reg_xfer(1'b0, ADDR_ID, 32'd0, ACK_RISE_MAX + 1, 0, data, ok);
     length = $realtime - start;
+    ack_offset = last_ack_rise - start;
     if (!ok || data !== ID_VALUE)
       fail("calibration read of ID failed");
   endtask
 
-  // One reset, or both, starts at each main clock step of one register
-  // transfer. Even steps write PHASE[1], odd steps read; afterwards an access
-  // is made in the first reg_clk cycle after the reset and the outcomes are
-  // read back.
-  task automatic reset_sweep(input bit do_main, input bit do_reg);
+  // A step is 11 ps longer than the clk period, so that successive reset
+  // starts move across the clk edge
+  function automatic real clock_step();
+    return period_ns + 0.011;
+  endfunction
+
+  // Above 7.0 ns the starts are a reg_clk period apart for a main reset
+  // alone, and half a period apart with a register port reset, which acts on
+  // either side of a host edge. For a main reset alone, clk steps are kept
+  // around the edges that can capture the acknowledge: the calibrated one and
+  // one cycle either side, since a synchronizer may take any change a cycle
+  // late. No edge before 2.5 cycles captures it, because the request is
+  // sampled 1.5 cycles after the start.
+  function automatic real next_offset(input real offset, input real ack_offset, input bit do_reg);
+    real next;
+    real capture;
+    real zone_start;
+    if (reg_period_ns <= FULL_SWEEP_PERIOD_MAX)
+      return offset + clock_step();
+    next = offset + (do_reg ? reg_period_ns / 2.0 : reg_period_ns) + clock_step();
+    if (do_reg)
+      return next;
+    for (int j = -1; j <= 1; j++) begin
+      capture = ack_offset + (j - WINDOW_REG_CYCLES) * reg_period_ns;
+      if (capture < 2.5 * reg_period_ns - period_ns)
+        continue;
+      zone_start = capture - (WINDOW_CLK_CYCLES + FINE_BEFORE) * period_ns;
+      if (offset >= zone_start && offset < zone_start + (FINE_BEFORE + FINE_AFTER) * period_ns)
+        return offset + clock_step();
+      if (zone_start > offset && zone_start < next)
+        next = zone_start;
+    end
+    return next;
+  endfunction
+
+  // One reset, or both, starts at each step across one register transfer.
+  // Even steps write PHASE[1], odd steps read; afterwards an access is made
+  // in the first reg_clk cycle after the reset and the outcomes are read
+  // back. With capture_only set, the starts are the nine clk steps around
+  // the calibrated capture edge alone.
+  task automatic reset_sweep(input bit do_main, input bit do_reg, input int main_cycles,
+                             input bit capture_only);
     real         length;
-    real         step_ns;
+    real         ack_offset;
+    real         sample_length;
+    real         sample_offset;
+    real         span;
     real         offset;
+    int          rise_max;
     real         fall_time;
-    int          steps;
+    real         offsets [$];
     bit          is_write;
     bit          ok;
     logic [31:0] value;
@@ -1031,14 +1139,41 @@
     real         ack_time;
     bit          executed_before;
 
-    measure_transfer(length);
-    step_ns = period_ns + 0.011;
-    steps = $rtoi((length + 2.0 * reg_period_ns) / step_ns) + 1;
+    // Calibration, without the first read after power-up, which also waits
+    // for the reset release. The earliest acknowledge of three reads marks
+    // a capture without the extra synchronizer cycle.
+    measure_transfer(length, ack_offset);
+    length = 0.0;
+    ack_offset = 1.0e12;
+    for (int i = 0; i < 3; i++) begin
+      measure_transfer(sample_length, sample_offset);
+      if (sample_length > length)
+        length = sample_length;
+      if (sample_offset < ack_offset)
+        ack_offset = sample_offset;
+    end
+
+    // Reset starts
+    span = length + 2.0 * reg_period_ns;
+    offset = 0.0;
+    if (capture_only) begin
+      offset = ack_offset - WINDOW_REG_CYCLES * reg_period_ns;
+      offset -= (WINDOW_CLK_CYCLES + FINE_BEFORE) * period_ns;
+      for (int i = 0; i < FINE_BEFORE + FINE_AFTER; i++)
+        offsets.push_back(offset + i * clock_step());
+    end else begin
+      while (offset < span) begin
+        offsets.push_back(offset);
+        offset = next_offset(offset, ack_offset, do_reg);
+      end
+    end
+    rise_max = 60 + $rtoi(main_cycles * period_ns / reg_period_ns);
     prior = 32'd0;
     write_register(ADDR_PHASE + 1, prior);
-    $display("%s: transfer of %0.1f ns, %0d reset starts", test_name, length, steps);
+    $display("%s: transfer of %0.1f ns, %0d reset starts of %0d cycles", test_name, length,
+             offsets.size(), main_cycles);
 
-    for (int k = 0; k < steps; k++) begin
+    foreach (offsets[k]) begin
       is_write = (k % 2 == 0);
       value = {8'ha5, 8'(k), 16'(next_random())};
       old_value = {8'h3c, 8'(k), 16'h55aa};
@@ -1047,55 +1182,53 @@
         write_register(ADDR_TARGET, old_value);
       if (!is_write && !do_main)
         old_value = prior;
-      offset = k * step_ns;
 
       @(negedge reg_clk);
       fork
-        reg_xfer(is_write, loop_addr, value, 60, 0, rdata, ok);
+        reg_xfer(is_write, loop_addr, value, rise_max, 0, rdata, ok);
         begin
-          #(offset);
+          #(offsets[k]);
           fall_time = $realtime;
           fork
             if (do_main)
-              main_reset(MAIN_RESET_MIN);
+              main_reset(main_cycles);
             if (do_reg)
               reg_reset(REG_RESET_MIN);
           join
         end
       join
-      ack_time = ok ? last_ack_time : 1.0e12;
+      ack_time = ok ? last_ack_rise : 1.0e12;
 
-      // The acknowledge crosses two reg_clk flops, so one seen less than two
-      // reg_clk periods after rst_n rose belongs to an access that was
-      // executed before the reset, and must not be executed again after it.
-      executed_before = ack_time < main_rise_time + 2.0 * reg_period_ns;
-
-      // Main domain alone: the access is done before the reset or after it
+      // An acknowledge inside the window belongs to an access executed before
+      // the reset, which must not be executed again. Any later one belongs to
+      // the execution after the reset, which can't be acknowledged earlier
+      // than two reg_clk cycles after rst_n rose.
+      executed_before = ack_time - fall_time <= ack_window_ns;
+      if (do_main && ok && !executed_before && ack_time < main_rise_time + ACK_RISE_MIN * reg_period_ns)
+        fail($sformatf("step %0d: reg_ack rose %0.3f ns after rst_n rose, outside the window",
+                       k, ack_time - main_rise_time));
+
+      // Main domain alone: the access is done before the reset or after it.
+      // The first access after the reset is a write of PHASE[2] on write
+      // steps and the read of TARGET on read steps.
       if (do_main && !do_reg) begin
         if (!ok)
           fail("transfer lost in a main reset");
-        write_register(ADDR_PHASE + 2, value ^ 32'hffff_ffff);
         if (is_write) begin
+          write_register(ADDR_PHASE + 2, value ^ 32'hffff_ffff);
           read_register(ADDR_PHASE + 1, data);
-          if (executed_before)
-            after_value = 32'd0;
-          else if (ack_time > fall_time + ack_block_ns)
-            after_value = value;
-          else
-            after_value = (data === value) ? value : 32'd0;
+          after_value = executed_before ? 32'd0 : value;
           if (data !== after_value)
-            fail($sformatf("step %0d: PHASE[1] %h after a write acknowledged %0.1f ns from the reset",
+            fail($sformatf("step %0d: PHASE[1] %h after a write acknowledged %0.3f ns from the reset",
                            k, data, ack_time - fall_time));
+          check_register(ADDR_PHASE + 2, value ^ 32'hffff_ffff);
         end else begin
           if (executed_before && rdata !== old_value)
             fail($sformatf("step %0d: read %h before the reset, expected %h", k, rdata, old_value));
-          if (ack_time > fall_time + ack_block_ns && rdata !== TARGET_RESET)
+          if (!executed_before && rdata !== TARGET_RESET)
             fail($sformatf("step %0d: read %h after the reset, expected %h", k, rdata, TARGET_RESET));
-          if (rdata !== old_value && rdata !== TARGET_RESET)
-            fail($sformatf("step %0d: read %h across the reset", k, rdata));
           check_register(ADDR_TARGET, TARGET_RESET);
         end
-        check_register(ADDR_PHASE + 2, value ^ 32'hffff_ffff);
       end
 
       // Register port alone: the access in flight is done once or not at all
@@ -1117,21 +1250,23 @@
         check_register(ADDR_PHASE + 1, prior);
       end
 
-      // Both resets: the main reset returns every register to its reset value
+      // Both resets: the main reset returns every register to its reset
+      // value, and an acknowledge seen before them belongs to an access
+      // executed before them
       if (do_main && do_reg) begin
-        write_register(ADDR_PHASE + 2, value ^ 32'hffff_ffff);
-        read_register(ADDR_PHASE + 1, data);
         if (is_write) begin
+          write_register(ADDR_PHASE + 2, value ^ 32'hffff_ffff);
+          read_register(ADDR_PHASE + 1, data);
           if (data !== 32'd0 && data !== value)
             fail($sformatf("step %0d: PHASE[1] %h after both resets", k, data));
           if (data === value && ok && ack_time < fall_time)
             fail($sformatf("step %0d: write acknowledged before the resets survived them", k));
+          check_register(ADDR_PHASE + 2, value ^ 32'hffff_ffff);
         end else begin
-          if (ok && rdata !== old_value && rdata !== TARGET_RESET)
-            fail($sformatf("step %0d: read %h across both resets", k, rdata));
+          if (ok && rdata !== old_value)
+            fail($sformatf("step %0d: read %h before both resets, expected %h", k, rdata, old_value));
           check_register(ADDR_TARGET, TARGET_RESET);
         end
-        check_register(ADDR_PHASE + 2, value ^ 32'hffff_ffff);
       end
     end
   endtask
@@ -1144,16 +1279,23 @@
     logic [31:0] rdata;
     bit ok;
     int target;
+    int loop_steps;
     load_case("reset", 1);
-    start_watchdog((3 + 2 * WINDOW_STEPS) * LATENCY * period_ns + 30000.0);
+    start_watchdog(watch_ns((3 + 2 * WINDOW_STEPS) * LATENCY, 7500));
     cfg_ready[0] = 1'b1;
     power_up();
-    reset_sweep(1'b1, 1'b0);
+    reset_sweep(1'b1, 1'b0, MAIN_RESET_MIN, 1'b0);
+
+    // Long resets around the capture of the acknowledge, so that an
+    // acknowledge in flight rises inside the window while rst_n is still low
+    reset_sweep(1'b1, 1'b0, long_reset_cycles, 1'b1);
 
     // A request made while the main domain is in reset waits for it, and
-    // beats in reset are neither taken nor counted
+    // beats in reset are neither taken nor counted. The reset lasts 12
+    // reg_clk plus 200 clk cycles. It outlasts the acknowledge window, and the
+    // request waits long enough for the bound after the reset to decide.
     fork
-      main_reset(200);
+      main_reset(long_reset_cycles);
       begin
         #((MAIN_RESET_MIN + 2) * period_ns);
         reg_xfer(1'b1, ADDR_PHASE + 3, 32'h1357_9bdf, 80, 0, rdata, ok);
@@ -1169,7 +1311,7 @@
         drive_idle();
       end
     join
-    if (last_ack_time < main_rise_time)
+    if (last_ack_rise < main_rise_time)
       fail("write acknowledged while the main domain was in reset");
     check_register(ADDR_PHASE + 3, 32'h1357_9bdf);
     check_counters(0, 0);
@@ -1205,19 +1347,29 @@
     check_counters(0, 0);
 
     // Main reset in each cycle of one detector window in pass 2, each
-    // followed by the block once more, which must be exact
+    // followed by the block once more, which must be exact. The loop takes
+    // the register port only for the status reads, so above 4.0 ns it takes
+    // every fifth cycle. Above 5.5 ns the 18 reads of a block may not fit in
+    // the 1,400 cycles before the next reset, and only the last block's
+    // status is read.
+    loop_steps = 0;
     for (int k = 0; k < WINDOW_STEPS; k++) begin
+      if (reg_period_ns > FULL_LOOP_PERIOD_MAX && k % LONG_LOOP_STRIDE != 0)
+        continue;
+      if (reg_period_ns > LOOP_READ_PERIOD_MAX && k + LONG_LOOP_STRIDE < WINDOW_STEPS)
+        skip_auto[1 + loop_steps] = 1'b1;
       send_checked(0, 0);
       target = last_in[0] + PASS2_RESET + k;
-      wait_status_checked(1 + k);
+      wait_status_checked(1 + loop_steps);
       if (cycle >= target)
         fail($sformatf("status reads still running at step %0d of the pass 2 reset sweep", k));
       while (cycle < target)
         @(negedge clk);
       main_reset(MAIN_RESET_MIN);
       send_checked(0, 0);
+      loop_steps++;
     end
-    wait_status_checked(1 + WINDOW_STEPS);
+    wait_status_checked(1 + loop_steps);
     check_counters(0, 0);
   endtask
 
@@ -1228,18 +1380,22 @@
   task automatic run_reset_reg();
     logic [31:0] rdata;
     bit ok;
+    int latest;
     load_case("reset", 1);
-    start_watchdog(2 * LATENCY * period_ns + 30000.0);
+    start_watchdog(watch_ns(2 * LATENCY, 7500));
     cfg_ready[0] = 1'b1;
     power_up();
-    reset_sweep(1'b0, 1'b1);
+    reset_sweep(1'b0, 1'b1, MAIN_RESET_MIN, 1'b0);
 
-    // Register port reset in the middle of a block and of a STATUS read
+    // Register port reset in the middle of a block and of a STATUS read. The
+    // read, the reset and the check take up to 24 reg_clk cycles, so at long
+    // periods they start early enough to end inside the block.
     fork
       send_checked(0, 0);
       begin
-        wait (expect_tail == 1);
-        wait (cycle >= last_in[0] + 1000);
+        wait (opened[0]);
+        latest = open_cycle + BEATS + LATENCY - $rtoi(STATUS_CUT_REG * reg_period_ns / period_ns);
+        wait ((expect_tail == 1 && cycle >= last_in[0] + 1000) || cycle >= latest);
         fork
           reg_xfer(1'b0, ADDR_STATUS, 32'd0, 60, 0, rdata, ok);
           begin
@@ -1263,10 +1419,10 @@
     logic [31:0] data;
     bit ok;
     load_case("reset", 1);
-    start_watchdog(3 * LATENCY * period_ns + 30000.0);
+    start_watchdog(watch_ns(3 * LATENCY, 7500));
     cfg_ready[0] = 1'b1;
     power_up();
-    reset_sweep(1'b1, 1'b1);
+    reset_sweep(1'b1, 1'b1, MAIN_RESET_MIN, 1'b0);
 
     // Both resets in pass 1 of a block, with a write in flight
     fork
@@ -1300,6 +1456,40 @@
   endtask
 
   // ------------------------------------------------------------------------------
+  // Run resets
+  // ------------------------------------------------------------------------------
+
+  // Only the first part starts from the random state. Each later part
+  // starts from the state that the one before left, with the block
+  // bookkeeping cleared.
+  task automatic next_part(input string name);
+    if (checked_count != done_count || expect_head != expect_tail)
+      fail("blocks still open at the end of the part");
+    test_name = name;
+    done_count = 0;
+    checked_count = 0;
+    finished = 0;
+    expect_head = 0;
+    expect_tail = 0;
+    out_beat = 0;
+    opened = '0;
+    cfg_ready = '0;
+    driver_beat = 0;
+    for (int i = 0; i < 32; i++)
+      skip_auto[i] = 1'b0;
+  endtask
+
+  task automatic run_resets();
+    next_part("reset_main");
+    run_reset_main();
+    next_part("reset_reg");
+    run_reset_reg();
+    next_part("reset_both");
+    run_reset_both();
+    test_name = "resets";
+  endtask
+
+  // ------------------------------------------------------------------------------
   // Run selection
   // ------------------------------------------------------------------------------
 
@@ -1311,7 +1501,9 @@
     void'($value$plusargs("cases=%s", case_dir));
     random_state = 32'h9e37_79b9 ^ seed;
     reg_phase_ns = 0.1 + (seed % 18) * 0.1;
-    ack_block_ns = 5.0 * reg_period_ns + 4.0 * period_ns;
+    ack_window_ns = WINDOW_REG_CYCLES * reg_period_ns + WINDOW_CLK_CYCLES * period_ns;
+    ack_after_reset_ns = AFTER_RESET_REG * reg_period_ns + AFTER_RESET_CLK * period_ns;
+    long_reset_cycles = $rtoi($ceil(ACK_RISE_MAX * reg_period_ns / period_ns)) + LONG_RESET_MARGIN;
     for (int i = 0; i < 32; i++)
       skip_auto[i] = 1'b0;
 
@@ -1334,6 +1526,7 @@
       "reset_main": run_reset_main();
       "reset_reg":  run_reset_reg();
       "reset_both": run_reset_both();
+      "resets":     run_resets();
       default:      fail("unknown test");
     endcase
 
