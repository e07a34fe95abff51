--- a/tests/reset_xcheck_tb.sv
+++ b/tests/reset_xcheck_tb.sv
@@ -70,7 +70,7 @@
     .scan_out           (scan_out)
   );
 
-  // Every control output, and fail_data while fail_valid is 1, must be known
+  // Every control output, the STATUS stop state, and fail_data while fail_valid is 1, must be known
   task automatic check_known(input string when);
     logic [9:0] controls;
     controls = {seq_ready, seq_fail, fail_valid, stat_busy, stat_fail, stat_fifo_overflow, stat_log_lost,
@@ -80,6 +80,10 @@
       $error("%s: unknown control output, seq_ready %b seq_fail %b fail_valid %b stat_busy %b stat_fail %b stat_fifo_overflow %b stat_log_lost %b stat_bist_active %b stat_bist_fail %b jtag_tdo %b",
              when, seq_ready, seq_fail, fail_valid, stat_busy, stat_fail, stat_fifo_overflow, stat_log_lost,
              stat_bist_active, stat_bist_fail, jtag_tdo);
+    end else if ($isunknown({dut.u_config.status_no_stop, dut.u_compare.status_other, dut.u_compare.status_transport})) begin
+      failures++;
+      $error("%s: unknown STATUS stop state, status_no_stop %b status_other %b status_transport %b", when,
+             dut.u_config.status_no_stop, dut.u_compare.status_other, dut.u_compare.status_transport);
     end else if (fail_valid === 1'b1 && $isunknown(fail_data)) begin
       failures++;
       $error("%s: fail_data unknown while fail_valid is 1", when);
