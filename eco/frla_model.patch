--- a/tb/frla_model.sv
+++ b/tb/frla_model.sv
@@ -282,6 +282,7 @@
     return is_register(address) && address != REG_CTRL && address != REG_STATUS;
   endfunction
 
+  // A read or a write answers with the register before its own cycle's increments
   function automatic bit [127:0] config_response(bit [31:0] request, bit [31:0] read_data);
     bit [127:0] word;
     bit [7:0]   address;
@@ -292,10 +293,21 @@
     word[111:104] = address;
     word[103:97] = request[30:24];
     word[96] = request[31];
-    if (!request[31] && is_register(address)) word[95:64] = read_data;
+    if (is_register(address)) word[95:64] = read_data;
     return word;
   endfunction
 
+  // Largest increment of a counter in one cycle
+  function automatic int counter_step_limit(bit [7:0] address);
+    return (address >= REG_VIOLATION && address < REG_VIOLATION + 8'd4) ? 2 : 1;
+  endfunction
+
+  // Fetch and clear: the write answers the count and leaves its own cycle's increment
+  function automatic bit [31:0] counter_write(bit [31:0] count, int increment, output bit [31:0] answer);
+    answer = count;
+    return 32'(increment);
+  endfunction
+
   // Expected tunnel packet of one FRL packet
   class frla_packet;
     int          id;
@@ -347,6 +359,7 @@
     longint uncorrectable [4];
     longint violations [4];
     longint dropped;
+    longint answered [32];
     longint emitted;
     longint stream_index;
     int     pkt_marked;
@@ -383,6 +396,17 @@
         violations[lane] = 0;
       end
       dropped = 0;
+      answered = '{default: 0};
+    endfunction
+
+    // Write answers of each counter since the last reset. A write loses no event, so the
+    // answers plus the count that is left add up to the events.
+    function void counter_answer(bit [7:0] address, bit [31:0] value);
+      if (is_counter(address)) answered[address[4:0]] += value;
+    endfunction
+
+    function longint counter_left(bit [7:0] address, longint events);
+      return events - answered[address[4:0]];
     endfunction
 
     // One super block of every lane, striped over lane_count lanes
