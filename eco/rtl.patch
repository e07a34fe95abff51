diff --git a/rtl/config_regs.sv b/rtl/config_regs.sv
index 75b1bad..d056c00 100644
--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -8,6 +8,7 @@ module config_regs (
   input  logic [23:0]  write_value,   // {bits 27:16, bits 11:0} of the value
   input  logic [79:0]  write_deskew,
   output logic         stop_on_fail,
+  output logic         keep_first,
   output logic         clear_counters,
   output logic         clear_fail,
   output logic [11:0]  timeout_limit,
@@ -61,6 +62,7 @@ module config_regs (
   always_ff @(posedge core_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       stop_on_fail   <= 1'b0;
+      keep_first     <= 1'b0;
       clear_counters <= 1'b0;
       clear_fail     <= 1'b0;
     end else begin
@@ -68,6 +70,7 @@ module config_regs (
       clear_fail     <= write_valid && write_address == ADDRESS_CTRL && write_value[2];
       if (write_valid && write_address == ADDRESS_CTRL) begin
         stop_on_fail <= write_value[0];
+        keep_first   <= write_value[3];
       end
     end
   end
diff --git a/rtl/cowfish_tcu.sv b/rtl/cowfish_tcu.sv
index 9c85224..c673571 100644
--- a/rtl/cowfish_tcu.sv
+++ b/rtl/cowfish_tcu.sv
@@ -50,6 +50,7 @@ module cowfish_tcu #(
 
   // CONFIGURATION
   logic         stop_on_fail;
+  logic         keep_first;
   logic         clear_counters;
   logic         clear_fail;
   logic [11:0]  timeout_limit;
@@ -195,6 +196,7 @@ module cowfish_tcu #(
     .write_value        (config_value),
     .write_deskew       (config_deskew),
     .stop_on_fail       (stop_on_fail),
+    .keep_first         (keep_first),
     .clear_counters     (clear_counters),
     .clear_fail         (clear_fail),
     .timeout_limit      (timeout_limit),
@@ -368,6 +370,7 @@ module cowfish_tcu #(
     .fail_data           (fail_data),
     .clear_counters      (clear_counters),
     .clear_fail          (clear_fail),
+    .keep_first          (keep_first),
     .bist_active         (bist_active),
     .bist_start          (bist_start),
     .bist_end            (bist_end),
diff --git a/rtl/fail_log.sv b/rtl/fail_log.sv
index 3e5558b..48460db 100644
--- a/rtl/fail_log.sv
+++ b/rtl/fail_log.sv
@@ -25,6 +25,7 @@ module fail_log (
   output logic [63:0]  fail_data,
   input  logic         clear_counters,
   input  logic         clear_fail,
+  input  logic         keep_first,
   input  logic         bist_active,
   input  logic         bist_start,
   input  logic         bist_end,
@@ -89,7 +90,9 @@ module fail_log (
   logic [7:0]                          read_pointer;
   logic [8:0]                          log_count;
   logic                                log_full;
-  logic                                overwrite;
+  logic                                full_loss;
+  logic                                discard;        // record lost to a full log in keep-first mode
+  logic                                store;
   logic                                read_issue;
   logic                                read_wait;
   logic                                read_ready;
@@ -256,11 +259,15 @@ module fail_log (
   end
 
   // LOG MACROS
+  // A record that finds the log full is lost either way. In keep-first mode it
+  // is discarded and its cycle is free for a drain read.
   assign log_full   = log_count[8];
-  assign overwrite  = retire && log_full;
-  assign read_issue = !write_valid && !log_blocked && log_count != 9'd0 && held != 2'd2;
-  assign macro_en   = retire || read_issue;
-  assign macro_addr = retire ? write_pointer : read_pointer;
+  assign full_loss  = retire && log_full;
+  assign discard    = full_loss && keep_first;
+  assign store      = retire && !discard;
+  assign read_issue = (!write_valid || discard) && !log_blocked && log_count != 9'd0 && held != 2'd2;
+  assign macro_en   = store || read_issue;
+  assign macro_addr = store ? write_pointer : read_pointer;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -274,7 +281,7 @@ module fail_log (
     end else if (bist_start) begin
       read_pointer <= write_pointer;
       log_count    <= '0;
-    end else if (retire) begin
+    end else if (store) begin
       write_pointer <= write_pointer + 8'd1;
       if (log_full) begin
         read_pointer <= read_pointer + 8'd1;
@@ -291,7 +298,7 @@ module fail_log (
     .clk          (clk),
     .bist_en      (bist_en),
     .en           (macro_en),
-    .wr           (retire),
+    .wr           (store),
     .addr         (macro_addr),
     .wr_data      ({START_CODE, write_kind, write_tag, write_beat, write_lanes, write_time}),
     .rd_data      (macro_pins[63:0]),
@@ -305,7 +312,7 @@ module fail_log (
     .clk          (clk),
     .bist_en      (bist_en),
     .en           (macro_en),
-    .wr           (retire),
+    .wr           (store),
     .addr         (macro_addr),
     .wr_data      (write_data[63:0]),
     .rd_data      (macro_pins[127:64]),
@@ -319,7 +326,7 @@ module fail_log (
     .clk          (clk),
     .bist_en      (bist_en),
     .en           (macro_en),
-    .wr           (retire),
+    .wr           (store),
     .addr         (macro_addr),
     .wr_data      (write_data[127:64]),
     .rd_data      (macro_pins[191:128]),
@@ -422,7 +429,7 @@ module fail_log (
   end
 
   // LOST RECORDS AND FLAGS
-  assign lost_increment = (bist_start ? log_count : 9'd0) + 9'(overwrite) + 9'(header_lost) + 9'(protocol_lost);
+  assign lost_increment = (bist_start ? log_count : 9'd0) + 9'(full_loss) + 9'(header_lost) + 9'(protocol_lost);
   assign lost_sum       = {1'b0, lost_count} + {8'd0, lost_increment};
 
   always_ff @(posedge clk or negedge rst_n) begin
