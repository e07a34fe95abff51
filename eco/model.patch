diff -ruN a/model/tcu_model.py b/model/tcu_model.py
--- a/model/tcu_model.py	2026-12-21 02:24:50.111415482 +0000
+++ b/model/tcu_model.py	2026-12-21 02:26:02.744948573 +0000
@@ -174,7 +174,7 @@
     word2: int = 0
     beat: int = 0
     lanes: int = 0
-    cycle: int = None  # model cycle of the log write
+    cycle: int = None  # model cycle of the log write or discard
     time: int = None  # word 0 timestamp
 
     @property
@@ -210,6 +210,7 @@
         self.offered = deque()
         self.fail_ready = True
         self.records = []
+        self.discarded = []
         self.stream = []
         self.drained = []
         self.accepted = []
@@ -223,6 +224,7 @@
         self.reset_cycle = t
         self.ready_from = t + READY_AFTER_RESET
         self.stop_on_fail = False
+        self.keep_first = False
         self.timeout = 1023
         self.windows = [(0, 1000)] * 8
         self.deskew = 0
@@ -346,6 +348,7 @@
     def _configure(self, t, address, value):
         if address == 0x00:
             self.stop_on_fail = bool(value & 1)
+            self.keep_first = bool(value & 8)
             if value & 2:
                 self.clear_counters_now = True
             if value & 4:
@@ -611,9 +614,10 @@
     # LOG WRITE AND DRAIN
     def _arbitrate(self, t):
         record = self._next_record(t)
-        if record is not None:
-            self._write(t, record)
-        elif self.log and len(self.out_buffer) < OUTPUT_RECORDS:
+
+        # A record discarded by a full log leaves the macro free, so a drain read can take the cycle.
+        written = record is not None and self._write(t, record)
+        if not written and self.log and len(self.out_buffer) < OUTPUT_RECORDS:
             self.out_buffer.append([self.log.popleft(), 0, t + 1])
 
     def _next_record(self, t):
@@ -633,10 +637,14 @@
         record.cycle = t
         record.time = (t - self.reset_cycle) & TIME_MASK
         if len(self.log) == LOG_DEPTH:
-            self.log.popleft()
             self._lose()
+            if self.keep_first:
+                self.discarded.append(record)
+                return False
+            self.log.popleft()
         self.log.append(record)
         self.records.append(record)
+        return True
 
     def _stream(self, t):
         if not (self.out_buffer and self.fail_ready):
diff -ruN a/model/test_tcu_model.py b/model/test_tcu_model.py
--- a/model/test_tcu_model.py	2026-12-21 02:24:50.111473261 +0000
+++ b/model/test_tcu_model.py	2026-12-21 02:25:39.350105373 +0000
@@ -13,6 +13,8 @@
 OTHER = tuple(value ^ ALL_ONES for value in DATA)
 TIMEOUT = 1023  # reset value, above every reset window maximum plus 8
 FRAMER_READY = [idle(20)]
+KEEP_FIRST = 0b1000
+REFUSED = 0x3 << 20
 
 
 def run(events, tags=8, until=None):
@@ -175,6 +177,136 @@
     assert quiet.stat_fail and not quiet.seq_fail
 
 
