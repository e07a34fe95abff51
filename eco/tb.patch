--- a/tb/cowfish_tcu_runs.svh
+++ b/tb/cowfish_tcu_runs.svh
@@ -1154,7 +1154,6 @@
     int           tag;
     int           tags[8];
     logic [127:0] beat;
-    real          saved_half;
 
     set_ctrl(1'b1, 1'b0, 1'b0);
     manual = add_plan(plan_of(RP_NONE, 0));
@@ -1300,7 +1299,27 @@
     wait_state(tag, TS_TIMED_OUT, 2000);
     wait_all_free(2000);
 
-    // slow the core clock below the capture clock: the FIFO overflows
+    overflow_fifo();
+    auto_plan = add_plan(plan_of(RP_GOOD, 100));
+    auto_window = 0;
+    send_reads(20);
+    wait_all_free(3000);
+    drain_log(50);
+    set_ctrl(1'b1, 1'b0, 1'b1);
+    wait_cycles(10);
+    expect_flag(stat_fifo_overflow, 1'b0, "stat_fifo_overflow after clear_fail");
+    expect_flag(stat_fail, 1'b0, "stat_fail after clear_fail");
+    expect_flag(seq_fail, 1'b0, "seq_fail after clear_fail");
+    overflow_from = NEVER;
+
+    saturate_counters();
+  endtask
+
+  // Slow the core clock below the capture clock: the FIFO overflows
+  task automatic overflow_fifo();
+    real saved_half;
+    int  records_before;
+    records_before = overflow_records;
     hold_bus();
     fifo_unknown = 1'b1;
     overflow_from = cycle;
@@ -1321,23 +1340,10 @@
     settings_ready = $realtime;
     fifo_unknown = 1'b0;
     wait_cycles(SETTLE);
-    if (overflow_records == 0)
+    if (overflow_records == records_before)
       fail("no FIFO_OVERFLOW record after the core clock ran slower than the capture clock");
     expect_flag(stat_fifo_overflow, 1'b1, "stat_fifo_overflow");
     bus_held = 1'b0;
-    auto_plan = add_plan(plan_of(RP_GOOD, 100));
-    auto_window = 0;
-    send_reads(20);
-    wait_all_free(3000);
-    drain_log(50);
-    set_ctrl(1'b1, 1'b0, 1'b1);
-    wait_cycles(10);
-    expect_flag(stat_fifo_overflow, 1'b0, "stat_fifo_overflow after clear_fail");
-    expect_flag(stat_fail, 1'b0, "stat_fail after clear_fail");
-    expect_flag(seq_fail, 1'b0, "seq_fail after clear_fail");
-    overflow_from = NEVER;
-
-    saturate_counters();
   endtask
 
   // Drive every lane counter and the lost-record counter to their stops, then clear them
@@ -1437,22 +1443,28 @@
   // ======================================================================
   // ISOLATED MISCOMPARES FOR THE STOP-ON-FAIL LATENCY
   // One failing beat between clears, so each rise of seq_fail belongs to one beat.
+  // With +status_no_stop every header also carries a status, so a STATUS record that
+  // stopped would raise seq_fail earlier than the failing beat does.
 
   task automatic run_stop_latency();
     int manual;
     int tag;
+    bit no_stop;
+    no_stop = $test$plusargs("status_no_stop");
     manual = add_plan(plan_of(RP_NONE, 0));
-    set_ctrl(1'b1, 1'b0, 1'b0);
+    config_write(ADDR_CTRL, {123'b0, no_stop, 4'b0001});
+    wait_configs();
     write_deskew(random_deskew());
     for (int i = 0; i < 60; i++) begin
       issue_read(0, manual, tag);
       wait_queue_empty(2000);
       wait_armed(tag);
       wait_cycles(20 + $urandom_range(9));
-      send_packet(tag, 4, 0, 4'(1 << $urandom_range(3)));
+      send_packet(tag, 4, no_stop ? 8'h21 : 8'h00, 4'(1 << $urandom_range(3)));
       wait_state(tag, TS_FREE, 2000);
       wait_cycles(20);
-      set_ctrl(1'b1, 1'b0, 1'b1);
+      config_write(ADDR_CTRL, {123'b0, no_stop, 4'b0101});
+      wait_configs();
     end
   endtask
 
@@ -1483,6 +1495,10 @@
     plan = plan_of(RP_GOOD, 4 * TAGS);
     plan.status = 8'h81;
     plan.corrupt = 4'hF;
+    start_burst_of(plan, reads);
+  endtask
+
+  task automatic start_burst_of(input plan_t plan, input int reads);
     auto_plan = add_plan(plan);
     auto_window = 0;
     auto_mask_style = 0;
@@ -2090,3 +2106,577 @@
     lost_count = burst_size - burst_position.size();
     check_counters();
   endtask
+
+  // ======================================================================
+  // STATUS RECORDS THAT DO NOT STOP
+  // CTRL.status_no_stop keeps STATUS records from setting seq_fail. Every other kind
+  // still stops, and stop_on_fail and status_no_stop are read in one cycle.
+
+  function automatic logic [127:0] ctrl_word(input bit stop, input bit no_stop, input bit keep, input bit clear_counters,
+                                             input bit clear_fail);
+    return {123'b0, no_stop, keep, clear_fail, clear_counters, stop};
+  endfunction
+
+  task automatic set_stop_mode(input bit stop, input bit no_stop, input bit clear_fail);
+    config_write(ADDR_CTRL, ctrl_word(stop, no_stop, 1'b0, 1'b0, clear_fail));
+    wait_configs();
+  endtask
+
+  int no_stop_manual;                  // plan of reads that the phase answers by hand
+
+  task automatic armed_read(input int window, output int tag);
+    issue_read(window, no_stop_manual, tag);
+    wait_queue_empty(2000);
+    wait_armed(tag);
+    wait_cycles(20);
+  endtask
+
+  task automatic settle_records();
+    wait_bus_idle(30);
+    wait_all_free(3000);
+    drain_log(40);
+  endtask
+
+  task automatic expect_no_stop(input string what);
+    expect_flag(seq_fail, 1'b0, $sformatf("seq_fail after %s", what));
+    expect_flag(stat_fail, 1'b1, $sformatf("stat_fail after %s", what));
+  endtask
+
+  // Samples at the falling edge, so rise is the rising edge that set seq_fail
+  task automatic expect_stop(input string what, output longint rise);
+    int waited = 0;
+    @(negedge core_clk);
+    while (seq_fail !== 1'b1 && waited < 400) begin
+      @(negedge core_clk);
+      waited++;
+    end
+    rise = cycle;
+    if (seq_fail !== 1'b1)
+      fail($sformatf("status_no_stop 1: %s did not set seq_fail", what));
+  endtask
+
+  // The write keeps status_no_stop at 1 and clears the flags once every record is in
+  task automatic clear_stop(input string what);
+    settle_records();
+    set_stop_mode(1'b1, 1'b1, 1'b1);
+    expect_flag(seq_fail, 1'b0, $sformatf("seq_fail after clear_fail, following %s", what));
+    expect_flag(stat_fail, 1'b0, $sformatf("stat_fail after clear_fail, following %s", what));
+  endtask
+
+  function automatic int last_expected(input int kind, input int tag);
+    for (int i = expected.size() - 1; i >= 0; i--)
+      if (expected[i].kinds[kind] && expected[i].tag == tag)
+        return i;
+    return -1;
+  endfunction
+
+  task automatic run_status_no_stop();
+    int           tag;
+    int           other;
+    int           status_before;
+    int           entry;
+    int           delivered;
+    longint       rise;
+    plan_t        plan;
+    seq_item_t    item;
+    logic [127:0] beat;
+    logic [7:0]   statuses[5];
+
+    // SET-UP
+    no_stop_manual = add_plan(plan_of(RP_NONE, 0));
+    set_all_windows(0, 300);
+    set_window(1, 60, 160);
+    config_write(ADDR_TIMEOUT, 128'd0);
+    config_write(ADDR_CTRL, ctrl_word(1'b1, 1'b1, 1'b0, 1'b1, 1'b1));
+    wait_configs();
+    if (timeout_in_use() != 308)
+      fail("bench: clamp arithmetic");
+    fail_ready_mode = 2;
+
+    // STATUS RECORDS
+    statuses = '{8'h01, 8'h21, 8'h5A, 8'h80, 8'hFF};
+    status_before = kind_seen[K_STATUS];
+    foreach (statuses[i]) begin
+      armed_read(0, tag);
+      send_packet(tag, 4, statuses[i], '0);
+      wait_bus_idle(10);
+    end
+    // a read in two packets gives one STATUS record for each header
+    armed_read(0, tag);
+    send_packet(tag, 2, 8'h11, '0);
+    wait_bus_idle(10);
+    send_packet(tag, 2, 8'h12, '0);
+    settle_records();
+    if (kind_seen[K_STATUS] - status_before != 7)
+      fail($sformatf("status_no_stop 1: %0d STATUS records drained, expected 7", kind_seen[K_STATUS] - status_before));
+    expect_no_stop("STATUS records with status_no_stop 1");
+
+    // EVERY OTHER KIND STOPS
+    set_stop_mode(1'b1, 1'b1, 1'b1);
+    armed_read(0, tag);
+    send_packet(tag, 4, 0, 4'b0100);
+    expect_stop("a MISCOMPARE record", rise);
+    entry = last_expected(K_MISCOMPARE, tag);
+    if (entry < 0)
+      fail("status_no_stop 1: seq_fail was set before the failing beat was delivered");
+    else begin
+      $display("status_no_stop 1: seq_fail set %0d cycles after the model delivered the failing beat",
+               rise - (expected[entry].detect - 5));
+      if (rise - (expected[entry].detect - 5) > 9 + FIFO_SPREAD)
+        fail($sformatf("status_no_stop 1: seq_fail set %0d cycles after the failing beat, bound 9 after the FIFO output",
+                       rise - (expected[entry].detect - 5)));
+    end
+    clear_stop("a MISCOMPARE record");
+
+    armed_read(1, tag);
+    send_packet(tag, 4, 0, '0);
+    expect_stop("an EARLY record", rise);
+    clear_stop("an EARLY record");
+
+    armed_read(1, tag);
+    send_at_age(tag, 200, 4, 0, '0);
+    expect_stop("a LATE record", rise);
+    clear_stop("a LATE record");
+
+    send_unindexed((seq_next_tag + 7) % TAGS, 1, 0);
+    expect_stop("an UNEXPECTED record", rise);
+    clear_stop("an UNEXPECTED record");
+
+    armed_read(0, tag);
+    send_packet(tag, 3, 0, '0);
+    send_unindexed(tag, 2, 0);
+    send_packet(tag, 1, 0, '0);
+    expect_stop("an OVERRUN record", rise);
+    clear_stop("an OVERRUN record");
+
+    beat = random_expected();
+    beat[7:0] = 8'h33;
+    u_device.push(beat, 3, -1);
+    expect_stop("a FRAMING record", rise);
+    clear_stop("a FRAMING record");
+
+    item.data = random_beat();
+    item.mask = random_beat();
+    item.plan = -1;
+    item.side = 24'h7005A5;
+    seq_queue.push_back(item);
+    wait_queue_empty(2000);
+    expect_stop("a PROTOCOL record", rise);
+    clear_stop("a PROTOCOL record");
+
+    issue_read(0, no_stop_manual, tag);
+    wait_queue_empty(2000);
+    wait_state(tag, TS_TIMED_OUT, 1000);
+    expect_stop("a TIMEOUT record", rise);
+    wait_state(tag, TS_FREE, 1000);
+    clear_stop("a TIMEOUT record");
+
+    overflow_fifo();
+    expect_stop("a FIFO_OVERFLOW record", rise);
+    clear_stop("a FIFO_OVERFLOW record");
+    overflow_from = NEVER;
+
+    // a STATUS header right behind a miscompared beat: the MISCOMPARE stops, both are logged
+    issue_read(0, no_stop_manual, tag);
+    issue_read(0, no_stop_manual, other);
+    wait_queue_empty(2000);
+    wait_armed(other);
+    wait_cycles(20);
+    send_packet(tag, 4, 0, 4'b1000);
+    send_packet(other, 4, 8'h33, '0);
+    expect_stop("a MISCOMPARE record next to a STATUS record", rise);
+    clear_stop("a MISCOMPARE record next to a STATUS record");
+
+    // STATUS RECORD AND ANOTHER RECORD IN ONE CYCLE
+    // A short timeout keeps the sweep against another tag's timeout quick
+    set_all_windows(0, 80);
+    wait_configs();
+    if (timeout_in_use() != 88)
+      fail("bench: clamp arithmetic");
+    status_meets_timeout();
+    status_meets_protocol();
+    set_all_windows(0, 300);
+    set_window(1, 60, 160);
+    wait_configs();
+
+    // CLEAR_FAIL AND OTHER REGISTERS KEEP THE BIT
+    config_write(ADDR_TIMEOUT, 128'd0);
+    wait_configs();
+    armed_read(0, tag);
+    send_packet(tag, 4, 8'h07, '0);
+    settle_records();
+    expect_no_stop("a STATUS record following clear_fail and a TIMEOUT write");
+
+    // ONE WRITE CHANGES BOTH BITS
+    status_sweep(1'b1);
+    status_sweep(1'b0);
+
+    // BIST START AND END
+    set_stop_mode(1'b1, 1'b1, 1'b1);
+    request_bist(1'b1);
+    expect_bist_start(2000);
+    expect_bist_end(200000);
+    check_march_length();
+    request_bist(1'b0);
+    armed_read(0, tag);
+    send_packet(tag, 4, 8'h44, '0);
+    settle_records();
+    expect_no_stop("a STATUS record after a BIST");
+    armed_read(0, tag);
+    send_packet(tag, 4, 0, 4'b0001);
+    expect_stop("a MISCOMPARE record after a BIST", rise);
+    clear_stop("a MISCOMPARE record after a BIST");
+
+    // FULL LOG WITH KEEP_FIRST
+    // The stream is held, so the output buffer and the log keep the first records and
+    // every later STATUS record is discarded and counted.
+    config_write(ADDR_CTRL, ctrl_word(1'b1, 1'b1, 1'b1, 1'b1, 1'b1));
+    wait_configs();
+    fail_ready_mode = 0;
+    plan = plan_of(RP_GOOD, 4 * TAGS);
+    plan.status = 8'h81;
+    start_burst_of(plan, 300);
+    wait_queue_empty(200000);
+    wait_all_free(20000);
+    wait_cycles(40);
+    expect_flag(stat_log_lost, 1'b1, "stat_log_lost with the log full of STATUS records");
+    expect_flag(seq_fail, 1'b0, "seq_fail with the log full of STATUS records");
+    end_burst();
+    delivered = burst_position.size();
+    if (burst_size != 300)
+      fail($sformatf("bench: status_no_stop 1: %0d records in a burst of 300 reads", burst_size));
+    for (int i = burst_first; i < expected.size(); i++)
+      if (expected[i].kinds != 16'(kind_bit(K_STATUS)))
+        fail("bench: status_no_stop 1: a burst record is not a STATUS record");
+    if (delivered < 256 || delivered > 258)
+      fail($sformatf("status_no_stop 1: %0d STATUS records delivered from a full log, expected 256 to 258", delivered));
+    expect_run(0, delivered, 0, "STATUS records kept by the full log");
+    lost_count = burst_size - delivered;
+    check_counters();
+    expect_no_stop("a full log of STATUS records");
+    set_stop_mode(1'b1, 1'b1, 1'b1);
+
+    // CORE RESET
+    // STATUS traffic with the bit at 1, a core reset in mid-traffic, and a CTRL write of
+    // stop_on_fail alone offered in the first cycle after it
+    plan = plan_of(RP_GOOD, 120);
+    plan.status = 8'h42;
+    auto_plan = add_plan(plan);
+    auto_window = 0;
+    auto_mask_style = 1;
+    fail_ready_mode = 2;
+    auto_reads = 1 << 30;
+    wait_cycles(400);
+    expect_no_stop("STATUS traffic");
+    auto_reads = 0;
+    bus_held = 1'b1;
+    core_reset_cycles = 5;
+    core_reset_request = 1'b1;
+    @(posedge core_clk);
+    u_device.pending.delete();
+    wait_cycles(2);
+    config_write(ADDR_CTRL, ctrl_word(1'b1, 1'b0, 1'b0, 1'b0, 1'b0));
+    fail_ready_mode = 1;
+    while (core_reset_request)
+      @(posedge core_clk);
+    if (seq_valid !== 1'b1)
+      fail("bench: no CTRL write offered in the first cycle after the reset");
+    wait_configs();
+    wait_cycles(SETTLE);
+    bus_held = 1'b0;
+    armed_read(0, tag);
+    send_packet(tag, 4, 8'h42, '0);
+    expect_stop("a STATUS record with stop_on_fail 1 and status_no_stop 0 after the core reset", rise);
+    settle_records();
+  endtask
+
+  // The unit's own detection cycle is hidden, so the model's delivery of the header is
+  // swept from 16 cycles before the CTRL load edge to 6 after. The FIFO output follows the
+  // model by at most FIFO_SPREAD cycles and sets seq_fail at most 9 later, so both the
+  // detection and the cycle that reads the bits meet every cycle from three before the
+  // load edge to two after.
+  localparam int SWEEP_FIRST = -16;
+  localparam int SWEEP_LAST = 6;
+
+  // set_both: from stop_on_fail 0 and status_no_stop 0 to both 1, else back
+  task automatic status_sweep(input bit set_both);
+    bit          reached[SWEEP_LAST - SWEEP_FIRST + 1];
+    int          tag;
+    int          lead;
+    int          offset;
+    int          entry;
+    int          waited;
+    longint      header_before;
+    realtime     arrival;
+    logic [31:0] word;
+    string       change;
+
+    change = "cleared";
+    if (set_both)
+      change = "set";
+    foreach (reached[i])
+      reached[i] = 1'b0;
+    lead = 2;                          // edges from queuing the write to its load edge
+    for (int target = SWEEP_FIRST; target <= SWEEP_LAST; target++)
+      for (int attempt = 0; attempt < 3 && !reached[target - SWEEP_FIRST]; attempt++) begin
+        set_stop_mode(!set_both, !set_both, 1'b1);
+        armed_read(0, tag);
+        header_before = last_header_at;
+        word = header_beat(tag, 4, 8'h60 + target - SWEEP_FIRST);
+        send_packet(tag, 4, 8'h60 + target - SWEEP_FIRST, '0);
+
+        // the header's arrival at the model's FIFO output is known once the device sends it
+        arrival = -1.0;
+        waited = 0;
+        while (arrival < 0.0 && waited < 100) begin
+          @(posedge core_clk);
+          waited++;
+          foreach (fifo_model[i])
+            if (fifo_model[i].kind == 1 && fifo_model[i].beat[31:0] == word)
+              arrival = fifo_model[i].arrival;
+        end
+        if (arrival < 0.0)
+          fail("bench: STATUS header of the sweep not sent");
+        while ($ceil((arrival - $realtime) / core_period) > target + lead)
+          @(posedge core_clk);
+        config_write(ADDR_CTRL, ctrl_word(set_both, set_both, 1'b0, 1'b0, 1'b0));
+        wait_configs();
+        waited = 0;
+        while (last_header_at == header_before && waited < 200) begin
+          @(posedge core_clk);
+          waited++;
+        end
+        offset = int'(last_header_at - (ctrl_transfer_at + 1));
+        note($sformatf("STATUS header delivered %0d cycles from the CTRL load edge, target %0d, lead %0d", offset,
+                       target, lead));
+        lead += target - offset;
+        if (offset >= SWEEP_FIRST && offset <= SWEEP_LAST)
+          reached[offset - SWEEP_FIRST] = 1'b1;
+
+        wait_state(tag, TS_FREE, 2000);
+        drain_log(30);
+        expect_flag(seq_fail, 1'b0, $sformatf("seq_fail, CTRL %s with a STATUS header %0d cycles from the load edge,",
+                                             change, offset));
+        expect_flag(stat_fail, 1'b1, $sformatf("stat_fail, STATUS header %0d cycles from the load edge,", offset));
+        entry = last_expected(K_STATUS, tag);
+        if (entry < 0 || !expected[entry].matched)
+          fail($sformatf("STATUS record %0d cycles from the CTRL load edge not drained", offset));
+      end
+    foreach (reached[i])
+      if (!reached[i])
+        fail($sformatf("bench: the sweep of CTRL %s did not reach offset %0d", change, SWEEP_FIRST + i));
+  endtask
+
+  // The unit's detection cycles are hidden. A header record reaches the log four cycles
+  // after the unit loads the header into the FIFO output register, so the STATUS record's
+  // timestamp gives that cycle without the spread of the FIFO. The timeout and the refused
+  // beat are timed by the core clock alone, so the model has their cycles. Each sweep
+  // places the other record from a few cycles before the header to a few after and must
+  // reach every offset of its range.
+  localparam int HEADER_TO_LOG = 4;
+  localparam int MEET_TIMEOUT_FIRST = -3;
+  localparam int MEET_TIMEOUT_LAST = 5;
+  localparam int MEET_PROTOCOL_FIRST = -2;
+  localparam int MEET_PROTOCOL_LAST = 6;
+  localparam int MEET_ATTEMPTS = 6;
+  localparam int MEET_READ_GAP = 40;     // stamp of the answered read after the lost one
+
+  // The FIFO output follows the model's delivery by one cycle or none, so the model offset
+  // aimed at alternates between the one above the wanted offset and the wanted offset
+  function automatic int meet_aim(input int wanted, input int attempt);
+    case (attempt % 3)
+      0: return wanted + 1;
+      1: return wanted;
+      default: return (attempt < 3) ? wanted + 2 : wanted - 1;
+    endcase
+  endfunction
+
+  // Cycles from this rising edge to the model's delivery of a header that the next falling
+  // core edge hands to the device. The device sends it at its next falling edge, and its
+  // deskewed word is complete 36 ns later.
+  function automatic int delivery_in(input realtime fall, input realtime period);
+    realtime handed;
+    realtime sent;
+    handed = $realtime + core_half;
+    sent = fall + period * $ceil((handed - fall) / period);
+    return int'($ceil((sent + 36.0 + FIFO_NS - $realtime) / core_period));
+  endfunction
+
+  // Cycle in which the unit wrote the record matched to an expected entry
+  function automatic longint written_at(input int entry);
+    for (int i = match_index.size() - 1; i >= 0; i--)
+      if (match_index[i] == entry)
+        return match_cycle[i];
+    return NEVER;
+  endfunction
+
+  // Checks that a record of the model was drained as predicted
+  task automatic expect_drained(input int entry, input int kind, input string what);
+    if (entry < 0)
+      fail($sformatf("bench: no %s record predicted %s", kind_name(kind), what));
+    else if (expected[entry].kinds != 16'(kind_bit(kind)) || expected[entry].optional)
+      fail($sformatf("bench: the %s record %s is not certain", kind_name(kind), what));
+    else if (!expected[entry].matched)
+      fail($sformatf("status_no_stop 1: %s record of tag %0d %s not drained with its predicted content",
+                     kind_name(kind), expected[entry].tag, what));
+  endtask
+
+  // offset: the model's timeout of a lost read minus the unit's FIFO output of the STATUS header
+  task automatic status_meets_timeout();
+    bit     reached[MEET_TIMEOUT_LAST - MEET_TIMEOUT_FIRST + 1];
+    int     lost;
+    int     tag;
+    int     lead;
+    int     offset;
+    int     aim;
+    int     model_offset;
+    int     status;
+    int     waited;
+    int     status_entry;
+    int     timeout_entry;
+    longint  due;
+    longint  header_before;
+    realtime fall;
+    realtime period;
+    string   what;
+
+    set_stop_mode(1'b1, 1'b1, 1'b1);
+    measure_capture(fall, period);
+    foreach (reached[i])
+      reached[i] = 1'b0;
+    lead = 0;
+    for (int target = MEET_TIMEOUT_FIRST; target <= MEET_TIMEOUT_LAST; target++)
+      for (int attempt = 0; attempt < MEET_ATTEMPTS && !reached[target - MEET_TIMEOUT_FIRST]; attempt++) begin
+        issue_read(0, no_stop_manual, lost);
+        wait_queue_empty(2000);
+        while (cycle < tag_stamp[lost] + MEET_READ_GAP)
+          @(posedge core_clk);
+        issue_read(0, no_stop_manual, tag);
+        wait_queue_empty(2000);
+        wait_armed(tag);
+        if (tag_state[lost] != TS_ARMED)
+          fail("bench: the lost read is not armed");
+
+        // the lost read times out in the model at its stamp plus the timeout in use
+        due = tag_stamp[lost] + timeout_in_use();
+        header_before = last_header_at;
+        status = 8'h90 + target - MEET_TIMEOUT_FIRST;
+        aim = meet_aim(target, attempt);
+        while (cycle + delivery_in(fall, period) + lead < due - aim)
+          @(posedge core_clk);
+        send_packet(tag, 4, status, '0);
+
+        waited = 0;
+        while ((last_header_at == header_before || tag_state[lost] != TS_TIMED_OUT) && waited < 400) begin
+          @(posedge core_clk);
+          waited++;
+        end
+        settle_records();
+        status_entry = last_expected(K_STATUS, tag);
+        timeout_entry = last_expected(K_TIMEOUT, lost);
+        if (status_entry < 0 || timeout_entry < 0 || !expected[status_entry].matched) begin
+          fail("status_no_stop 1: STATUS record or TIMEOUT of the sweep missing");
+          clear_stop("a TIMEOUT sweep step");
+          continue;
+        end
+        model_offset = int'(expected[timeout_entry].detect - last_header_at);
+        offset = int'(expected[timeout_entry].detect - (written_at(status_entry) - HEADER_TO_LOG));
+        note($sformatf("tag %0d times out %0d cycles after the STATUS header of tag %0d, %0d by the model, aim %0d",
+                       lost, offset, tag, model_offset, aim));
+        lead += aim - model_offset;
+        if (offset >= MEET_TIMEOUT_FIRST && offset <= MEET_TIMEOUT_LAST)
+          reached[offset - MEET_TIMEOUT_FIRST] = 1'b1;
+
+        what = $sformatf("%0d cycles after the FIFO output of a STATUS header", offset);
+        if (seq_fail !== 1'b1)
+          fail($sformatf("status_no_stop 1: a TIMEOUT record detected %s did not set seq_fail", what));
+        expect_drained(status_entry, K_STATUS, $sformatf("%0d cycles before a TIMEOUT", offset));
+        expect_drained(timeout_entry, K_TIMEOUT, what);
+        clear_stop({"a TIMEOUT record ", what});
+      end
+    foreach (reached[i])
+      if (!reached[i])
+        fail($sformatf("bench: the sweep of a TIMEOUT against a STATUS header did not reach offset %0d",
+                       MEET_TIMEOUT_FIRST + i));
+  endtask
+
+  // offset: the model's detection of a refused beat minus the unit's FIFO output of the STATUS header
+  task automatic status_meets_protocol();
+    bit          reached[MEET_PROTOCOL_LAST - MEET_PROTOCOL_FIRST + 1];
+    int          tag;
+    int          lead;
+    int          offset;
+    int          aim;
+    int          model_offset;
+    int          status;
+    int          waited;
+    int          status_entry;
+    int          protocol_entry;
+    realtime     arrival;
+    logic [31:0] word;
+    seq_item_t   item;
+    string       what;
+
+    set_stop_mode(1'b1, 1'b1, 1'b1);
+    foreach (reached[i])
+      reached[i] = 1'b0;
+    lead = 2;                          // edges from queuing the beat to the model's detection
+    for (int target = MEET_PROTOCOL_FIRST; target <= MEET_PROTOCOL_LAST; target++)
+      for (int attempt = 0; attempt < MEET_ATTEMPTS && !reached[target - MEET_PROTOCOL_FIRST]; attempt++) begin
+        armed_read(0, tag);
+        status = 8'hB0 + target - MEET_PROTOCOL_FIRST;
+        word = header_beat(tag, 4, status);
+        send_packet(tag, 4, status, '0);
+
+        // the header's arrival at the model's FIFO output is known once the device sends it
+        arrival = -1.0;
+        waited = 0;
+        while (arrival < 0.0 && waited < 100) begin
+          @(posedge core_clk);
+          waited++;
+          foreach (fifo_model[i])
+            if (fifo_model[i].kind == 1 && fifo_model[i].beat[31:0] == word)
+              arrival = fifo_model[i].arrival;
+        end
+        if (arrival < 0.0) begin
+          fail("bench: STATUS header of the sweep not sent");
+          continue;
+        end
+        aim = meet_aim(target, attempt);
+        while ($ceil((arrival - $realtime) / core_period) > lead - aim)
+          @(posedge core_clk);
+        item.data = random_beat();
+        item.mask = random_beat();
+        item.plan = -1;
+        item.side = {4'hE, 14'h0, 6'(tag)};
+        seq_queue.push_back(item);
+        wait_queue_empty(2000);
+
+        settle_records();
+        status_entry = last_expected(K_STATUS, tag);
+        protocol_entry = last_expected(K_PROTOCOL, tag);
+        if (status_entry < 0 || protocol_entry < 0 || !expected[status_entry].matched) begin
+          fail("status_no_stop 1: STATUS record or refused beat of the sweep missing");
+          clear_stop("a PROTOCOL sweep step");
+          continue;
+        end
+        model_offset = int'(expected[protocol_entry].detect - last_header_at);
+        offset = int'(expected[protocol_entry].detect - (written_at(status_entry) - HEADER_TO_LOG));
+        note($sformatf("refused beat detected %0d cycles after the STATUS header of tag %0d, %0d by the model, aim %0d",
+                       offset, tag, model_offset, aim));
+        lead += model_offset - aim;
+        if (offset >= MEET_PROTOCOL_FIRST && offset <= MEET_PROTOCOL_LAST)
+          reached[offset - MEET_PROTOCOL_FIRST] = 1'b1;
+
+        what = $sformatf("%0d cycles after the FIFO output of a STATUS header", offset);
+        if (seq_fail !== 1'b1)
+          fail($sformatf("status_no_stop 1: a PROTOCOL record detected %s did not set seq_fail", what));
+        expect_drained(status_entry, K_STATUS, $sformatf("%0d cycles before a PROTOCOL", offset));
+        expect_drained(protocol_entry, K_PROTOCOL, what);
+        clear_stop({"a PROTOCOL record ", what});
+      end
+    foreach (reached[i])
+      if (!reached[i])
+        fail($sformatf("bench: the sweep of a PROTOCOL against a STATUS header did not reach offset %0d",
+                       MEET_PROTOCOL_FIRST + i));
+  endtask
--- a/tb/cowfish_tcu_tb.sv
+++ b/tb/cowfish_tcu_tb.sv
@@ -159,6 +159,7 @@
   // ERROR REPORTING
   int    errors = 0;
   string test_name = "workload";
+  string then_name = "";
   int    seed = 1;
   bit    verbose = 1'b0;
 
@@ -234,12 +235,14 @@
   } config_write_t;
 
   bit            cfg_stop;
+  bit            cfg_no_stop;            // CTRL.status_no_stop
   int            cfg_timeout;
   int            cfg_win_min[8];
   int            cfg_win_max[8];
   config_write_t cfg_pending[$];
   longint        win_changed_at = -NEVER;
   longint        ctrl_changed_at = -NEVER;
+  longint        ctrl_transfer_at = -NEVER;
   int            win_old_min[8];
   int            win_old_max[8];
 
@@ -276,6 +279,7 @@
 
   function automatic void config_reset();
     cfg_stop = 1'b0;
+    cfg_no_stop = 1'b0;
     cfg_timeout = 1023;
     for (int w = 0; w < 8; w++) begin
       cfg_win_min[w] = 0;
@@ -343,6 +347,7 @@
   bit          bist_running = 1'b0;
   bit          fifo_unknown = 1'b0;   // the test holds the FIFO timing as unknown
   longint      delivered_beats = 0;   // headers and data beats the model delivered
+  longint      last_header_at = -NEVER;
   longint      first_delivery_cycle = -1;
   longint      last_delivery_cycle = 0;
   realtime     last_delivery_time = 0.0;
@@ -452,21 +457,82 @@
       flag_must_from[which] = late;
   endfunction
 
-  // A record becomes an event for stat_fail and, with stop-on-fail, for seq_fail.
+  // A record becomes an event for stat_fail and, with stop-on-fail, for seq_fail. Its
+  // kinds are those the model allows for it, and none stands for a kind that always stops.
   function automatic void record_event(input longint detect, input longint late, input bit certain);
-    stop_event(detect, late, certain);
+    kinds_event('0, detect, late, certain);
+  endfunction
+
+  function automatic void kinds_event(input logic [15:0] kinds, input longint detect, input longint late,
+                                      input bit certain);
+    stop_event(kinds, detect, late, certain);
     flag_event(F_STAT_FAIL, detect - 4, late, certain);
   endfunction
 
-  function automatic void stop_event(input longint detect, input longint late, input bit certain);
-    bit near_change = 1'b0;
+  // Whether a record stops under one CTRL value: 0 never, 1 by its kind, 2 always
+  localparam int STOP_NEVER = 0;
+  localparam int STOP_MAYBE = 1;
+  localparam int STOP_ALWAYS = 2;
+
+  function automatic int stop_outcome(input logic [15:0] kinds, input bit stop, input bit no_stop);
+    if (!stop)
+      return STOP_NEVER;
+    if (!no_stop || !kinds[K_STATUS])
+      return STOP_ALWAYS;
+    if (kinds == 16'(kind_bit(K_STATUS)))
+      return STOP_NEVER;
+    return STOP_MAYBE;
+  endfunction
+
+  // Records detected lately, so that a CTRL write transferred after the model's detection
+  // can still decide them. The unit reads both bits up to about 9 + FIFO_SPREAD cycles
+  // after the model delivers the beat.
+  localparam int STOP_LOOKBACK = 16;
+
+  typedef struct {
+    logic [15:0] kinds;
+    longint      detect;
+    longint      late;
+  } stop_record_t;
+
+  stop_record_t stop_recent[$];
+
+  // Both CTRL bits are read in one cycle, so only whole values are candidates: the one in
+  // force and every pending one. The unit loads CTRL an edge before the model does.
+  function automatic void stop_event(input logic [15:0] kinds, input longint detect, input longint late,
+                                     input bit certain);
+    int           lowest;
+    int           highest;
+    int           outcome;
+    bit           near_change = 1'b0;
+    stop_record_t entry;
+
+    lowest = stop_outcome(kinds, cfg_stop, cfg_no_stop);
+    highest = lowest;
     foreach (cfg_pending[i])
-      if (cfg_pending[i].address == ADDR_CTRL)
+      if (cfg_pending[i].address == ADDR_CTRL) begin
+        outcome = stop_outcome(kinds, cfg_pending[i].value[0], cfg_pending[i].value[4]);
         near_change = 1'b1;
-    if (cfg_stop)
-      flag_event(F_SEQ_FAIL, detect - 4, late, certain && !near_change);
-    else if (near_change)
-      flag_event(F_SEQ_FAIL, detect - 4, late, 1'b0);
+        lowest = (outcome < lowest) ? outcome : lowest;
+        highest = (outcome > highest) ? outcome : highest;
+      end
+    if (highest != STOP_NEVER)
+      flag_event(F_SEQ_FAIL, detect - 4, late, certain && !near_change && lowest == STOP_ALWAYS);
+
+    while (stop_recent.size() != 0 && stop_recent[0].detect < cycle - STOP_LOOKBACK)
+      void'(stop_recent.pop_front());
+    entry.kinds = kinds;
+    entry.detect = detect;
+    entry.late = late;
+    stop_recent.push_back(entry);
+  endfunction
+
+  // A CTRL write transferred now may still decide the records detected just before
+  function automatic void stop_lookback(input logic [127:0] value);
+    foreach (stop_recent[i])
+      if (stop_recent[i].detect >= cycle - STOP_LOOKBACK &&
+          stop_outcome(stop_recent[i].kinds, value[0], value[4]) != STOP_NEVER)
+        flag_event(F_SEQ_FAIL, stop_recent[i].detect - 4, stop_recent[i].late, 1'b0);
   endfunction
 
   function automatic void add_expect(input int kind_mask, input int tag, input int beat, input logic [15:0] lanes,
@@ -501,7 +567,7 @@
       flag_event(F_LOST, detect - 4, NEVER, 1'b0);
     if (lost_watch_from >= 0 && lost_watch_sure && expect_order - lost_watch_from == 259)
       flag_event(F_LOST, detect - 4, detect + 64, 1'b1);
-    record_event(detect, late, !optional && current_group == 0);
+    kinds_event(16'(kind_mask), detect, late, !optional && current_group == 0);
   endfunction
 
   function automatic int kind_bit(input int kind);
@@ -745,6 +811,10 @@
         write.address = item.side[7:0];
         write.value = item.data;
         cfg_pending.push_back(write);
+        if (write.address == ADDR_CTRL) begin
+          ctrl_transfer_at = cycle;
+          stop_lookback(item.data);
+        end
         if (write.address == ADDR_DESKEW) begin
           u_device.set_skew(item.data);
           deskew_value = item.data;
@@ -778,6 +848,7 @@
       note($sformatf("configuration %h takes effect: %h", write.address, write.value[31:0]));
       if (write.address == ADDR_CTRL) begin
         cfg_stop = write.value[0];
+        cfg_no_stop = write.value[4];
         ctrl_changed_at = cycle;
         if (write.value[1]) begin
           for (int i = 0; i < 16; i++)
@@ -849,6 +920,7 @@
     status = int'(beat[31:24]);
     packet_group = 0;
     packet_alt = 0;
+    last_header_at = cycle;
     if (tag < TAGS)
       tag_last_beat[tag] = cycle;
     if (tag < TAGS)
@@ -2144,7 +2216,9 @@
       void'($urandom(seed));
     verbose = $test$plusargs("verbose");
     keep_delivered = $test$plusargs("keep_delivered");
-    $display("run %s, seed %0d, core period %0.3f ns", test_name, seed, core_period);
+    void'($value$plusargs("then=%s", then_name));
+    $display("run %s%s, seed %0d, core period %0.3f ns", test_name, then_name != "" ? {" then ", then_name} : "", seed,
+             core_period);
     start_bench();
     case (test_name)
       "workload": run_workload();
@@ -2163,8 +2237,15 @@
       "mixed": run_mixed();
       "stop_latency": run_stop_latency();
       "keep_first": run_keep_first();
+      "status_no_stop": run_status_no_stop();
       default: fail($sformatf("unknown run %s", test_name));
     endcase
+    // the bench may have no more than twelve runs, so a phase can follow another in one
+    if (then_name != "")
+      case (then_name)
+        "status_no_stop": run_status_no_stop();
+        default: fail($sformatf("unknown run %s", then_name));
+      endcase
     finish_bench(20000);
   end
 
@@ -2172,15 +2253,18 @@
   initial begin
     longint limit_us;
     #1;
-    if (!$value$plusargs("watchdog_us=%d", limit_us))
+    if (!$value$plusargs("watchdog_us=%d", limit_us)) begin
       case (test_name)
         "workload", "bist": limit_us = 200;
         "trst": limit_us = 500;
         "timeouts": limit_us = 300;
         "framing": limit_us = 1200;
-        "mixed", "peak", "keep_first": limit_us = 400;
+        "mixed", "peak", "keep_first", "status_no_stop": limit_us = 400;
         default: limit_us = 150;
       endcase
+      if (then_name != "")
+        limit_us += 400;
+    end
     #(limit_us * 1000.0);
     fail("watchdog expired");
     $display("BENCH FAIL watchdog");
