--- a/rtl/tge_regs.v
+++ b/rtl/tge_regs.v
@@ -94,6 +94,17 @@
         end
     end
 
+    // Register clock toggle for the main side's wait after a main reset
+    reg reg_clock_toggle;
+
+    always @(posedge reg_clk) begin
+        if (reg_reset) begin
+            reg_clock_toggle <= 1'b0;
+        end else begin
+            reg_clock_toggle <= ~reg_clock_toggle;
+        end
+    end
+
     // The held request has no reset, so a register port reset can't change
     // it while the main domain reads it.
     always @(posedge reg_clk) begin
@@ -125,7 +136,20 @@
 
     reg  [2:0]  settle_count;
 
-    wire access_start   = request_sync & ~access_pending & ~acknowledge_level & (settle_count == 3'd0);
+    wire        toggle_sync;
+    reg         toggle_seen;
+    reg  [1:0]  toggle_count;
+
+    tge_sync #(
+        .WIDTH (1)
+    ) u_sync_toggle (
+        .clk (clk),
+        .d   (reg_clock_toggle),
+        .q   (toggle_sync)
+    );
+
+    wire access_start   = request_sync & ~access_pending & ~acknowledge_level & (settle_count == 3'd0) &
+                          (toggle_count == 2'd3);
     wire access_execute = access_pending & ~reset;
     wire write_execute  = access_execute & access_write;
 
@@ -140,6 +164,22 @@
         end
     end
 
+    // Requests also wait for three changes of the register clock toggle
+    // after a main reset, so the wait lasts at least two reg_clk periods at
+    // any clock ratio. toggle_seen follows the toggle in reset too, so the
+    // first cycle after the reset counts no change that is not there.
+    always @(posedge clk) begin
+        toggle_seen <= toggle_sync;
+    end
+
+    always @(posedge clk) begin
+        if (reset) begin
+            toggle_count <= 2'd0;
+        end else if (toggle_sync != toggle_seen && toggle_count != 2'd3) begin
+            toggle_count <= toggle_count + 2'd1;
+        end
+    end
+
     always @(posedge clk) begin
         if (reset) begin
             access_pending    <= 1'b0;
--- a/rtl/tge_sync.v
+++ b/rtl/tge_sync.v
@@ -15,10 +15,28 @@
     (* async_reg = "true" *) reg [WIDTH-1:0] stage1;
     (* async_reg = "true" *) reg [WIDTH-1:0] stage2;
 
+`ifdef TGE_SYNC_UNCERTAINTY
+    // Simulation only: a change of d is taken one cycle late at random, as
+    // when the first stage resolves a metastable sample to the old value.
+    // The generator has no reset and starts from the simulator's initial
+    // state.
+    reg [WIDTH-1:0] d_last;
+    reg [15:0]      chance;
+
+    wire [WIDTH-1:0] late = (d ^ d_last) & {WIDTH{chance[0]}};
+
+    always @(posedge clk) begin
+        d_last <= d;
+        chance <= {chance[14:0], chance[15] ~^ chance[14] ~^ chance[12] ~^ chance[3]};
+        stage1 <= (d & ~late) | (stage1 & late);
+        stage2 <= stage1;
+    end
+`else
     always @(posedge clk) begin
         stage1 <= d;
         stage2 <= stage1;
     end
+`endif
 
     assign q = stage2;
 
