deliberate test bug: a TIMEOUT record in the cycle of a STATUS record no longer stops
--- a/build/eco/src/rtl/cowfish_tcu.sv
+++ b/build/eco/src/rtl/cowfish_tcu.sv
@@ -323,7 +323,7 @@
 
   // A STATUS header record (kind 7) with no other record event in its cycle.
   assign status_event = header_record_valid && header_record_kind == 4'd7
-                        && !protocol_valid && !fifo_overflow && !timeout_event;
+                        && !protocol_valid && !fifo_overflow;
 
   beat_compare u_compare (
     .clk              (core_clk),
