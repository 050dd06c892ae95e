--- a/tb/frla_tb.sv
+++ b/tb/frla_tb.sv
@@ -972,7 +972,6 @@
   // the wire after alignment and not in the model (+corrupt_char), so the record must fail
   bit          corrupt_armed = 0;
   longint      corrupt_word = -1;
-  longint      violation_history [$];
 
   // Throughput window
   bit          figure_open = 0;
@@ -1008,6 +1007,12 @@
   bit [15:0]   ctrl_shadow = 16'h0043;
   longint      first_accept_after_release = -1;
 
+  // Writes of the poll per counter address: sent, taken back to back, and those that met an increment
+  int          writes_sent [32] = '{default: 0};
+  int          writes_paired [32] = '{default: 0};
+  int          writes_met [32] = '{default: 0};
+  int          writes_met_two [32] = '{default: 0};
+
   // Core reset as the logic sees it
   reset_tracker core_sync;
   longint      core_open_edges = 0;
@@ -1446,11 +1451,12 @@
     address = req.word[23:16];
     expected = config_response(req.word, req.expect_value & req.expect_mask);
     actual = words[0];
-    if (!req.word[31] && is_register(address)) actual[95:64] = words[0][95:64] & req.expect_mask;
+    if (is_register(address)) actual[95:64] = words[0][95:64] & req.expect_mask;
     if (actual != expected) begin
       fail($sformatf("response to %s of %s (tag %0d) is %032x, expected %032x under mask %08x",
                      req.word[31] ? "write" : "read", register_name(address), req.word[30:24], words[0], expected, req.expect_mask));
     end
+    if (req.word[31]) model.counter_answer(address, words[0][95:64]);
     req.read_data = words[0][95:64];
     req.done = 1;
   endfunction
@@ -1516,12 +1522,9 @@
     req.accept_cycle = cycle;
     if (first_accept_after_release < 0) first_accept_after_release = cycle;
     if (req.word[23:16] == REG_CTRL) begin
