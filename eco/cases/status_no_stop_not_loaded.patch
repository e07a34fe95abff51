deliberate test bug: a CTRL write does not load status_no_stop
--- a/build/eco/src/rtl/config_regs.sv
+++ b/build/eco/src/rtl/config_regs.sv
@@ -73,7 +73,7 @@
       if (write_valid && write_address == ADDRESS_CTRL) begin
         stop_on_fail   <= write_value[0];
         keep_first     <= write_value[3];
-        status_no_stop <= write_value[4];
+        status_no_stop <= status_no_stop;
       end
     end
   end
