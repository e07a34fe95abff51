diff --git a/model/tcu_model.py b/model/tcu_model.py
index 2e485f1..6b111a3 100644
--- a/model/tcu_model.py
+++ b/model/tcu_model.py
@@ -219,6 +219,7 @@ class TransactionCompareUnit:
         self.ready_from = t + READY_AFTER_RESET
         self.stop_on_fail = False
         self.keep_first = False
+        self.status_no_stop = False
         self.timeout = 1023
         self.windows = [(0, 1000)] * 8
         self.deskew = 0
@@ -343,6 +344,7 @@ class TransactionCompareUnit:
         if address == 0x00:
             self.stop_on_fail = bool(value & 1)
             self.keep_first = bool(value & 8)
+            self.status_no_stop = bool(value & 0x10)
             if value & 2:
                 self.clear_counters_now = True
             if value & 4:
@@ -550,9 +552,10 @@ class TransactionCompareUnit:
         return (t - stamp) % AGE_MODULUS
 
     # RECORD SOURCES
-    def _detected(self):
+    def _detected(self, kind=None):
+        # Both CTRL bits are read in the one cycle that detects the record
         self.stat_fail = True
-        if self.stop_on_fail:
+        if self.stop_on_fail and not (self.status_no_stop and kind == Kind.STATUS):
             self.seq_fail = True
 
     def _lose(self, count=1):
@@ -561,7 +564,7 @@ class TransactionCompareUnit:
             self.stat_log_lost = True
 
     def _header_record(self, record):
-        self._detected()
+        self._detected(record.kind)
         self.header_queue.append(record)
 
     def _framing(self, value):
diff --git a/model/test_tcu_model.py b/model/test_tcu_model.py
index 7c0fb17..fbc9775 100644
--- a/model/test_tcu_model.py
+++ b/model/test_tcu_model.py
@@ -14,6 +14,9 @@ OTHER = tuple(value ^ ALL_ONES for value in DATA)
 TIMEOUT = 1023  # reset value, above every reset window maximum plus 8
 FRAMER_READY = [idle(20)]
 KEEP_FIRST = 0b1000
+STOP = 0b0001
+CLEAR_FAIL = 0b0100
+STATUS_NO_STOP = 0b1_0000
 REFUSED = 0x3 << 20
 
 
@@ -197,6 +200,83 @@ def test_stop_on_fail_and_clear():
     assert quiet.stat_fail and not quiet.seq_fail
 
 
+# STATUS RECORDS THAT DO NOT STOP
+def test_status_no_stop_logs_status_without_seq_fail():
+    events = [Config(2, 0x00, STOP | STATUS_NO_STOP), Read(3, 0, data=DATA)]
+    model = run(events + packet(40, 0, DATA, status=0x21))
+    assert model.status_no_stop and model.stop_on_fail
+    assert model.kinds() == [Kind.STATUS]
+    assert model.stat_fail and not model.seq_fail
+    model.run(until=model.cycle + 10)
+    assert model.drained == model.records
+
+
+@pytest.mark.parametrize("case", ["miscompare", "early", "unexpected", "framing", "protocol", "timeout"])
+def test_status_no_stop_other_kinds_still_stop(case):
+    events = [Config(2, 0x00, STOP | STATUS_NO_STOP), Config(3, 0x08, 300 << 16 | 100), Read(4, 0, data=DATA)]
+    bad = (DATA[0] ^ lane(4),) + DATA[1:]
+    until = None
+    if case == "miscompare":
+        events += packet(140, 0, bad, status=0x21)
+    elif case == "early":
+        events += packet(40, 0, DATA)
+    elif case == "unexpected":
+        events += packet(140, 5, DATA[:1])
+    elif case == "framing":
+        events += [Beat(140, 0x33)]
+    elif case == "protocol":
+        events += [Command(140, REFUSED)]
+    else:
+        until = 4 + TIMEOUT + 4
+    model = run(events, until=until)
+    assert model.stat_fail and model.seq_fail
+
+
+def test_status_header_next_to_miscompare_stops_through_miscompare():
+    bad = DATA[:3] + (DATA[3] ^ lane(6),)
+    events = [Config(2, 0x00, STOP | STATUS_NO_STOP), Read(3, 0, data=DATA), Read(7, 1, data=DATA)]
+    model = run(events + packet(40, 0, bad) + packet(45, 1, DATA, status=0x33))
+    assert model.kinds() == [Kind.MISCOMPARE, Kind.STATUS]
+    assert model.seq_fail
+
+
+@pytest.mark.parametrize("offset", range(-3, 3))
+@pytest.mark.parametrize("old, new", [(0, STOP | STATUS_NO_STOP), (STOP | STATUS_NO_STOP, 0)])
+def test_one_write_changes_both_bits_near_a_status_record(offset, old, new):
+    # The write is loaded at cycle 104 and the header is checked in cycle 104 + offset
+    events = [Config(2, 0x00, old), Read(3, 0, data=DATA), Config(100, 0x00, new)]
+    model = run(events + packet(104 + offset, 0, DATA, status=0x40))
+    assert model.kinds() == [Kind.STATUS]
+    assert model.stat_fail and not model.seq_fail
+
+
+def test_status_no_stop_kept_by_clear_fail_and_bist_cleared_by_core_reset():
+    status_read = [idle(40), Read(60, 0, data=DATA)] + packet(100, 0, DATA, status=0x44)
+    events = [Config(2, 0x00, STOP | STATUS_NO_STOP | CLEAR_FAIL), BistRequest(10), BistEnd(30)]
+    model = run(events + status_read)
+    assert model.status_no_stop and not model.seq_fail and model.stat_fail
+
+    model.run([CoreReset(200), Config(210, 0x00, STOP)], until=219)
+    assert not model.status_no_stop
+    model.run([Read(220, 0, data=DATA), idle(230)] + packet(260, 0, DATA, status=0x44))
+    assert model.seq_fail
+
+
+def test_status_no_stop_full_keep_first_log_discards_and_counts():
+    events = [FailReady(0, False), Config(2, 0x00, STOP | STATUS_NO_STOP | KEEP_FIRST)]
+    for read in range(70):
+        start = 10 + 30 * read
+        events.append(Read(start, read % 8, data=DATA))
+        for beat in range(4):
+            events += packet(start + 15 + 2 * beat, read % 8, DATA[beat:beat + 1], status=0x81)
+    model = run(events)
+    assert set(model.kinds()) == {Kind.STATUS}
+    assert len(model.records) + len(model.discarded) == 280
+    assert len(model.log) == 256 and len(model.out_buffer) == 2
+    assert model.lost == len(model.discarded) == 22
+    assert model.stat_log_lost and model.stat_fail and not model.seq_fail
+
+
 def refused(first, count, skip=()):
     sent = [cycle for cycle in range(first, first + count) if cycle not in skip]
     return [Command(cycle, REFUSED | cycle % 64) for cycle in sent]
