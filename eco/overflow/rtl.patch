--- a/rtl/capture_fifo.sv
+++ b/rtl/capture_fifo.sv
@@ -132,7 +132,9 @@
   end
 
   // OVERFLOW PULSE
-  sync_2ff u_overflow_sync (
+  // Three stages, as for the write pointer: the toggle's reset by the capture
+  // reset must never reach the core ahead of the clear.
+  sync_2ff #(.STAGES(3)) u_overflow_sync (
     .clk   (core_clk),
     .rst_n (rd_rst_n),
     .d     (overflow_toggle),