+def refused(first, count, skip=()):
+    sent = [cycle for cycle in range(first, first + count) if cycle not in skip]
+    return [Command(cycle, REFUSED | cycle % 64) for cycle in sent]
+
+
+def cycles(records):
+    return [record.cycle for record in records]
+
+
+# KEEP-FIRST LOG
+def test_keep_first_0_overwrites_oldest_as_before():
+    events = [FailReady(0, False), Config(2, 0x00, 0b0001)] + refused(3, 300)
+    model = run(events, until=302)
+    assert not model.keep_first and model.stop_on_fail
+    assert cycles(model.records) == list(range(3, 303))
+    assert model.discarded == []
+    assert model.lost == 44 and model.stat_log_lost
+    assert list(model.log) == model.records[44:]
+    assert not model.out_buffer
+
+    # One record a cycle leaves no cycle for a drain read
+    model = run([Config(2, 0x00, 0)] + refused(3, 300), until=302)
+    assert model.stream == []
+    model.run(until=302 + 3 * 256 + 8)
+    assert model.drained == model.records[44:]
+
+
+def test_keep_first_1_discards_counts_and_keeps_order():
+    events = [FailReady(0, False), Config(2, 0x00, KEEP_FIRST)] + refused(3, 300)
+    model = run(events, until=302)
+    assert model.keep_first
+    written = model.records
+    assert cycles(written) == list(range(3, 259)) + [260, 262]
+    assert cycles(model.discarded) == [259, 261] + list(range(263, 303))
+    assert model.lost == 42 and model.stat_log_lost
+
+    # The discards in cycles 259 and 261 let drain reads fill the output buffer
+    assert [item[0] for item in model.out_buffer] == written[:2]
+    assert [item[2] for item in model.out_buffer] == [260, 262]
+    assert list(model.log) == written[2:]
+
+    model.run([FailReady(303, True)], until=303 + 3 * 258 + 8)
+    assert model.drained == written
+    times = [record.time for record in model.drained]
+    assert times == sorted(set(times))
+    assert model.lost == 42
+
+
+def test_keep_first_cleared_while_full_overwrites_from_next_record():
+    events = [FailReady(0, False), Config(2, 0x00, KEEP_FIRST), Config(280, 0x00, 0)]
+    model = run(events + refused(3, 300, skip=(280,)), until=302)
+    assert not model.keep_first
+    assert cycles(model.discarded)[-1] == 283
+    assert cycles(model.records)[-20:] == [262] + list(range(284, 303))
+    assert cycles(model.log) == list(range(24, 259)) + [260, 262] + list(range(284, 303))
+    assert model.lost == 22 + 19  # discarded, then overwritten
+
+
+def test_keep_first_set_while_full_follows_value_in_cycle_of_arrival():
+    events = [FailReady(0, False), Config(2, 0x00, 0), Config(280, 0x00, KEEP_FIRST)]
+    model = run(events + refused(3, 300, skip=(280,)), until=302)
+    assert model.keep_first
+
+    # The write takes effect at the start of cycle 284, so the record of 283 still overwrites
+    assert cycles(model.records)[-4:] == [281, 282, 283, 285]
+    assert cycles(model.discarded) == [284] + list(range(286, 303))
+    assert cycles(item[0] for item in model.out_buffer) == [24, 27]
+    assert cycles(model.log) == list(range(28, 280)) + [281, 282, 283, 285]
+    assert model.lost == 23 + 18  # overwritten, then discarded
+
+
+def test_first_record_after_full_log_falls_to_255_is_written():
+    events = [FailReady(0, False), Config(2, 0x00, KEEP_FIRST)] + refused(3, 256)
+    model = run(events + refused(260, 3), until=262)
+    assert len(model.out_buffer) == 2
+    assert [item[2] for item in model.out_buffer] == [260, 262]
+    assert cycles(model.records)[-2:] == [260, 262]
+    assert cycles(model.discarded) == [261]
+    assert model.lost == 1
+    assert len(model.log) == 256
+
+
+def test_bist_start_with_keep_first_empties_log_and_keeps_mode():
+    events = [FailReady(0, False), Config(2, 0x00, KEEP_FIRST)] + refused(3, 300)
+    model = run(events + [BistRequest(310)], until=315)
+    assert model.stat_bist_active
+    assert model.lost == 42 + 256
+    assert len(model.log) == 0 and len(model.out_buffer) == 2
+    assert model.keep_first
+
+    model.run([BistEnd(320)] + refused(330, 257), until=600)
+    assert not model.stat_bist_active and model.keep_first
+    assert cycles(model.log) == list(range(330, 586))
+    assert cycles(model.discarded)[-1] == 586
+    assert model.lost == 42 + 256 + 1
+
+
+def test_core_reset_clears_keep_first():
+    events = [FailReady(0, False), Config(2, 0x00, KEEP_FIRST), CoreReset(10)]
+    model = run(events + refused(20, 260), until=279)
+    assert not model.keep_first
+    assert model.discarded == []
+    assert model.lost == 4
+    assert list(model.log) == model.records[4:]
+
+
+def test_keep_first_peak_drains_one_record_every_three_cycles():
+    burst = 256 + 3 * 200
+    model = run([Config(2, 0x00, KEEP_FIRST)] + refused(3, burst), until=2 + burst)
+    last = 2 + burst
+
+    # The first discard gives the first drain read, and the stream then runs at its full rate
+    assert cycles(model.discarded)[0] == 259
+    stream_cycles = [cycle for cycle, word in model.stream]
+    assert stream_cycles == list(range(260, last + 1))
+
+    # Steady state over 300 cycles: 100 records drained, 100 written, 200 lost
+    window = range(400, 700)
+    assert sum(1 for cycle in stream_cycles if cycle in window) == 300
+    assert sum(1 for record in model.records if record.cycle in window) == 100
+    assert sum(1 for record in model.discarded if record.cycle in window) == 200
+
+    model.run(until=last + 3 * 260 + 8)
+    assert model.drained == model.records
+    assert cycles(model.drained[:256]) == list(range(3, 259))
+    later = cycles(model.drained[256:])
+    assert later == sorted(set(later)) and later[0] > 258
+    assert model.lost == len(model.discarded) == burst - len(model.records)
+
+
 # REVIEW FINDINGS
 def test_r2_rotation_stalls_on_busy_tag():
     events = [Read(2, 0, data=DATA), Read(6, 1), Read(10, 0, data=OTHER)] + packet(100, 0, DATA)
