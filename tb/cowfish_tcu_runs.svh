  // ======================================================================
  // SHARED STEPS

  function automatic packet_t packet_of(input int tag, input int count, input int status, input logic [3:0] corrupt);
    packet_t packet;
    packet.tag = tag;
    packet.generation = tag_generation[tag];
    packet.due = cycle;
    packet.count = count;
    packet.status = status;
    packet.corrupt = corrupt;
    packet.advance = 1'b1;
    packet.extra = 1'b0;
    packet.all_lanes = 1'b0;
    packet.bad_code = 1'b0;
    return packet;
  endfunction

  // A packet sent by the test joins the bus at the next falling core edge, after the
  // beats already waiting there
  task automatic send_packet(input int tag, input int count, input int status, input logic [3:0] corrupt);
    manual_packets.push_back(packet_of(tag, count, status, corrupt));
  endtask

  task automatic send_unindexed(input int tag, input int count, input int status);
    packet_t packet;
    packet = packet_of(tag, count, status, '0);
    packet.advance = 1'b0;
    manual_packets.push_back(packet);
  endtask

  task automatic wait_bus_idle(input int extra);
    while (u_device.pending_beats() != 0 || manual_packets.size() != 0)
      @(posedge core_clk);
    wait_cycles(extra);
  endtask

  task automatic hold_bus();
    bus_held = 1'b1;
    wait_bus_idle(4);
  endtask

  // Queue one read in the rotation and return its tag
  task automatic issue_read(input int window, input int plan, output int tag);
    read_request_t request;
    tag = seq_next_tag;
    request.tag = tag;
    request.window = window;
    request.plan = plan;
    request.mask_style = 1;
    read_requests.push_back(request);
    seq_next_tag = (seq_next_tag + 1) % TAGS;
  endtask

  task automatic wait_state(input int tag, input int state, input int limit);
    int waited = 0;
    while (tag_state[tag] != state) begin
      @(posedge core_clk);
      waited++;
      if (waited == limit) begin
        fail($sformatf("tag %0d did not reach state %0d", tag, state));
        break;
      end
    end
  endtask

  task automatic wait_armed(input int tag);
    wait_state(tag, TS_ARMED, 20000);
  endtask

  // Push a packet so that its header reaches the check at about the given age
  task automatic send_at_age(input int tag, input int age, input int count, input int status,
                             input logic [3:0] corrupt);
    while (projected_age(tag) < age)
      @(posedge core_clk);
    send_packet(tag, count, status, corrupt);
  endtask

  task automatic wait_age(input int tag, input int age);
    while (int'((cycle - tag_stamp[tag]) & 4095) < age)
      @(posedge core_clk);
  endtask

  task automatic set_ctrl(input bit stop, input bit clear_counters, input bit clear_fail);
    config_write(ADDR_CTRL, {125'b0, clear_fail, clear_counters, stop});
    wait_configs();
  endtask

  task automatic set_window(input int window, input int low, input int high);
    config_write(ADDR_WIN0 + 8'(window), {100'b0, 12'(high), 4'b0, 12'(low)});
  endtask

  task automatic set_all_windows(input int low, input int high);
    for (int w = 0; w < 8; w++)
      set_window(w, low, high);
  endtask

  function automatic logic [127:0] random_deskew();
    logic [127:0] value;
    value = '0;
    for (int i = 0; i < 16; i++) begin
      value[8*i +: 3] = 3'($urandom_range(7));
      value[8*i + 4 +: 2] = 2'($urandom_range(3));
    end
    return value;
  endfunction

  // The bus stays idle across a DESKEW write until the framer has realigned
  task automatic write_deskew(input logic [127:0] value);
    bit held;
    held = bus_held;
    hold_bus();
    config_write(ADDR_DESKEW, value);
    wait_configs();
    wait_cycles(SETTLE);
    bus_held = held;
  endtask

  task automatic expect_flag(input logic value, input logic expected_value, input string name);
    if (value !== expected_value)
      fail($sformatf("%s is %b, expected %b", name, value, expected_value));
  endtask

  task automatic stop_reads();
    auto_reads = 0;
    wait_queue_empty(200000);
  endtask

  // Offers the given number of reads in the rotation and waits until they have all moved
  task automatic send_reads(input int count);
    auto_reads = count;
    wait_queue_empty(200000);
  endtask

  // ======================================================================
  // WORKLOAD AND THROUGHPUT

  task automatic measure_rate(input int latency, input int warm, input int length, output real rate);
    auto_plan = add_plan(plan_of(RP_GOOD, latency));
    auto_window = 0;
    auto_mask_style = 1;
    respond_in_order = 1;
    auto_reads = 1 << 30;
    wait_cycles(warm);
    window_data_beats = 0;
    window_from = $realtime;
    window_to = window_from + length * core_period;
    wait_cycles(length + 20);
    rate = window_data_beats * 100.0 / (0.8 * (window_to - window_from) / capture_period);
    stop_reads();
  endtask

  task automatic run_workload();
    real rate;
    set_ctrl(1'b1, 1'b0, 1'b0);
    measure_rate(4 * TAGS, 1000, 6000, rate);
    $display("FIGURE compare_rate_pct %0.2f", rate);
    $display("FIGURE steady_from_ns %0.0f", window_from);
    $display("FIGURE steady_to_ns %0.0f", window_to);
    if (rate < 99.0)
      fail($sformatf("compare rate %0.2f%% below 99%%", rate));
    if (kind_seen[K_MISCOMPARE] != 0 || records_received != 0)
      fail("records seen in a workload of good data");
  endtask

  // The device answers well after the window's cover, so the tags run out first
  task automatic run_delayed();
    real rate;
    measure_rate(600, 1000, 3000, rate);
    $display("FIGURE compare_rate_delayed_pct %0.2f", rate);
    if (rate >= 99.0)
      fail($sformatf("compare rate %0.2f%% with a delayed retire does not fall below 99%%", rate));
  endtask

  // ======================================================================
  // PEAK WORKLOAD
  // Every beat and every header fails and the stream is held, so the log wraps.

  function automatic longint delivery_of(input expect_t item);
    return item.kinds[K_MISCOMPARE] ? item.detect - 5 : item.detect;
  endfunction

  task automatic run_peak();
    plan_t   plan;
    int      total;
    int      kept;
    int      buffered;
    longint  oldest_kept;
    longint  newest_lost;
    longint  first_detect;
    int      start_expected;
    int      waited;
    int      window_records;
    realtime from_time;
    longint  write_low = NEVER;
    longint  write_high = -NEVER;

    set_ctrl(1'b1, 1'b0, 1'b0);
    fail_ready_mode = 0;
    current_lossy = 1'b1;
    start_expected = expected.size();
    lost_watch_from = expect_order;
    plan = plan_of(RP_GOOD, 4 * TAGS);
    plan.status = 8'h81;
    plan.corrupt = 4'hF;
    auto_plan = add_plan(plan);
    auto_window = 0;
    auto_mask_style = 0;
    respond_in_order = 1;
    lead_read();
    auto_reads = 699;

    // the steady window runs from the first lost record to the last beat
    waited = 0;
    while (stat_log_lost !== 1'b1 && waited < 5000) begin
      @(posedge core_clk);
      waited++;
    end
    wait_cycles(50);
    from_time = edge_time;
    delivered_beats = 0;
    first_delivery_cycle = -1;
    wait_queue_empty(200000);
    wait_all_free(20000);
    $display("FIGURE peak_from_ns %0.0f", from_time);
    $display("FIGURE peak_to_ns %0.0f", last_delivery_time);
    if (last_delivery_time - from_time < 20000.0)
      fail($sformatf("peak window of %0.0f ns is shorter than 20 us", last_delivery_time - from_time));
    if (delivered_beats < (last_delivery_cycle - first_delivery_cycle) * core_period / capture_period - 4)
      fail($sformatf("peak window: %0d beats in %0d cycles is below the capture rate", delivered_beats,
                     last_delivery_cycle - first_delivery_cycle));
    window_records = 0;
    for (int i = start_expected; i < expected.size(); i++)
      if (delivery_of(expected[i]) >= first_delivery_cycle && delivery_of(expected[i]) <= last_delivery_cycle)
        window_records++;
    if (window_records != delivered_beats)
      fail($sformatf("peak window: %0d beats delivered but %0d records expected", delivered_beats, window_records));
    wait_cycles(40);

    total = expected.size() - start_expected;
    lost_watch_from = -1;
    if (stat_log_lost !== 1'b1)
      fail("stat_log_lost is 0 after the log wrapped");

    match_index.delete();
    match_cycle.delete();
    drain_log(200);
    kept = match_index.size();
    buffered = kept - 256;
    if (buffered < 0 || buffered > 2)
      fail($sformatf("%0d records drained after the wrap, expected 256 plus up to two buffered", kept));
    lost_count = total - kept;
    $display("peak: %0d records, %0d drained, %0d lost", total, kept, lost_count);

    // the buffered records are the oldest, the rest are the newest 256
    first_detect = expected[start_expected].detect;
    for (int i = 0; i < buffered && i < kept; i++)
      if (expected[match_index[i]].detect > first_detect + 16)
        fail("a buffered record is not one of the oldest");
    oldest_kept = NEVER;
    for (int i = (buffered > 0 ? buffered : 0); i < kept; i++)
      if (expected[match_index[i]].detect < oldest_kept)
        oldest_kept = expected[match_index[i]].detect;
    newest_lost = -NEVER;
    for (int i = start_expected; i < expected.size(); i++)
      if (!expected[i].matched && expected[i].detect > newest_lost)
        newest_lost = expected[i].detect;
    if (newest_lost > oldest_kept + 8)
      fail($sformatf("a record detected at %0d was lost while one from %0d was kept", newest_lost, oldest_kept));

    // The newest records are one per beat, in beat order, each written a fixed number of
    // cycles after the FIFO delivered its beat, so the log wrote in every such cycle.
    for (int i = (buffered > 0 ? buffered : 0); i < kept; i++) begin
      longint delay;
      delay = match_cycle[i] - delivery_of(expected[match_index[i]]);
      if (delay < write_low)
        write_low = delay;
      if (delay > write_high)
        write_high = delay;
      if (i > buffered && match_index[i] != match_index[i - 1] + 1)
        fail($sformatf("peak: the log skipped a record between expected entries %0d and %0d", match_index[i - 1],
                       match_index[i]));
    end
    $display("peak: records written %0d to %0d cycles after their beat", write_low, write_high);
    if (write_low < WRITE_DELAY_MIN || write_high > WRITE_DELAY_MAX)
      fail($sformatf("peak: a record was written %0d to %0d cycles after its beat, not in %0d to %0d", write_low,
                     write_high, WRITE_DELAY_MIN, WRITE_DELAY_MAX));
    current_lossy = 1'b0;
  endtask

  // ======================================================================
  // CORE RESET ALONE

  task automatic run_core_reset();
    plan_t plan;
    int    tag;
    int    waited;
    int    manual;
    int    lost;

    set_ctrl(1'b1, 1'b0, 1'b0);
    plan = plan_of(RP_GOOD, 120);
    plan.corrupt = 4'b0101;
    auto_plan = add_plan(plan);
    auto_window = 0;
    auto_mask_style = 1;
    fail_ready_mode = 2;
    auto_reads = 1 << 30;
    wait_cycles(600);

    // reset in mid-read: beats 1 or 2 of a read have moved
    waited = 0;
    while (seq_position != 1 && waited < 1000) begin
      @(posedge core_clk);
      waited++;
    end
    if (seq_position != 1)
      fail("bench: no read in mid-transfer");
    note($sformatf("core reset with beat %0d of a read transferred", seq_position - 1));
    auto_reads = 0;
    bus_held = 1'b1;
    core_reset_cycles = 5;
    core_reset_request = 1'b1;
    // a packet on the bus across the end of the reset must be dropped by the hunt
    @(posedge core_clk);
    u_device.pending.delete();
    wait_cycles(2);
    send_packet(3, 4, 0, 4'hF);
    send_packet(4, 4, 0, 4'hF);
    // a read waits at the port, and the stream is ready, in the first cycle after the reset
    issue_read(0, auto_plan, tag);
    fail_ready_mode = 1;
    while (core_reset_request)
      @(posedge core_clk);
    if (seq_valid !== 1'b1)
      fail("bench: no read offered in the first cycle after the reset");
    auto_reads = 1 << 30;
    wait_cycles(SETTLE);
    bus_held = 1'b0;
    fail_ready_mode = 2;
    wait_cycles(1200);

    // reset in mid-record: word 0 of a record has moved and the rest is held
    fail_ready_mode = 1;
    waited = 0;
    while (word_index != 1 && waited < 5000) begin
      @(posedge core_clk);
      waited++;
    end
    if (word_index != 1)
      fail("bench: no record in mid-transfer");
    fail_ready_mode = 0;
    wait_cycles(3);
    note($sformatf("core reset with %0d words of a record moved", word_index));
    core_reset(5);
    fail_ready_mode = 1;
    wait_cycles(1500);
    stop_reads();
    wait_all_free(20000);

    // reset while a response packet is being checked, then traffic
    manual = add_plan(plan_of(RP_NONE, 0));
    issue_read(0, manual, tag);
    wait_queue_empty(2000);
    wait_armed(tag);
    wait_cycles(20);
    send_packet(tag, 4, 0, '0);
    waited = 0;
    while (!(framer_state == FR_DATA && packet_tag == tag && packets_left <= 2) && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited == 2000)
      fail("bench: no packet in progress for the core reset");
    core_reset(5);

    // nothing of the cut packet is left in progress, so its tag times out when it is
    // read again and no response comes
    lost = add_plan(plan_of(RP_LOST, 0));
    for (int i = 0; i <= tag; i++)
      issue_read(0, lost, waited);
    wait_queue_empty(4000);
    wait_all_free(4000);
    send_reads(60);
  endtask

  // ======================================================================
  // CAPTURE RESET ALONE

  task automatic run_cap_reset();
    plan_t  plan;
    int     waited;
    int     victim;
    int     dropped;
    int     manual;

    set_ctrl(1'b1, 1'b0, 1'b0);
    write_deskew(random_deskew());
    plan = plan_of(RP_GOOD, 200);
    auto_plan = add_plan(plan);
    auto_window = 0;
    auto_mask_style = 1;
    auto_reads = 1 << 30;
    wait_cycles(1000);

    // pulse the reset while a packet is on the bus, after its header and first data beat
    // one packet alone on the bus, cut after its header and first data beat; the device
    // changes its lanes at the falling edge, so the test acts at the rising one
    hold_bus();
    wait_cycles(20);
    victim = -1;
    for (int i = 0; i < schedule.size() && victim < 0; i++)
      if (tag_state[schedule[i].tag] == TS_ARMED && tag_count[schedule[i].tag] == 0) begin
        victim = schedule[i].tag;
        schedule.delete(i);
      end
    if (victim < 0)
      fail("bench: no armed read to cut");
    else
      push_packet(packet_of(victim, 4, 0, '0));
    waited = 0;
    while (!(u_device.pending.size() == 3 && u_device.pending[0].kind == 2) && waited < 5000) begin
      @(posedge cap_clk);
      waited++;
    end
    if (waited == 5000)
      fail("bench: no packet on the bus for the capture reset");
    cap_rst_n = 1'b0;
    cap_reset_at = $realtime;
    cap_release_at = -1.0;
    cap_reset_seen = 1'b0;
    u_device.pending.delete();
    repeat (5) @(posedge cap_clk);
    // a whole packet starts on the bus in the first cycle after the reset; the unit
    // drops it in the hunt, so its read times out
    dropped = -1;
    for (int i = 0; i < schedule.size() && dropped < 0; i++)
      if (schedule[i].tag != victim && tag_state[schedule[i].tag] == TS_ARMED && tag_count[schedule[i].tag] == 0) begin
        dropped = schedule[i].tag;
        schedule.delete(i);
      end
    if (dropped < 0)
      fail("bench: no armed read to drop");
    else
      push_packet(packet_of(dropped, 4, 0, '0));
    cap_rst_n = 1'b1;
    cap_release_at = $realtime;
    note($sformatf("capture reset cut tag %0d and dropped tag %0d", victim, dropped));
    wait_cycles(SETTLE);
    bus_held = 1'b0;
    wait_cycles(1500);

    // a DESKEW write during traffic, then traffic
    write_deskew(random_deskew());
    wait_cycles(1500);

    // a DESKEW write that takes effect during a capture reset: the new settings hold after both
    hold_bus();
    @(posedge cap_clk);
    cap_rst_n = 1'b0;
    cap_reset_at = $realtime;
    cap_release_at = -1.0;
    cap_reset_seen = 1'b0;
    config_write(ADDR_DESKEW, random_deskew());
    wait_configs();
    @(posedge cap_clk);
    cap_rst_n = 1'b1;
    cap_release_at = $realtime;
    wait_cycles(SETTLE);
    bus_held = 1'b0;
    wait_cycles(1200);
    stop_reads();
    wait_all_free(20000);

    // a DESKEW write of the same settings that takes effect while a packet is being
    // checked: the framer hunts, the rest of the packet is dropped and the read times out
    manual = add_plan(plan_of(RP_NONE, 0));
    issue_read(0, manual, victim);
    wait_queue_empty(2000);
    wait_armed(victim);
    wait_cycles(20);
    send_packet(victim, 4, 0, '0);
    waited = 0;
    while (!(framer_state == FR_DATA && packet_tag == victim) && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    bus_held = 1'b1;
    config_write(ADDR_DESKEW, deskew_value);
    wait_configs();
    wait_cycles(SETTLE);
    bus_held = 1'b0;
    wait_state(victim, TS_TIMED_OUT, 2000);
    send_reads(40);
    wait_all_free(3000);
  endtask

  // ======================================================================
  // TCK RESET ALONE

  task automatic expect_bist_start(input int limit);
    int waited = 0;
    while (stat_bist_active !== 1'b1 && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (stat_bist_active !== 1'b1)
      fail("BIST did not start");
  endtask

  task automatic expect_bist_end(input int limit);
    int waited = 0;
    while (stat_bist_active !== 1'b0 && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (stat_bist_active !== 1'b0)
      fail("BIST did not end");
    wait_cycles(4);
  endtask

  task automatic request_bist(input bit run);
    bit previous;
    write_bist_run(run, previous);
    bist_request_cycle = run ? cycle : NEVER;
  endtask

  // March C- makes ten accesses to every word, and a single-port log macro takes one a cycle
  task automatic check_march_length();
    if (last_bist_cycles < 10 * 256)
      fail($sformatf("a completed BIST held the memories %0d cycles, too few for March C- on 256 words",
                     last_bist_cycles));
  endtask

  task automatic check_idcode();
    logic [511:0] value;
    tap_ir(IR_IDCODE);
    tap_dr('0, 32, value);
    if (value[31:0] !== IDCODE)
      fail($sformatf("IDCODE read %h", value[31:0]));
  endtask

  task automatic run_trst();
    logic [511:0] value;
    logic [15:0]  status;
    bit           previous;
    int           tag;
    longint       length;

    auto_plan = add_plan(plan_of(RP_GOOD, 150));
    auto_window = 0;
    send_reads(200);
    wait_all_free(20000);

    // start a BIST and abort it by the TCK reset
    request_bist(1'b1);
    expect_bist_start(2000);
    wait_cycles(200);
    read_bist_status(status);
    if (status[12] !== 1'b1 || status[13] !== 1'b1 || status[14] !== 1'b0)
      fail($sformatf("BIST_STATUS %h while running: running, started and not aborted expected", status));
    u_tap.pulse_trst(5);
    // IDCODE straight after the reset, with TMS low from the first cycle
    u_tap.idle(3);
    u_tap.scan_dr('0, 32, value);
    if (value[31:0] !== IDCODE)
      fail($sformatf("IDCODE read %h after the TAP reset", value[31:0]));
    expect_bist_end(400);
    read_bist_status(status);
    if (status[14] !== 1'b1 || status[12] !== 1'b0 || status[11] !== 1'b0 || status[15] !== 1'b0)
      fail($sformatf("BIST_STATUS %h after the abort: aborted and not done expected", status));
    tap_ir(IR_BIST_CTRL);
    tap_dr('0, 1, value);
    if (value[0] !== 1'b0)
      fail("BIST run bit still set after the TAP reset");
    expect_flag(stat_bist_fail, 1'b0, "stat_bist_fail");

    // traffic restarts at tag 0
    send_reads(150);
    wait_all_free(20000);

    // a run bit set while reads are outstanding starts no BIST after a core reset
    auto_plan = add_plan(plan_of(RP_GOOD, 700));
    auto_reads = 20;
    wait_cycles(200);
    request_bist(1'b1);
    wait_cycles(100);
    core_reset(5);
    wait_cycles(SETTLE);
    auto_plan = add_plan(plan_of(RP_GOOD, 150));
    send_reads(200);
    wait_all_free(20000);
    if (bist_runs != 1)
      fail("a BIST started after the core reset from a run bit set before it");

    // clear and set the run bit again: this BIST runs to the end
    request_bist(1'b0);
    request_bist(1'b1);
    expect_bist_start(2000);
    expect_bist_end(200000);
    check_march_length();
    length = last_bist_cycles;
    read_bist_status(status);
    if (status[10:0] !== '0 || status[11] !== 1'b1 || status[12] !== 1'b0 || status[13] !== 1'b1)
      fail($sformatf("BIST_STATUS %h after a completed BIST", status));
    send_reads(100);

    // a core reset stops a running BIST, and the run bit still set starts no other
    request_bist(1'b0);
    request_bist(1'b1);
    expect_bist_start(2000);
    wait_cycles(300);
    core_reset(5);
    expect_flag(stat_bist_active, 1'b0, "stat_bist_active after a core reset in a BIST");
    send_reads(100);
    wait_all_free(3000);
    if (bist_runs != 3)
      fail("a BIST started after the core reset from a run bit set before it");

    // the run bit cleared around the end of a March: the BIST ends aborted or done
    for (int k = 0; k < 10; k++) begin
      request_bist(1'b0);
      request_bist(1'b1);
      expect_bist_start(2000);
      tap_ir(IR_BIST_CTRL);
      u_tap.scan_dr_hold('0, 1);
      // a few slower TCK cycles move the Update-DR edge against the core clock
      u_tap.half_period = 25.0 + 0.8 * k;
      #200.0;
      u_tap.half_period = 25.0;
      while (cycle < bist_started_at + length - 24)
        @(posedge core_clk);
      u_tap.update_held();
      note($sformatf("run bit cleared %0d cycles after the BIST start", cycle - bist_started_at));
      bist_request_cycle = NEVER;
      expect_bist_end(400);
      read_bist_status(status);
      if ((status[14] ^ status[11]) !== 1'b1 || status[12] !== 1'b0 || status[13] !== 1'b1)
        fail($sformatf("BIST_STATUS %h after a run bit cleared at the end of a March", status));
    end
    if (bist_runs != 13)
      fail("bench: BIST count");

    // an IR scan that shifts nothing loads the captured 0001, which is IDCODE
    tap_ir(IR_BYPASS);
    u_tap.scan_ir_empty();
    u_tap.scan_dr('0, 32, value);
    if (value[31:0] !== IDCODE)
      fail($sformatf("DR scan after an empty IR scan read %h, not the IDCODE", value[31:0]));

    // Test-Logic-Reset by TMS clears the run bit too, which aborts the BIST
    wait_all_free(3000);
    request_bist(1'b0);
    request_bist(1'b1);
    expect_bist_start(2000);
    wait_cycles(200);
    u_tap.reset_logic();
    bist_request_cycle = NEVER;
    expect_bist_end(400);
    // Test-Logic-Reset selects IDCODE, so a DR scan needs no IR scan
    u_tap.scan_dr('0, 32, value);
    if (value[31:0] !== IDCODE)
      fail($sformatf("DR scan after Test-Logic-Reset read %h, not the IDCODE", value[31:0]));
    tap_ir(IR_BIST_CTRL);
    tap_dr('0, 1, value);
    if (value[0] !== 1'b0)
      fail("BIST run bit still set after Test-Logic-Reset");
    send_reads(100);
  endtask

  // ======================================================================
  // BIST REQUESTED DURING TRAFFIC

  localparam int WITHDRAW_TCK = 140;   // twice the TCK cycles from a BIST request to its withdrawal

  task automatic run_bist();
    logic [511:0] value;
    logic [15:0]  status;
    logic [3:0]   captured;
    plan_t        plan;
    int           logged;
    int           start_expected;
    int           drained;

    set_ctrl(1'b1, 1'b0, 1'b0);

    // a few failing reads leave records in the log behind a held stream
    fail_ready_mode = 0;
    current_lossy = 1'b1;
    start_expected = expected.size();
    plan = plan_of(RP_GOOD, 100);
    plan.corrupt = 4'hF;
    auto_plan = add_plan(plan);
    auto_window = 0;
    send_reads(6);
    wait_all_free(20000);
    wait_cycles(50);
    logged = expected.size() - start_expected;
    current_lossy = 1'b0;

    // requested with reads outstanding, the BIST waits for them
    bist_discards = 1'b1;
    auto_plan = add_plan(plan_of(RP_GOOD, 700));
    auto_reads = 1 << 30;
    wait_cycles(300);
    request_bist(1'b1);
    read_bist_status(status);
    if (status[13] !== 1'b0 || status[12] !== 1'b0)
      fail($sformatf("BIST_STATUS %h: started while reads were outstanding", status));
    expect_bist_start(5000);
    bist_discards = 1'b0;
    auto_reads = 0;
    read_bist_status(status);
    if (status[12] !== 1'b1 || status[13] !== 1'b1)
      fail($sformatf("BIST_STATUS %h while running", status));
    expect_bist_end(200000);
    check_march_length();

    // status through the TAP
    read_bist_status(status);
    if (status !== 16'h2800)
      fail($sformatf("BIST_STATUS %h after a passing BIST, expected 2800", status));
    tap_ir(IR_BIST_CTRL);
    tap_dr({511'b0, 1'b1}, 1, value);
    if (value[0] !== 1'b1)
      fail("BIST run bit reads 0 while set");
    check_idcode();
    // IR and DR scans that pause in the middle shift the same bits
    u_tap.scan_ir_paused(4'(IR_IDCODE), captured);
    if (captured !== 4'b0001)
      fail($sformatf("IR captured %b in a paused scan", captured));
    u_tap.scan_dr_paused('0, 32, value);
    if (value[31:0] !== IDCODE)
      fail($sformatf("IDCODE read %h in a paused scan", value[31:0]));
    tap_ir(IR_BYPASS);
    tap_dr({504'b0, 8'b1011_0011}, 9, value);
    if (value[8:0] !== {8'b1011_0011, 1'b0})
      fail($sformatf("BYPASS shifted %b", value[8:0]));
    tap_ir(4'h7);
    tap_dr({504'b0, 8'b0110_1101}, 9, value);
    if (value[8:0] !== {8'b0110_1101, 1'b0})
      fail($sformatf("unused code 7 shifted %b, not as BYPASS", value[8:0]));
    expect_flag(stat_bist_fail, 1'b0, "stat_bist_fail");

    // the buffered records still drain, the rest were counted lost
    match_index.delete();
    drain_log(100);
    drained = match_index.size();
    if (drained > 2)
      fail($sformatf("%0d records drained after the BIST, at most two were buffered", drained));
    lost_count = logged - drained;

    // traffic restarts at tag 0 with the run bit still set
    auto_plan = add_plan(plan_of(RP_GOOD, 4 * TAGS));
    send_reads(300);
    if (bist_runs != 1)
      fail("a second BIST ran without the run bit cleared and set again");

    // a waiting request withdrawn by clearing the run bit: traffic goes on, no BIST. The
    // reads are answered WITHDRAW_TCK TCK cycles after their stamp, so a read is still
    // outstanding when the run bit is cleared, at any core period.
    request_bist(1'b0);
    auto_plan = add_plan(plan_of(RP_GOOD, int'($ceil(WITHDRAW_TCK * 2.0 * u_tap.half_period / core_period))));
    auto_reads = 1 << 30;
    wait_cycles(200);
    request_bist(1'b1);
    read_bist_status(status);
    if (status[13] !== 1'b0 || status[12] !== 1'b0)
      fail($sformatf("BIST_STATUS %h: a waiting request shows as started", status));
    request_bist(1'b0);
    wait_cycles(1200);
    stop_reads();
    wait_all_free(3000);
    if (bist_runs != 1)
      fail("a withdrawn BIST request started a BIST");

    // a running BIST aborted by a BIST_CTRL write
    request_bist(1'b1);
    expect_bist_start(2000);
    wait_cycles(300);
    request_bist(1'b0);
    expect_bist_end(400);
    read_bist_status(status);
    if (status[14] !== 1'b1 || status[12] !== 1'b0)
      fail($sformatf("BIST_STATUS %h after an abort by BIST_CTRL: aborted expected", status));
    send_reads(100);
  endtask

  // ======================================================================
  // TAG ROTATION

  task automatic run_rotation();
    int tag;
    int lost_tag;
    int manual;
    plan_t plan;
    seq_item_t item;

    set_ctrl(1'b1, 1'b0, 1'b0);
    config_write(ADDR_TIMEOUT, 128'd1000);
    manual = add_plan(plan_of(RP_NONE, 0));

    // 64 reads outstanding, then tags 0 to 5 answered and 0 to 4 reissued
    for (int i = 0; i < TAGS; i++)
      issue_read(0, manual, tag);
    wait_queue_empty(20000);
    wait_armed(TAGS - 1);
    for (int t = 0; t <= 5; t++)
      send_packet(t, 4, 0, '0);
    wait_state(5, TS_FREE, 2000);
    for (int i = 0; i < 5; i++)
      issue_read(0, manual, tag);
    wait_queue_empty(20000);

    // read 5 goes in while the next tag, 6, waits for a response that never comes
    lost_tag = 6;
    issue_read(0, manual, tag);
    if (tag != 5)
      fail("bench: rotation out of step");
    issue_read(0, manual, tag);
    while (seq_queue.size() > 4)
      @(posedge core_clk);
    wait_armed(5);
    if (seq_queue.size() != 4)
      fail("read of tag 6 accepted while tag 6 is busy");
    wait_age(5, 256);
    send_packet(5, 4, 0, 4'b0010);

    // answer everything but tag 6 before its timeout
    for (int t = 7; t < TAGS + 5; t++) begin
      send_packet(t % TAGS, 4, 0, '0);
      wait_cycles(3);
    end
    wait_state(6, TS_TIMED_OUT, 3000);
    wait_state(6, TS_FREE, 3000);
    wait_queue_empty(20000);
    wait_armed(6);
    send_packet(6, 4, 0, '0);
    wait_state(6, TS_FREE, 2000);

    // a header out of rotation is refused and the rotation holds
    item.data = random_beat();
    item.mask = '1;
    item.plan = -1;
    for (int b = 0; b < 4; b++) begin
      item.side = (b == 0) ? read_side((seq_next_tag + 3) % TAGS, 2) : 24'h00ABCD;
      seq_queue.push_back(item);
    end
    wait_queue_empty(2000);
    wait_cycles(40);
    // unknown opcodes give one PROTOCOL record each and take one beat
    item.side = 24'h7005A5;
    seq_queue.push_back(item);
    wait_queue_empty(2000);
    wait_cycles(40);
    item.side = 24'h000013;
    seq_queue.push_back(item);
    wait_queue_empty(2000);
    wait_cycles(40);
    if (TAGS < 64) begin
      for (int b = 0; b < 4; b++) begin
        item.side = (b == 0) ? read_side(63, 0) : 24'h0;
        seq_queue.push_back(item);
      end
      wait_queue_empty(2000);
      wait_cycles(40);
    end

    // the rotation goes on where it was, around the ring twice
    auto_plan = add_plan(plan_of(RP_GOOD, 4 * TAGS));
    auto_window = 0;
    send_reads(2 * TAGS + 7);
  endtask

  // ======================================================================
  // TIMEOUTS AND CLAMPS

  task automatic run_timeouts();
    int    manual;
    int    tag;
    int    lost_tag;
    int    tags[8];
    plan_t plan;

    set_ctrl(1'b1, 1'b0, 1'b0);
    manual = add_plan(plan_of(RP_NONE, 0));

    // the timeout is raised to 8 above the largest window maximum
    config_write(ADDR_TIMEOUT, 128'd100);
    set_all_windows(0, 300);
    set_window(3, 0, 600);
    wait_configs();
    if (timeout_in_use() != 608)
      fail("bench: clamp arithmetic");
    issue_read(0, manual, tags[0]);
    issue_read(0, manual, tags[1]);
    wait_queue_empty(2000);
    wait_armed(tags[1]);
    send_at_age(tags[0], 450, 4, 0, 4'b1000);
    wait_state(tags[1], TS_TIMED_OUT, 1000);
    wait_state(tags[1], TS_FREE, 1000);

    // a window minimum above its maximum makes every response EARLY or LATE
    set_window(5, 500, 200);
    wait_configs();
    issue_read(5, manual, tags[0]);
    issue_read(5, manual, tags[1]);
    issue_read(5, manual, tags[2]);
    wait_queue_empty(2000);
    wait_armed(tags[2]);
    send_at_age(tags[0], 100, 4, 0, '0);
    send_at_age(tags[1], 350, 4, 0, 4'b0001);
    send_at_age(tags[2], 550, 4, 0, '0);
    wait_state(tags[2], TS_FREE, 2000);

    // TIMEOUT above the limit is taken as 4032
    set_all_windows(0, 1000);
    config_write(ADDR_TIMEOUT, 128'h1_FFFF);
    wait_configs();
    if (timeout_in_use() != 4032)
      fail("bench: clamp arithmetic");
    issue_read(0, manual, tags[0]);
    wait_queue_empty(2000);
    wait_state(tags[0], TS_TIMED_OUT, 5000);
    wait_cycles(50);
    send_packet(tags[0], 4, 0, '0);
    wait_state(tags[0], TS_FREE, 1000);

    // a window maximum above 4024 is taken as 4024, so 4026 is LATE
    config_write(ADDR_TIMEOUT, 128'd0);
    set_window(0, 0, 4095);
    wait_configs();
    if (timeout_in_use() != 4032)
      fail("bench: clamp arithmetic");
    issue_read(0, manual, tags[0]);
    issue_read(0, manual, tags[1]);
    wait_queue_empty(2000);
    wait_armed(tags[1]);
    send_at_age(tags[0], 4010, 4, 0, '0);
    send_at_age(tags[1], 4026, 4, 0, '0);
    wait_state(tags[1], TS_FREE, 2000);

    // window maximum 300 and timeout 400
    set_all_windows(0, 300);
    config_write(ADDR_TIMEOUT, 128'd400);
    wait_configs();
    if (timeout_in_use() != 400)
      fail("bench: clamp arithmetic");

    // a response after its timeout is LATE and only counted
    issue_read(0, manual, tag);
    wait_queue_empty(2000);
    wait_state(tag, TS_TIMED_OUT, 1000);
    wait_cycles(100);
    send_packet(tag, 4, 0, 4'hF);
    wait_state(tag, TS_FREE, 1000);

    // four-beat packets checked around age 400: LATE, and never a timeout in mid-packet
    for (int i = 0; i < 6; i++)
      issue_read(0, manual, tags[i]);
    wait_queue_empty(2000);
    wait_armed(tags[5]);
    for (int i = 0; i < 6; i++)
      send_at_age(tags[i], 397 + i, 4, 0, 4'b0110);
    wait_state(tags[5], TS_FREE, 2000);

    // lowering the timeout times several entries out in one cycle, lowest tag first,
    // here tags TAGS-3 to 2
    while (seq_next_tag != TAGS - 3) begin
      issue_read(0, manual, tag);
      wait_queue_empty(2000);
      wait_armed(tag);
      send_packet(tag, 4, 0, '0);
    end
    wait_all_free(2000);
    set_all_windows(0, 40);
    wait_configs();
    for (int i = 0; i < 6; i++)
      issue_read(0, manual, tags[i]);
    wait_queue_empty(2000);
    wait_armed(tags[5]);
    wait_cycles(80);
    config_write(ADDR_TIMEOUT, 128'd50);
    wait_configs();
    wait_state(tags[5], TS_TIMED_OUT, 100);
    wait_all_free(2000);
    set_all_windows(0, 300);
    config_write(ADDR_TIMEOUT, 128'd400);
    wait_configs();

    // a two-beat packet whose remainder is lost times out with two beats counted
    issue_read(0, manual, tag);
    wait_queue_empty(2000);
    wait_armed(tag);
    send_at_age(tag, 350, 2, 0, 4'b0001);
    wait_state(tag, TS_TIMED_OUT, 1000);
    wait_state(tag, TS_FREE, 1000);

    // a late response in two packets, 40 cycles apart: the tag stays busy until the
    // second packet, and the next read of that tag waits for it
    while (seq_next_tag != 0) begin
      issue_read(0, manual, tag);
      wait_queue_empty(2000);
      wait_armed(tag);
      send_packet(tag, 4, 0, '0);
    end
    for (int i = 0; i < TAGS; i++)
      issue_read(0, manual, tag);
    wait_queue_empty(4000);
    wait_armed(TAGS - 1);
    for (int t = 0; t < TAGS; t++) begin
      if (t != 5)
        send_packet(t, 4, 0, '0);
      wait_cycles(2);
    end
    wait_all_free_but(5);
    for (int i = 0; i < 6; i++)
      issue_read(0, manual, tag);
    wait_armed(4);
    for (int t = 0; t < 5; t++)
      send_packet(t, 4, 0, '0);
    wait_state(5, TS_TIMED_OUT, 2000);
    wait_cycles(100);
    send_packet(5, 2, 0, 4'b0011);
    wait_cycles(20);
    if (tag_state[5] != TS_TIMED_OUT)
      fail("bench: tag 5 left the timed-out state early");
    wait_cycles(20);
    send_packet(5, 2, 0, 4'b0011);
    wait_queue_empty(2000);
    wait_armed(5);
    send_packet(5, 4, 0, 4'b1001);
    wait_all_free(3000);

    split_meets_timeout();
    late_beat_meets_second_timeout();

    // a header in the last cycles before a longer timeout, and a timeout at peak load
    // with the drain running
    set_all_windows(0, 150);
    config_write(ADDR_TIMEOUT, 128'd200);
    wait_configs();
    timeout_slack = 64;
    if (beat_run_limit() + 2 > timeout_slack)
      timeout_slack = beat_run_limit() + 2;
    lost_tag = seq_next_tag;
    issue_read(0, add_plan(plan_of(RP_LOST, 0)), tag);
    plan = plan_of(RP_GOOD, 60);
    plan.status = 8'h22;
    plan.corrupt = 4'hF;
    auto_plan = add_plan(plan);
    auto_window = 0;
    auto_mask_style = 0;
    fail_ready_mode = 1;
    send_reads(45);
    wait_state(lost_tag, TS_TIMED_OUT, 2000);
    wait_all_free(3000);
    timeout_slack = 16;
  endtask

  // Reads of three and one beats whose one-beat packet meets the timeout at 400. A header
  // checked first is LATE and its beat compared; after the timeout the read gives TIMEOUT
  // and LATE and the beat is only counted.
  task automatic split_meets_timeout();
    int manual;
    int tags[12];
    manual = add_plan(plan_of(RP_NONE, 0));
    for (int i = 0; i < 12; i++)
      issue_read(0, manual, tags[i]);
    wait_queue_empty(2000);
    wait_armed(tags[11]);
    for (int i = 0; i < 12; i++)
      send_packet(tags[i], 3, 0, '0);
    for (int i = 0; i < 12; i++)
      send_at_age(tags[i], 394 + i, 1, 0, 4'b0001);
    wait_all_free(2000);
  endtask

  // Reads that time out with two beats and whose one-beat late packet meets the second
  // timeout, followed by a response held past the second timeout. The entries stay busy
  // until the late beat has been checked, so the next reads of these tags compare cleanly.
  // The held response is UNEXPECTED while its tag is loading again, and is compared
  // against the new read once that read is armed.
  task automatic late_beat_meets_second_timeout();
    int           manual;
    int           good;
    int           tag;
    int           held;
    int           tags[4];
    logic [127:0] old_beats[4];

    manual = add_plan(plan_of(RP_NONE, 0));
    good = add_plan(plan_of(RP_GOOD, 100));
    for (int i = 0; i < 4; i++)
      issue_read(0, manual, tags[i]);
    issue_read(0, manual, held);
    wait_queue_empty(2000);
    wait_armed(held);
    for (int i = 0; i < 4; i++)
      send_packet(tags[i], 2, 0, 2'b01);
    for (int i = 0; i < 4; i++)
      old_beats[i] = random_expected();
    for (int i = 0; i < TAGS - 5; i++)
      issue_read(0, good, tag);
    for (int i = 0; i < 4; i++)
      issue_read(0, good, tag);

    for (int i = 0; i < 4; i++) begin
      wait_state(tags[i], TS_TIMED_OUT, 2000);
      send_at_age(tags[i], 397 + i, 1, 0, 4'b0001);
    end
    wait_queue_empty(4000);

    // the held read's tag again, stopped after two command beats
    hold_position = 2;
    issue_read(0, manual, tag);
    if (tag != held)
      fail("bench: rotation out of step");
    while (!(seq_packet_mode == 1 && seq_packet_tag == held && seq_position == 2))
      @(posedge core_clk);
    wait_cycles(20);
    u_device.push(header_beat(held, 2, 0), 1, held);
    u_device.push(old_beats[0], 2, held);
    u_device.push(old_beats[1], 2, held);
    wait_bus_idle(20);
    hold_position = -1;
    wait_queue_empty(2000);
    wait_armed(held);
    wait_cycles(20);
    u_device.push(header_beat(held, 2, 0), 1, held);
    u_device.push(old_beats[2], 2, held);
    u_device.push(old_beats[3], 2, held);
    wait_bus_idle(20);
    device_index[held] = 2;
    send_packet(held, 2, 0, '0);
    wait_all_free(3000);
  endtask

  task automatic wait_all_free_but(input int tag);
    int waited = 0;
    bit busy;
    do begin
      @(posedge core_clk);
      waited++;
      busy = 1'b0;
      for (int t = 0; t < TAGS; t++)
        if (t != tag && tag_state[t] != TS_FREE)
          busy = 1'b1;
    end while (busy && waited < 5000);
    if (busy)
      fail("reads did not retire");
  endtask

  // ======================================================================
  // PACKETS, FRAMING, FIFO OVERFLOW AND COUNTERS

  task automatic run_framing();
    int           manual;
    int           tag;
    int           tags[8];
    logic [127:0] beat;

    set_ctrl(1'b1, 1'b0, 1'b0);
    manual = add_plan(plan_of(RP_NONE, 0));
    write_deskew(random_deskew());

    // an extra packet back to back after a complete read is UNEXPECTED
    issue_read(0, manual, tags[0]);
    wait_queue_empty(2000);
    wait_armed(tags[0]);
    wait_cycles(30);
    send_packet(tags[0], 4, 0, 4'b0100);
    send_unindexed(tags[0], 1, 0);
    wait_bus_idle(30);

    // split reads whose packets sum past four give OVERRUN and change nothing
    issue_read(0, manual, tags[1]);
    issue_read(0, manual, tags[2]);
    wait_queue_empty(2000);
    wait_armed(tags[2]);
    wait_cycles(30);
    send_packet(tags[1], 3, 0, 3'b010);
    send_unindexed(tags[1], 2, 0);
    send_packet(tags[1], 1, 0, 1'b1);
    wait_bus_idle(10);
    send_packet(tags[2], 1, 0, '0);
    wait_bus_idle(20);
    send_unindexed(tags[2], 4, 0);
    wait_bus_idle(20);
    send_packet(tags[2], 2, 0, 2'b10);
    send_packet(tags[2], 1, 0, '0);
    send_unindexed(tags[2], 1, 0);
    wait_bus_idle(30);

    // good split reads, back to back and with gaps
    for (int i = 0; i < 4; i++)
      issue_read(0, manual, tags[i]);
    wait_queue_empty(2000);
    wait_armed(tags[3]);
    wait_cycles(30);
    for (int b = 0; b < 4; b++)
      send_packet(tags[0], 1, 0, {3'b0, b == 2});
    send_packet(tags[1], 2, 0, 2'b01);
    wait_cycles(25);
    send_packet(tags[1], 2, 0, 2'b10);
    send_packet(tags[2], 1, 0, 1'b1);
    send_packet(tags[3], 3, 0, 3'b100);
    wait_cycles(10);
    send_packet(tags[2], 3, 0, 3'b001);
    send_packet(tags[3], 1, 0, 1'b1);
    wait_bus_idle(30);

    // STATUS on an armed entry, beats still compared
    issue_read(0, manual, tag);
    wait_queue_empty(2000);
    wait_armed(tag);
    wait_cycles(30);
    send_packet(tag, 4, 8'h3C, 4'b0100);
    wait_bus_idle(30);

    // a corrupted start code, then a data beat holding a valid header: one FRAMING
    // record, and the framer hunts past the false header to the next idle beat
    issue_read(0, manual, tag);
    wait_queue_empty(2000);
    wait_armed(tag);
    wait_cycles(30);
    beat = header_beat(tag, 4, 0);
    beat[7:0] = 8'hB4;
    u_device.push(beat, 3, tag);
    u_device.push(header_beat(tag, 1, 0), 3, tag);
    u_device.push(random_expected(), 3, tag);
    u_device.push(header_beat(tag, 2, 0), 3, tag);
    u_device.push(random_expected(), 3, tag);
    wait_bus_idle(20);
    send_packet(tag, 4, 0, 4'b0001);
    wait_bus_idle(30);

    // bad counts and codes
    for (int count = 0; count < 8; count += (count == 0) ? 5 : 1) begin
      u_device.push(header_beat(tag, count, 0), 3, tag);
      u_device.push(random_expected(), 3, tag);
      u_device.push(random_expected(), 3, tag);
      wait_bus_idle(16);
    end
    beat = header_beat(tag, 2, 0);
    beat[7:0] = 8'h00;
    u_device.push(beat, 3, tag);
    wait_bus_idle(16);

    // header records keep lanes 0 to 3 only, whatever the other lanes hold
    beat = random_expected();
    beat[7:0] = 8'h33;
    u_device.push(beat, 3, tag);
    wait_bus_idle(16);
    beat = random_beat();
    beat[31:0] = header_beat((tag + 9) % TAGS, 1, 8'h5C);
    u_device.push(beat, 3, tag);
    u_device.push(random_expected(), 3, tag);
    wait_bus_idle(16);

    // a response to an unused tag, or to a tag at TAGS or above, is UNEXPECTED
    issue_read(0, manual, tag);
    wait_queue_empty(2000);
    send_unindexed((tag + 20) % TAGS, 2, 0);
    if (TAGS < 64)
      send_unindexed(63, 1, 0);
    wait_bus_idle(16);
    wait_armed(tag);
    send_packet(tag, 4, 0, '0);
    wait_bus_idle(30);
    wait_all_free(2000);

    // a response to a read whose command beats are still coming is UNEXPECTED
    issue_read(0, manual, tag);
    while (seq_position != 2)
      @(posedge core_clk);
    seq_hold = 1'b1;
    wait_cycles(30);
    send_unindexed(tag, 4, 0);
    wait_bus_idle(30);
    seq_hold = 1'b0;
    wait_queue_empty(2000);
    wait_armed(tag);
    wait_cycles(20);
    send_packet(tag, 4, 0, 4'b1000);
    wait_bus_idle(30);
    wait_all_free(2000);

    // beats 1 to 3 held back while the device answers in two packets of two: the first is
    // UNEXPECTED, the second is compared against rows 0 and 1, and the read times out
    // with two beats
    hold_position = 1;
    issue_read(0, manual, tag);
    while (!(seq_packet_mode == 1 && seq_packet_tag == tag && seq_position == 1))
      @(posedge core_clk);
    wait_cycles(30);
    send_packet(tag, 2, 0, '0);
    wait_bus_idle(30);
    hold_position = -1;
    wait_queue_empty(2000);
    wait_armed(tag);
    wait_cycles(20);
    send_packet(tag, 2, 0, '0);
    wait_state(tag, TS_TIMED_OUT, 2000);
    wait_all_free(2000);

    overflow_fifo();
    auto_plan = add_plan(plan_of(RP_GOOD, 100));
    auto_window = 0;
    send_reads(20);
    wait_all_free(3000);
    drain_log(50);
    set_ctrl(1'b1, 1'b0, 1'b1);
    wait_cycles(10);
    expect_flag(stat_fifo_overflow, 1'b0, "stat_fifo_overflow after clear_fail");
    expect_flag(stat_fail, 1'b0, "stat_fail after clear_fail");
    expect_flag(seq_fail, 1'b0, "seq_fail after clear_fail");
    overflow_from = NEVER;

    saturate_counters();
  endtask

  // Slow the core clock below the capture clock: the FIFO overflows
  task automatic overflow_fifo();
    real saved_half;
    int  records_before;
    records_before = overflow_records;
    hold_bus();
    fifo_unknown = 1'b1;
    overflow_from = cycle;
    overflow_to = NEVER;
    flag_event(F_OVERFLOW, cycle, NEVER, 1'b0);
    record_event(cycle, NEVER, 1'b0);
    saved_half = core_half;
    core_half = 0.75 * capture_period;
    wait_cycles(150);
    core_half = saved_half;
    overflow_to = cycle;
    flag_event(F_OVERFLOW, cycle, cycle + 20, 1'b1);
    record_event(cycle, cycle + 20, 1'b1);
    // the full FIFO drains at the difference of the two clock rates
    wait_cycles(300 + FIFO_DEPTH * beat_run_limit());
    fifo_model.delete();
    framer_enter_hunt();
    settings_ready = $realtime;
    fifo_unknown = 1'b0;
    wait_cycles(SETTLE);
    if (overflow_records == records_before)
      fail("no FIFO_OVERFLOW record after the core clock ran slower than the capture clock");
    expect_flag(stat_fifo_overflow, 1'b1, "stat_fifo_overflow");
    bus_held = 1'b0;
  endtask

  // Drive every lane counter and the lost-record counter to their stops, then clear them
  task automatic saturate_counters();
    plan_t plan;
    logic [511:0] value;
    count_only = 1'b1;
    fail_ready_mode = 0;
    flag_event(F_LOST, cycle, NEVER, 1'b0);
    plan = plan_of(RP_GOOD, 4 * TAGS);
    plan.status = 8'h01;
    plan.corrupt = 4'hF;
    plan.all_lanes = 1'b1;
    auto_plan = add_plan(plan);
    auto_mask_style = 0;
    send_reads(16400);
    wait_all_free(20000);
    lost_count = 65535;
    check_counters();
    drain_log(100);
    set_ctrl(1'b1, 1'b1, 1'b1);
    for (int i = 0; i < 16; i++)
      lane_count[i] = 0;
    lost_count = 0;
    check_counters();
    count_only = 1'b0;
  endtask

  // ======================================================================
  // MIXED RANDOM TRAFFIC

  task automatic run_mixed();
    seq_item_t item;
    int        low;
    int        high;
    int        window;

    set_ctrl($urandom_range(1), 1'b0, 1'b0);
    write_deskew(random_deskew());
    config_write(ADDR_TIMEOUT, 128'd1000);
    for (int w = 0; w < 8; w++) begin
      low = $urandom_range(60);
      set_window(w, low, low + 250 + $urandom_range(640));
    end
    wait_configs();
    respond_in_order = 0;
    respond_checks = 1;
    fail_ready_mode = 3;
    auto_gap = 6;
    auto_random = 1'b1;
    auto_reads = 1 << 30;
    for (int round = 0; round < 10; round++) begin
      wait_cycles(1500 + $urandom_range(1000));
      case ($urandom_range(3))
        0: begin
          window = $urandom_range(7);
          low = $urandom_range(60);
          high = low + 250 + $urandom_range(640);
          auto_reads = 0;
          while (seq_position != 0 || seq_queue.size() != 0)
            @(posedge core_clk);
          set_window(window, low, high);
          auto_reads = 1 << 30;
        end
        1: begin
          auto_reads = 0;
          while (seq_position != 0 || seq_queue.size() != 0)
            @(posedge core_clk);
          item.data = random_beat();
          item.mask = random_beat();
          item.plan = -1;
          for (int b = 0; b < 4; b++) begin
            item.side = (b == 0) ? read_side((rotation + 1 + $urandom_range(TAGS - 2)) % TAGS, 1) : 24'(random_beat());
            seq_queue.push_back(item);
          end
          auto_reads = 1 << 30;
        end
        2: begin
          auto_reads = 0;
          while (seq_position != 0 || seq_queue.size() != 0)
            @(posedge core_clk);
          item.data = random_beat();
          item.mask = random_beat();
          item.plan = -1;
          item.side = {4'(3 + $urandom_range(12)), 20'($urandom)};
          seq_queue.push_back(item);
          auto_reads = 1 << 30;
        end
        default: begin
          config_write(ADDR_CTRL, {125'b0, 1'b1, 1'b0, cfg_stop});
        end
      endcase
    end
    stop_reads();
  endtask

  // ======================================================================
  // ISOLATED MISCOMPARES FOR THE STOP-ON-FAIL LATENCY
  // One failing beat between clears, so each rise of seq_fail belongs to one beat.
  // With +status_no_stop every header also carries a status, so a STATUS record that
  // stopped would raise seq_fail earlier than the failing beat does.

  task automatic run_stop_latency();
    int manual;
    int tag;
    bit no_stop;
    no_stop = $test$plusargs("status_no_stop");
    manual = add_plan(plan_of(RP_NONE, 0));
    config_write(ADDR_CTRL, {123'b0, no_stop, 4'b0001});
    wait_configs();
    write_deskew(random_deskew());
    for (int i = 0; i < 60; i++) begin
      issue_read(0, manual, tag);
      wait_queue_empty(2000);
      wait_armed(tag);
      wait_cycles(20 + $urandom_range(9));
      send_packet(tag, 4, no_stop ? 8'h21 : 8'h00, 4'(1 << $urandom_range(3)));
      wait_state(tag, TS_FREE, 2000);
      wait_cycles(20);
      config_write(ADDR_CTRL, {123'b0, no_stop, 4'b0101});
      wait_configs();
    end
  endtask

  // ======================================================================
  // KEEP-FIRST MODE
  // Bursts at the peak workload, mostly with the stream held so that the log is full.

  // A record's stamp is the cycle in which it is written, or the cycle before
  localparam int STAMP_SLACK = 1;

  int     burst_first;                 // first expected entry of the burst
  int     burst_size;
  int     burst_uncertain;             // records of the burst made optional by the test
  int     burst_position[$];           // delivered records of the burst, as positions in it
  longint burst_stamp[$];              // and the cycles in which the unit wrote them

  function automatic logic [127:0] control_value(input bit keep, input bit clear_counters, input bit clear_fail);
    return {124'b0, keep, clear_fail, clear_counters, 1'b1};
  endfunction

  task automatic set_control(input bit keep, input bit clear_counters, input bit clear_fail);
    config_write(ADDR_CTRL, control_value(keep, clear_counters, clear_fail));
    wait_configs();
  endtask

  task automatic start_burst(input int reads);
    plan_t plan;
    plan = plan_of(RP_GOOD, 4 * TAGS);
    plan.status = 8'h81;
    plan.corrupt = 4'hF;
    start_burst_of(plan, reads);
  endtask

  task automatic start_burst_of(input plan_t plan, input int reads);
    auto_plan = add_plan(plan);
    auto_window = 0;
    auto_mask_style = 0;
    respond_in_order = 1;
    current_lossy = 1'b1;
    burst_first = expected.size();
    burst_uncertain = 0;
    lost_watch_from = expect_order;
    match_index.delete();
    match_cycle.delete();
    if (reads > 0)
      lead_read();
    auto_reads = (reads > 0) ? reads - 1 : 0;
  endtask

  // At peak load the log's only cycles without a write are those in which the FIFO output
  // skips a beat, one in every beat_run_limit() cycles (160 at 7.95 ns against 8.0 ns).
  // Near equal periods the output buffer would then take its two records after the log
  // had wrapped or filled, and which records those are depends on where the skips fall.
  // A burst therefore opens with one read alone, and the idle beats after its response
  // let the buffer take the burst's first two records at any pair of periods.
  localparam int LEAD_GAP = 8;         // idle sequencer cycles after the lead read

  task automatic lead_read();
    auto_reads = 1;
    while (auto_reads != 0 || seq_queue.size() != 0)
      @(posedge core_clk);
    wait_cycles(LEAD_GAP);
  endtask

  task automatic wait_burst_records(input int count);
    int waited = 0;
    while (expected.size() - burst_first < count && waited < 20000) begin
      @(posedge core_clk);
      waited++;
    end
    if (expected.size() - burst_first < count)
      fail($sformatf("bench: burst of %0d records did not come", count));
  endtask

  // Unknown opcodes back to back, so that a PROTOCOL record finds the previous one waiting
  task automatic send_protocol_beats(input int count);
    seq_item_t item;
    item.data = random_beat();
    item.mask = random_beat();
    item.plan = -1;
    for (int i = 0; i < count; i++) begin
      item.side = {4'(3 + i), 20'($urandom)};
      seq_queue.push_back(item);
    end
  endtask

  // Ends the burst, drains the log and lists what the stream delivered of the burst
  task automatic end_burst();
    int optional = 0;
    int previous = -1;
    wait_queue_empty(200000);
    wait_all_free(20000);
    wait_cycles(40);
    drain_log(200);
    lost_watch_from = -1;
    lost_watch_sure = 1'b1;
    current_lossy = 1'b0;
    burst_size = expected.size() - burst_first;
    burst_position.delete();
    burst_stamp.delete();
    for (int i = 0; i < match_index.size(); i++)
      if (match_index[i] >= burst_first) begin
        burst_position.push_back(match_index[i] - burst_first);
        burst_stamp.push_back(match_cycle[i]);
      end
    for (int i = burst_first; i < expected.size(); i++)
      if (expected[i].optional)
        optional++;
    if (optional != burst_uncertain)
      fail("bench: a burst record is optional");
    // A PROTOCOL record waits behind MISCOMPARE and header records, so it can follow
    // records detected after it. The others are written in the order of detection.
    foreach (burst_position[i]) begin
      if (expected[burst_first + burst_position[i]].kinds[K_PROTOCOL])
        continue;
      if (burst_position[i] <= previous)
        fail($sformatf("keep_first: burst record %0d delivered after record %0d", burst_position[i], previous));
      previous = burst_position[i];
    end
    $display("keep_first: burst of %0d records, %0d delivered", burst_size, burst_position.size());
  endtask

  // Delivered positions from index first on run from position start without a gap
  function automatic void expect_run(input int first, input int count, input int start, input string what);
    for (int i = 0; i < count; i++)
      if (first + i >= burst_position.size() || burst_position[first + i] != start + i) begin
        fail($sformatf("keep_first: %s: delivered record %0d is burst record %0d, expected %0d", what, first + i,
                       first + i < burst_position.size() ? burst_position[first + i] : -1, start + i));
        return;
      end
  endfunction

  int lost_read;                       // lost-record counter as last read

  task automatic check_lost_counter_between(input int low, input int high);
    logic [511:0] value;
    tap_snapshot();
    tap_ir(IR_COUNTERS);
    tap_dr('0, 272, value);
    lost_read = int'(value[271:256]);
    if ($isunknown(value[271:256]) || int'(value[271:256]) < low || int'(value[271:256]) > high)
      fail($sformatf("lost-record counter %0d, expected %0d%s", value[271:256], low,
                     high > low ? $sformatf(" to %0d", high) : ""));
  endtask

  task automatic check_lost_counter(input int expected_lost);
    check_lost_counter_between(expected_lost, expected_lost);
  endtask

  task automatic run_keep_first();
    bit seen;
    keep_first_peak();

    // A phase shows where keep_first takes effect only if a record reaches the log in the
    // cycle between the two edges of the write. The FIFO output skips a core cycle now and
    // then, so a phase that meets a skip there runs again with the write one read later.
    // A delay in core cycles would not help, since the write waits for a free tag.
    seen = 1'b0;
    for (int pass = 0; pass < 3 && !seen; pass++) begin
      if (pass > 0)
        set_control(1'b1, 1'b0, 1'b0);
      keep_first_cleared(5 * pass, seen);
    end
    if (!seen)
      fail("keep_first cleared: in three bursts no record was written between the two edges of the write");
    seen = 1'b0;
    for (int pass = 0; pass < 3 && !seen; pass++) begin
      if (pass > 0)
        set_control(1'b0, 1'b0, 1'b0);
      keep_first_set(5 * pass, seen);
    end
    if (!seen)
      fail("keep_first set: in three bursts no record was discarded between the two edges of the write");
    keep_first_refill();
    keep_first_bist();
    keep_first_core_reset();
  endtask

  // Peak workload with the stream ready: the first 256 records fill the log, then the log
  // drains at the stream's full rate and each freed slot takes the next record
  task automatic keep_first_peak();
    int     waited;
    longint from_cycle;
    longint to_cycle;
    int     words;
    int     written;
    int     drained;

    set_control(1'b1, 1'b1, 1'b1);
    fail_ready_mode = 1;
    lost_watch_sure = 1'b0;
    moved_cycles.delete();
    trace_stream = 1'b1;
    start_burst(170);
    waited = 0;
    while (stat_log_lost !== 1'b1 && waited < 5000) begin
      @(posedge core_clk);
      waited++;
    end
    if (stat_log_lost !== 1'b1)
      fail("keep_first: stat_log_lost stayed 0 at the peak workload");
    wait_cycles(20);
    from_cycle = cycle;

    // PROTOCOL records meet the full log
    wait_cycles(100);
    send_protocol_beats(3);
    end_burst();
    trace_stream = 1'b0;

    // steady state: from the full log to the last record of the burst
    to_cycle = last_delivery_cycle;
    words = 0;
    foreach (moved_cycles[i])
      if (moved_cycles[i] > from_cycle && moved_cycles[i] <= to_cycle)
        words++;
    drained = words / 3;
    written = 0;
    for (int i = 256; i < burst_position.size(); i++)
      if (burst_stamp[i] > from_cycle && burst_stamp[i] <= to_cycle)
        written++;
    $display("keep_first: %0d cycles at the full log, %0d words moved, %0d records written", to_cycle - from_cycle,
             words, written);
    $display("FIGURE keep_first_drain_cycles %0.2f", 3.0 * (to_cycle - from_cycle) / words);
    if (to_cycle - from_cycle < 300)
      fail("bench: keep_first: steady state too short");
    if (words != to_cycle - from_cycle)
      fail($sformatf("keep_first: the stream moved %0d words in %0d cycles of a full log, not one a cycle", words,
                     to_cycle - from_cycle));
    if (written < drained - 2 || written > drained + 2)
      fail($sformatf("keep_first: %0d records written while %0d were drained from a full log", written, drained));

    // the first 256 records of the burst, then records that found a freed slot
    expect_run(0, 256, 0, "first records of the burst");
    if (burst_position.size() < 256 + 50)
      fail($sformatf("keep_first: only %0d records delivered", burst_position.size()));
    lost_count = burst_size - burst_position.size();
    check_counters();
    if (stat_log_lost !== 1'b1)
      fail("keep_first: stat_log_lost is 0 after records were discarded");
  endtask

  // keep_first cleared while the log is full: the next record overwrites the oldest.
  // The same write clears the lost-record counter, so the counter holds the overwrites.
  task automatic keep_first_cleared(input int later, output bit seen);
    int buffered;
    int written;
    int first_written;
    int delivered;
    longint change;

    fail_ready_mode = 0;
    start_burst(80);
    wait_burst_records(300 + later);
    config_write(ADDR_CTRL, control_value(1'b0, 1'b1, 1'b0));
    wait_configs();
    // keep_first loads one edge before the write's counter clear acts
    change = ctrl_changed_at - 1;
    end_burst();

    delivered = burst_position.size();
    buffered = delivered - 256;
    written = 0;
    foreach (burst_position[i])
      if (burst_position[i] >= buffered + 256)
        written++;
    if (buffered < 0 || buffered > 2 || written < 20 || written > 200) begin
      fail($sformatf("keep_first cleared: %0d records delivered, %0d written to the full log", delivered, written));
      return;
    end
    first_written = delivered - written;
    expect_run(0, buffered, 0, "buffered records");
    expect_run(buffered, 256 - written, buffered + written, "records that filled the log");
    expect_run(first_written, written, burst_size - written, "records after keep_first was cleared");
    if (burst_position[first_written] < buffered + 256 + 20)
      fail("bench: keep_first cleared: too few records discarded before");
    $display("keep_first cleared in cycle %0d, first overwrites stamped %0d %0d %0d", change, burst_stamp[first_written],
             burst_stamp[first_written + 1], burst_stamp[first_written + 2]);
    if (burst_stamp[first_written] < change - STAMP_SLACK || burst_stamp[first_written] > change)
      fail($sformatf("keep_first cleared in cycle %0d, but the first record written to the full log is stamped %0d",
                     change, burst_stamp[first_written]));
    // The overwrite in the cycle between the two edges is counted before the clear. Where
    // the FIFO output skipped the cycle before, no record reaches the log between them.
    seen = burst_stamp[first_written] < change;
    check_lost_counter(written - int'(seen));
  endtask

  // keep_first set while the log is full: the log keeps what it holds. The same write
  // clears the lost-record counter, so the counter holds the discarded records.
  task automatic keep_first_set(input int later, output bit seen);
    int buffered;
    int last;
    int delivered;
    longint change;

    // a write to another register leaves keep_first at 0
    config_write(ADDR_TIMEOUT, 128'd1023);
    wait_configs();

    fail_ready_mode = 0;
    start_burst(80);
    wait_burst_records(300 + later);
    config_write(ADDR_CTRL, control_value(1'b1, 1'b1, 1'b0));
    wait_configs();
    change = ctrl_changed_at - 1;
    end_burst();

    delivered = burst_position.size();
    buffered = delivered - 256;
    if (buffered < 0 || buffered > 2) begin
      fail($sformatf("keep_first set: %0d records delivered", delivered));
      return;
    end
    last = burst_position[delivered - 1];
    expect_run(0, buffered, 0, "buffered records");
    expect_run(buffered, 256, last - 255, "newest records before keep_first was set");
    if (last > burst_size - 20 || last - 255 < buffered + 20)
      fail("bench: keep_first set: too few records overwritten or discarded");
    $display("keep_first set in cycle %0d, last overwrites stamped %0d %0d %0d", change, burst_stamp[delivered - 3],
             burst_stamp[delivered - 2], burst_stamp[delivered - 1]);
    if (burst_stamp[delivered - 1] < change - 2 - STAMP_SLACK || burst_stamp[delivered - 1] > change - 1)
      fail($sformatf("keep_first set in cycle %0d, but the last record written to the full log is stamped %0d",
                     change, burst_stamp[delivered - 1]));
    // The discard in the cycle between the two edges is counted before the clear. Where
    // the FIFO output skipped the cycle before, nothing is discarded between them.
    check_lost_counter_between(burst_size - 2 - last, burst_size - 1 - last);
    seen = lost_read == burst_size - 2 - last;
  endtask

  // The stream moves one record at a time, each drain takes the log from full to 255
  // records, and the next record fills it again
  task automatic keep_first_refill();
    longint done[4];
    int     filled;
    int     delivered;

    set_control(1'b1, 1'b1, 1'b1);

    // a write to another register leaves keep_first at 1
    config_write(ADDR_TIMEOUT, 128'd1024);
    wait_configs();

    fail_ready_mode = 0;
    start_burst(100);
    wait_burst_records(300);
    moved_cycles.delete();
    trace_stream = 1'b1;
    for (int k = 0; k < 4; k++) begin
      @(posedge core_clk);
      fail_ready_mode = 1;
      repeat (3) @(posedge core_clk);
      fail_ready_mode = 0;
      wait_cycles(2);
      if (moved_cycles.size() != 3 * (k + 1) || word_index != 0)
        fail("bench: keep_first refill: the stream did not move one record");
      done[k] = moved_cycles[moved_cycles.size() - 1];
      wait_cycles(20);
    end
    trace_stream = 1'b0;
    end_burst();

    delivered = burst_position.size();
    filled = 0;
    while (filled < delivered && burst_position[filled] == filled)
      filled++;
    if (filled < 256 || filled > 258 || delivered - filled != 4) begin
      fail($sformatf("keep_first refill: %0d records delivered, the first %0d in a row", delivered, filled));
      return;
    end
    for (int k = 0; k < 4; k++) begin
      $display("keep_first refill: record %0d stamped %0d cycles after a record left", burst_position[filled + k],
               burst_stamp[filled + k] - done[k]);
      if (burst_stamp[filled + k] < done[k] || burst_stamp[filled + k] > done[k] + 16)
        fail($sformatf("keep_first refill: a record left the stream in cycle %0d, the next record written is stamped %0d",
                       done[k], burst_stamp[filled + k]));
    end
    lost_count = burst_size - delivered;
    check_counters();
  endtask

  // BIST start and end with keep_first 1: the start discards the full log, the buffered
  // records still go out, and after the end the first records fill the log again. The
  // BIST waits for a read whose response is followed by an idle beat and a run of
  // one-beat UNEXPECTED packets, so that a header is loaded in every other cycle up to the
  // start and past it. Any four cycles of that run hold two headers, whose records wait
  // in the header queue through the BIST behind the write register's record, unless the
  // FIFO output skips a cycle among them.
  localparam int HEADER_RUN = 8;
  localparam int SKIP_SPAN = 6;        // beats from the response's last data beat to the third header
  localparam int LAUNCH_SEARCH = 400;  // capture edges searched for a launch phase

  // The start follows the response's last data beat by a fixed number of core cycles, so
  // the third header is loaded too late where the FIFO output skips a cycle in the next
  // SKIP_SPAN beats. Where the skip falls depends only on the phase of the core clock at
  // which the response is launched. The phases that miss form one arc, SKIP_SPAN times the
  // drift of that phase from one beat to the next. Launches spread evenly over the core
  // period, one more than 1 / (1 - arc) of them, always leave one outside the arc: three
  // up to an arc of a half, four up to three quarters (a ratio of 1.12 gives 0.72).
  task automatic keep_first_bist();
    int      waiting = 0;
    int      passes;
    realtime measured;
    real     miss_arc;
    real     first_phase;
    real     phase;

    keep_first_bist_pass(-1.0, first_phase, measured, waiting);
    miss_arc = SKIP_SPAN * (measured - core_period) / core_period;
    if (miss_arc >= 0.9)
      fail($sformatf("bench: keep_first BIST: the launch phases that miss cover %0.2f of the core period", miss_arc));
    passes = int'($floor(1.0 / (1.0 - miss_arc))) + 1;
    for (int pass = 1; pass < passes && waiting < 3; pass++)
      keep_first_bist_pass(first_phase + real'(pass) / passes, phase, measured, waiting);
    if (waiting < 3)
      fail($sformatf("keep_first BIST: at most %0d records waited through the BIST in %0d launches, never the write register's and two queued",
                     waiting, passes));
  endtask

  // Time of a falling capture edge that has just passed, and the capture period
  task automatic measure_capture(output realtime fall, output realtime period);
    @(negedge cap_clk);
    fall = $realtime;
    @(negedge cap_clk);
    period = $realtime - fall;
    fall = $realtime;
  endtask

  // Position of a capture edge within the core period, as a fraction from a rising core edge
  function automatic real launch_phase(input realtime launch, input realtime core_edge);
    real position;
    position = (launch - core_edge) / core_period;
    return position - $floor(position);
  endfunction

  // Waits the given number of core cycles and then until just after a rising capture edge,
  // so that the device sends a beat pushed now on the next falling edge. For a negative
  // target that is the first falling edge after the wait, else the one of the next
  // LAUNCH_SEARCH whose phase lies nearest the target.
  task automatic wait_launch_phase(input int cycles, input real target, output real phase,
                                   output realtime capture_period);
    realtime core_edge;
    realtime fall;
    real     distance;
    real     nearest = 1.0;
    int      first;
    int      best;

    @(posedge core_clk);
    core_edge = $realtime;
    measure_capture(fall, capture_period);
    first = int'($floor((core_edge + (cycles - 1) * core_period - fall) / capture_period)) + 1;
    if (first < 1)
      first = 1;
    best = first;

    if (target >= 0.0)
      for (int k = first; k < first + LAUNCH_SEARCH; k++) begin
        distance = launch_phase(fall + k * capture_period, core_edge) - target;
        distance = distance - $floor(distance + 0.5);
        if (distance < 0.0)
          distance = -distance;
        if (distance < nearest) begin
          nearest = distance;
          best = k;
        end
      end
    repeat (best - 1) @(negedge cap_clk);
    @(posedge cap_clk);
    phase = launch_phase(fall + best * capture_period, core_edge);
  endtask

  task automatic keep_first_bist_pass(input real target, output real phase, output realtime capture_period,
                                      output int waiting);
    int           manual;
    int           tag;
    int           held_records;
    int           buffered;
    int           stamped_after;
    int           first;
    int           previous;
    int           header;
    int           entry;
    int           dropped;
    longint       ended_at;
    longint       stamp;
    logic [127:0] beat;
    logic [63:0]  header_word[$];      // word 1 of each header's record, in bus order
    int           header_entry[$];     // and its expected entry, for headers the model delivered

    set_control(1'b1, 1'b1, 1'b1);
    fail_ready_mode = 0;
    start_burst(64);
    wait_burst_records(262);
    send_protocol_beats(3);
    wait_queue_empty(200000);
    wait_all_free(20000);
    wait_cycles(40);

    manual = add_plan(plan_of(RP_NONE, 0));
    issue_read(0, manual, tag);
    wait_queue_empty(2000);
    wait_armed(tag);
    bist_discards = 1'b1;
    request_bist(1'b1);

    // the response, an idle beat, then headers of free tags, each with its own status
    wait_launch_phase(20, target, phase, capture_period);
    push_packet(packet_of(tag, 4, 0, '0));
    u_device.push({16{CODE_IDLE}}, 0, -1);
    for (int i = 0; i < HEADER_RUN; i++) begin
      send_unindexed((tag + 1 + i) % TAGS, 1, 8'h40 + i);
      beat = header_beat((tag + 1 + i) % TAGS, 1, 8'h40 + i);
      header_word.push_back({32'b0, beat[31:0]});
    end
    expect_bist_start(5000);
    bist_discards = 1'b0;

    // the unit may drop headers that the model delivered just before the start
    for (int i = burst_first; i < expected.size(); i++) begin
      if (expected[i].detect >= bist_started_at - FIFO_SPREAD - 1) begin
        expected[i].optional = 1'b1;
        burst_uncertain++;
      end
      if (expected[i].kinds == 16'(kind_bit(K_UNEXPECTED)))
        foreach (header_word[k])
          if (expected[i].word1 == header_word[k] && header_entry.size() == k)
            header_entry.push_back(i);
    end
    held_records = expected.size() - burst_first;
    if (header_entry.size() < 3 || header_entry.size() == HEADER_RUN)
      fail($sformatf("bench: keep_first BIST: %0d of %0d headers came before the start, so they do not span it",
                     header_entry.size(), HEADER_RUN));

    // Records of the headers loaded in the last cycles before the start are written after
    // the BIST, ahead of every other record, so their latency runs to the end.
    expect_bist_end(200000);
    ended_at = bist_started_at + last_bist_cycles;
    foreach (header_entry[k])
      if (expected[header_entry[k]].detect >= bist_started_at - WRITE_DELAY_MAX - FIFO_SPREAD - 1)
        expected[header_entry[k]].late = ended_at + 4;
    check_march_length();
    request_bist(1'b0);

    auto_reads = 64;
    end_burst();
    buffered = burst_position.size() - 256;
    if (buffered < 0 || buffered > 2) begin
      fail($sformatf("keep_first BIST: %0d records delivered", burst_position.size()));
      return;
    end
    expect_run(0, buffered, 0, "records buffered at the BIST start");

    // Waiting records come in header order, the write register's first and then the
    // queued ones, which are stamped as the log comes back. The write register's record
    // may keep a stamp from the start.
    waiting = 0;
    stamped_after = 0;
    first = -1;
    previous = -1;
    while (buffered + waiting < burst_position.size() && burst_position[buffered + waiting] < held_records) begin
      entry = burst_first + burst_position[buffered + waiting];
      stamp = burst_stamp[buffered + waiting];
      header = -1;
      foreach (header_entry[k])
        if (header_entry[k] == entry)
          header = k;
      if (header < 0)
        fail($sformatf("keep_first BIST: a record that is not one of the headers waited through the BIST (kinds %h)",
                       expected[entry].kinds));
      else if (first < 0)
        first = header;
      else if (header != previous + 1)
        fail($sformatf("keep_first BIST: the record of header %0d waited after that of header %0d", header, previous));
      previous = header;
      if (stamp < ended_at - 1) begin
        if (waiting != 0 || stamp > bist_started_at + 2)
          fail($sformatf("keep_first BIST: waiting record %0d is stamped %0d, the BIST started in cycle %0d", waiting,
                         stamp, bist_started_at));
      end else begin
        if (stamp > ended_at + 3)
          fail($sformatf("keep_first BIST: a waiting record is stamped %0d, the BIST ended in cycle %0d", stamp,
                         ended_at));
        stamped_after++;
      end
      waiting++;
    end
    $display("keep_first BIST: response launched at phase %0.3f, %0d records waited through the BIST, %0d of them stamped after it",
             phase, waiting, stamped_after);
    if (waiting > 3)
      fail($sformatf("keep_first BIST: %0d records waited through the BIST, more than the write register and two queued",
                     waiting));
    // three waiting records include the write register's, which keeps its stamp
    if (waiting == 3 && stamped_after != 2)
      fail("keep_first BIST: of three waiting records, the write register's was not stamped before the start");
    expect_run(buffered + waiting, 256 - waiting, held_records, "first records after the BIST");

    // Every header after the waiting ones was loaded at the start or later and dropped.
    // The one before them came early enough to be written before the start.
    if (first >= 0) begin
      for (int k = first + waiting; k < header_entry.size(); k++)
        if (!expected[header_entry[k]].optional)
          fail($sformatf("keep_first BIST: the record of header %0d was lost at the BIST start", k));
      if (first > 0 && expected[header_entry[first - 1]].detect + WRITE_DELAY_MIN >= bist_started_at)
        fail($sformatf("keep_first BIST: the record of header %0d neither waited nor could be written before the start",
                       first - 1));
    end

    // every record detected before the start is delivered or counted lost
    dropped = 0;
    for (int i = burst_first; i < burst_first + held_records; i++)
      if (expected[i].optional && !expected[i].matched)
        dropped++;
    check_lost_counter_between(burst_size - burst_position.size() - dropped, burst_size - burst_position.size());
  endtask

  // A core reset in mid-burst returns keep_first to 0, so the full log overwrites again.
  // A read waits at the port in the first cycle after the reset.
  task automatic keep_first_core_reset();
    int tag;
    int buffered;

    set_control(1'b1, 1'b1, 1'b1);
    fail_ready_mode = 0;
    start_burst(1 << 30);
    wait_burst_records(300);
    auto_reads = 0;
    bus_held = 1'b1;
    core_reset_cycles = 5;
    core_reset_request = 1'b1;
    @(posedge core_clk);
    u_device.pending.delete();
    wait_cycles(2);
    start_burst(0);
    issue_read(0, auto_plan, tag);
    fail_ready_mode = 1;
    while (core_reset_request)
      @(posedge core_clk);
    if (seq_valid !== 1'b1)
      fail("bench: no read offered in the first cycle after the reset");
    // that read leads the burst alone
    while (seq_queue.size() != 0)
      @(posedge core_clk);
    wait_cycles(LEAD_GAP);
    auto_reads = 69;
    wait_cycles(SETTLE);
    bus_held = 1'b0;
    fail_ready_mode = 0;
    end_burst();

    buffered = burst_position.size() - 256;
    if (buffered < 0 || buffered > 2) begin
      fail($sformatf("keep_first core reset: %0d records delivered", burst_position.size()));
      return;
    end
    expect_run(0, buffered, 0, "buffered records after the reset");
    expect_run(buffered, 256, burst_size - 256, "newest records after the reset");
    lost_count = burst_size - burst_position.size();
    check_counters();
  endtask

  // ======================================================================
  // STATUS RECORDS THAT DO NOT STOP
  // CTRL.status_no_stop keeps STATUS records from setting seq_fail. Every other kind
  // still stops, and stop_on_fail and status_no_stop are read in one cycle.

  function automatic logic [127:0] ctrl_word(input bit stop, input bit no_stop, input bit keep, input bit clear_counters,
                                             input bit clear_fail);
    return {123'b0, no_stop, keep, clear_fail, clear_counters, stop};
  endfunction

  task automatic set_stop_mode(input bit stop, input bit no_stop, input bit clear_fail);
    config_write(ADDR_CTRL, ctrl_word(stop, no_stop, 1'b0, 1'b0, clear_fail));
    wait_configs();
  endtask

  int no_stop_manual;                  // plan of reads that the phase answers by hand

  task automatic armed_read(input int window, output int tag);
    issue_read(window, no_stop_manual, tag);
    wait_queue_empty(2000);
    wait_armed(tag);
    wait_cycles(20);
  endtask

  task automatic settle_records();
    wait_bus_idle(30);
    wait_all_free(3000);
    drain_log(40);
  endtask

  task automatic expect_no_stop(input string what);
    expect_flag(seq_fail, 1'b0, $sformatf("seq_fail after %s", what));
    expect_flag(stat_fail, 1'b1, $sformatf("stat_fail after %s", what));
  endtask

  // Samples at the falling edge, so rise is the rising edge that set seq_fail
  task automatic expect_stop(input string what, output longint rise);
    int waited = 0;
    @(negedge core_clk);
    while (seq_fail !== 1'b1 && waited < 400) begin
      @(negedge core_clk);
      waited++;
    end
    rise = cycle;
    if (seq_fail !== 1'b1)
      fail($sformatf("status_no_stop 1: %s did not set seq_fail", what));
  endtask

  // The write keeps status_no_stop at 1 and clears the flags once every record is in
  task automatic clear_stop(input string what);
    settle_records();
    set_stop_mode(1'b1, 1'b1, 1'b1);
    expect_flag(seq_fail, 1'b0, $sformatf("seq_fail after clear_fail, following %s", what));
    expect_flag(stat_fail, 1'b0, $sformatf("stat_fail after clear_fail, following %s", what));
  endtask

  function automatic int last_expected(input int kind, input int tag);
    for (int i = expected.size() - 1; i >= 0; i--)
      if (expected[i].kinds[kind] && expected[i].tag == tag)
        return i;
    return -1;
  endfunction

  task automatic run_status_no_stop();
    int           tag;
    int           other;
    int           status_before;
    int           entry;
    int           delivered;
    longint       rise;
    plan_t        plan;
    seq_item_t    item;
    logic [127:0] beat;
    logic [7:0]   statuses[5];

    // SET-UP
    no_stop_manual = add_plan(plan_of(RP_NONE, 0));
    set_all_windows(0, 300);
    set_window(1, 60, 160);
    config_write(ADDR_TIMEOUT, 128'd0);
    config_write(ADDR_CTRL, ctrl_word(1'b1, 1'b1, 1'b0, 1'b1, 1'b1));
    wait_configs();
    if (timeout_in_use() != 308)
      fail("bench: clamp arithmetic");
    fail_ready_mode = 2;

    // STATUS RECORDS
    statuses = '{8'h01, 8'h21, 8'h5A, 8'h80, 8'hFF};
    status_before = kind_seen[K_STATUS];
    foreach (statuses[i]) begin
      armed_read(0, tag);
      send_packet(tag, 4, statuses[i], '0);
      wait_bus_idle(10);
    end
    // a read in two packets gives one STATUS record for each header
    armed_read(0, tag);
    send_packet(tag, 2, 8'h11, '0);
    wait_bus_idle(10);
    send_packet(tag, 2, 8'h12, '0);
    settle_records();
    if (kind_seen[K_STATUS] - status_before != 7)
      fail($sformatf("status_no_stop 1: %0d STATUS records drained, expected 7", kind_seen[K_STATUS] - status_before));
    expect_no_stop("STATUS records with status_no_stop 1");

    // EVERY OTHER KIND STOPS
    set_stop_mode(1'b1, 1'b1, 1'b1);
    armed_read(0, tag);
    send_packet(tag, 4, 0, 4'b0100);
    expect_stop("a MISCOMPARE record", rise);
    entry = last_expected(K_MISCOMPARE, tag);
    if (entry < 0)
      fail("status_no_stop 1: seq_fail was set before the failing beat was delivered");
    else begin
      $display("status_no_stop 1: seq_fail set %0d cycles after the model delivered the failing beat",
               rise - (expected[entry].detect - 5));
      if (rise - (expected[entry].detect - 5) > 9 + FIFO_SPREAD)
        fail($sformatf("status_no_stop 1: seq_fail set %0d cycles after the failing beat, bound 9 after the FIFO output",
                       rise - (expected[entry].detect - 5)));
    end
    clear_stop("a MISCOMPARE record");

    armed_read(1, tag);
    send_packet(tag, 4, 0, '0);
    expect_stop("an EARLY record", rise);
    clear_stop("an EARLY record");

    armed_read(1, tag);
    send_at_age(tag, 200, 4, 0, '0);
    expect_stop("a LATE record", rise);
    clear_stop("a LATE record");

    send_unindexed((seq_next_tag + 7) % TAGS, 1, 0);
    expect_stop("an UNEXPECTED record", rise);
    clear_stop("an UNEXPECTED record");

    armed_read(0, tag);
    send_packet(tag, 3, 0, '0);
    send_unindexed(tag, 2, 0);
    send_packet(tag, 1, 0, '0);
    expect_stop("an OVERRUN record", rise);
    clear_stop("an OVERRUN record");

    beat = random_expected();
    beat[7:0] = 8'h33;
    u_device.push(beat, 3, -1);
    expect_stop("a FRAMING record", rise);
    clear_stop("a FRAMING record");

    item.data = random_beat();
    item.mask = random_beat();
    item.plan = -1;
    item.side = 24'h7005A5;
    seq_queue.push_back(item);
    wait_queue_empty(2000);
    expect_stop("a PROTOCOL record", rise);
    clear_stop("a PROTOCOL record");

    issue_read(0, no_stop_manual, tag);
    wait_queue_empty(2000);
    wait_state(tag, TS_TIMED_OUT, 1000);
    expect_stop("a TIMEOUT record", rise);
    wait_state(tag, TS_FREE, 1000);
    clear_stop("a TIMEOUT record");

    overflow_fifo();
    expect_stop("a FIFO_OVERFLOW record", rise);
    clear_stop("a FIFO_OVERFLOW record");
    overflow_from = NEVER;

    // a STATUS header right behind a miscompared beat: the MISCOMPARE stops, both are logged
    issue_read(0, no_stop_manual, tag);
    issue_read(0, no_stop_manual, other);
    wait_queue_empty(2000);
    wait_armed(other);
    wait_cycles(20);
    send_packet(tag, 4, 0, 4'b1000);
    send_packet(other, 4, 8'h33, '0);
    expect_stop("a MISCOMPARE record next to a STATUS record", rise);
    clear_stop("a MISCOMPARE record next to a STATUS record");

    // STATUS RECORD AND ANOTHER RECORD IN ONE CYCLE
    // A short timeout keeps the sweep against another tag's timeout quick
    set_all_windows(0, 80);
    wait_configs();
    if (timeout_in_use() != 88)
      fail("bench: clamp arithmetic");
    status_meets_timeout();
    status_meets_protocol();
    set_all_windows(0, 300);
    set_window(1, 60, 160);
    wait_configs();
    overflow_meets_status();

    // CLEAR_FAIL AND OTHER REGISTERS KEEP THE BIT
    config_write(ADDR_TIMEOUT, 128'd0);
    wait_configs();
    armed_read(0, tag);
    send_packet(tag, 4, 8'h07, '0);
    settle_records();
    expect_no_stop("a STATUS record following clear_fail and a TIMEOUT write");

    // ONE WRITE CHANGES BOTH BITS
    status_sweep(1'b1);
    status_sweep(1'b0);

    // BIST START AND END
    set_stop_mode(1'b1, 1'b1, 1'b1);
    request_bist(1'b1);
    expect_bist_start(2000);
    expect_bist_end(200000);
    check_march_length();
    request_bist(1'b0);
    armed_read(0, tag);
    send_packet(tag, 4, 8'h44, '0);
    settle_records();
    expect_no_stop("a STATUS record after a BIST");
    armed_read(0, tag);
    send_packet(tag, 4, 0, 4'b0001);
    expect_stop("a MISCOMPARE record after a BIST", rise);
    clear_stop("a MISCOMPARE record after a BIST");

    // FULL LOG WITH KEEP_FIRST
    // The stream is held, so the output buffer and the log keep the first records and
    // every later STATUS record is discarded and counted.
    config_write(ADDR_CTRL, ctrl_word(1'b1, 1'b1, 1'b1, 1'b1, 1'b1));
    wait_configs();
    fail_ready_mode = 0;
    plan = plan_of(RP_GOOD, 4 * TAGS);
    plan.status = 8'h81;
    start_burst_of(plan, 300);
    wait_queue_empty(200000);
    wait_all_free(20000);
    wait_cycles(40);
    expect_flag(stat_log_lost, 1'b1, "stat_log_lost with the log full of STATUS records");
    expect_flag(seq_fail, 1'b0, "seq_fail with the log full of STATUS records");
    end_burst();
    delivered = burst_position.size();
    if (burst_size != 300)
      fail($sformatf("bench: status_no_stop 1: %0d records in a burst of 300 reads", burst_size));
    for (int i = burst_first; i < expected.size(); i++)
      if (expected[i].kinds != 16'(kind_bit(K_STATUS)))
        fail("bench: status_no_stop 1: a burst record is not a STATUS record");
    if (delivered < 256 || delivered > 258)
      fail($sformatf("status_no_stop 1: %0d STATUS records delivered from a full log, expected 256 to 258", delivered));
    expect_run(0, delivered, 0, "STATUS records kept by the full log");
    lost_count = burst_size - delivered;
    check_counters();
    expect_no_stop("a full log of STATUS records");
    set_stop_mode(1'b1, 1'b1, 1'b1);

    // CORE RESET
    // STATUS traffic with the bit at 1, a core reset in mid-traffic, and a CTRL write of
    // stop_on_fail alone offered in the first cycle after it
    plan = plan_of(RP_GOOD, 120);
    plan.status = 8'h42;
    auto_plan = add_plan(plan);
    auto_window = 0;
    auto_mask_style = 1;
    fail_ready_mode = 2;
    auto_reads = 1 << 30;
    wait_cycles(400);
    expect_no_stop("STATUS traffic");
    auto_reads = 0;
    bus_held = 1'b1;
    core_reset_cycles = 5;
    core_reset_request = 1'b1;
    @(posedge core_clk);
    u_device.pending.delete();
    wait_cycles(2);
    config_write(ADDR_CTRL, ctrl_word(1'b1, 1'b0, 1'b0, 1'b0, 1'b0));
    fail_ready_mode = 1;
    while (core_reset_request)
      @(posedge core_clk);
    if (seq_valid !== 1'b1)
      fail("bench: no CTRL write offered in the first cycle after the reset");
    wait_configs();
    wait_cycles(SETTLE);
    bus_held = 1'b0;
    armed_read(0, tag);
    send_packet(tag, 4, 8'h42, '0);
    expect_stop("a STATUS record with stop_on_fail 1 and status_no_stop 0 after the core reset", rise);
    settle_records();
  endtask

  // The unit's own detection cycle is hidden, so the model's delivery of the header is
  // swept from 16 cycles before the CTRL load edge to 6 after. The FIFO output follows the
  // model by at most FIFO_SPREAD cycles and sets seq_fail at most 9 later, so both the
  // detection and the cycle that reads the bits meet every cycle from three before the
  // load edge to two after.
  localparam int SWEEP_FIRST = -16;
  localparam int SWEEP_LAST = 6;

  // set_both: from stop_on_fail 0 and status_no_stop 0 to both 1, else back
  task automatic status_sweep(input bit set_both);
    bit          reached[SWEEP_LAST - SWEEP_FIRST + 1];
    int          tag;
    int          lead;
    int          offset;
    int          entry;
    int          waited;
    longint      header_before;
    realtime     arrival;
    logic [31:0] word;
    string       change;

    change = "cleared";
    if (set_both)
      change = "set";
    foreach (reached[i])
      reached[i] = 1'b0;
    lead = 2;                          // edges from queuing the write to its load edge
    for (int target = SWEEP_FIRST; target <= SWEEP_LAST; target++)
      for (int attempt = 0; attempt < 3 && !reached[target - SWEEP_FIRST]; attempt++) begin
        set_stop_mode(!set_both, !set_both, 1'b1);
        armed_read(0, tag);
        header_before = last_header_at;
        word = header_beat(tag, 4, 8'h60 + target - SWEEP_FIRST);
        send_packet(tag, 4, 8'h60 + target - SWEEP_FIRST, '0);

        // the header's arrival at the model's FIFO output is known once the device sends it
        arrival = -1.0;
        waited = 0;
        while (arrival < 0.0 && waited < 100) begin
          @(posedge core_clk);
          waited++;
          foreach (fifo_model[i])
            if (fifo_model[i].kind == 1 && fifo_model[i].beat[31:0] == word)
              arrival = fifo_model[i].arrival;
        end
        if (arrival < 0.0)
          fail("bench: STATUS header of the sweep not sent");
        while ($ceil((arrival - $realtime) / core_period) > target + lead)
          @(posedge core_clk);
        config_write(ADDR_CTRL, ctrl_word(set_both, set_both, 1'b0, 1'b0, 1'b0));
        wait_configs();
        waited = 0;
        while (last_header_at == header_before && waited < 200) begin
          @(posedge core_clk);
          waited++;
        end
        offset = int'(last_header_at - (ctrl_transfer_at + 1));
        note($sformatf("STATUS header delivered %0d cycles from the CTRL load edge, target %0d, lead %0d", offset,
                       target, lead));
        lead += target - offset;
        if (offset >= SWEEP_FIRST && offset <= SWEEP_LAST)
          reached[offset - SWEEP_FIRST] = 1'b1;

        wait_state(tag, TS_FREE, 2000);
        drain_log(30);
        expect_flag(seq_fail, 1'b0, $sformatf("seq_fail, CTRL %s with a STATUS header %0d cycles from the load edge,",
                                             change, offset));
        expect_flag(stat_fail, 1'b1, $sformatf("stat_fail, STATUS header %0d cycles from the load edge,", offset));
        entry = last_expected(K_STATUS, tag);
        if (entry < 0 || !expected[entry].matched)
          fail($sformatf("STATUS record %0d cycles from the CTRL load edge not drained", offset));
      end
    foreach (reached[i])
      if (!reached[i])
        fail($sformatf("bench: the sweep of CTRL %s did not reach offset %0d", change, SWEEP_FIRST + i));
  endtask

  // The unit's detection cycles are hidden. A header record reaches the log four cycles
  // after the unit loads the header into the FIFO output register, so the STATUS record's
  // timestamp gives that cycle without the spread of the FIFO. The timeout and the refused
  // beat are timed by the core clock alone, so the model has their cycles. Each sweep
  // places the other record from a few cycles before the header to a few after and must
  // reach every offset of its range.
  localparam int HEADER_TO_LOG = 4;
  localparam int MEET_TIMEOUT_FIRST = -3;
  localparam int MEET_TIMEOUT_LAST = 5;
  localparam int MEET_PROTOCOL_FIRST = -2;
  localparam int MEET_PROTOCOL_LAST = 6;
  localparam int MEET_ATTEMPTS = 6;
  localparam int MEET_READ_GAP = 40;     // stamp of the answered read after the lost one

  // The FIFO output follows the model's delivery by one cycle or none, so the model offset
  // aimed at alternates between the one above the wanted offset and the wanted offset
  function automatic int meet_aim(input int wanted, input int attempt);
    case (attempt % 3)
      0: return wanted + 1;
      1: return wanted;
      default: return (attempt < 3) ? wanted + 2 : wanted - 1;
    endcase
  endfunction

  // Cycles from this rising edge to the model's delivery of a header that the next falling
  // core edge hands to the device. The device sends it at its next falling edge, and its
  // deskewed word is complete four and a half capture cycles later.
  function automatic int delivery_in(input realtime fall, input realtime period);
    realtime handed;
    realtime sent;
    handed = $realtime + core_half;
    sent = fall + period * $ceil((handed - fall) / period);
    return int'($ceil((sent + capture_half + 4 * capture_period + fifo_ns - $realtime) / core_period));
  endfunction

  // Cycle in which the unit wrote the record matched to an expected entry
  function automatic longint written_at(input int entry);
    for (int i = match_index.size() - 1; i >= 0; i--)
      if (match_index[i] == entry)
        return match_cycle[i];
    return NEVER;
  endfunction

  // Checks that a record of the model was drained as predicted
  task automatic expect_drained(input int entry, input int kind, input string what);
    if (entry < 0)
      fail($sformatf("bench: no %s record predicted %s", kind_name(kind), what));
    else if (expected[entry].kinds != 16'(kind_bit(kind)) || expected[entry].optional)
      fail($sformatf("bench: the %s record %s is not certain", kind_name(kind), what));
    else if (!expected[entry].matched)
      fail($sformatf("status_no_stop 1: %s record of tag %0d %s not drained with its predicted content",
                     kind_name(kind), expected[entry].tag, what));
  endtask

  // offset: the model's timeout of a lost read minus the unit's FIFO output of the STATUS header
  task automatic status_meets_timeout();
    bit     reached[MEET_TIMEOUT_LAST - MEET_TIMEOUT_FIRST + 1];
    int     lost;
    int     tag;
    int     lead;
    int     offset;
    int     aim;
    int     model_offset;
    int     status;
    int     waited;
    int     status_entry;
    int     timeout_entry;
    longint  due;
    longint  header_before;
    realtime fall;
    realtime period;
    string   what;

    set_stop_mode(1'b1, 1'b1, 1'b1);
    measure_capture(fall, period);
    foreach (reached[i])
      reached[i] = 1'b0;
    lead = 0;
    for (int target = MEET_TIMEOUT_FIRST; target <= MEET_TIMEOUT_LAST; target++)
      for (int attempt = 0; attempt < MEET_ATTEMPTS && !reached[target - MEET_TIMEOUT_FIRST]; attempt++) begin
        issue_read(0, no_stop_manual, lost);
        wait_queue_empty(2000);
        while (cycle < tag_stamp[lost] + MEET_READ_GAP)
          @(posedge core_clk);
        issue_read(0, no_stop_manual, tag);
        wait_queue_empty(2000);
        wait_armed(tag);
        if (tag_state[lost] != TS_ARMED)
          fail("bench: the lost read is not armed");

        // the lost read times out in the model at its stamp plus the timeout in use
        due = tag_stamp[lost] + timeout_in_use();
        header_before = last_header_at;
        status = 8'h90 + target - MEET_TIMEOUT_FIRST;
        aim = meet_aim(target, attempt);
        while (cycle + delivery_in(fall, period) + lead < due - aim)
          @(posedge core_clk);
        send_packet(tag, 4, status, '0);

        waited = 0;
        while ((last_header_at == header_before || tag_state[lost] != TS_TIMED_OUT) && waited < 400) begin
          @(posedge core_clk);
          waited++;
        end
        settle_records();
        status_entry = last_expected(K_STATUS, tag);
        timeout_entry = last_expected(K_TIMEOUT, lost);
        if (status_entry < 0 || timeout_entry < 0 || !expected[status_entry].matched) begin
          fail("status_no_stop 1: STATUS record or TIMEOUT of the sweep missing");
          clear_stop("a TIMEOUT sweep step");
          continue;
        end
        model_offset = int'(expected[timeout_entry].detect - last_header_at);
        offset = int'(expected[timeout_entry].detect - (written_at(status_entry) - HEADER_TO_LOG));
        note($sformatf("tag %0d times out %0d cycles after the STATUS header of tag %0d, %0d by the model, aim %0d",
                       lost, offset, tag, model_offset, aim));
        lead += aim - model_offset;
        if (offset >= MEET_TIMEOUT_FIRST && offset <= MEET_TIMEOUT_LAST)
          reached[offset - MEET_TIMEOUT_FIRST] = 1'b1;

        what = $sformatf("%0d cycles after the FIFO output of a STATUS header", offset);
        if (seq_fail !== 1'b1)
          fail($sformatf("status_no_stop 1: a TIMEOUT record detected %s did not set seq_fail", what));
        expect_drained(status_entry, K_STATUS, $sformatf("%0d cycles before a TIMEOUT", offset));
        expect_drained(timeout_entry, K_TIMEOUT, what);
        clear_stop({"a TIMEOUT record ", what});
      end
    foreach (reached[i])
      if (!reached[i])
        fail($sformatf("bench: the sweep of a TIMEOUT against a STATUS header did not reach offset %0d",
                       MEET_TIMEOUT_FIRST + i));
  endtask

  // offset: the model's detection of a refused beat minus the unit's FIFO output of the STATUS header
  task automatic status_meets_protocol();
    bit          reached[MEET_PROTOCOL_LAST - MEET_PROTOCOL_FIRST + 1];
    int          tag;
    int          lead;
    int          offset;
    int          aim;
    int          model_offset;
    int          status;
    int          waited;
    int          status_entry;
    int          protocol_entry;
    realtime     arrival;
    logic [31:0] word;
    seq_item_t   item;
    string       what;

    set_stop_mode(1'b1, 1'b1, 1'b1);
    foreach (reached[i])
      reached[i] = 1'b0;
    lead = 2;                          // edges from queuing the beat to the model's detection
    for (int target = MEET_PROTOCOL_FIRST; target <= MEET_PROTOCOL_LAST; target++)
      for (int attempt = 0; attempt < MEET_ATTEMPTS && !reached[target - MEET_PROTOCOL_FIRST]; attempt++) begin
        armed_read(0, tag);
        status = 8'hB0 + target - MEET_PROTOCOL_FIRST;
        word = header_beat(tag, 4, status);
        send_packet(tag, 4, status, '0);

        // the header's arrival at the model's FIFO output is known once the device sends it
        arrival = -1.0;
        waited = 0;
        while (arrival < 0.0 && waited < 100) begin
          @(posedge core_clk);
          waited++;
          foreach (fifo_model[i])
            if (fifo_model[i].kind == 1 && fifo_model[i].beat[31:0] == word)
              arrival = fifo_model[i].arrival;
        end
        if (arrival < 0.0) begin
          fail("bench: STATUS header of the sweep not sent");
          continue;
        end
        aim = meet_aim(target, attempt);
        while ($ceil((arrival - $realtime) / core_period) > lead - aim)
          @(posedge core_clk);
        item.data = random_beat();
        item.mask = random_beat();
        item.plan = -1;
        item.side = {4'hE, 14'h0, 6'(tag)};
        seq_queue.push_back(item);
        wait_queue_empty(2000);

        settle_records();
        status_entry = last_expected(K_STATUS, tag);
        protocol_entry = last_expected(K_PROTOCOL, tag);
        if (status_entry < 0 || protocol_entry < 0 || !expected[status_entry].matched) begin
          fail("status_no_stop 1: STATUS record or refused beat of the sweep missing");
          clear_stop("a PROTOCOL sweep step");
          continue;
        end
        model_offset = int'(expected[protocol_entry].detect - last_header_at);
        offset = int'(expected[protocol_entry].detect - (written_at(status_entry) - HEADER_TO_LOG));
        note($sformatf("refused beat detected %0d cycles after the STATUS header of tag %0d, %0d by the model, aim %0d",
                       offset, tag, model_offset, aim));
        lead += model_offset - aim;
        if (offset >= MEET_PROTOCOL_FIRST && offset <= MEET_PROTOCOL_LAST)
          reached[offset - MEET_PROTOCOL_FIRST] = 1'b1;

        what = $sformatf("%0d cycles after the FIFO output of a STATUS header", offset);
        if (seq_fail !== 1'b1)
          fail($sformatf("status_no_stop 1: a PROTOCOL record detected %s did not set seq_fail", what));
        expect_drained(status_entry, K_STATUS, $sformatf("%0d cycles before a PROTOCOL", offset));
        expect_drained(protocol_entry, K_PROTOCOL, what);
        clear_stop({"a PROTOCOL record ", what});
      end
    foreach (reached[i])
      if (!reached[i])
        fail($sformatf("bench: the sweep of a PROTOCOL against a STATUS header did not reach offset %0d",
                       MEET_PROTOCOL_FIRST + i));
  endtask

  // ======================================================================
  // FIFO OVERFLOW IN THE CYCLE OF A STATUS RECORD
  // The capture FIFO overflows only while the core clock is slower than the capture
  // clock, here by a sixteenth of a capture period. The switch to the slow clock is made
  // at one phase of the capture clock, so the first beat is dropped at the same capture
  // edge in every attempt, and the clock returns to its period as soon as
  // stat_fifo_overflow rises, before a second beat is dropped. The STATUS header is
  // launched so that its record meets that one overflow, each attempt correcting the
  // launch by the offset of the last. A launch one capture cycle later can move the
  // record by two core cycles, so where the offset changes sign the switch moves by a
  // tenth of a capture period, which moves the overflow against the record. The dropped
  // beat can also be the header, and then the data beat reaches the framer as a header
  // before the overflow does, which gives a FRAMING record.
  localparam real SLOW_FACTOR = 17.0 / 16.0;
  localparam int  RECORD_TO_STAMP = 1;       // a header record to the cycle of its stamp
  localparam int  OVERFLOW_ATTEMPTS = 16;

  // Waits for the rising core edge that follows a rising capture edge by the given part
  // of a capture period, within the drift of one core cycle
  task automatic wait_capture_phase(input real target);
    realtime rise;
    real     drift;
    real     position;
    drift = 1.0 - core_period / capture_period;
    @(posedge cap_clk);
    rise = $realtime;
    forever begin
      @(posedge core_clk);
      position = ($realtime - rise) / capture_period;
      position = position - $floor(position);
      if (position >= target && position < target + drift)
        break;
    end
  endtask

  // offset: the unit's overflow pulse minus the cycle of the STATUS header's record
  task automatic overflow_meets_status();
    bit           reached = 1'b0;
    bit           stopped;
    int           tag;
    int           launch = 20;             // capture edges from the switch to the header
    int           offset;
    int           previous = 0;
    int           entry;
    real          phase = 0.25;            // of a capture period after its rising edge
    longint       switched;
    longint       overflow_at;
    realtime      switch_time;
    realtime      saved_half;
    logic [127:0] header;
    logic [127:0] data;

    for (int attempt = 0; attempt < OVERFLOW_ATTEMPTS && !reached; attempt++) begin
      set_stop_mode(1'b1, 1'b1, 1'b1);
      hold_bus();

      // slow core clock from a fixed phase
      wait_capture_phase(phase);
      switch_time = $realtime;
      saved_half = core_half;
      core_half = 0.5 * SLOW_FACTOR * capture_period;
      fifo_unknown = 1'b1;
      switched = cycle;
      overflow_from = cycle;
      overflow_to = NEVER;
      flag_event(F_OVERFLOW, cycle, NEVER, 1'b0);
      record_event(cycle, NEVER, 1'b0);

      // a read whose one-beat STATUS packet leaves it open, so it ends in TIMEOUT
      issue_read(0, no_stop_manual, tag);
      wait_queue_empty(2000);
      wait_armed(tag);
      tag_loose_count[tag] = 1'b1;
      while ($realtime < switch_time + launch * capture_period)
        @(posedge cap_clk);
      header = header_beat(tag, 1, 8'hC0 + attempt);
      data = device_data(tag_expected[tag][0], tag_mask[tag][0], 1'b0, 1'b0);
      u_device.push(header, 1, tag);
      u_device.push(data, 2, tag);
      add_expect(kind_bit(K_STATUS), tag, 0, '0, {32'b0, header[31:0]}, {32'b0, header[31:0]}, 64'b0, cycle, 1'b1,
                 cycle + 400);
      entry = expected.size() - 1;
      add_expect(kind_bit(K_FRAMING), int'(data[13:8]), 0, '0, {32'b0, data[31:0]}, {32'b0, data[31:0]}, 64'b0, cycle,
                 1'b1, cycle + 400);

      // the first dropped beat, and the clock back at once
      while (stat_fifo_overflow !== 1'b1 && cycle < switched + 2000)
        @(negedge core_clk);
      core_half = saved_half;
      overflow_at = cycle - 1;
      overflow_to = cycle;
      if (stat_fifo_overflow !== 1'b1) begin
        fail("bench: the slow core clock did not overflow the FIFO");
        overflow_at = NEVER;
      end
      flag_event(F_OVERFLOW, overflow_at, overflow_at + 2, 1'b1);
      record_event(overflow_at, overflow_at + 20, 1'b1);
      wait_cycles(20);
      stopped = seq_fail === 1'b1;

      // the full FIFO drains at the difference of the clock rates, then the framer hunts
      wait_cycles(300 + FIFO_DEPTH * beat_run_limit());
      fifo_model.delete();
      framer_enter_hunt();
      settings_ready = $realtime;
      fifo_unknown = 1'b0;
      wait_cycles(SETTLE);
      bus_held = 1'b0;
      settle_records();

      // a header dropped by the hunt came too late for the overflow
      if (!expected[entry].matched) begin
        note($sformatf("STATUS header launched %0d capture cycles after the switch was dropped", launch));
        launch -= 8;
        previous = 0;
        continue;
      end
      offset = int'(overflow_at - (written_at(entry) - RECORD_TO_STAMP));
      note($sformatf("FIFO overflow %0d cycles after the STATUS record, header launched %0d capture cycles after the switch at phase %0.2f",
                     offset, launch, phase));
      if (offset == 0) begin
        reached = 1'b1;
        $display("status_no_stop 1: FIFO overflow in the cycle of a STATUS record in attempt %0d", attempt + 1);
        if (!stopped)
          fail("status_no_stop 1: a FIFO_OVERFLOW record in the cycle of a STATUS record did not set seq_fail");
      end else if (offset * previous < 0) begin
        phase += 0.1;
        phase -= $floor(phase);
      end
      previous = offset;
      launch += offset;
    end
    if (!reached)
      fail($sformatf("bench: in %0d attempts no FIFO overflow met a STATUS record", OVERFLOW_ATTEMPTS));
    set_stop_mode(1'b1, 1'b1, 1'b1);
  endtask