-      if (req.word[31]) begin
-        ctrl_shadow = req.word[15:0] & 16'h0077;
-      end else begin
-        req.expect_value = {16'h0000, ctrl_shadow};
-        req.expect_mask = '1;
-      end
+      req.expect_value = {16'h0000, ctrl_shadow};
+      req.expect_mask = '1;
+      if (req.word[31]) ctrl_shadow = req.word[15:0] & 16'h0077;
     end
     awaiting.push_back(req);
   endfunction
@@ -1530,7 +1533,6 @@
   always @(posedge core_clk) begin
     bit held;
     cycle++;
-    violation_history.push_back(lane_violations_sent[0]);
 
     // No transfer from the second edge after core_rst_n falls until the logic leaves reset.
     // The first three edges of the run come before the power-on reset has reached the ports.
@@ -1680,25 +1682,97 @@
     end
   endfunction
 
-  // Counters against the model; a negative figure is checked by the test itself
+  // Events behind a counter, from the model, the bench or the test's own figure. A negative
+  // figure is checked by the test itself.
+  function automatic longint counter_events(int address, longint align_loss, longint overrun, longint drops, longint timeouts [4]);
+    int lane;
+    lane = address % 4;
+    case (address)
+      REG_ALIGN_LOSS: return align_loss;
+      REG_OVERRUN: return overrun;
+      REG_PKT_DROP: return drops;
+      REG_PKT_SENT: return received_packets;
+      default: ;
+    endcase
+    if (address >= REG_TIMEOUT) return timeouts[lane];
+    if (address >= REG_VIOLATION) return lane_violations_sent[lane];
+    if (fec_unchecked[lane]) return -1;
+    if (address >= REG_UNCORRECTABLE) return model.uncorrectable[lane];
+    return model.corrected[lane];
+  endfunction
+
+  // A counter holds its events less what writes have answered since the count was reset
+  function automatic void expect_count(bit [31:0] values [32], int address, longint events);
+    longint left;
+    left = model.counter_left(8'(address), events);
+    if (values[address] != 32'(left)) begin
+      fail($sformatf("%s reads %0d, expected %0d (%0d events, %0d answered to writes)", register_name(address),
+                     values[address], left, events, model.answered[address]));
+    end
+  endfunction
+
   task automatic check_registers(longint align_loss, longint overrun, longint drops, longint timeouts [4], bit [4:0] status);
     bit [31:0] values [32];
     read_all(values);
     expect_value(values, REG_STATUS, status);
-    if (align_loss >= 0) expect_value(values, REG_ALIGN_LOSS, align_loss);
-    if (overrun >= 0) expect_value(values, REG_OVERRUN, overrun);
-    if (drops >= 0) expect_value(values, REG_PKT_DROP, drops);
-    expect_value(values, REG_PKT_SENT, received_packets);
+    for (int address = 2; address < 32; address++) begin
+      longint events;
+      if (!is_counter(8'(address))) continue;
+      events = counter_events(address, align_loss, overrun, drops, timeouts);
+      if (events >= 0) expect_count(values, address, events);
+    end
     for (int lane = 0; lane < 4; lane++) begin
-      if (!fec_unchecked[lane]) begin
-        expect_value(values, REG_CORRECTED + lane, model.corrected[lane]);
-        expect_value(values, REG_UNCORRECTABLE + lane, model.uncorrectable[lane]);
-      end
-      expect_value(values, REG_VIOLATION + lane, lane_violations_sent[lane]);
       if (strict_packets && model.violations[lane] != lane_violations_sent[lane]) begin
         fail($sformatf("bench: lane %0d sent %0d violations, model counts %0d", lane, lane_violations_sent[lane], model.violations[lane]));
       end
-      if (timeouts[lane] >= 0) expect_value(values, REG_TIMEOUT + lane, timeouts[lane]);
+    end
+  endtask
+
+  // Every counter fetched and cleared by a write while no event comes, each answer against
+  // the count read before it
+  task automatic clear_counters();
+    bit [31:0]   counts [32];
+    frla_request batch [$];
+    read_all(counts);
+    for (int address = 2; address < 32; address++) begin
+      bit [31:0] answer;
+      if (!is_counter(8'(address))) continue;
+      counts[address] = counter_write(counts[address], 0, answer);
+      batch.push_back(request(1'b1, 8'(address), 16'($urandom), answer, '1));
+    end
+    foreach (batch[i]) complete(batch[i]);
+  endtask
+
+  // Writes alone, back to back, to one counter. A write taken in the cycle after the one before
+  // it answers exactly the increment that met the earlier write, because the earlier write kept
+  // it. Such an answer is at most the counter's step, and a nonzero one is a meeting. With
+  // until_met the run ends at its first meeting.
+  task automatic write_run(bit [7:0] address, int count, bit until_met = 0);
+    frla_request run [$];
+    int          checked;
+    bit          met;
+    checked = 1;
+    met = 0;
+    while (run.size() < count && !met) begin
+      while (issue_queue.size() < 4 && run.size() < count) run.push_back(request(1'b1, address, 16'($urandom)));
+      @(posedge core_clk);
+      while (checked < run.size() && run[checked].done) begin
+        if (until_met && run[checked].accept_cycle == run[checked - 1].accept_cycle + 1 && run[checked].read_data != 0) met = 1;
+        checked++;
+      end
+    end
+    foreach (run[i]) complete(run[i]);
+
+    writes_sent[address] += run.size();
+    for (int i = 1; i < run.size(); i++) begin
+      if (!run[i].done || !run[i - 1].done || run[i].accept_cycle != run[i - 1].accept_cycle + 1) continue;
+      writes_paired[address]++;
+      if (run[i].read_data > counter_step_limit(address)) begin
+        fail($sformatf("write to %s taken right after another answers %0d", register_name(address), run[i].read_data));
+      end else if (run[i].read_data != 0) begin
+        writes_met[address]++;
+      end
+      if (run[i].read_data == 2) writes_met_two[address]++;
     end
   endtask
 
@@ -2075,9 +2149,7 @@
     longint    zeros [4] = '{0, 0, 0, 0};
     longint    given_up;
     int        last_block;
-    for (int address = 2; address < 32; address++) begin
-      if (is_counter(8'(address))) write_register(8'(address), 16'($urandom));
-    end
+    clear_counters();
     reset_expected_counts();
     received_packets = 0;
     fec_unchecked = 4'hF;
@@ -2387,7 +2459,7 @@
     final_checks();
 
     // Counters cleared one at a time in random order, most of them from a nonzero count: the
-    // written one reads zero and every other one keeps its value
+    // write answers the count, the written one reads zero and every other one keeps its value
     clear_one_by_one();
   endtask
 
@@ -2399,8 +2471,11 @@
     order.shuffle();
     read_all(expected);
     foreach (order[i]) begin
-      write_register(8'(order[i]), 16'($urandom));
-      expected[order[i]] = 0;
+      bit [31:0]   answer;
+      frla_request write;
+      expected[order[i]] = counter_write(expected[order[i]], 0, answer);
+      write = request(1'b1, 8'(order[i]), 16'($urandom), answer, '1);
+      complete(write);
       read_all(counts);
       for (int address = 2; address < 32; address++) begin
         if (is_counter(8'(address)) && counts[address] != expected[address]) begin
@@ -2503,20 +2578,34 @@
     check_registers(0, 0, 0, zeros, 5'h1F);
   endtask
 
+  // Each counter after the poll: the count left plus the answers make its events, and some
+  // write met an increment, one of two on each VIOLATION[N]
+  task automatic poll_summary(longint align_loss, longint overrun, longint timeouts [4]);
+    bit [31:0] values [32];
+    read_all(values);
+    for (int address = 2; address < 32; address++) begin
+      if (!is_counter(8'(address))) continue;
+      $display("config: %s polled by %0d writes, %0d back to back, %0d met an increment (%0d of two); answers %0d and count %0d, events %0d",
+               register_name(address), writes_sent[address], writes_paired[address], writes_met[address],
+               writes_met_two[address], model.answered[address], values[address],
+               counter_events(address, align_loss, overrun, model.dropped, timeouts));
+      if (writes_met[address] == 0) fail($sformatf("no write to %s met an increment", register_name(address)));
+      if (counter_step_limit(8'(address)) == 2 && writes_met_two[address] == 0) begin
+        fail($sformatf("no write to %s met an increment of two", register_name(address)));
+      end
+    end
+    check_registers(align_loss, overrun, model.dropped, timeouts, 5'h1F);
+  endtask
+
   task automatic test_config();
     frla_request batch [$];
     frla_request write;
     frla_request read;
-    bit [31:0]   values [32];
-    bit [31:0]   value;
     bit [7:0]    unknown [$] = '{8'h06, 8'h09, 8'h0F, 8'h20, 8'h3F, 8'h7F, 8'h80, 8'hC3, 8'hFF};
     longint      zeros [4] = '{0, 0, 0, 0};
-    longint      accept;
-    longint      total;
-    longint      upper;
-    longint      lower;
+    longint      timeouts [4] = '{0, 0, 0, 0};
     int          back_to_back;
-    watchdog_cycles = 60000;
+    watchdog_cycles = 80000;
 
     // Reset values, offered from the first cycle after release
     batch.push_back(request(1'b0, REG_CTRL, 16'hFFFF));
@@ -2545,7 +2634,7 @@
       batch.push_back(request(1'b0, REG_CTRL, 16'h0));
     end
     batch.push_back(request(1'b1, REG_CTRL, 16'h0043));
-    batch.push_back(request(1'b1, REG_STATUS, 16'hFFFF));
+    batch.push_back(request(1'b1, REG_STATUS, 16'hFFFF, 32'h0, '1));
     batch.push_back(request(1'b0, REG_STATUS, 16'h0, 32'h0, '1));
     foreach (batch[i]) complete(batch[i]);
     batch.delete();
@@ -2571,11 +2660,7 @@
     check_registers(0, 0, 0, zeros, 5'h1F);
 
     // Every counter cleared by a write
-    for (int address = 2; address < 32; address++) begin
-      if (is_counter(8'(address))) batch.push_back(request(1'b1, 8'(address), 16'($urandom)));
-    end
-    foreach (batch[i]) complete(batch[i]);
-    batch.delete();
+    clear_counters();
     reset_expected_counts();
     received_packets = 0;
     check_registers(0, 0, 0, zeros, 5'h1F);
@@ -2611,59 +2696,89 @@
     gen.fec_on = 1;
     check_registers(3, 0, 0, zeros, 5'h1F);
 
-    // A write meets the increments of continuous violations on lane 0. The write wins, so a
-    // read taken in the next cycle sees only the increments between the two, two per cycle at
-    // most. This assumes that requests taken in consecutive cycles also execute in consecutive cycles.
+    // A write meets the increments of continuous violations. The write keeps the increment of
+    // its own cycle, so a read taken n cycles later sees at most n cycles of increments, two a
+    // cycle at most. This assumes that requests taken in consecutive cycles also execute in
+    // consecutive cycles.
     gen.flood_lanes = 4'hF;
     gen.errors = ERRORS_FLOOD;
     wait_blocks(2);
     back_to_back = 0;
-    accept = 0;
     for (int trial = 0; trial < 24; trial++) begin
       bit [7:0] address;
-      int       per_cycle;
+      longint   distance;
       address = (trial % 4 == 3) ? REG_UNCORRECTABLE : REG_VIOLATION;
-      per_cycle = (address == REG_VIOLATION) ? 2 : 1;
       write = request(1'b1, address, 16'($urandom));
       read = request(1'b0, address, 16'($urandom));
       complete(write);
       complete(read);
-      if (read.accept_cycle == write.accept_cycle + 1) back_to_back++;
-      if (read.read_data > per_cycle * (read.accept_cycle - write.accept_cycle - 1)) begin
-        fail($sformatf("%s read %0d cycles after its clearing write gives %0d", register_name(address),
-                       read.accept_cycle - write.accept_cycle, read.read_data));
+      distance = read.accept_cycle - write.accept_cycle;
+      if (distance == 1) back_to_back++;
+      if (read.read_data > counter_step_limit(address) * distance) begin
+        fail($sformatf("%s read %0d cycles after a write gives %0d", register_name(address), distance, read.read_data));
       end
-      if (address == REG_VIOLATION) accept = write.accept_cycle;
       cycles($urandom_range(6));
     end
+    $display("config: %0d of 24 writes followed by a read in the next cycle", back_to_back);
+
+    // From here every counter is polled by writes alone, and its answers plus the count left at
+    // the end must make exactly its events. Every counter can be given an increment in the
+    // cycle of a write: violations and uncorrectable code words by the flood, drops by a run of
+    // PKT characters, sent packets by bursts of short ones, corrections by one or two symbol
+    // errors in every code word, and the rest by the lane stops below.
+    for (int lane = 0; lane < 4; lane++) begin
+      write_run(8'(REG_VIOLATION + lane), 40);
+      write_run(8'(REG_UNCORRECTABLE + lane), 400, 1);
+    end
     gen.errors = ERRORS_NONE;
     wait_blocks(3);
     cycles(300);
-    read_register(REG_VIOLATION, value);
 
-    // The cycle in which the last clear took effect is not visible, so the count since then
-    // is bounded by the violations sent 60 cycles either side of its acceptance
-    total = lane_violations_sent[0];
-    upper = total - violation_history[accept - 1 - 60];
-    lower = total - violation_history[accept - 1 + 60];
-    if (value > upper || value < lower) begin
-      fail($sformatf("VIOLATION[0] reads %0d after its last clear, expected %0d to %0d", value, lower, upper));
+    // Short runs in traffic, because a packet starts only while no response waits. The run of
+    // PKT characters comes first and keeps PKT_DROP counting for about 300 cycles.
+    gen.malformed = 1;
+    gen.forced_malformed = '{5, 0, 1, 2, 3};
+    start_traffic(MIX_LIGHT, ERRORS_DENSE);
+    repeat (250) begin
+      write_run($urandom_range(1) ? REG_PKT_SENT : REG_PKT_DROP, $urandom_range(3, 2));
+      cycles($urandom_range(8));
     end
-    $display("config: %0d of 24 clearing writes followed by a read in the next cycle, VIOLATION[0] %0d (%0d to %0d)",
-             back_to_back, value, lower, upper);
+    for (int lane = 0; lane < 4; lane++) write_run(8'(REG_CORRECTED + lane), 400, 1);
+    gen.malformed = 0;
 
-    // Lanes 1 to 3 were flooded too but never cleared, so their counts are exact
-    for (int lane = 1; lane < 4; lane++) begin
-      expect_register(8'(REG_VIOLATION + lane), lane_violations_sent[lane]);
-      expect_register(8'(REG_UNCORRECTABLE + lane), model.uncorrectable[lane]);
+    // Bursts of packets of one or two words, whose ends follow the last response closely
+    gen.errors = ERRORS_NONE;
+    gen.mix = MIX_TINY;
+    repeat (4) begin
+      gen.tiny_packets = 30;
+      repeat (60) begin
+        write_run(REG_PKT_SENT, 2);
+        cycles($urandom_range(3));
+      end
     end
+    drain(12000);
+
+    // enable cleared under a run of writes
+    void'(request(1'b1, REG_CTRL, 16'h0042));
+    write_run(REG_ALIGN_LOSS, 12);
+    write_register(REG_CTRL, 16'h0043);
+    wait_aligned(10000);
+
+    // Each lane stopped right after an SSB: the others' deskew buffers overrun, which breaks the
+    // alignment, before the stopped lane unlocks by time
     for (int lane = 0; lane < 4; lane++) begin
-      write_register(8'(REG_VIOLATION + lane), 16'h0);
-      write_register(8'(REG_UNCORRECTABLE + lane), 16'h0);
+      longint last_ssb;
+      last_ssb = lane_ssb_cycle[lane];
+      while (lane_ssb_cycle[lane] == last_ssb) @(posedge core_clk);
+      lane_tx_valid[lane] = 0;
+      write_run(REG_OVERRUN, 1500, 1);
+      write_run(8'(REG_TIMEOUT + lane), 1500, 1);
+      lane_tx_valid[lane] = 1;
+      wait_aligned(10000);
+      timeouts[lane] = 1;
     end
-    reset_expected_counts();
     final_checks();
-    check_registers(3, 0, 0, zeros, 5'h1F);
+    poll_summary(8, 4, timeouts);
   endtask
 
   // STATUS is read every 16 cycles until the lanes have passed the planned SSB hits and
