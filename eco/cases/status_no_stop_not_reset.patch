deliberate test bug: the core reset does not clear status_no_stop
--- a/build/eco/src/rtl/config_regs.sv
+++ b/build/eco/src/rtl/config_regs.sv
@@ -64,7 +64,6 @@
     if (!core_rst_n) begin
       stop_on_fail   <= 1'b0;
       keep_first     <= 1'b0;
-      status_no_stop <= 1'b0;
       clear_counters <= 1'b0;
       clear_fail     <= 1'b0;
     end else begin
