--- a/tb/iecc_tb.sv
+++ b/tb/iecc_tb.sv
@@ -918,9 +918,8 @@
     if (int'(snap[3]) != u_score.corrected || int'(snap[4]) != u_score.uncorrectable)
       fail($sformatf("%s: CORRECTED %0d UNCORRECTABLE %0d, expected %0d and %0d", where, snap[3], snap[4],
                      u_score.corrected, u_score.uncorrectable));
-    if (u_score.last_status != 0 &&
-        ({snap[6], snap[5]} != u_score.last_addr || {snap[8][2:0], snap[7]} != u_score.last_syndrome ||
-         snap[8][15:3] != 13'(u_score.last_status) << 5))
+    if ({snap[6], snap[5]} != u_score.last_addr || {snap[8][2:0], snap[7]} != u_score.last_syndrome ||
+        snap[8][15:3] != 13'(u_score.last_status) << 5)
       fail($sformatf("%s: last error %04h%04h syndrome %04h%04h, expected %08h syndrome %05h outcome %0d", where,
                      snap[6], snap[5], snap[8], snap[7], u_score.last_addr, u_score.last_syndrome,
                      u_score.last_status));
@@ -947,7 +946,7 @@
     read_words(addr, 1, 1);
     wait_idle(50.0, name);
     check_log(name, snap);
-    if (known_syndrome.exists(name) &&
+    if (known_syndrome.exists(name) && u_score.last_addr == (addr & ~32'h1f) &&
         ({snap[6], snap[5]} != (addr & ~32'h1f) || {snap[8][2:0], snap[7]} != known_syndrome[name]))
       fail($sformatf("%s: last error %04h%04h syndrome %05h, expected %08h syndrome %05h", name, snap[6], snap[5],
                      {snap[8][2:0], snap[7]}, addr & ~32'h1f, known_syndrome[name]));
@@ -1103,6 +1102,300 @@
     wait_idle(100.0, "reads outside the data region");
   endtask
 
+  // error record against one word
+  task automatic expect_record(string where, bit [15:0] snap[9], bit [31:0] addr, bit [18:0] syndrome,
+                               bit [1:0] outcome, int corrected, int uncorrectable);
+    if ({snap[6], snap[5]} != addr || {snap[8][2:0], snap[7]} != syndrome || snap[8][15:3] != 13'(outcome) << 5)
+      fail($sformatf("%s: record %04h%04h syndrome %04h%04h, expected %08h syndrome %05h outcome %0d", where,
+                     snap[6], snap[5], snap[8], snap[7], addr, syndrome, outcome));
+    if (int'(snap[3]) != corrected || int'(snap[4]) != uncorrectable)
+      fail($sformatf("%s: CORRECTED %0d UNCORRECTABLE %0d, expected %0d and %0d", where, snap[3], snap[4],
+                     corrected, uncorrectable));
+  endtask
+
+  // registers as the last snapshot left them
+  task automatic read_registers(output bit [15:0] values[9]);
+    for (int i = 2; i <= 8; i++)
+      ring_read(8'(i), values[i]);
+  endtask
+
+  task automatic hold_word(bit [31:0] addr);
+    ring_write_wait(REG_CMD, 16'h2);
+    u_score.reset_counts();
+    read_words(addr, 1, 1);
+    wait_idle(50.0, "reading the word to hold");
+  endtask
+
+  // ring frame and dfi read of a clear race, in mclk cycles
+  bit race_watch = 1'b0;
+  longint frame_cycle = -1;
+  longint race_read_cycle = -1;
+  bit [1:0] race_bank = '0;
+  bit [8:0] race_column = '0;
+  realtime mclk_edge = 0;
+
+  always @(posedge mclk) begin
+    if (race_watch && frame_cycle < 0 && ring_in_valid && ring_in_data == header(1'b1, REG_CMD))
+      frame_cycle = mclk_cycles;
+    if (race_watch && race_read_cycle < 0 && dfi_cke && {dfi_cs_n, dfi_ras_n, dfi_cas_n, dfi_we_n} == 4'b0101 &&
+        dfi_bank == race_bank && dfi_address[8:0] == race_column)
+      race_read_cycle = mclk_cycles;
+    mclk_edge = $realtime;
+  end
+
+  function automatic int ps_since_mclk();
+    return int'(($realtime - mclk_edge) * 1000.0);
+  endfunction
+
+  // A clearing write against the decode of an uncorrectable word. The read goes out offset ns
+  // after an rclk edge of the given phase to mclk and the frame twelve rclk cycles after that
+  // edge, so the cycles from the frame to the clear are the same in every race of one phase.
+  task automatic clear_race(bit [31:0] held, bit [31:0] addr, real offset, int phase, output int distance,
+                            output bit after);
+    axi_txn t;
+    entry_t entry;
+    entry_t held_entry;
+    bit ack;
+    bit [15:0] cleared[9];
+    bit [15:0] snap[9];
+    string where;
+    entry = u_score.lookup(addr >> 5);
+    held_entry = u_score.lookup(held >> 5);
+    wait_idle(50.0, "before a clear race");
+    for (int k = 0; k < 12; k++) begin
+      @(posedge rclk);
+      if (ps_since_mclk() == phase)
+        break;
+    end
+    if (ps_since_mclk() != phase)
+      fail($sformatf("clear race: rclk does not come back to %0d ps after mclk", phase));
+    race_bank = addr[9:8];
+    race_column = {addr[13:10], addr[7:5], 2'b00};
+    frame_cycle = -1;
+    race_read_cycle = -1;
+    race_watch = 1'b1;
+    t = maker.make(1'b0, addr, 3, 3, 1);
+    t.nocheck = 1'b1;
+    fork
+      begin
+        #(offset);
+        issue(t);
+      end
+      begin
+        wait_rclk(11);
+        #(1.0);
+        ring_write(REG_CMD, 16'h2, ack);
+      end
+    join
+    wait_txn(t, 50.0, "read of a clear race");
+    race_watch = 1'b0;
+    distance = int'(race_read_cycle - frame_cycle);
+    where = $sformatf("clear race at %0.1f ns, read %0d cycles after the frame", offset, distance);
+    if (!ack)
+      fail($sformatf("%s: clearing write not acknowledged", where));
+    if (frame_cycle < 0 || race_read_cycle < 0)
+      fail($sformatf("%s: frame or read not seen", where));
+    for (int n = 0; n < t.rresp.size(); n++)
+      if (t.rresp[n] != 2)
+        fail($sformatf("%s: R beat %0d resp %0d for an uncorrectable word", where, n, t.rresp[n]));
+    ring_wait_busy();
+    read_registers(cleared);
+    read_snapshot(snap);
+    after = cleared[4] == 1;
+    if (after)
+      $display("%s: counted after the clear", where);
+    else
+      $display("%s: counted in the clear's snapshot", where);
+    if (cleared[4] == 2) begin
+      expect_record({where, ", snapshot of the clear"}, cleared, held, held_entry.syndrome, 2, 0, 2);
+      expect_record({where, ", after the clear"}, snap, 0, 0, 0, 0, 0);
+    end else begin
+      expect_record({where, ", snapshot of the clear"}, cleared, held, held_entry.syndrome, 2, 0, 1);
+      expect_record({where, ", after the clear"}, snap, addr & ~32'h1f, entry.syndrome, 2, 0, 1);
+    end
+  endtask
+
+  // Each race is counted either in the snapshot taken with the clear or after it. Where the read
+  // one cycle earlier falls in that snapshot and this one does not, this word was decoded in the
+  // clear's own cycle. The offset moves the read in aclk steps, which can skip a cycle, and a
+  // refresh can delay it, so each rclk phase is tried until two races one cycle apart are found.
+  task automatic clear_cycle_case(bit [31:0] held, bit [31:0] addr);
+    int phases[$];
+    int distance;
+    int last_before;
+    int first_after;
+    bit after;
+    bit found;
+    real offset;
+    real before_offset;
+    real after_offset;
+    for (int k = 0; k < 3; k++) begin
+      @(posedge rclk);
+      phases.push_back(ps_since_mclk());
+    end
+    found = 1'b0;
+    foreach (phases[p]) begin
+      if (found)
+        break;
+      last_before = -1000;
+      first_after = 1000;
+      offset = 240.0;
+      before_offset = -1.0;
+      after_offset = -1.0;
+      for (int race = 0; race < 10 && !found; race++) begin
+        hold_word(held);
+        clear_race(held, addr, offset, phases[p], distance, after);
+        if (after && distance <= first_after) begin
+          first_after = distance;
+          after_offset = offset;
+        end
+        if (!after && distance >= last_before) begin
+          last_before = distance;
+          before_offset = offset;
+        end
+        if (first_after <= last_before) begin
+          fail($sformatf("clear race: a read %0d cycles after the frame is in the clear's snapshot, one at %0d is not",
+                         last_before, first_after));
+          break;
+        end
+        found = first_after == last_before + 1;
+
+        // one cycle past the side found, then halfway between both sides
+        if (before_offset >= 0.0 && after_offset > before_offset) begin
+          if (after_offset - before_offset < 0.5)
+            break;
+          offset = (before_offset + after_offset) / 2.0;
+        end else
+          offset += after ? -12.0 : 12.0;
+        if (offset < 0.0 || offset > 600.0)
+          break;
+      end
+      $display("clear race, rclk %0d ps after mclk: reads to %0d cycles after the frame in its snapshot, from %0d after it",
+               phases[p], last_before, first_after);
+    end
+    if (found)
+      $display("clear race: the read %0d cycles after the frame was decoded in the clear's own cycle", first_after);
+    else
+      fail("clear race: no read was decoded in the clear's own cycle");
+  endtask
+
+  task automatic test_error_record();
+    bit [15:0] snap[9];
+    bit [31:0] high_check;
+    bit [31:0] high_parity;
+    bit [31:0] held;
+    bit [31:0] data_bit;
+    bit [31:0] partial;
+    bit [31:0] second;
+    bit [31:0] racing;
+    bit [18:0] syndrome;
+    entry_t entry;
+    int prior;
+    high_check = 32'h020;
+    held = 32'h040;
+    data_bit = 32'h060;
+    second = 32'h080;
+    high_parity = 32'h0a0;
+    partial = 32'h0c0;
+    racing = 32'h0e0;
+    mem_clear(0, 0);
+    mem_clear(7281, 7281);
+    write_words(32'h0, 8, 8);
+    wait_idle(50.0, "after writing");
+
+    // slot errors before any read, then an unused row cleared to empty the check-line buffer
+    inject("1 check bit in a high slot", high_check, '{1004}, 1);
+    inject("3 data bits", held, '{1, 2, 3}, 2);
+    inject("1 data bit", data_bit, '{200}, 1);
+    inject("2 data bits and a check bit", second, '{10, 100, 1005}, 2);
+    inject("parity bit in a high slot", high_parity, '{1018}, 1);
+    inject("1 data bit under a partial write", partial, '{50}, 1);
+    inject("3 data bits over beats", racing, '{63, 64, 191}, 2);
+    mem_clear(7000, 7000);
+    ring_write_wait(REG_CMD, 16'h2);
+    u_score.reset_counts();
+    check_log("after clearing the counters", snap);
+    expect_record("after clearing the counters", snap, 0, 0, 0, 0, 0);
+
+    // corrected words replace each other
+    read_words(high_check, 1, 1);
+    wait_idle(50.0, "corrected word");
+    check_log("corrected word", snap);
+    expect_record("corrected word", snap, high_check, position_syndrome(4), 1, 1, 0);
+    read_words(high_parity, 1, 1);
+    wait_idle(50.0, "second corrected word");
+    check_log("second corrected word", snap);
+    expect_record("second corrected word", snap, high_parity, 19'h40000, 1, 2, 0);
+
+    // an uncorrectable word replaces a corrected one and is then held
+    entry = u_score.lookup(held >> 5);
+    syndrome = entry.syndrome;
+    read_words(held, 1, 1);
+    wait_idle(50.0, "uncorrectable word");
+    check_log("uncorrectable word", snap);
+    expect_record("uncorrectable word", snap, held, syndrome, 2, 2, 1);
+    read_words(data_bit, 1, 1);
+    wait_idle(50.0, "corrected word behind it");
+    check_log("corrected word behind it", snap);
+    expect_record("corrected word behind it", snap, held, syndrome, 2, 3, 1);
+    issue(maker.byte_write(partial + 3, 8'h5a));
+    wait_idle(50.0, "partial write of a corrected word");
+    check_log("partial write of a corrected word", snap);
+    expect_record("partial write of a corrected word", snap, held, syndrome, 2, 4, 1);
+    issue(maker.byte_write(second + 1, 8'h33));
+    wait_idle(50.0, "partial write of an uncorrectable word");
+    check_log("partial write of an uncorrectable word", snap);
+    expect_record("partial write of an uncorrectable word", snap, held, syndrome, 2, 4, 2);
+    read_words(second, 1, 1);
+    read_words(high_check, 1, 1);
+    wait_idle(50.0, "second uncorrectable word");
+    check_log("second uncorrectable word", snap);
+    expect_record("second uncorrectable word", snap, held, syndrome, 2, 5, 3);
+
+    // snapshots without a clear
+    read_snapshot(snap);
+    expect_record("second snapshot without a clear", snap, held, syndrome, 2, 5, 3);
+
+    // the clear's own snapshot keeps the record, the next one reads zero
+    ring_write_wait(REG_CMD, 16'h2);
+    read_registers(snap);
+    expect_record("snapshot taken with the clear", snap, held, syndrome, 2, 5, 3);
+    u_score.reset_counts();
+    check_log("after the clear", snap);
+    expect_record("after the clear", snap, 0, 0, 0, 0, 0);
+
+    // an uncorrectable word in the clear's own cycle
+    clear_cycle_case(held, racing);
+
+    // a memory clear leaves the record held
+    hold_word(held);
+    mem_clear(7000, 7000);
+    check_log("after a memory clear", snap);
+    expect_record("after a memory clear", snap, held, syndrome, 2, 0, 1);
+
+    // rrst_n and arst_n leave it held
+    pulse_rrst(4);
+    wait_rclk(4);
+    check_log("after rrst_n", snap);
+    expect_record("after rrst_n", snap, held, syndrome, 2, 0, 1);
+    pulse_arst(8);
+    wait_aclk(20);
+    check_log("after arst_n", snap);
+    expect_record("after arst_n", snap, held, syndrome, 2, 0, 1);
+
+    // mrst_n clears it
+    prior = u_sdram.init_count;
+    pulse_mrst(140);
+    wait_init(prior, "after mrst_n");
+    u_score.reset_counts();
+    check_log("after mrst_n", snap);
+    expect_record("after mrst_n", snap, 0, 0, 0, 0, 0);
+    read_words(held, 1, 1);
+    wait_idle(50.0, "uncorrectable word after mrst_n");
+    check_log("uncorrectable word after mrst_n", snap);
+    expect_record("uncorrectable word after mrst_n", snap, held, syndrome, 2, 0, 1);
+  endtask
+
   // partial writes and requests that meet
   task automatic test_partial();
     axi_txn t;
@@ -2192,7 +2485,13 @@
     start_run();
     case (test_name)
       "workload": test_workload();
-      "errors": test_errors();
+      // The bench holds the twelve runs that sign-off allows, so the errors run
+      // also takes the error record's cases.
+      "errors": begin
+        test_errors();
+        test_error_record();
+      end
+      "error_record": test_error_record();
       "partial": test_partial();
       "order": test_order();
       "reset_m": test_reset_m();
--- a/tb/scoreboard.sv
+++ b/tb/scoreboard.sv
@@ -85,7 +85,8 @@
         corrected++;
       if (entry.status == 2)
         uncorrectable++;
-      if (entry.status != 0) begin
+      // an uncorrectable word stays until the counters are cleared
+      if (entry.status != 0 && last_status != 2) begin
         last_addr = word_addr(word);
         last_syndrome = entry.syndrome;
         last_status = entry.status;
@@ -477,6 +478,9 @@
     function void reset_counts();
       corrected = 0;
       uncorrectable = 0;
+      last_addr = '0;
+      last_syndrome = '0;
+      last_status = '0;
       counts_exact = 1'b1;
     endfunction
 
