diff --git a/tests/stop_latency.sh b/tests/stop_latency.sh
index ae689cb..8f674b5 100755
--- a/tests/stop_latency.sh
+++ b/tests/stop_latency.sh
@@ -27,4 +27,18 @@ verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --to
   -f "$work/files.f" --Mdir "$work/obj" -o stop_latency -j 4 > "$work/build.log" 2>&1
 "$work/obj/stop_latency" +test=stop_latency +keep_delivered +bound="$bound" +period_ns=7.518 > "$work/run.log" 2>&1
 grep -E "^FIGURE stop_latency|^STOP LATENCY|^FIFO output" "$work/run.log"
+
+# The same isolated miscompares with CTRL.status_no_stop at 1 and a status in every
+# header. The latency must not change with the bit.
+"$work/obj/stop_latency" +test=stop_latency +status_no_stop +keep_delivered +bound="$bound" +period_ns=7.518 \
+  > "$work/run_status_no_stop.log" 2>&1
+grep -E "^FIGURE stop_latency|^STOP LATENCY|^FIFO output" "$work/run_status_no_stop.log"
+
 grep -q "^STOP LATENCY PASS" "$work/run.log"
+grep -q "^STOP LATENCY PASS" "$work/run_status_no_stop.log"
+plain=$(sed -n 's/^FIGURE stop_latency_cycles //p' "$work/run.log")
+no_stop=$(sed -n 's/^FIGURE stop_latency_status_no_stop_cycles //p' "$work/run_status_no_stop.log")
+if [ "$plain" != "$no_stop" ]; then
+  echo "STOP LATENCY FAIL: $no_stop cycles with status_no_stop 1 against $plain with 0"
+  exit 1
+fi
diff --git a/tests/stop_latency_tb.sv b/tests/stop_latency_tb.sv
index c0b742f..8713edc 100644
--- a/tests/stop_latency_tb.sv
+++ b/tests/stop_latency_tb.sv
@@ -12,10 +12,13 @@ module stop_latency_tb;
   int          over = 0;
   int          offset_low = 1000;
   int          offset_high = -1000;
+  string       figure = "stop_latency_cycles";
 
   initial begin
     if (!$value$plusargs("bound=%d", bound))
       bound = 9;
+    if ($test$plusargs("status_no_stop"))
+      figure = "stop_latency_status_no_stop_cycles";
   end
 
   // Cycle 0 of the compare pipeline is the load of the capture FIFO's output register
@@ -55,7 +58,7 @@ module stop_latency_tb;
         if (offset > offset_high)
           offset_high = offset;
       end
-    $display("FIGURE stop_latency_cycles %0d", worst);
+    $display("FIGURE %s %0d", figure, worst);
     $display("FIFO output %0d to %0d cycles after the bench model's delivery", offset_low, offset_high);
     if (samples < 40 || over != 0)
       $display("STOP LATENCY FAIL: %0d samples, %0d above %0d cycles", samples, over, bound);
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
