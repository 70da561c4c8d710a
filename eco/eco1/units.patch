--- a/tests/ring/tb_ring.sv
+++ b/tests/ring/tb_ring.sv
@@ -185,8 +185,9 @@ module tb_ring;
   logic [86:0] shadow;
 
   // error events on mclk
-  // Event i has address EVENT_BASE + 32 i and a syndrome derived from i, so
-  // the last error in a snapshot names the last event that the snapshot holds.
+  // Event i has address EVENT_BASE + 32 i and a syndrome derived from i, so a
+  // record names the event it holds. A corrected record is the last event in
+  // its snapshot, and a held uncorrectable one leaves the counts to place it.
   logic [1:0] event_status [MAX_EVENTS];
   int corrected_total [MAX_EVENTS];
   int uncorrectable_total [MAX_EVENTS];
@@ -196,6 +197,7 @@ module tb_ring;
   int event_gap = 4;
   int pattern_left = 0;
   int pattern_phase = 0;
+  int clear_cycle_hits = 0;
 
   function automatic logic [18:0] event_syndrome(input int number);
     event_syndrome = 19'((number * 32'h9e3779b1) >> 7);
@@ -221,12 +223,14 @@ module tb_ring;
   endtask
 
   always @(negedge mclk) begin
+    if (log_clear && log_valid && log_status == 2'd2) clear_cycle_hits++;
     log_valid = 1'b0;
     if (m_rst_n && event_mode != 0 && event_count < MAX_EVENTS - 1) begin
       case (event_mode)
         1: if ($urandom_range(event_gap - 1) == 0) add_event(2'd1);
         2: if ($urandom_range(event_gap - 1) == 0) add_event($urandom_range(3) == 0 ? 2'd2 : 2'd1);
         3: if ($urandom_range(event_gap - 1) == 0) add_event(2'($urandom_range(2)));
+        6: add_event(2'd2);
         5: begin
           if (pattern_phase == 0 && pattern_left > 0) begin
             add_event(2'd1);
@@ -274,6 +278,7 @@ module tb_ring;
     logic [18:0] syndrome;
     logic [1:0]  status;
     int last;
+    int recorded;
     int expected_corrected;
     int expected_uncorrectable;
     corrected = value[15:0];
@@ -284,15 +289,29 @@ module tb_ring;
     if (!status_toggling) begin
       check(value[85] == init_done && value[86] == clear_pending, {where, ": status bits in the snapshot"});
     end
+    last = clear_base;
     if (address == 32'd0) begin
-      last = -1;
-      check(syndrome == 19'd0 && status == 2'd0, {where, ": empty last error"});
+      check(syndrome == 19'd0 && status == 2'd0, {where, ": empty record"});
     end else begin
-      last = int'((address - EVENT_BASE) >> 5);
-      check(last >= 0 && last < event_count && address[4:0] == 5'd0, {where, ": last error address is an event"});
-      if (last >= 0 && last < event_count) begin
-        check(syndrome == event_syndrome(last) && status == event_status[last] && status != 2'd0,
-              $sformatf("%s: address, syndrome and outcome of event %0d belong together", where, last));
+      recorded = int'((address - EVENT_BASE) >> 5);
+      check(recorded > clear_base && recorded < event_count && address[4:0] == 5'd0,
+            {where, ": record names an event since the last clear"});
+      if (recorded > clear_base && recorded < event_count) begin
+        last = recorded;
+        check(syndrome == event_syndrome(recorded) && status == event_status[recorded] && status != 2'd0,
+              $sformatf("%s: address, syndrome and outcome of event %0d belong together", where, recorded));
+        check(uncorrectable_upto(status == 2'd2 ? recorded - 1 : recorded) == uncorrectable_upto(clear_base),
+              $sformatf("%s: no uncorrectable event since the clear ahead of the record (event %0d)", where,
+                        recorded));
+        if (status == 2'd2) begin
+          for (int i = recorded; i < event_count; i++) begin
+            if (corrected_upto(i) - corrected_upto(clear_base) == int'(corrected)
+                && uncorrectable_upto(i) - uncorrectable_upto(clear_base) == int'(uncorrectable)) begin
+              last = i;
+              break;
+            end
+          end
+        end
       end
     end
     expected_corrected = corrected_upto(last) - corrected_upto(clear_base);
@@ -763,6 +782,20 @@ module tb_ring;
     check(value == 16'h0000, $sformatf("CORRECTED cleared: %h", value));
   endtask
 
+  // every cycle uncorrectable, so each clear meets one in its own cycle
+  task automatic test_clear_cycle();
+    int hits;
+    int clears;
+    hits = clear_cycle_hits;
+    clears = log_clear_pulses;
+    test_concurrent(6, 1, 20);
+    hits = clear_cycle_hits - hits;
+    clears = log_clear_pulses - clears;
+    $display("%0d clears, %0d of them with an uncorrectable word in their own cycle", clears, hits);
+    check(clears > 0 && hits == clears,
+          $sformatf("%0d of %0d clears met an uncorrectable word in their own cycle", hits, clears));
+  endtask
+
   // rrst_n alone at every phase of a transfer
   task automatic test_ring_reset();
     logic [15:0] value;
@@ -880,6 +913,7 @@ module tb_ring;
     test_frame_across_reset();
     test_mclk_reset();
     test_concurrent(2, 3, 20);
+    test_clear_cycle();
     status_toggling = 1'b1;
     test_concurrent(2, 4, 20);
     status_toggling = 1'b0;
