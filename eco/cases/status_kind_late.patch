deliberate test bug: LATE records take the STATUS exclusion
--- a/build/eco/src/rtl/cowfish_tcu.sv
+++ b/build/eco/src/rtl/cowfish_tcu.sv
@@ -322,7 +322,7 @@
   );
 
   // A STATUS header record (kind 7) with no other record event in its cycle.
-  assign status_event = header_record_valid && header_record_kind == 4'd7
+  assign status_event = header_record_valid && header_record_kind == 4'd3
                         && !protocol_valid && !fifo_overflow && !timeout_event;
 
   beat_compare u_compare (
