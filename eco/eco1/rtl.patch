--- a/rtl/error_log.sv
+++ b/rtl/error_log.sv
@@ -30,6 +30,7 @@
   logic [1:0]  last_status;
 
   logic        event_error;
+  logic        record_held;
   logic        corrected_full;
   logic        uncorrectable_full;
 
@@ -74,13 +75,22 @@
     end
   end
 
-  // last error, one event at a time
+  // error record
+  // An uncorrectable word is held until a clear, so that a corrected word behind
+  // it cannot hide the address of the lost data. A clear restarts the record at
+  // this cycle's event, as it does the counters.
+  assign record_held = (last_status == 2'd2);
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       last_addr <= 32'd0;
       last_syndrome <= 19'd0;
       last_status <= 2'd0;
-    end else if (event_error) begin
+    end else if (log_clear & ~event_error) begin
+      last_addr <= 32'd0;
+      last_syndrome <= 19'd0;
+      last_status <= 2'd0;
+    end else if (event_error & (log_clear | ~record_held)) begin
       last_addr <= event_addr;
       last_syndrome <= event_syndrome;
       last_status <= event_status;
