--- a/rtl/frla_config.sv
+++ b/rtl/frla_config.sv
@@ -1,9 +1,10 @@
 // Configuration registers, event counters and response queue.
 // A request is registered at the port and executed in the next cycle: a write
-// updates CTRL or clears a counter, a read samples the register before that
-// cycle's increments. Each result goes into a four-entry response queue in
-// request order, and cfg_ready is only high while the queue has room for
-// every request already taken, so a taken request never waits.
+// updates CTRL or fetches and clears a counter, and a read or a write answers
+// with the register before that cycle's increments. Each result goes into a
+// four-entry response queue in request order, and cfg_ready is only high while
+// the queue has room for every request already taken, so a taken request
+// never waits.
 module frla_config (
   input  logic            clk,
   input  logic            rst_n,
@@ -152,10 +153,13 @@
       .gated_clk   (counter_clk)
     );
 
-    // A clear in the same cycle as an increment wins
+    // A clear keeps the increment of its own cycle, which the write's answer
+    // does not hold, so a poll by writes alone counts every event once.
     always_ff @(posedge counter_clk) begin
-      if (!rst_n || clear) begin
+      if (!rst_n) begin
         count <= 32'd0;
+      end else if (clear) begin
+        count <= {30'd0, increment[index]};
       end else if (saturate) begin
         count <= 32'hFFFF_FFFF;
       end else if (low_sum[8]) begin
@@ -166,7 +170,8 @@
     end
 
     // high_full lags the count by one increment. That is safe because after a
-    // byte carry at least 127 more increments come before the next one.
+    // byte carry, or after a clear, at least 127 more increments come before
+    // the next carry.
     always_ff @(posedge counter_clk) begin
       if (!rst_n) begin
         high_full <= 1'b0;
@@ -244,7 +249,7 @@
 
   // Read mux, second half
   always_comb begin
-    if (response_write || response_bad) begin
+    if (response_bad) begin
       read_data = 32'd0;
     end else if (response_address[4]) begin
       read_data = lane_read_reg[response_address[3:2]];
