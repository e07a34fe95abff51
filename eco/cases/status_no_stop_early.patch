deliberate test bug: status_no_stop is read beside other_fail, two stages before stop_on_fail (design review case M2)
--- a/build/eco/src/rtl/beat_compare.sv
+++ b/build/eco/src/rtl/beat_compare.sv
@@ -138,9 +138,9 @@
       beat_fail        <= miscompare_valid;
       other_fail       <= record_event;
       transport_fail   <= beat_fail | other_fail;
-      status_other     <= status_event;
+      status_other     <= status_event && status_no_stop;
       status_transport <= status_other && !beat_fail;
-      seq_fail         <= (transport_fail && stop_on_fail && !(status_transport && status_no_stop))
+      seq_fail         <= (transport_fail && stop_on_fail && !status_transport)
                           || (seq_fail && !clear_fail);
       stat_fail        <= transport_fail || (stat_fail && !clear_fail);
     end
