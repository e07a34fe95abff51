diff -ruN a/tb/cowfish_tcu_runs.svh b/tb/cowfish_tcu_runs.svh
--- a/tb/cowfish_tcu_runs.svh	2026-12-21 04:07:56.269789934 +0000
+++ b/tb/cowfish_tcu_runs.svh	2026-12-21 04:07:56.274836258 +0000
@@ -1453,3 +1453,442 @@
       set_ctrl(1'b1, 1'b0, 1'b1);
     end
   endtask
+
+  // ======================================================================
+  // KEEP-FIRST MODE
+  // Bursts at the peak workload, mostly with the stream held so that the log is full.
+
+  // A record's stamp is the cycle in which it is written, or the cycle before
+  localparam int STAMP_SLACK = 1;
+
+  int     burst_first;                 // first expected entry of the burst
+  int     burst_size;
+  int     burst_uncertain;             // records of the burst made optional by the test
+  int     burst_position[$];           // delivered records of the burst, as positions in it
+  longint burst_stamp[$];              // and the cycles in which the unit wrote them
+
+  function automatic logic [127:0] control_value(input bit keep, input bit clear_counters, input bit clear_fail);
+    return {124'b0, keep, clear_fail, clear_counters, 1'b1};
+  endfunction
+
+  task automatic set_control(input bit keep, input bit clear_counters, input bit clear_fail);
+    config_write(ADDR_CTRL, control_value(keep, clear_counters, clear_fail));
+    wait_configs();
+  endtask
+
+  task automatic start_burst(input int reads);
+    plan_t plan;
+    plan = plan_of(RP_GOOD, 4 * TAGS);
+    plan.status = 8'h81;
+    plan.corrupt = 4'hF;
+    auto_plan = add_plan(plan);
+    auto_window = 0;
+    auto_mask_style = 0;
+    respond_in_order = 1;
+    current_lossy = 1'b1;
+    burst_first = expected.size();
+    burst_uncertain = 0;
+    lost_watch_from = expect_order;
+    match_index.delete();
+    match_cycle.delete();
+    auto_reads = reads;
+  endtask
+
+  task automatic wait_burst_records(input int count);
+    int waited = 0;
+    while (expected.size() - burst_first < count && waited < 20000) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    if (expected.size() - burst_first < count)
+      fail($sformatf("bench: burst of %0d records did not come", count));
+  endtask
+
+  // Unknown opcodes back to back, so that a PROTOCOL record finds the previous one waiting
+  task automatic send_protocol_beats(input int count);
+    seq_item_t item;
+    item.data = random_beat();
+    item.mask = random_beat();
+    item.plan = -1;
+    for (int i = 0; i < count; i++) begin
+      item.side = {4'(3 + i), 20'($urandom)};
+      seq_queue.push_back(item);
+    end
+  endtask
+
+  // Ends the burst, drains the log and lists what the stream delivered of the burst
+  task automatic end_burst();
+    int optional = 0;
+    wait_queue_empty(200000);
+    wait_all_free(20000);
+    wait_cycles(40);
+    drain_log(200);
+    lost_watch_from = -1;
+    lost_watch_sure = 1'b1;
+    current_lossy = 1'b0;
+    burst_size = expected.size() - burst_first;
+    burst_position.delete();
+    burst_stamp.delete();
+    for (int i = 0; i < match_index.size(); i++)
+      if (match_index[i] >= burst_first) begin
+        burst_position.push_back(match_index[i] - burst_first);
+        burst_stamp.push_back(match_cycle[i]);
+      end
+    for (int i = burst_first; i < expected.size(); i++)
+      if (expected[i].optional)
+        optional++;
+    if (optional != burst_uncertain)
+      fail("bench: a burst record is optional");
+    for (int i = 1; i < burst_position.size(); i++)
+      if (burst_position[i] <= burst_position[i - 1])
+        fail($sformatf("keep_first: burst record %0d delivered after record %0d", burst_position[i],
+                       burst_position[i - 1]));
+    $display("keep_first: burst of %0d records, %0d delivered", burst_size, burst_position.size());
+  endtask
+
+  // Delivered positions from index first on run from position start without a gap
+  function automatic void expect_run(input int first, input int count, input int start, input string what);
+    for (int i = 0; i < count; i++)
+      if (first + i >= burst_position.size() || burst_position[first + i] != start + i) begin
+        fail($sformatf("keep_first: %s: delivered record %0d is burst record %0d, expected %0d", what, first + i,
+                       first + i < burst_position.size() ? burst_position[first + i] : -1, start + i));
+        return;
+      end
+  endfunction
+
+  task automatic check_lost_counter_between(input int low, input int high);
+    logic [511:0] value;
+    tap_snapshot();
+    tap_ir(IR_COUNTERS);
+    tap_dr('0, 272, value);
+    if ($isunknown(value[271:256]) || int'(value[271:256]) < low || int'(value[271:256]) > high)
+      fail($sformatf("lost-record counter %0d, expected %0d%s", value[271:256], low,
+                     high > low ? $sformatf(" to %0d", high) : ""));
+  endtask
+
+  task automatic check_lost_counter(input int expected_lost);
+    check_lost_counter_between(expected_lost, expected_lost);
+  endtask
+
+  task automatic run_keep_first();
+    keep_first_peak();
+    keep_first_cleared();
+    keep_first_set();
+    keep_first_refill();
+    keep_first_bist();
+    keep_first_core_reset();
+  endtask
+
+  // Peak workload with the stream ready: the first 256 records fill the log, then the log
+  // drains at the stream's full rate and each freed slot takes the next record
+  task automatic keep_first_peak();
+    int     waited;
+    longint from_cycle;
+    longint to_cycle;
+    int     words;
+    int     written;
+    int     drained;
+
+    set_control(1'b1, 1'b1, 1'b1);
+    fail_ready_mode = 1;
+    lost_watch_sure = 1'b0;
+    moved_cycles.delete();
+    trace_stream = 1'b1;
+    start_burst(170);
+    waited = 0;
+    while (stat_log_lost !== 1'b1 && waited < 5000) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    if (stat_log_lost !== 1'b1)
+      fail("keep_first: stat_log_lost stayed 0 at the peak workload");
+    wait_cycles(20);
+    from_cycle = cycle;
+
+    // PROTOCOL records meet the full log
+    wait_cycles(100);
+    send_protocol_beats(3);
+    end_burst();
+    trace_stream = 1'b0;
+
+    // steady state: from the full log to the last record of the burst
+    to_cycle = last_delivery_cycle;
+    words = 0;
+    foreach (moved_cycles[i])
+      if (moved_cycles[i] > from_cycle && moved_cycles[i] <= to_cycle)
+        words++;
+    drained = words / 3;
+    written = 0;
+    for (int i = 256; i < burst_position.size(); i++)
+      if (burst_stamp[i] > from_cycle && burst_stamp[i] <= to_cycle)
+        written++;
+    $display("keep_first: %0d cycles at the full log, %0d words moved, %0d records written", to_cycle - from_cycle,
+             words, written);
+    $display("FIGURE keep_first_drain_cycles %0.2f", 3.0 * (to_cycle - from_cycle) / words);
+    if (to_cycle - from_cycle < 300)
+      fail("bench: keep_first: steady state too short");
+    if (words != to_cycle - from_cycle)
+      fail($sformatf("keep_first: the stream moved %0d words in %0d cycles of a full log, not one a cycle", words,
+                     to_cycle - from_cycle));
+    if (written < drained - 2 || written > drained + 2)
+      fail($sformatf("keep_first: %0d records written while %0d were drained from a full log", written, drained));
+
+    // the first 256 records of the burst, then records that found a freed slot
+    expect_run(0, 256, 0, "first records of the burst");
+    if (burst_position.size() < 256 + 50)
+      fail($sformatf("keep_first: only %0d records delivered", burst_position.size()));
+    lost_count = burst_size - burst_position.size();
+    check_counters();
+    if (stat_log_lost !== 1'b1)
+      fail("keep_first: stat_log_lost is 0 after records were discarded");
+  endtask
+
+  // keep_first cleared while the log is full: the next record overwrites the oldest.
+  // The same write clears the lost-record counter, so the counter holds the overwrites.
+  task automatic keep_first_cleared();
+    int buffered;
+    int written;
+    int first_written;
+    int delivered;
+    longint change;
+
+    fail_ready_mode = 0;
+    start_burst(80);
+    wait_burst_records(300);
+    config_write(ADDR_CTRL, control_value(1'b0, 1'b1, 1'b0));
+    wait_configs();
+    // keep_first loads one edge before the write's counter clear acts
+    change = ctrl_changed_at - 1;
+    end_burst();
+
+    delivered = burst_position.size();
+    buffered = delivered - 256;
+    written = 0;
+    foreach (burst_position[i])
+      if (burst_position[i] >= buffered + 256)
+        written++;
+    if (buffered < 0 || buffered > 2 || written < 20 || written > 200) begin
+      fail($sformatf("keep_first cleared: %0d records delivered, %0d written to the full log", delivered, written));
+      return;
+    end
+    first_written = delivered - written;
+    expect_run(0, buffered, 0, "buffered records");
+    expect_run(buffered, 256 - written, buffered + written, "records that filled the log");
+    expect_run(first_written, written, burst_size - written, "records after keep_first was cleared");
+    if (burst_position[first_written] < buffered + 256 + 20)
+      fail("bench: keep_first cleared: too few records discarded before");
+    $display("keep_first cleared in cycle %0d, first overwrites stamped %0d %0d %0d", change, burst_stamp[first_written],
+             burst_stamp[first_written + 1], burst_stamp[first_written + 2]);
+    if (burst_stamp[first_written] < change - STAMP_SLACK || burst_stamp[first_written] > change)
+      fail($sformatf("keep_first cleared in cycle %0d, but the first record written to the full log is stamped %0d",
+                     change, burst_stamp[first_written]));
+    // the overwrite in the cycle between the two edges is counted before the clear
+    check_lost_counter(written - 1);
+  endtask
+
+  // keep_first set while the log is full: the log keeps what it holds. The same write
+  // clears the lost-record counter, so the counter holds the discarded records.
+  task automatic keep_first_set();
+    int buffered;
+    int last;
+    int delivered;
+    longint change;
+
+    // a write to another register leaves keep_first at 0
+    config_write(ADDR_TIMEOUT, 128'd1023);
+    wait_configs();
+
+    fail_ready_mode = 0;
+    start_burst(80);
+    wait_burst_records(300);
+    config_write(ADDR_CTRL, control_value(1'b1, 1'b1, 1'b0));
+    wait_configs();
+    change = ctrl_changed_at - 1;
+    end_burst();
+
+    delivered = burst_position.size();
+    buffered = delivered - 256;
+    if (buffered < 0 || buffered > 2) begin
+      fail($sformatf("keep_first set: %0d records delivered", delivered));
+      return;
+    end
+    last = burst_position[delivered - 1];
+    expect_run(0, buffered, 0, "buffered records");
+    expect_run(buffered, 256, last - 255, "newest records before keep_first was set");
+    if (last > burst_size - 20 || last - 255 < buffered + 20)
+      fail("bench: keep_first set: too few records overwritten or discarded");
+    $display("keep_first set in cycle %0d, last overwrites stamped %0d %0d %0d", change, burst_stamp[delivered - 3],
+             burst_stamp[delivered - 2], burst_stamp[delivered - 1]);
+    if (burst_stamp[delivered - 1] < change - 1 - STAMP_SLACK || burst_stamp[delivered - 1] > change - 1)
+      fail($sformatf("keep_first set in cycle %0d, but the last record written to the full log is stamped %0d",
+                     change, burst_stamp[delivered - 1]));
+    // the discard in the cycle between the two edges is counted before the clear
+    check_lost_counter(burst_size - 2 - last);
+  endtask
+
+  // The stream moves one record at a time, each drain takes the log from full to 255
+  // records, and the next record fills it again
+  task automatic keep_first_refill();
+    longint done[4];
+    int     filled;
+    int     delivered;
+
+    set_control(1'b1, 1'b1, 1'b1);
+
+    // a write to another register leaves keep_first at 1
+    config_write(ADDR_TIMEOUT, 128'd1024);
+    wait_configs();
+
+    fail_ready_mode = 0;
+    start_burst(100);
+    wait_burst_records(300);
+    moved_cycles.delete();
+    trace_stream = 1'b1;
+    for (int k = 0; k < 4; k++) begin
+      @(posedge core_clk);
+      fail_ready_mode = 1;
+      repeat (3) @(posedge core_clk);
+      fail_ready_mode = 0;
+      wait_cycles(2);
+      if (moved_cycles.size() != 3 * (k + 1) || word_index != 0)
+        fail("bench: keep_first refill: the stream did not move one record");
+      done[k] = moved_cycles[moved_cycles.size() - 1];
+      wait_cycles(20);
+    end
+    trace_stream = 1'b0;
+    end_burst();
+
+    delivered = burst_position.size();
+    filled = 0;
+    while (filled < delivered && burst_position[filled] == filled)
+      filled++;
+    if (filled < 256 || filled > 258 || delivered - filled != 4) begin
+      fail($sformatf("keep_first refill: %0d records delivered, the first %0d in a row", delivered, filled));
+      return;
+    end
+    for (int k = 0; k < 4; k++) begin
+      $display("keep_first refill: record %0d stamped %0d cycles after a record left", burst_position[filled + k],
+               burst_stamp[filled + k] - done[k]);
+      if (burst_stamp[filled + k] < done[k] || burst_stamp[filled + k] > done[k] + 16)
+        fail($sformatf("keep_first refill: a record left the stream in cycle %0d, the next record written is stamped %0d",
+                       done[k], burst_stamp[filled + k]));
+    end
+    lost_count = burst_size - delivered;
+    check_counters();
+  endtask
+
+  // BIST start and end with keep_first 1: the start discards the full log, the buffered
+  // records still go out, and after the end the first records fill the log again. The
+  // BIST waits for a read whose response is followed by UNEXPECTED headers, so it starts
+  // while records wait to be written.
+  task automatic keep_first_bist();
+    int manual;
+    int tag;
+    int held_records;
+    int buffered;
+    int waiting;
+    int dropped;
+
+    set_control(1'b1, 1'b1, 1'b1);
+    fail_ready_mode = 0;
+    start_burst(64);
+    wait_burst_records(262);
+    send_protocol_beats(3);
+    wait_queue_empty(200000);
+    wait_all_free(20000);
+    wait_cycles(40);
+
+    manual = add_plan(plan_of(RP_NONE, 0));
+    issue_read(0, manual, tag);
+    wait_queue_empty(2000);
+    wait_armed(tag);
+    bist_discards = 1'b1;
+    request_bist(1'b1);
+
+    // the response, then UNEXPECTED headers back to back
+    wait_cycles(20);
+    send_packet(tag, 4, 0, '0);
+    for (int i = 0; i < 2; i++)
+      send_unindexed((tag + 1) % TAGS, 1, 0);
+    expect_bist_start(5000);
+    bist_discards = 1'b0;
+
+    // the unit may drop headers that the model delivered just before the start
+    for (int i = burst_first; i < expected.size(); i++)
+      if (expected[i].detect >= bist_started_at - FIFO_SPREAD - 1) begin
+        expected[i].optional = 1'b1;
+        burst_uncertain++;
+      end
+    held_records = expected.size() - burst_first;
+    expect_bist_end(200000);
+    check_march_length();
+    request_bist(1'b0);
+
+    auto_reads = 64;
+    end_burst();
+    buffered = burst_position.size() - 256;
+    if (buffered < 0 || buffered > 2) begin
+      fail($sformatf("keep_first BIST: %0d records delivered", burst_position.size()));
+      return;
+    end
+    expect_run(0, buffered, 0, "records buffered at the BIST start");
+    waiting = 0;
+    while (buffered + waiting < burst_position.size() && burst_position[buffered + waiting] < held_records) begin
+      if (!expected[burst_first + burst_position[buffered + waiting]].kinds[K_UNEXPECTED])
+        fail("keep_first BIST: a record that is not one of the last headers waited through the BIST");
+      waiting++;
+    end
+    $display("keep_first BIST: records that waited through the BIST: %0d", waiting);
+    if (waiting > 5)
+      fail($sformatf("keep_first BIST: %0d records waited through the BIST, more than the write register and queue hold",
+                     waiting));
+    expect_run(buffered + waiting, 256 - waiting, held_records, "first records after the BIST");
+
+    // every record detected before the start is delivered or counted lost
+    dropped = 0;
+    for (int i = burst_first; i < burst_first + held_records; i++)
+      if (expected[i].optional && !expected[i].matched)
+        dropped++;
+    check_lost_counter_between(burst_size - burst_position.size() - dropped, burst_size - burst_position.size());
+  endtask
+
+  // A core reset in mid-burst returns keep_first to 0, so the full log overwrites again.
+  // A read waits at the port in the first cycle after the reset.
+  task automatic keep_first_core_reset();
+    int tag;
+    int buffered;
+
+    set_control(1'b1, 1'b1, 1'b1);
+    fail_ready_mode = 0;
+    start_burst(1 << 30);
+    wait_burst_records(300);
+    auto_reads = 0;
+    bus_held = 1'b1;
+    core_reset_cycles = 5;
+    core_reset_request = 1'b1;
+    @(posedge core_clk);
+    u_device.pending.delete();
+    wait_cycles(2);
+    start_burst(0);
+    issue_read(0, auto_plan, tag);
+    fail_ready_mode = 1;
+    while (core_reset_request)
+      @(posedge core_clk);
+    if (seq_valid !== 1'b1)
+      fail("bench: no read offered in the first cycle after the reset");
+    auto_reads = 69;
+    wait_cycles(SETTLE);
+    bus_held = 1'b0;
+    fail_ready_mode = 0;
+    end_burst();
+
+    buffered = burst_position.size() - 256;
+    if (buffered < 0 || buffered > 2) begin
+      fail($sformatf("keep_first core reset: %0d records delivered", burst_position.size()));
+      return;
+    end
+    expect_run(0, buffered, 0, "buffered records after the reset");
+    expect_run(buffered, 256, burst_size - 256, "newest records after the reset");
+    lost_count = burst_size - burst_position.size();
+    check_counters();
+  endtask
diff -ruN a/tb/cowfish_tcu_tb.sv b/tb/cowfish_tcu_tb.sv
--- a/tb/cowfish_tcu_tb.sv	2026-12-21 04:07:56.270085414 +0000
+++ b/tb/cowfish_tcu_tb.sv	2026-12-21 04:07:56.274998318 +0000
@@ -229,6 +229,7 @@
   int            cfg_win_max[8];
   config_write_t cfg_pending[$];
   longint        win_changed_at = -NEVER;
+  longint        ctrl_changed_at = -NEVER;
   int            win_old_min[8];
   int            win_old_max[8];
 
@@ -389,6 +390,7 @@
   string   group_text[64];
   bit      count_only = 1'b0;          // records are checked for form only
   longint  lost_watch_from = -1;       // first record of a run of records that fills the log
+  bit      lost_watch_sure = 1'b1;     // the stream is held, so the log is full at the 259th record
   longint  records_received = 0;
   longint  timestamp_base = 0;
   longint  last_timestamp = -1;
@@ -487,7 +489,7 @@
     // the log wraps at the 257th record at the soonest and at the 259th at the latest
     if (lost_watch_from >= 0 && expect_order - lost_watch_from == 257)
       flag_event(F_LOST, detect - 4, NEVER, 1'b0);
-    if (lost_watch_from >= 0 && expect_order - lost_watch_from == 259)
+    if (lost_watch_from >= 0 && lost_watch_sure && expect_order - lost_watch_from == 259)
       flag_event(F_LOST, detect - 4, detect + 64, 1'b1);
     record_event(detect, late, !optional && current_group == 0);
   endfunction
@@ -749,6 +751,7 @@
       note($sformatf("configuration %h takes effect: %h", write.address, write.value[31:0]));
       if (write.address == ADDR_CTRL) begin
         cfg_stop = write.value[0];
+        ctrl_changed_at = cycle;
         if (write.value[1]) begin
           for (int i = 0; i < 16; i++)
             lane_count[i] = 0;
@@ -1484,6 +1487,8 @@
   int      fail_ready_percent = 70;
   bit      fail_ready_prev = 1'b0;
   bit      fail_valid_prev = 1'b0;
+  bit      trace_stream = 1'b0;
+  longint  moved_cycles[$];            // cycles in which a fail stream word moved, while traced
   logic [63:0] fail_data_prev = '0;
   bit      seq_valid_prev = 1'b0;
   bit      checks_on = 1'b0;
@@ -1560,8 +1565,11 @@
         else if (fail_data !== fail_data_prev)
           fail($sformatf("fail_data changed while not ready: %h to %h", fail_data_prev, fail_data));
       end
-      if (moved)
+      if (moved) begin
+        if (trace_stream)
+          moved_cycles.push_back(cycle);
         take_word(fail_data_prev);
+      end
 
       bist_monitor();
       model_cap_reset();
@@ -2118,7 +2126,10 @@
     start_bench();
     case (test_name)
       "workload": run_workload();
-      "peak": run_peak();
+      "peak": begin
+        run_peak();
+        run_keep_first();
+      end
       "delayed": run_delayed();
       "core_reset": run_core_reset();
       "cap_reset": run_cap_reset();
@@ -2129,6 +2140,7 @@
       "framing": run_framing();
       "mixed": run_mixed();
       "stop_latency": run_stop_latency();
+      "keep_first": run_keep_first();
       default: fail($sformatf("unknown run %s", test_name));
     endcase
     finish_bench(20000);
@@ -2144,7 +2156,7 @@
         "trst": limit_us = 500;
         "timeouts": limit_us = 300;
         "framing": limit_us = 1200;
-        "mixed": limit_us = 400;
+        "mixed", "peak", "keep_first": limit_us = 400;
         default: limit_us = 150;
       endcase
     #(limit_us * 1000.0);
