--- a/rtl/beat_compare.sv
+++ b/rtl/beat_compare.sv
@@ -10,9 +10,11 @@
   input  logic [127:0] expected,
   input  logic [127:0] mask,
   input  logic         stop_on_fail,
+  input  logic         status_no_stop,
   input  logic         clear_counters,
   input  logic         clear_fail,
   input  logic         record_event,
+  input  logic         status_event,    // a STATUS record and no other record event
   output logic [31:0]  header_lanes,
   output logic         miscompare_valid,
   output logic [5:0]   miscompare_tag,
@@ -40,6 +42,8 @@
   logic         beat_fail;
   logic         other_fail;
   logic         transport_fail;
+  logic         status_other;
+  logic         status_transport;
 
   // BEAT ALIGNMENT
   // The received beat waits two cycles for the store read, stage 2 to stage 3.
@@ -119,20 +123,26 @@
   end
 
   // STOP FLAG
-  // Merged fail at stage 5, transport at 6 and the output flop at 7.
+  // Merged fail at stage 5, transport at 6 and the output flop at 7. The STATUS-only
+  // flag runs beside the merged fail, so both CTRL bits are read at the same edge.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      beat_fail      <= 1'b0;
-      other_fail     <= 1'b0;
-      transport_fail <= 1'b0;
-      seq_fail       <= 1'b0;
-      stat_fail      <= 1'b0;
+      beat_fail        <= 1'b0;
+      other_fail       <= 1'b0;
+      transport_fail   <= 1'b0;
+      status_other     <= 1'b0;
+      status_transport <= 1'b0;
+      seq_fail         <= 1'b0;
+      stat_fail        <= 1'b0;
     end else begin
-      beat_fail      <= miscompare_valid;
-      other_fail     <= record_event;
-      transport_fail <= beat_fail | other_fail;
-      seq_fail       <= (transport_fail && stop_on_fail) || (seq_fail && !clear_fail);
-      stat_fail      <= transport_fail || (stat_fail && !clear_fail);
+      beat_fail        <= miscompare_valid;
+      other_fail       <= record_event;
+      transport_fail   <= beat_fail | other_fail;
+      status_other     <= status_event;
+      status_transport <= status_other && !beat_fail;
+      seq_fail         <= (transport_fail && stop_on_fail && !(status_transport && status_no_stop))
+                          || (seq_fail && !clear_fail);
+      stat_fail        <= transport_fail || (stat_fail && !clear_fail);
     end
   end
 
--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -9,6 +9,7 @@
   input  logic [79:0]  write_deskew,
   output logic         stop_on_fail,
   output logic         keep_first,
+  output logic         status_no_stop,
   output logic         clear_counters,
   output logic         clear_fail,
   output logic [11:0]  timeout_limit,
@@ -63,14 +64,16 @@
     if (!core_rst_n) begin
       stop_on_fail   <= 1'b0;
       keep_first     <= 1'b0;
+      status_no_stop <= 1'b0;
       clear_counters <= 1'b0;
       clear_fail     <= 1'b0;
     end else begin
       clear_counters <= write_valid && write_address == ADDRESS_CTRL && write_value[1];
       clear_fail     <= write_valid && write_address == ADDRESS_CTRL && write_value[2];
       if (write_valid && write_address == ADDRESS_CTRL) begin
-        stop_on_fail <= write_value[0];
-        keep_first   <= write_value[3];
+        stop_on_fail   <= write_value[0];
+        keep_first     <= write_value[3];
+        status_no_stop <= write_value[4];
       end
     end
   end
--- a/rtl/cowfish_tcu.sv
+++ b/rtl/cowfish_tcu.sv
@@ -51,6 +51,8 @@
   // CONFIGURATION
   logic         stop_on_fail;
   logic         keep_first;
+  logic         status_no_stop;
+  logic         status_event;
   logic         clear_counters;
   logic         clear_fail;
   logic [11:0]  timeout_limit;
@@ -197,6 +199,7 @@
     .write_deskew       (config_deskew),
     .stop_on_fail       (stop_on_fail),
     .keep_first         (keep_first),
+    .status_no_stop     (status_no_stop),
     .clear_counters     (clear_counters),
     .clear_fail         (clear_fail),
     .timeout_limit      (timeout_limit),
@@ -318,6 +321,10 @@
     .store_rd_q    (store_rd_q)
   );
 
+  // A STATUS header record (kind 7) with no other record event in its cycle.
+  assign status_event = header_record_valid && header_record_kind == 4'd7
+                        && !protocol_valid && !fifo_overflow && !timeout_event;
+
   beat_compare u_compare (
     .clk              (core_clk),
     .rst_n            (core_reset_n),
@@ -329,9 +336,11 @@
     .expected         (expected),
     .mask             (mask),
     .stop_on_fail     (stop_on_fail),
+    .status_no_stop   (status_no_stop),
     .clear_counters   (clear_counters),
     .clear_fail       (clear_fail),
     .record_event     (log_record_event | timeout_event),
+    .status_event     (status_event),
     .header_lanes     (header_lanes),
     .miscompare_valid (miscompare_valid),
     .miscompare_tag   (miscompare_tag),
