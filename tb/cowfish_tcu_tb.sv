`timescale 1ns/1ps

module cowfish_tcu_tb;

  localparam int TAGS = 48;

  // PROTOCOL CONSTANTS
  localparam logic [3:0]   OP_READ = 4'h1;
  localparam logic [3:0]   OP_CONFIG = 4'h2;
  localparam logic [7:0]   ADDR_CTRL = 8'h00;
  localparam logic [7:0]   ADDR_TIMEOUT = 8'h01;
  localparam logic [7:0]   ADDR_WIN0 = 8'h08;
  localparam logic [7:0]   ADDR_DESKEW = 8'h10;
  localparam logic [7:0]   CODE_HEADER = 8'hB5;
  localparam logic [7:0]   CODE_IDLE = 8'h5A;
  localparam logic [31:0]  IDCODE = 32'h1C0F1001;

  localparam int K_MISCOMPARE = 1;
  localparam int K_EARLY = 2;
  localparam int K_LATE = 3;
  localparam int K_TIMEOUT = 4;
  localparam int K_UNEXPECTED = 5;
  localparam int K_OVERRUN = 6;
  localparam int K_STATUS = 7;
  localparam int K_FRAMING = 8;
  localparam int K_PROTOCOL = 9;
  localparam int K_OVERFLOW = 10;

  localparam int IR_IDCODE = 1;
  localparam int IR_BIST_CTRL = 2;
  localparam int IR_BIST_STATUS = 3;
  localparam int IR_SNAPSHOT = 4;
  localparam int IR_COUNTERS = 5;
  localparam int IR_BYPASS = 15;

  // Timing of the bench's own reference model. Directed cases keep MARGIN cycles away
  // from every window and timeout boundary.
  localparam int      FIFO_DEPTH = 8;
  localparam int      FIFO_SPREAD = 3;
  localparam int      MARGIN = 12;
  localparam int      SETTLE = 100;          // idle cycles after a realignment
  localparam int      ARM_DELAY = 3;
  localparam int      COUNT_SLACK = 10;      // model beat to the unit's entry count, at most
  localparam int      CHECK_DELAY_MIN = 1;   // model delivery to the unit's header check
  localparam int      CHECK_DELAY_MAX = 2;
  localparam int      TIMEOUT_DELAY = 1;     // model timeout to the unit's
  localparam int      WRITE_DELAY_MIN = 4;   // model delivery to the record's write, with no wait
  localparam int      WRITE_DELAY_MAX = 5;
  localparam longint  NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;

  // CLOCKS AND RESETS
  // The periods are read in the declarations, which run ahead of every process. Read in
  // an initial block, the core period raced the clock below at time zero, and a
  // simulator that started the clock first ran its first half cycle at the nominal
  // period. Without plusargs the clocks run at 7.518 ns and 8.0 ns.
  function automatic realtime core_argument();
    realtime period = 7.518;
    void'($value$plusargs("period_ns=%f", period));
    return period;
  endfunction

  function automatic realtime capture_argument();
    realtime period = 8.0;
    void'($value$plusargs("cap_period_ns=%f", period));
    return period;
  endfunction

  // The unit loads a beat into the FIFO output register at the first core edge more than
  // two capture cycles and three core cycles after its deskewed word is complete (the
  // FIFO write and the pointer synchronizer). The model delivers it at the first core edge
  // at least fifo_ns after that, which sets the boundary a tenth of a core cycle early.
  // The unit then loads the beat in the model's cycle, or one later where an edge falls
  // in that tenth or on the boundary itself, at any pair of periods. Under load a beat
  // can wait up to FIFO_SPREAD cycles more.
  function automatic realtime fifo_latency(input realtime core, input realtime capture);
    return 2.0 * capture + 2.9 * core;
  endfunction

  logic    core_clk = 1'b0;
  logic    cap_clk = 1'b0;
  logic    core_rst_n = 1'b1;
  logic    cap_rst_n = 1'b1;
  realtime core_period = core_argument();
  realtime core_half = core_argument() / 2.0;
  realtime capture_period = capture_argument();
  realtime capture_half = capture_argument() / 2.0;
  realtime fifo_ns = fifo_latency(core_argument(), capture_argument());

  // A DESKEW write or the end of a capture reset crosses to the capture clock and back
  // before the framer may leave its hunt. The model allows SETTINGS_CYCLES of each clock.
  localparam int SETTINGS_CYCLES = 30;

  function automatic realtime settings_time();
    return SETTINGS_CYCLES * (core_period + capture_period);
  endfunction

  always #(core_half) core_clk = ~core_clk;

  initial begin
    #1.3;
    forever #(capture_half) cap_clk = ~cap_clk;
  end

  // PORTS
  logic         seq_valid = 1'b0;
  logic         seq_ready;
  logic [127:0] seq_data = '0;
  logic [127:0] seq_mask = '0;
  logic [23:0]  seq_side = '0;
  logic         seq_fail;
  logic         fail_valid;
  logic         fail_ready = 1'b0;
  logic [63:0]  fail_data;
  logic         stat_busy;
  logic         stat_fail;
  logic         stat_fifo_overflow;
  logic         stat_log_lost;
  logic         stat_bist_active;
  logic         stat_bist_fail;
  logic         jtag_tck;
  logic         jtag_tms;
  logic         jtag_tdi;
  logic         jtag_tdo;
  logic         jtag_trst_n;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic [127:0] lane_data;

  cowfish_tcu dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .cap_clk            (cap_clk),
    .cap_rst_n          (cap_rst_n),
    .lane_data          (lane_data),
    .seq_valid          (seq_valid),
    .seq_ready          (seq_ready),
    .seq_data           (seq_data),
    .seq_mask           (seq_mask),
    .seq_side           (seq_side),
    .seq_fail           (seq_fail),
    .fail_valid         (fail_valid),
    .fail_ready         (fail_ready),
    .fail_data          (fail_data),
    .stat_busy          (stat_busy),
    .stat_fail          (stat_fail),
    .stat_fifo_overflow (stat_fifo_overflow),
    .stat_log_lost      (stat_log_lost),
    .stat_bist_active   (stat_bist_active),
    .stat_bist_fail     (stat_bist_fail),
    .jtag_tck           (jtag_tck),
    .jtag_tms           (jtag_tms),
    .jtag_tdi           (jtag_tdi),
    .jtag_tdo           (jtag_tdo),
    .jtag_trst_n        (jtag_trst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  tcu_device u_device (
    .cap_clk   (cap_clk),
    .lane_data (lane_data)
  );

  initial u_device.period = capture_period;

  tcu_tap_driver u_tap (
    .tck    (jtag_tck),
    .tms    (jtag_tms),
    .tdi    (jtag_tdi),
    .tdo    (jtag_tdo),
    .trst_n (jtag_trst_n)
  );

  // CYCLE COUNT
  longint  cycle = 0;
  realtime edge_time = 0.0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    edge_time <= $realtime;
  end

  // ERROR REPORTING
  int    errors = 0;
  string test_name = "workload";
  string then_name = "";
  int    seed = 1;
  bit    verbose = 1'b0;

  // A check that keeps failing cycle after cycle is printed once per run of cycles
  longint last_failed[string];
  int     printed = 0;

  function automatic void fail(input string message);
    bit repeated;
    errors++;
    repeated = last_failed.exists(message) && cycle <= last_failed[message] + 1;
    last_failed[message] = cycle;
    if (repeated)
      return;
    printed++;
    if (printed <= 40)
      $display("BENCH FAIL at %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic void note(input string message);
    if (verbose)
      $display("%0.1f ns, cycle %0d: %s", $realtime, cycle, message);
  endfunction

  // RANDOM DATA
  function automatic logic [127:0] random_beat();
    logic [127:0] value;
    value = {$urandom, $urandom, $urandom, $urandom};
    return value;
  endfunction

  // Expected data never carries the idle code on lane 0, so a data beat can't end a hunt
  // in the middle of a packet.
  function automatic logic [127:0] random_expected();
    logic [127:0] value;
    value = random_beat();
    while (value[7:0] == CODE_IDLE)
      value[7:0] = 8'($urandom);
    return value;
  endfunction

  function automatic logic [15:0] lane_bits(input logic [127:0] difference);
    logic [15:0] lanes;
    for (int i = 0; i < 16; i++)
      lanes[i] = |difference[8*i +: 8];
    return lanes;
  endfunction

  function automatic logic [127:0] header_beat(input int tag, input int count, input int status);
    logic [127:0] beat;
    beat = '0;
    beat[7:0] = CODE_HEADER;
    beat[15:8] = 8'(tag);
    beat[23:16] = 8'(count);
    beat[31:24] = 8'(status);
    return beat;
  endfunction

  function automatic logic [23:0] read_side(input int tag, input int window);
    logic [23:0] side;
    side = '0;
    side[23:20] = OP_READ;
    side[8:6] = 3'(window);
    side[5:0] = 6'(tag);
    return side;
  endfunction

  // CONFIGURATION MODEL
  typedef struct {
    longint       effect;
    logic [7:0]   address;
    logic [127:0] value;
  } config_write_t;

  bit            cfg_stop;
  bit            cfg_no_stop;            // CTRL.status_no_stop
  int            cfg_timeout;
  int            cfg_win_min[8];
  int            cfg_win_max[8];
  config_write_t cfg_pending[$];
  longint        win_changed_at = -NEVER;
  longint        ctrl_changed_at = -NEVER;
  longint        ctrl_transfer_at = -NEVER;
  int            win_old_min[8];
  int            win_old_max[8];

  function automatic int clamp_max(input int value);
    return (value > 4024) ? 4024 : value;
  endfunction

  function automatic int timeout_from_registers();
    int largest = 0;
    int value;
    for (int w = 0; w < 8; w++)
      if (clamp_max(cfg_win_max[w]) > largest)
        largest = clamp_max(cfg_win_max[w]);
    value = cfg_timeout;
    if (value < largest + 8)
      value = largest + 8;
    if (value > 4032)
      value = 4032;
    return value;
  endfunction

  // The timeout in use follows the registers two edges after they change
  int limit_delay[3];

  function automatic int timeout_in_use();
    return limit_delay[2];
  endfunction

  function automatic void limit_step();
    limit_delay[2] = limit_delay[1];
    limit_delay[1] = limit_delay[0];
    limit_delay[0] = timeout_from_registers();
  endfunction

  function automatic void config_reset();
    cfg_stop = 1'b0;
    cfg_no_stop = 1'b0;
    cfg_timeout = 1023;
    for (int w = 0; w < 8; w++) begin
      cfg_win_min[w] = 0;
      cfg_win_max[w] = 1000;
    end
    cfg_pending.delete();
    for (int i = 0; i < 3; i++)
      limit_delay[i] = timeout_from_registers();
  endfunction

  // TAG MODEL
  localparam int TS_FREE = 0;
  localparam int TS_LOADING = 1;
  localparam int TS_ARMED = 2;
  localparam int TS_DRAINING = 3;
  localparam int TS_TIMED_OUT = 4;

  int           tag_state[TAGS];
  longint       tag_stamp[TAGS];
  int           tag_window[TAGS];
  int           tag_count[TAGS];
  longint       tag_arm_at[TAGS];
  longint       tag_busy_since[TAGS];
  bit           tag_in_packet[TAGS];
  longint       tag_last_beat[TAGS];  // a header or counted beat of the tag was delivered then
  bit           tag_loose_count[TAGS];
  int           tag_generation[TAGS];
  logic [127:0] tag_expected[TAGS][4];
  logic [127:0] tag_mask[TAGS][4];
  int           rotation;
  longint       reads_accepted = 0;
  longint       reads_retired = 0;
  longint       last_free_change = 0;

  // Lane error counters and lost-record counter as the unit should hold them
  int           lane_count[16];
  int           lost_count;

  // FRAMER MODEL
  localparam int FR_HUNT = 0;
  localparam int FR_HEADER = 1;
  localparam int FR_DATA = 2;
  localparam int PM_DROP = 0;
  localparam int PM_COMPARE = 1;
  localparam int PM_COUNT = 2;

  typedef struct {
    logic [127:0] beat;
    realtime      arrival;
    int           kind;
    int           tag;
  } model_beat_t;

  model_beat_t fifo_model[$];
  int          recent_tags[$];        // tags of the last beats the model delivered
  int          framer_state;
  realtime     settings_ready;        // hunt may end at an idle beat after this time
  int          packet_tag;
  int          packets_left;
  int          packet_mode;
  int          packet_group = 0;      // boundary case the current packet belongs to
  int          packet_alt = 0;
  logic [127:0] deskew_value = '0;    // settings the device skews its lanes for
  int          timeout_slack = 16;    // cycles a TIMEOUT record may wait for a free log cycle
  bit          bist_running = 1'b0;
  bit          fifo_unknown = 1'b0;   // the test holds the FIFO timing as unknown
  longint      delivered_beats = 0;   // headers and data beats the model delivered
  longint      last_header_at = -NEVER;
  longint      first_delivery_cycle = -1;
  longint      last_delivery_cycle = 0;
  realtime     last_delivery_time = 0.0;
  realtime     cap_reset_at = -1.0;
  realtime     cap_release_at = -1.0;
  bit          cap_reset_seen = 1'b0;

  // Beats as the model delivers them, kept for the own stop-latency check
  typedef struct {
    logic [127:0] beat;
    longint       cycle;
  } delivered_t;

  bit           keep_delivered = 1'b0;
  delivered_t   delivered[$];
  logic [127:0] last_corrupt_beat = '0;

  // EXPECTED RECORDS
  typedef struct {
    logic [15:0] kinds;
    int          tag;
    int          beat;
    logic [15:0] lanes;
    logic [63:0] word1;
    logic [63:0] word1_max;
    logic [63:0] word2;
    longint      detect;
    longint      late;
    bit          optional;
    bit          lossy;
    int          group;
    int          alt;
    bit          matched;
    longint      order;
    bit          count_open;           // TIMEOUT: count taken when the record is written
    longint      count_at[5];          // cycle at which the tag's count reached each value
  } expect_t;

  typedef struct {
    logic [63:0] word0;
    logic [63:0] word1;
    logic [63:0] word2;
    longint      cycle;
    longint      arrived;
  } record_t;

  expect_t expected[$];
  record_t unmatched[$];
  longint  expect_order = 0;
  int      current_group = 0;
  int      current_alt = 0;
  bit      current_lossy = 1'b0;
  int      group_count = 0;
  int      group_delta[64][2][16];
  string   group_text[64];
  bit      count_only = 1'b0;          // records are checked for form only
  longint  lost_watch_from = -1;       // first record of a run of records that fills the log
  bit      lost_watch_sure = 1'b1;     // the stream is held, so the log is full at the 259th record
  longint  records_received = 0;
  longint  timestamp_base = 0;
  longint  last_timestamp = -1;
  int      match_index[$];             // expected entry of each received record, in arrival order
  longint  match_cycle[$];             // and the cycle in which the unit wrote it
  longint  last_timeout_detect = -1;
  int      last_timeout_tag = 0;
  longint  offset_min[16];
  longint  offset_max[16];
  int      word_index = 0;
  logic [63:0] word_hold[3];
  longint  overflow_from = NEVER;
  longint  overflow_to = -NEVER;
  int      overflow_records = 0;
  int      kind_seen[16];

  // STICKY FLAG MODEL
  localparam int F_SEQ_FAIL = 0;
  localparam int F_STAT_FAIL = 1;
  localparam int F_LOST = 2;
  localparam int F_OVERFLOW = 3;

  longint flag_may_from[4];
  longint flag_must_from[4];
  longint flag_zero_from[4];
  longint flag_last_event[4];

  // An event that lands near a clear may survive it, since the event wins in one cycle
  function automatic void flag_clear(input int which, input longint effect);
    flag_must_from[which] = NEVER;
    flag_zero_from[which] = effect;
    if (flag_last_event[which] < effect - 12)
      flag_may_from[which] = NEVER;
  endfunction

  function automatic void flag_reset(input int which, input longint effect);
    flag_must_from[which] = NEVER;
    flag_may_from[which] = NEVER;
    flag_zero_from[which] = effect + 2;
    flag_last_event[which] = -NEVER;
  endfunction

  function automatic void flag_event(input int which, input longint early, input longint late, input bit certain);
    if (early + 8 > flag_last_event[which])
      flag_last_event[which] = early + 8;
    if (early < flag_may_from[which])
      flag_may_from[which] = early;
    if (certain && late < flag_must_from[which])
      flag_must_from[which] = late;
  endfunction

  // A record becomes an event for stat_fail and, with stop-on-fail, for seq_fail. Its
  // kinds are those the model allows for it, and none stands for a kind that always stops.
  function automatic void record_event(input longint detect, input longint late, input bit certain);
    kinds_event('0, detect, late, certain);
  endfunction

  function automatic void kinds_event(input logic [15:0] kinds, input longint detect, input longint late,
                                      input bit certain);
    stop_event(kinds, detect, late, certain);
    flag_event(F_STAT_FAIL, detect - 4, late, certain);
  endfunction

  // Whether a record stops under one CTRL value: 0 never, 1 by its kind, 2 always
  localparam int STOP_NEVER = 0;
  localparam int STOP_MAYBE = 1;
  localparam int STOP_ALWAYS = 2;

  function automatic int stop_outcome(input logic [15:0] kinds, input bit stop, input bit no_stop);
    if (!stop)
      return STOP_NEVER;
    if (!no_stop || !kinds[K_STATUS])
      return STOP_ALWAYS;
    if (kinds == 16'(kind_bit(K_STATUS)))
      return STOP_NEVER;
    return STOP_MAYBE;
  endfunction

  // Records detected lately, so that a CTRL write transferred after the model's detection
  // can still decide them. The unit reads both bits up to about 9 + FIFO_SPREAD cycles
  // after the model delivers the beat.
  localparam int STOP_LOOKBACK = 16;

  typedef struct {
    logic [15:0] kinds;
    longint      detect;
    longint      late;
  } stop_record_t;

  stop_record_t stop_recent[$];

  // Both CTRL bits are read in one cycle, so only whole values are candidates: the one in
  // force and every pending one. The unit loads CTRL an edge before the model does.
  function automatic void stop_event(input logic [15:0] kinds, input longint detect, input longint late,
                                     input bit certain);
    int           lowest;
    int           highest;
    int           outcome;
    bit           near_change = 1'b0;
    stop_record_t entry;

    lowest = stop_outcome(kinds, cfg_stop, cfg_no_stop);
    highest = lowest;
    foreach (cfg_pending[i])
      if (cfg_pending[i].address == ADDR_CTRL) begin
        outcome = stop_outcome(kinds, cfg_pending[i].value[0], cfg_pending[i].value[4]);
        near_change = 1'b1;
        lowest = (outcome < lowest) ? outcome : lowest;
        highest = (outcome > highest) ? outcome : highest;
      end
    if (highest != STOP_NEVER)
      flag_event(F_SEQ_FAIL, detect - 4, late, certain && !near_change && lowest == STOP_ALWAYS);

    while (stop_recent.size() != 0 && stop_recent[0].detect < cycle - STOP_LOOKBACK)
      void'(stop_recent.pop_front());
    entry.kinds = kinds;
    entry.detect = detect;
    entry.late = late;
    stop_recent.push_back(entry);
  endfunction

  // A CTRL write transferred now may still decide the records detected just before
  function automatic void stop_lookback(input logic [127:0] value);
    foreach (stop_recent[i])
      if (stop_recent[i].detect >= cycle - STOP_LOOKBACK &&
          stop_outcome(stop_recent[i].kinds, value[0], value[4]) != STOP_NEVER)
        flag_event(F_SEQ_FAIL, stop_recent[i].detect - 4, stop_recent[i].late, 1'b0);
  endfunction

  function automatic void add_expect(input int kind_mask, input int tag, input int beat, input logic [15:0] lanes,
                                     input logic [63:0] word1, input logic [63:0] word1_max,
                                     input logic [63:0] word2, input longint detect, input bit optional,
                                     input longint late);
    expect_t item;
    item.kinds = 16'(kind_mask);
    item.tag = tag;
    item.beat = beat;
    item.lanes = lanes;
    item.word1 = word1;
    item.word1_max = word1_max;
    item.word2 = word2;
    item.detect = detect;
    item.late = late;
    item.optional = optional;
    item.lossy = current_lossy;
    item.group = current_group;
    item.alt = current_alt;
    item.matched = 1'b0;
    item.order = expect_order++;
    item.count_open = 1'b0;
    for (int k = 0; k < 5; k++)
      item.count_at[k] = -NEVER;
    note($sformatf("expect kinds %h tag %0d beat %0d word1 %h at %0d%s", kind_mask, tag, beat, word1, detect,
                   optional ? " (optional)" : ""));
    if (!count_only)
      expected.push_back(item);
    // the log wraps at the 257th record at the soonest and at the 259th at the latest
    if (lost_watch_from >= 0 && expect_order - lost_watch_from == 257)
      flag_event(F_LOST, detect - 4, NEVER, 1'b0);
    if (lost_watch_from >= 0 && lost_watch_sure && expect_order - lost_watch_from == 259)
      flag_event(F_LOST, detect - 4, detect + 64, 1'b1);
    kinds_event(16'(kind_mask), detect, late, !optional && current_group == 0);
  endfunction

  function automatic int kind_bit(input int kind);
    return 1 << kind;
  endfunction

  // The TIMEOUT record carries the count when it is written, so beats that the model
  // counts after the timeout are stamped here and judged against the record's time.
  int timeout_expect[64];

  function automatic void expect_timeout(input int tag, input longint late);
    add_expect(kind_bit(K_TIMEOUT), tag, 0, '0, 64'(tag_count[tag]), 64'd4, '0, cycle, 1'b0, late);
    if (count_only)
      return;
    expected[expected.size() - 1].count_open = 1'b1;
    for (int k = 0; k < 5; k++)
      expected[expected.size() - 1].count_at[k] = (k <= tag_count[tag]) ? -NEVER : NEVER;
    timeout_expect[tag] = expected.size() - 1;
  endfunction

  // Copied out and back, because an indexed write into a queued struct's array
  // breaks the simulator's generated code when the bench sits under another top.
  function automatic void timeout_count_step(input int tag);
    expect_t item;
    if (timeout_expect[tag] >= 0 && tag_count[tag] <= 4) begin
      item = expected[timeout_expect[tag]];
      item.count_at[tag_count[tag]] = cycle;
      expected[timeout_expect[tag]] = item;
    end
  endfunction

  // Longest run of core cycles in which the FIFO output holds a beat while the device
  // sends without a pause. The output skips a cycle once in each run.
  function automatic int beat_run_limit();
    if (core_period >= capture_period)
      return 1;
    return int'($ceil(capture_period / (capture_period - core_period)));
  endfunction

  // A PROTOCOL record waits for a log cycle without a MISCOMPARE or header record. Under
  // the heaviest load that is the cycle after a skipped FIFO output beat, so the write can
  // lag the transfer by a whole run (17 cycles at 7.518 ns and about 80 at 7.90 ns). The flags
  // are still due within 20 cycles, since they are set at detection.
  function automatic void expect_protocol(input logic [23:0] side);
    add_expect(kind_bit(K_PROTOCOL), int'(side[5:0]), 0, '0, {40'b0, side}, {40'b0, side}, {58'b0, 6'(rotation)},
               cycle + 1, 1'b0, cycle + 20);
    if (!count_only)
      expected[expected.size() - 1].late = cycle + 3 + beat_run_limit();
  endfunction

  // BENCH-SIDE SEQUENCER
  typedef struct {
    logic [127:0] data;
    logic [127:0] mask;
    logic [23:0]  side;
    int           plan;
  } seq_item_t;

  seq_item_t seq_queue[$];

  // Reads that a test asks for; the core tick turns them into beats
  typedef struct {
    int tag;
    int window;
    int plan;
    int mask_style;
  } read_request_t;

  read_request_t read_requests[$];
  int        seq_position = 0;      // beat index inside the current packet, as transferred
  int        seq_packet_mode = 0;   // 0 none, 1 loading a read, 2 dropping a refused read
  int        seq_packet_tag = 0;
  int        seq_next_tag = 0;      // rotation as the bench issues it
  bit        seq_hold = 1'b0;
  int        hold_position = -1;    // valid stays low before this beat of an accepted read
  longint    last_transfer = -NEVER;
  int        config_queued = 0;
  int        config_transfers = 0;
  longint    transfers = 0;
  bit        ready_seen = 1'b0;
  longint    bist_request_cycle = NEVER;

  // Reads generated on demand
  int        auto_reads = 0;
  int        auto_window = 0;
  int        auto_mask_style = 0;    // 0 all ones, 1 random bytes, 2 random bits
  int        auto_plan = 0;
  bit        auto_random = 1'b0;     // each read draws its own plan
  int        auto_gap = 0;           // idle cycles between generated reads, at most
  int        gap_left = 0;

  // RESPONSE PLANS
  localparam int RP_NONE = 0;        // the test answers by hand
  localparam int RP_GOOD = 1;        // packets from the plan's latency on
  localparam int RP_LOST = 2;        // no answer

  typedef struct {
    int     kind;
    int     latency;                 // header on the bus no earlier than stamp plus this
    int     status;
    logic [3:0] corrupt;
    int     split;                   // 0: one packet, else the number of packets in sizes
    int     sizes[4];
    int     gap;
    bit     extra;                   // one-beat packet back to back after the read
    bit     all_lanes;
    bit     overrun;                 // a two-beat packet between the read's two packets
    bit     bad_code;                // the first header carries a bad start code
  } plan_t;

  plan_t plans[$];

  typedef struct {
    int     tag;
    int     generation;
    longint due;
    int     count;
    int     status;
    logic [3:0] corrupt;             // per data beat of the packet
    bit     advance;                 // the beats take the next indexes of the read
    bit     extra;
    bit     all_lanes;               // a failing beat fails on every lane
    bit     bad_code;
  } packet_t;

  packet_t schedule[$];
  packet_t manual_packets[$];
  int      device_index[TAGS];
  int      respond_in_order = 1;
  bit      bus_held = 1'b0;          // the test keeps the bus idle

  // THROUGHPUT WINDOW
  realtime window_from = -1.0;
  realtime window_to = -1.0;
  longint  window_data_beats = 0;

  // ======================================================================
  // MODEL RESET
  function automatic void model_reset_tags();
    for (int t = 0; t < TAGS; t++) begin
      tag_state[t] = TS_FREE;
      tag_count[t] = 0;
      tag_in_packet[t] = 1'b0;
      tag_loose_count[t] = 1'b0;
      tag_busy_since[t] = NEVER;
      device_index[t] = 0;
      timeout_expect[t] = -1;
      tag_last_beat[t] = -NEVER;
    end
    rotation = 0;
    seq_next_tag = 0;
    schedule.delete();
    last_free_change = cycle;
  endfunction

  function automatic void model_core_reset();
    model_reset_tags();
    config_reset();
    for (int i = 0; i < 16; i++)
      lane_count[i] = 0;
    lost_count = 0;
    fifo_model.delete();
    framer_state = FR_HUNT;
    settings_ready = 1.0e18;
    packet_mode = PM_DROP;
    packets_left = 0;
    seq_position = 0;
    seq_packet_mode = 0;
    seq_queue.delete();
    config_queued = config_transfers;
    u_device.set_skew('0);
    deskew_value = '0;
    for (int i = 0; i < expected.size(); i++)
      if (!expected[i].matched)
        expected[i].lossy = 1'b1;
    unmatched.delete();
    word_index = 0;
    last_timestamp = -1;
    for (int f = 0; f < 4; f++)
      flag_reset(f, cycle + 1);
    for (int k = 0; k < 16; k++) begin
      offset_min[k] = NEVER;
      offset_max[k] = -NEVER;
    end
  endfunction

  // ======================================================================
  // SEQUENCER TRANSFER INTO THE MODEL
  function automatic void model_transfer(input seq_item_t item);
    logic [3:0] opcode;
    int         tag;
    config_write_t write;

    last_transfer = cycle;
    transfers++;
    if (busy_due == NEVER) begin
      busy_due = cycle + 4;
      busy_since = cycle;
    end
    if (seq_position == 0) begin
      opcode = item.side[23:20];
      if (bist_request_cycle != NEVER && cycle > bist_request_cycle + 12)
        fail("a packet was accepted while a memory BIST was requested");
      // ready looks one read ahead for every first beat, whatever its opcode
      if (tag_state[rotation] != TS_FREE)
        fail($sformatf("first beat of a packet accepted while the next tag %0d is busy", rotation));
      if (opcode == OP_READ) begin
        tag = int'(item.side[5:0]);
        if (tag >= TAGS || tag != rotation) begin
          note($sformatf("read header out of rotation, tag %0d, next %0d", tag, rotation));
          expect_protocol(item.side);
          seq_packet_mode = 2;
          seq_position = 1;
        end else begin
          if (tag_state[tag] != TS_FREE)
            fail($sformatf("read header accepted for busy tag %0d (state %0d)", tag, tag_state[tag]));
          tag_state[tag] = TS_LOADING;
          tag_stamp[tag] = cycle;
          tag_window[tag] = int'(item.side[8:6]);
          tag_count[tag] = 0;
          tag_in_packet[tag] = 1'b0;
          tag_loose_count[tag] = 1'b0;
          timeout_expect[tag] = -1;
          tag_generation[tag]++;
          tag_busy_since[tag] = cycle;
          tag_arm_at[tag] = NEVER;
          tag_expected[tag][0] = item.data;
          tag_mask[tag][0] = item.mask;
          device_index[tag] = 0;
          rotation = (tag + 1) % TAGS;
          reads_accepted++;
          seq_packet_mode = 1;
          seq_packet_tag = tag;
          seq_position = 1;
          make_schedule(tag, item.plan);
        end
      end else if (opcode == OP_CONFIG) begin
        note($sformatf("configuration write to %h transferred", item.side[7:0]));
        config_transfers++;
        write.effect = cycle + 2;
        write.address = item.side[7:0];
        write.value = item.data;
        cfg_pending.push_back(write);
        if (write.address == ADDR_CTRL) begin
          ctrl_transfer_at = cycle;
          stop_lookback(item.data);
        end
        if (write.address == ADDR_DESKEW) begin
          u_device.set_skew(item.data);
          deskew_value = item.data;
        end
      end else begin
        expect_protocol(item.side);
      end
    end else begin
      if (seq_packet_mode == 1) begin
        tag_expected[seq_packet_tag][seq_position] = item.data;
        tag_mask[seq_packet_tag][seq_position] = item.mask;
        if (seq_position == 3) begin
          tag_arm_at[seq_packet_tag] = cycle + ARM_DELAY;
          for (int i = 0; i < schedule.size(); i++)
            if (schedule[i].tag == seq_packet_tag && schedule[i].due < cycle + MARGIN)
              schedule[i].due = cycle + MARGIN;
        end
      end
      seq_position = (seq_position + 1) % 4;
      if (seq_position == 0)
        seq_packet_mode = 0;
    end
  endfunction

  // ======================================================================
  // CONFIGURATION WRITES TAKING EFFECT
  function automatic void model_config_effects();
    while (cfg_pending.size() != 0 && cfg_pending[0].effect <= cycle) begin
      config_write_t write;
      write = cfg_pending.pop_front();
      note($sformatf("configuration %h takes effect: %h", write.address, write.value[31:0]));
      if (write.address == ADDR_CTRL) begin
        cfg_stop = write.value[0];
        cfg_no_stop = write.value[4];
        ctrl_changed_at = cycle;
        if (write.value[1]) begin
          for (int i = 0; i < 16; i++)
            lane_count[i] = 0;
          lost_count = 0;
        end
        if (write.value[2])
          for (int f = 0; f < 4; f++)
            flag_clear(f, cycle);
      end else if (write.address == ADDR_TIMEOUT) begin
        cfg_timeout = int'(write.value[11:0]);
      end else if (write.address >= ADDR_WIN0 && write.address < ADDR_WIN0 + 8) begin
        for (int w = 0; w < 8; w++) begin
          win_old_min[w] = cfg_win_min[w];
          win_old_max[w] = cfg_win_max[w];
        end
        win_changed_at = cycle;
        cfg_win_min[write.address - ADDR_WIN0] = int'(write.value[11:0]);
        cfg_win_max[write.address - ADDR_WIN0] = int'(write.value[27:16]);
      end else if (write.address == ADDR_DESKEW) begin
        framer_enter_hunt();
        settings_ready = $realtime + settings_time();
      end
    end
    limit_step();
  endfunction

  // ======================================================================
  // FRAMER AND RESPONSE CHECKS
  // A hunt that cuts a counted packet leaves its read's count open, because the unit
  // checks beats up to a cycle later than the model.
  function automatic void framer_enter_hunt();
    if (framer_state == FR_DATA && packet_tag >= 0 && packet_tag < TAGS) begin
      tag_in_packet[packet_tag] = 1'b0;
      if (packet_mode != PM_DROP)
        tag_loose_count[packet_tag] = 1'b1;
    end
    framer_state = FR_HUNT;
    packets_left = 0;
  endfunction

  // Outcome of the window test for one latency: 0 none, else the record kind
  function automatic int window_outcome(input int latency, input int low, input int high, input int status);
    if (latency < low)
      return K_EARLY;
    if (latency > clamp_max(high))
      return K_LATE;
    if (status != 0)
      return K_STATUS;
    return 0;
  endfunction

  function automatic void model_header(input logic [127:0] beat);
    int tag;
    int count;
    int status;
    int age;
    int limit;
    int outcome;
    int kinds;
    bit optional;
    bit near_timeout;
    int low[3];
    int high[3];
    int versions;

    tag = int'(beat[13:8]);
    count = int'(beat[18:16]);
    status = int'(beat[31:24]);
    packet_group = 0;
    packet_alt = 0;
    last_header_at = cycle;
    if (tag < TAGS)
      tag_last_beat[tag] = cycle;
    if (tag < TAGS)
      note($sformatf("header of tag %0d, count %0d, state %0d, age %0d", tag, count, tag_state[tag],
                     int'((cycle - tag_stamp[tag]) & 4095)));

    if (tag >= TAGS || tag_state[tag] == TS_FREE || tag_state[tag] == TS_LOADING || tag_state[tag] == TS_DRAINING) begin
      expect_header(K_UNEXPECTED, tag, beat, 1'b0);
      if (tag < TAGS && tag_state[tag] == TS_LOADING && cycle >= tag_arm_at[tag] - MARGIN)
        fail($sformatf("bench: header of tag %0d too close to its arming", tag));
      start_packet(tag, count, PM_DROP);
      return;
    end

    age = int'((cycle - tag_stamp[tag]) & 4095);
    limit = timeout_in_use();

    // The unit checks a header CHECK_DELAY_MIN to CHECK_DELAY_MAX cycles after the model
    // delivers it and times entries out TIMEOUT_DELAY cycles after the model does, and a
    // header wins in a shared cycle. Only a header at this age can meet either way.
    near_timeout = (age + CHECK_DELAY_MAX - TIMEOUT_DELAY > limit);

    // A late packet that meets the second timeout finds the entry timed out or free.
    // Its beats are not compared either way, and the model frees the entry after it.
    if (tag_state[tag] == TS_TIMED_OUT) begin
      if (tag_count[tag] + count > 4) begin
        expect_header(K_OVERRUN, tag, beat, 1'b0);
        if (near_timeout)
          expected[expected.size() - 1].kinds |= 16'(kind_bit(K_UNEXPECTED));
        start_packet(tag, count, PM_DROP);
      end else begin
        expect_header(K_LATE, tag, beat, 1'b0);
        if (near_timeout)
          expected[expected.size() - 1].kinds |= 16'(kind_bit(K_UNEXPECTED));
        start_packet(tag, count, PM_COUNT);
      end
      return;
    end

    if (tag_count[tag] + count > 4) begin
      if (near_timeout)
        fail("bench: overrun next to a timeout is not predicted");
      expect_header(K_OVERRUN, tag, beat, 1'b0);
      start_packet(tag, count, PM_DROP);
      return;
    end

    if (near_timeout) begin
      if (tag_count[tag] + count != 4)
        fail("bench: a packet that leaves a read open next to its timeout is not predicted");
      group_count++;
      packet_group = group_count;
      group_text[packet_group % 64] = $sformatf("tag %0d at age %0d, cycle %0d", tag, age, cycle);
      for (int a = 0; a < 2; a++)
        for (int i = 0; i < 16; i++)
          group_delta[packet_group % 64][a][i] = 0;
      // Alternative 1: the entry timed out just before the header, so the packet is
      // LATE and only counted. Alternative 0: the header was checked first.
      current_group = packet_group;
      current_alt = 1;
      expect_timeout(tag, cycle + timeout_slack);
      current_group = 0;
      current_alt = 0;
      record_event(cycle, cycle + 40, 1'b1);
    end

    // A header near a window write can see the old or the new limits
    low[0] = cfg_win_min[tag_window[tag]];
    high[0] = cfg_win_max[tag_window[tag]];
    versions = 1;
    if (cycle - win_changed_at < 4 + FIFO_SPREAD + 2) begin
      low[versions] = win_old_min[tag_window[tag]];
      high[versions] = win_old_max[tag_window[tag]];
      versions++;
    end
    foreach (cfg_pending[i])
      if (cfg_pending[i].address == ADDR_WIN0 + 8'(tag_window[tag]) && cfg_pending[i].effect <= cycle + 4 &&
          versions < 3) begin
        low[versions] = int'(cfg_pending[i].value[11:0]);
        high[versions] = int'(cfg_pending[i].value[27:16]);
        versions++;
      end

    kinds = 0;
    optional = 1'b0;
    for (int v = 0; v < versions; v++)
      for (int shift = -2; shift <= FIFO_SPREAD + 2; shift++) begin
        outcome = window_outcome(age + shift, low[v], high[v], status);
        if (outcome == 0)
          optional = 1'b1;
        else
          kinds |= kind_bit(outcome);
      end
    if (near_timeout) begin
      // both alternatives hold a LATE record
      current_group = 0;
      add_expect(kind_bit(K_LATE), tag, 0, '0, {32'b0, beat[31:0]}, {32'b0, beat[31:0]}, 64'b0, cycle, 1'b0, cycle + 24);
      if (kinds != kind_bit(K_LATE) || optional)
        fail("bench: a header next to its timeout must be LATE by its window");
    end else if (kinds != 0) begin
      add_expect(kinds, tag, 0, '0, {32'b0, beat[31:0]}, {32'b0, beat[31:0]}, 64'b0, cycle, optional, cycle + 24);
    end

    start_packet(tag, count, PM_COMPARE);
  endfunction

  function automatic void expect_header(input int kind, input int tag, input logic [127:0] beat, input bit optional);
    add_expect(kind_bit(kind), tag, 0, '0, {32'b0, beat[31:0]}, {32'b0, beat[31:0]}, 64'b0, cycle, optional, cycle + 24);
  endfunction

  function automatic void start_packet(input int tag, input int count, input int mode);
    framer_state = FR_DATA;
    packet_tag = tag;
    packets_left = count;
    packet_mode = mode;
    if (mode != PM_DROP)
      tag_in_packet[tag] = 1'b1;
  endfunction

  function automatic void model_data(input logic [127:0] beat);
    int           tag;
    int           index;
    logic [127:0] difference;
    logic [15:0]  lanes;

    tag = packet_tag;
    if (packet_mode != PM_DROP)
      tag_last_beat[tag] = cycle;
    if (packet_mode == PM_COMPARE) begin
      index = tag_count[tag];
      difference = (beat ^ tag_expected[tag][index]) & tag_mask[tag][index];
      lanes = lane_bits(difference);
      if (lanes != 0) begin
        current_group = packet_group;
        current_alt = packet_alt;
        add_expect(kind_bit(K_MISCOMPARE), tag, index, lanes, beat[63:0], beat[63:0], beat[127:64], cycle + 5,
                   1'b0, cycle + 9 + FIFO_SPREAD);
        current_group = 0;
        current_alt = 0;
        for (int i = 0; i < 16; i++)
          if (lanes[i]) begin
            if (packet_group != 0)
              group_delta[packet_group % 64][packet_alt][i]++;
            else if (lane_count[i] < 65535)
              lane_count[i]++;
          end
      end
      tag_count[tag]++;
      timeout_count_step(tag);
    end else if (packet_mode == PM_COUNT) begin
      tag_count[tag]++;
      timeout_count_step(tag);
    end

    packets_left--;
    if (packets_left == 0) begin
      framer_state = FR_HEADER;
      if (packet_mode != PM_DROP)
        tag_in_packet[tag] = 1'b0;
      packet_group = 0;
    end

    if (packet_mode != PM_DROP && tag_count[tag] == 4) begin
      tag_state[tag] = (tag_state[tag] == TS_ARMED) ? TS_DRAINING : TS_FREE;
      if (tag_state[tag] == TS_FREE)
        tag_freed(tag);
      reads_retired++;
    end
  endfunction

  function automatic void tag_freed(input int tag);
    tag_busy_since[tag] = NEVER;
    last_free_change = cycle;
  endfunction

  function automatic void model_beat(input logic [127:0] beat);
    case (framer_state)
      FR_HUNT: begin
        if (beat[7:0] == CODE_IDLE && $realtime >= settings_ready)
          framer_state = FR_HEADER;
      end
      FR_HEADER: begin
        if (beat[7:0] == CODE_IDLE) begin
        end else if (beat[7:0] == CODE_HEADER && beat[18:16] >= 1 && beat[18:16] <= 4) begin
          model_header(beat);
        end else begin
          add_expect(kind_bit(K_FRAMING), int'(beat[13:8]), 0, '0, {32'b0, beat[31:0]}, {32'b0, beat[31:0]}, 64'b0, cycle,
                     1'b0, cycle + 24);
          framer_enter_hunt();
          settings_ready = $realtime;
        end
      end
      default: model_data(beat);
    endcase
  endfunction

  // ======================================================================
  // TIMEOUTS
  function automatic void model_timeouts();
    int limit;
    int age;
    limit = timeout_in_use();
    for (int t = 0; t < TAGS; t++) begin
      if (tag_state[t] == TS_LOADING && cycle >= tag_arm_at[t])
        tag_state[t] = TS_ARMED;
      age = int'((cycle - tag_stamp[t]) & 4095);
      if (tag_state[t] == TS_ARMED && !tag_in_packet[t] && tag_last_beat[t] != cycle && age >= limit) begin
        note($sformatf("tag %0d times out with %0d beats", t, tag_count[t]));
        if (tag_loose_count[t])
          add_expect(kind_bit(K_TIMEOUT), t, 0, '0, 64'd0, 64'd4, '0, cycle, 1'b0, cycle + timeout_slack);
        else
          expect_timeout(t, cycle + timeout_slack);
        tag_state[t] = TS_TIMED_OUT;
        tag_stamp[t] = cycle;
      end else if (tag_state[t] == TS_TIMED_OUT && !tag_in_packet[t] && tag_last_beat[t] != cycle && age >= limit) begin
        note($sformatf("tag %0d freed by its second timeout", t));
        tag_state[t] = TS_FREE;
        tag_freed(t);
      end
    end
  endfunction

  // ======================================================================
  // RESPONSE SCHEDULE
  function automatic void make_schedule(input int tag, input int plan_index);
    plan_t   plan;
    packet_t packet;
    int      beat_index;
    int      sizes[4];
    int      packets;

    if (plan_index < 0 || plan_index >= plans.size())
      return;
    plan = plans[plan_index];
    if (plan.kind == RP_NONE || plan.kind == RP_LOST)
      return;

    packet.tag = tag;
    packet.generation = tag_generation[tag];
    packet.status = plan.status;
    packet.advance = 1'b1;
    packet.extra = 1'b0;
    packet.all_lanes = plan.all_lanes;
    packet.bad_code = plan.bad_code;
    if (plan.split == 0) begin
      packets = 1;
      sizes[0] = 4;
    end else begin
      packets = plan.split;
      for (int i = 0; i < 4; i++)
        sizes[i] = plan.sizes[i];
    end
    beat_index = 0;
    for (int p = 0; p < packets; p++) begin
      packet.due = tag_stamp[tag] + plan.latency + p * plan.gap;
      packet.count = sizes[p];
      packet.corrupt = '0;
      for (int b = 0; b < sizes[p]; b++)
        packet.corrupt[b] = plan.corrupt[beat_index + b];
      beat_index += sizes[p];
      schedule.push_back(packet);
      packet.bad_code = 1'b0;
      if (plan.overrun && p == 0) begin
        packet.due = tag_stamp[tag] + plan.latency + plan.gap / 2;
        packet.count = 2;
        packet.corrupt = '0;
        packet.advance = 1'b0;
        schedule.push_back(packet);
        packet.advance = 1'b1;
      end
    end
    if (plan.extra) begin
      packet.due = tag_stamp[tag] + plan.latency + (packets - 1) * plan.gap;
      packet.count = 1;
      packet.corrupt = '0;
      packet.advance = 1'b0;
      packet.extra = 1'b1;
      schedule.push_back(packet);
    end
  endfunction

  // Data of one beat as the device returns it: expected data where the mask compares,
  // random elsewhere, and flipped compared bits when the beat must fail. Lane 0 never
  // ends up holding the idle code.
  function automatic logic [127:0] device_data(input logic [127:0] expected_data, input logic [127:0] mask,
                                                input bit corrupt, input bit all_lanes);
    logic [127:0] value;
    int           position;
    int           primary;
    int           forced;
    value = (expected_data & mask) | (random_beat() & ~mask);
    if (value[7:0] == CODE_IDLE)
      value[7:0] = expected_data[7:0];
    forced = -1;
    if (corrupt && mask != '0) begin
      if (all_lanes)
        for (int lane = 0; lane < 16; lane++) begin
          if (mask[8*lane +: 8] == '0)
            continue;
          do
            position = 8 * lane + $urandom_range(7);
          while (!mask[position]);
          value[position] = ~value[position];
          if (position < 8)
            forced = position;
        end
      else begin
        do
          primary = $urandom_range(127);
        while (!mask[primary]);
        value[primary] = ~value[primary];
        if (primary < 8)
          forced = primary;
        // extra flips never undo the one that makes the beat fail
        for (int extra = $urandom_range(3); extra > 0; extra--) begin
          position = 8 + $urandom_range(119);
          if (position != primary)
            value[position] = ~value[position];
        end
      end
      if (value[7:0] == CODE_IDLE)
        value[(forced == 0) ? 1 : 0] = ~value[(forced == 0) ? 1 : 0];
    end
    return value;
  endfunction

  function automatic void push_packet(input packet_t packet);
    logic [127:0] beat;
    int           index;
    beat = header_beat(packet.tag, packet.count, packet.status);
    if (packet.bad_code)
      beat[7:0] = 8'h35;
    u_device.push(beat, 1, packet.tag);
    for (int b = 0; b < packet.count; b++) begin
      index = packet.advance ? device_index[packet.tag] + b : 3;
      if (index > 3)
        index = 3;
      // A tag that was never loaded, or lies beyond the window, has no expected
      // data, so its beats carry a fixed pattern rather than unknown bits.
      if (packet.tag >= TAGS || $isunknown(tag_expected[packet.tag][index]))
        beat = {4{32'h6B1D_0000 | 32'(b)}};
      else
        beat = device_data(tag_expected[packet.tag][index], tag_mask[packet.tag][index], packet.corrupt[b],
                           packet.all_lanes);
      if (packet.corrupt[b])
        last_corrupt_beat = beat;
      u_device.push(beat, 2, packet.tag);
    end
    if (packet.advance)
      device_index[packet.tag] += packet.count;
  endfunction

  // Latency at which a header pushed now reaches the check, as the model will see it
  function automatic int projected_age(input int tag);
    realtime wire_ns;
    wire_ns = (u_device.pending_beats() + 1) * capture_period + capture_half + 4 * capture_period + fifo_ns;
    return int'((cycle - tag_stamp[tag]) & 4095) + int'(wire_ns / core_period) + 1;
  endfunction

  // A header too near a boundary for the model to predict it is held back
  function automatic bit near_boundary(input int tag, input int age);
    int limit;
    int low;
    int high;
    limit = timeout_in_use();
    low = cfg_win_min[tag_window[tag]];
    high = clamp_max(cfg_win_max[tag_window[tag]]);
    if (cfg_pending.size() != 0)
      return 1'b1;
    if (cycle - win_changed_at < MARGIN + 8)
      return 1'b1;
    if (age > limit - 2 * MARGIN)
      return 1'b1;
    if (low > 0 && age >= low - MARGIN && age <= low + MARGIN)
      return 1'b1;
    if (age >= high - MARGIN && age <= high + MARGIN)
      return 1'b1;
    return 1'b0;
  endfunction

  int respond_checks = 0;   // 1: hold back headers near a boundary

  function automatic void model_respond();
    int pick;
    int age;
    if (bus_held || u_device.pending_beats() > 1 || schedule.size() == 0)
      return;
    pick = -1;
    for (int i = 0; i < schedule.size(); i++) begin
      if (schedule[i].generation != tag_generation[schedule[i].tag]) begin
        schedule.delete(i);
        return;
      end
      if (schedule[i].due > cycle)
        continue;
      if (tag_state[schedule[i].tag] == TS_LOADING)
        continue;
      if (tag_state[schedule[i].tag] == TS_FREE && !schedule[i].extra) begin
        schedule.delete(i);
        return;
      end
      // packets of one tag leave in their order
      begin
        bit earlier = 1'b0;
        for (int j = 0; j < i; j++)
          if (schedule[j].tag == schedule[i].tag)
            earlier = 1'b1;
        if (earlier)
          continue;
      end
      pick = i;
      if (respond_in_order == 1 || $urandom_range(3) == 0)
        break;
    end
    if (pick < 0)
      return;
    if (respond_checks && !schedule[pick].extra) begin
      age = projected_age(schedule[pick].tag);
      if (tag_in_packet[schedule[pick].tag] || near_boundary(schedule[pick].tag, age)) begin
        schedule[pick].due = cycle + 4;
        return;
      end
    end
    push_packet(schedule[pick]);
    schedule.delete(pick);
    // An extra packet goes out back to back with the read's last packet
    if (schedule.size() > pick && schedule[pick].extra) begin
      push_packet(schedule[pick]);
      schedule.delete(pick);
    end
  endfunction

  // ======================================================================
  // CAPTURE RESET SEEN IN THE CORE DOMAIN
  // Beats that the model still holds for the FIFO are lost, and a packet around the
  // reset may have been cut at any beat, so its tag's TIMEOUT count is left open.
  function automatic void model_cap_reset();
    if (cap_reset_at < 0.0)
      return;
    if (!cap_reset_seen && edge_time >= cap_reset_at + 2.0 * core_period) begin
      cap_reset_seen = 1'b1;
      if (framer_state == FR_DATA && packet_mode != PM_DROP)
        tag_loose_count[packet_tag] = 1'b1;
      foreach (fifo_model[i])
        if (fifo_model[i].tag >= 0 && fifo_model[i].tag < TAGS)
          tag_loose_count[fifo_model[i].tag] = 1'b1;
      foreach (recent_tags[i])
        if (recent_tags[i] >= 0 && recent_tags[i] < TAGS)
          tag_loose_count[recent_tags[i]] = 1'b1;
      fifo_model.delete();
      framer_enter_hunt();
      settings_ready = 1.0e18;
    end
    if (cap_reset_seen && cap_release_at >= 0.0 && settings_ready > 1.0e17)
      settings_ready = cap_release_at + settings_time();
  endfunction

  // ======================================================================
  // FIFO DELIVERY
  function automatic void model_fifo();
    model_beat_t item;
    // beats that the device sent, timed by their deskewed word
    while (u_device.sent.size() != 0) begin
      item.beat = u_device.sent[0].beat;
      item.kind = u_device.sent[0].kind;
      item.tag = u_device.sent[0].tag;
      item.arrival = u_device.sent[0].aligned + fifo_ns;
      if (window_from >= 0.0 && item.kind == 2 && u_device.sent[0].first_sample >= window_from &&
          u_device.sent[0].first_sample < window_to)
        window_data_beats++;
      // A beat that had not reached the FIFO storage when the capture reset came is lost,
      // and so is every beat until the deskew pipeline runs again.
      if (!cap_rst_n || (cap_release_at >= 0.0 && u_device.sent[0].first_sample < cap_release_at + 6 * capture_period &&
                         u_device.sent[0].aligned + 5 * capture_period >= cap_reset_at)) begin
        if (item.kind == 1 || item.kind == 2) begin
          note($sformatf("beat of tag %0d dropped by the capture reset", item.tag));
          if (item.tag >= 0 && item.tag < TAGS && u_device.sent[0].aligned < cap_reset_at + 2 * capture_period)
            tag_loose_count[item.tag] = 1'b1;
        end
      end else
        fifo_model.push_back(item);
      void'(u_device.sent.pop_front());
    end

    if (fifo_model.size() != 0 && fifo_model[0].arrival <= edge_time) begin
      item = fifo_model.pop_front();
      recent_tags.push_back(item.tag);
      if (recent_tags.size() > 8)
        void'(recent_tags.pop_front());
      if (keep_delivered && item.kind != 0) begin
        delivered_t entry;
        entry.beat = item.beat;
        entry.cycle = cycle;
        delivered.push_back(entry);
      end
      if (!bist_running && !fifo_unknown) begin
        if (item.kind != 0) begin
          delivered_beats++;
          if (first_delivery_cycle < 0)
            first_delivery_cycle = cycle;
          last_delivery_cycle = cycle;
          last_delivery_time = edge_time;
        end
        model_beat(item.beat);
      end
    end
  endfunction

  // ======================================================================
  // FAIL STREAM
  function automatic string kind_name(input int kind);
    case (kind)
      K_MISCOMPARE: return "MISCOMPARE";
      K_EARLY: return "EARLY";
      K_LATE: return "LATE";
      K_TIMEOUT: return "TIMEOUT";
      K_UNEXPECTED: return "UNEXPECTED";
      K_OVERRUN: return "OVERRUN";
      K_STATUS: return "STATUS";
      K_FRAMING: return "FRAMING";
      K_PROTOCOL: return "PROTOCOL";
      K_OVERFLOW: return "FIFO_OVERFLOW";
      default: return $sformatf("kind %0d", kind);
    endcase
  endfunction

  function automatic string record_text(input record_t r);
    return $sformatf("%s tag %0d beat %0d lanes %h time %0d words %h %h",
                     kind_name(int'(r.word0[59:56])), int'(r.word0[55:50]), int'(r.word0[49:48]), r.word0[47:32],
                     r.word0[31:0], r.word1, r.word2);
  endfunction

  function automatic bit record_matches(input record_t r, input expect_t e);
    int kind;
    kind = int'(r.word0[59:56]);
    if (!e.kinds[kind])
      return 1'b0;
    if (e.tag != int'(r.word0[55:50]))
      return 1'b0;
    if (e.beat != int'(r.word0[49:48]) || e.lanes != r.word0[47:32])
      return 1'b0;
    if (r.word1 < e.word1 || r.word1 > e.word1_max || r.word2 != e.word2)
      return 1'b0;
    if (e.count_open) begin
      int low = 0;
      int high = 0;
      for (int k = 0; k < 5; k++) begin
        if (e.count_at[k] < r.cycle - COUNT_SLACK)
          low = k;
        if (e.count_at[k] <= r.cycle + 1)
          high = k;
      end
      if (r.word1 < 64'(low) || r.word1 > 64'(high))
        return 1'b0;
    end
    if (r.cycle < e.detect - 8 || r.cycle > e.late + 16)
      return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit try_match(input record_t r);
    int kind;
    kind = int'(r.word0[59:56]);
    for (int i = 0; i < expected.size(); i++)
      if (!expected[i].matched && record_matches(r, expected[i])) begin
        expected[i].matched = 1'b1;
        match_index.push_back(i);
        match_cycle.push_back(r.cycle);
        if (kind == K_TIMEOUT) begin
          if (expected[i].detect == last_timeout_detect && expected[i].tag < last_timeout_tag)
            fail($sformatf("TIMEOUT records of one cycle not lowest tag first: tag %0d after tag %0d", expected[i].tag,
                           last_timeout_tag));
          last_timeout_detect = expected[i].detect;
          last_timeout_tag = expected[i].tag;
        end
        if (r.cycle - expected[i].detect < offset_min[kind])
          offset_min[kind] = r.cycle - expected[i].detect;
        if (r.cycle - expected[i].detect > offset_max[kind])
          offset_max[kind] = r.cycle - expected[i].detect;
        return 1'b1;
      end
    return 1'b0;
  endfunction

  // Fields that every record must hold whatever the model expects
  function automatic void record_form(input record_t r);
    int kind;
    kind = int'(r.word0[59:56]);
    if (kind < K_MISCOMPARE || kind > K_OVERFLOW)
      fail($sformatf("record of unknown kind: %s", record_text(r)));
    if (kind != K_MISCOMPARE && r.word0[49:32] != '0)
      fail($sformatf("beat or lane field set outside a MISCOMPARE: %s", record_text(r)));
    if (kind == K_MISCOMPARE && r.word0[47:32] == '0)
      fail($sformatf("MISCOMPARE without lane fail bits: %s", record_text(r)));
    if (kind == K_TIMEOUT && (r.word1[63:3] != '0 || r.word2 != '0 || r.word1[2:0] > 4))
      fail($sformatf("TIMEOUT words malformed: %s", record_text(r)));
    if (kind == K_OVERFLOW && (r.word0[55:50] != '0 || r.word1 != '0 || r.word2 != '0))
      fail($sformatf("FIFO_OVERFLOW fields malformed: %s", record_text(r)));
    if (kind == K_PROTOCOL && (r.word1[63:24] != '0 || r.word2[63:6] != '0 || r.word0[55:50] != r.word1[5:0]))
      fail($sformatf("PROTOCOL words malformed: %s", record_text(r)));
    if (longint'(r.word0[31:0]) <= last_timestamp)
      fail($sformatf("record timestamp %0d not above the previous %0d", r.word0[31:0], last_timestamp));
    last_timestamp = longint'(r.word0[31:0]);
    if (r.cycle > cycle + 2)
      fail($sformatf("record timestamp %0d lies in the future", r.word0[31:0]));
  endfunction

  function automatic void record_done(input record_t r);
    int kind;
    kind = int'(r.word0[59:56]);
    records_received++;
    kind_seen[kind]++;
    if (verbose)
      $display("%0.1f ns, cycle %0d: record %s", $realtime, cycle, record_text(r));
    record_form(r);
    if (kind == K_OVERFLOW && !count_only) begin
      overflow_records++;
      if (r.cycle < overflow_from - 8 || r.cycle > overflow_to + 100)
        fail($sformatf("FIFO_OVERFLOW record outside the slow-clock interval: %s", record_text(r)));
      return;
    end
    if (count_only)
      return;
    if (!try_match(r))
      unmatched.push_back(r);
  endfunction

  function automatic void retry_unmatched();
    for (int i = 0; i < unmatched.size(); i++) begin
      if (try_match(unmatched[i])) begin
        unmatched.delete(i);
        i--;
      end else if (cycle > unmatched[i].arrived + 64) begin
        fail($sformatf("record not predicted: %s", record_text(unmatched[i])));
        unmatched.delete(i);
        i--;
      end
    end
  endfunction

  function automatic void take_word(input logic [63:0] word);
    record_t r;
    word_hold[word_index] = word;
    if (word_index == 0 && word[63:60] != 4'hA)
      fail($sformatf("word 0 of a record without start code: %h", word));
    word_index++;
    if (word_index == 3) begin
      word_index = 0;
      r.word0 = word_hold[0];
      r.word1 = word_hold[1];
      r.word2 = word_hold[2];
      r.cycle = longint'(word_hold[0][31:0]) + timestamp_base;
      r.arrived = cycle;
      record_done(r);
    end
  endfunction

  // ======================================================================
  // CORE TICK
  // Outputs are sampled and inputs driven at the falling edge of core_clk, so a transfer
  // happens at a rising edge when valid and ready both held through the cycle before it.
  int      fail_ready_mode = 1;        // 0 low, 1 high, 2 random, 3 long stalls
  int      fail_ready_percent = 70;
  bit      fail_ready_prev = 1'b0;
  bit      fail_valid_prev = 1'b0;
  bit      trace_stream = 1'b0;
  longint  moved_cycles[$];            // cycles in which a fail stream word moved, while traced
  logic [63:0] fail_data_prev = '0;
  bit      seq_valid_prev = 1'b0;
  bit      checks_on = 1'b0;
  bit      core_reset_request = 1'b0;
  int      core_reset_cycles = 0;
  longint  core_release_cycle = -NEVER;
  longint  reset_low_cycles = 0;
  bit      bist_seen = 1'b0;
  longint  bist_started_at = NEVER;
  longint  last_bist_cycles = 0;
  int      bist_runs = 0;
  longint  ready_low_run = 0;
  longint  stall_limit = 8;
  bit      expect_bist_fail = 1'b0;
  bit      bist_discards = 1'b0;       // the log holds records when the BIST starts

  always @(negedge core_clk) tick();

  task automatic tick();
    bit xfer;
    bit moved;
    bit reset_high;

    reset_high = core_rst_n;

    // transfers at the edge before this sample
    xfer = seq_valid_prev && ready_seen && reset_high;
    moved = fail_valid_prev && fail_ready_prev && reset_high;

    if (!reset_high) begin
      reset_low_cycles++;
      if (reset_low_cycles >= 2) begin
        if (seq_ready !== 1'b0)
          fail("seq_ready not 0 during the core reset");
        if (fail_valid !== 1'b0)
          fail("fail_valid not 0 during the core reset");
      end
    end

    if (reset_high && checks_on) begin
      if (cycle <= core_release_cycle + 2) begin
        if (seq_ready !== 1'b0)
          fail("seq_ready not 0 in the first two cycles after the core reset");
        if (fail_valid !== 1'b0)
          fail("fail_valid not 0 in the first two cycles after the core reset");
      end
      if ($isunknown({seq_ready, seq_fail, fail_valid, stat_busy, stat_fail, stat_fifo_overflow, stat_log_lost,
                      stat_bist_active, stat_bist_fail}))
        fail("a control output is unknown after the reset");
      if (fail_valid === 1'b1 && $isunknown(fail_data))
        fail("fail_data unknown while fail_valid is 1");
    end

    if (reset_high && checks_on) begin
      model_config_effects();

      for (int t = 0; t < TAGS; t++)
        if (tag_state[t] == TS_DRAINING) begin
          tag_state[t] = TS_FREE;
          tag_freed(t);
        end

      if (xfer) begin
        if (seq_queue.size() == 0)
          fail("bench: transfer with an empty queue");
        else
          model_transfer(seq_queue.pop_front());
      end

      // fail stream hold rule and words
      if (fail_valid_prev && !fail_ready_prev) begin
        if (fail_valid !== 1'b1)
          fail("fail_valid fell before its word moved");
        else if (fail_data !== fail_data_prev)
          fail($sformatf("fail_data changed while not ready: %h to %h", fail_data_prev, fail_data));
      end
      if (moved) begin
        if (trace_stream)
          moved_cycles.push_back(cycle);
        take_word(fail_data_prev);
      end

      bist_monitor();
      model_cap_reset();
      model_fifo();
      model_timeouts();
      retry_unmatched();
      check_flags();
      check_busy();
      model_respond();
    end

    while (manual_packets.size() != 0)
      push_packet(manual_packets.pop_front());
    while (read_requests.size() != 0) begin
      read_request_t request;
      request = read_requests.pop_front();
      queue_read(request.tag, request.window, request.plan, request.mask_style);
    end

    // sequencer drive
    if (reset_high && checks_on && seq_valid && !seq_ready && seq_position != 0) begin
      ready_low_run++;
      if (ready_low_run == stall_limit)
        fail($sformatf("read stalled %0d cycles in mid-transfer", stall_limit));
    end else
      ready_low_run = 0;
    ready_seen = seq_ready;

    if (seq_queue.size() == 0 && auto_reads > 0 && reset_high) begin
      if (gap_left > 0)
        gap_left--;
      else begin
        generate_read();
        gap_left = $urandom_range(auto_gap);
      end
    end
    if (seq_queue.size() != 0 && !seq_hold && !(seq_packet_mode == 1 && seq_position == hold_position)) begin
      seq_valid = 1'b1;
      seq_data = seq_queue[0].data;
      seq_mask = seq_queue[0].mask;
      seq_side = seq_queue[0].side;
    end else begin
      seq_valid = 1'b0;
    end
    seq_valid_prev = seq_valid;

    // fail stream drive
    case (fail_ready_mode)
      0: fail_ready = 1'b0;
      1: fail_ready = 1'b1;
      2: fail_ready = ($urandom_range(99) < fail_ready_percent);
      default: fail_ready = (cycle % 400) < 40 ? 1'b0 : ($urandom_range(99) < fail_ready_percent);
    endcase
    fail_ready_prev = fail_ready;
    fail_valid_prev = fail_valid;
    fail_data_prev = fail_data;

    // core reset drive
    if (core_reset_request && core_rst_n) begin
      core_rst_n = 1'b0;
      reset_low_cycles = 0;
      checks_on = 1'b0;
      model_core_reset();
    end else if (!core_rst_n && core_reset_cycles > 0) begin
      core_reset_cycles--;
      busy_due = NEVER;
      if (core_reset_cycles == 0) begin
        core_rst_n = 1'b1;
        core_reset_request = 1'b0;
        core_release_cycle = cycle;
        timestamp_base = cycle + 2;
        settings_ready = $realtime + settings_time();
        checks_on = 1'b1;
        for (int f = 0; f < 4; f++)
          flag_reset(f, cycle + 1);
        bist_request_cycle = NEVER;
      end
    end
  endtask

  // ======================================================================
  // FLAG CHECKS
  function automatic void check_flag(input int which, input logic value, input string name);
    if (cycle >= flag_must_from[which] && value !== 1'b1)
      fail($sformatf("%s is 0 after a detected event", name));
    if (cycle >= flag_zero_from[which] && cycle < flag_may_from[which] && value !== 1'b0)
      fail($sformatf("%s is 1 with no event to set it", name));
  endfunction

  function automatic void check_flags();
    check_flag(F_SEQ_FAIL, seq_fail, "seq_fail");
    check_flag(F_STAT_FAIL, stat_fail, "stat_fail");
    check_flag(F_LOST, stat_log_lost, "stat_log_lost");
    check_flag(F_OVERFLOW, stat_fifo_overflow, "stat_fifo_overflow");
    if (stat_bist_fail !== expect_bist_fail)
      fail("stat_bist_fail differs from the last completed BIST");
  endfunction

  // stat_busy must follow the model where the model is sure of it. Every accepted beat
  // sits in the sequencer queue for at least one cycle, so stat_busy shows it.
  longint busy_due = NEVER;
  longint busy_since = 0;

  function automatic void check_busy();
    bit certain_busy = 1'b0;
    bit all_free = 1'b1;
    if (stat_busy === 1'b1 && cycle > busy_since)
      busy_due = NEVER;
    else if (cycle > busy_due) begin
      fail("stat_busy stayed 0 after a transfer");
      busy_due = NEVER;
    end
    for (int t = 0; t < TAGS; t++) begin
      if (tag_state[t] != TS_FREE)
        all_free = 1'b0;
      if (tag_state[t] != TS_FREE && cycle >= tag_busy_since[t] + 3)
        certain_busy = 1'b1;
    end
    if (certain_busy && stat_busy !== 1'b1)
      fail("stat_busy is 0 while a tag is outstanding");
    if (all_free && seq_position == 0 && cycle >= last_free_change + 10 && cycle >= last_transfer + 12 &&
        !bist_running && stat_busy !== 1'b0)
      fail("stat_busy is 1 with every tag free and the queue empty");
  endfunction

  // ======================================================================
  // BIST MONITOR
  function automatic void bist_monitor();
    if (stat_bist_active === 1'b1 && !bist_seen) begin
      bist_seen = 1'b1;
      bist_started_at = cycle;
      bist_runs++;
      note("BIST started");
      if (bist_request_cycle == NEVER)
        fail("stat_bist_active rose with no BIST requested");
      for (int t = 0; t < TAGS; t++)
        if (tag_state[t] != TS_FREE)
          fail($sformatf("BIST started with tag %0d outstanding", t));
      if (seq_position != 0)
        fail("BIST started with a read half transferred");
      if (bist_discards)
        flag_event(F_LOST, cycle - 4, cycle + 16, 1'b1);
      bist_running = 1'b1;
    end else if (stat_bist_active === 1'b0 && bist_seen) begin
      bist_seen = 1'b0;
      note("BIST ended");
      last_bist_cycles = cycle - bist_started_at;
      bist_running = 1'b0;
      bist_request_cycle = NEVER;
      model_reset_tags();
      seq_position = 0;
      seq_packet_mode = 0;
      seq_queue.delete();
      config_queued = config_transfers;
      framer_enter_hunt();
      settings_ready = $realtime;
      fifo_model.delete();
    end
    if (bist_running && seq_ready === 1'b1)
      fail("seq_ready is 1 while a BIST runs");
  endfunction

  // ======================================================================
  // READ GENERATION
  function automatic logic [127:0] make_mask(input int style);
    logic [127:0] mask;
    case (style)
      0: mask = '1;
      1: begin
        mask = random_beat();
        for (int i = 0; i < 16; i++)
          case ($urandom_range(3))
            0: mask[8*i +: 8] = 8'h00;
            1, 2: mask[8*i +: 8] = 8'hFF;
            default: ;
          endcase
      end
      default: mask = random_beat() | random_beat();
    endcase
    return mask;
  endfunction

  function automatic void queue_read(input int tag, input int window, input int plan, input int mask_style);
    seq_item_t item;
    for (int b = 0; b < 4; b++) begin
      item.data = random_expected();
      item.mask = make_mask(mask_style);
      item.side = (b == 0) ? read_side(tag, window) : 24'(random_beat());
      item.plan = plan;
      seq_queue.push_back(item);
    end
  endfunction

  function automatic int add_plan(input plan_t plan);
    plans.push_back(plan);
    return plans.size() - 1;
  endfunction

  function automatic plan_t plan_of(input int kind, input int latency);
    plan_t plan;
    plan.kind = kind;
    plan.latency = latency;
    plan.status = 0;
    plan.corrupt = '0;
    plan.split = 0;
    for (int i = 0; i < 4; i++)
      plan.sizes[i] = 0;
    plan.gap = 0;
    plan.extra = 1'b0;
    plan.all_lanes = 1'b0;
    plan.overrun = 1'b0;
    plan.bad_code = 1'b0;
    return plan;
  endfunction

  function automatic void generate_read();
    int plan;
    int window;
    window = auto_random ? $urandom_range(7) : auto_window;
    plan = auto_random ? random_plan(window) : auto_plan;
    queue_read(seq_next_tag, window, plan, auto_random ? $urandom_range(2) : auto_mask_style);
    seq_next_tag = (seq_next_tag + 1) % TAGS;
    auto_reads--;
  endfunction

  // Random traffic: most answers fall inside the read's window, some early, some late,
  // some lost, split, failing, with a bad start code or an overrunning packet.
  int random_lost_percent = 3;

  function automatic int random_plan(input int window);
    plan_t plan;
    int    choice;
    int    low;
    int    high;
    int    limit;
    int    spread;
    plan = plan_of(RP_GOOD, 0);
    low = cfg_win_min[window];
    high = clamp_max(cfg_win_max[window]);
    limit = timeout_in_use();
    if ($urandom_range(9) == 0)
      plan.status = 1 + $urandom_range(254);
    for (int b = 0; b < 4; b++)
      plan.corrupt[b] = ($urandom_range(9) == 0);
    case ($urandom_range(5))
      0: begin plan.split = 2; plan.sizes[0] = 2; plan.sizes[1] = 2; end
      1: begin plan.split = 2; plan.sizes[0] = 1; plan.sizes[1] = 3; end
      2: begin plan.split = 2; plan.sizes[0] = 3; plan.sizes[1] = 1; end
      3: begin plan.split = 4; for (int i = 0; i < 4; i++) plan.sizes[i] = 1; end
      default: plan.split = 0;
    endcase
    plan.gap = $urandom_range(30);
    spread = (plan.split > 1) ? (plan.split - 1) * plan.gap : 0;
    plan.extra = ($urandom_range(24) == 0);
    plan.overrun = ($urandom_range(24) == 0);
    if (plan.overrun) begin
      plan.split = 2;
      plan.sizes[0] = 3;
      plan.sizes[1] = 1;
      spread = plan.gap;
    end
    plan.bad_code = ($urandom_range(99) == 0);

    choice = $urandom_range(99);
    if (choice < random_lost_percent)
      plan.kind = RP_LOST;
    else if (choice < random_lost_percent + 8 && low >= 40)
      plan.latency = 5 + $urandom_range(low - 25);
    else if (choice < random_lost_percent + 16 && high + spread + 100 < limit)
      plan.latency = high + 20 + $urandom_range(limit - high - spread - 100);
    else if (high - low > spread + 40)
      plan.latency = low + 15 + $urandom_range(high - low - spread - 30);
    else
      plan.latency = low + 15;
    return add_plan(plan);
  endfunction

  // ======================================================================
  // TEST HELPERS
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic config_write(input logic [7:0] address, input logic [127:0] value);
    seq_item_t item;
    item.data = value;
    item.mask = random_beat();
    item.side = {OP_CONFIG, 12'h000, address};
    item.plan = -1;
    seq_queue.push_back(item);
    config_queued++;
  endtask

  // Waits until every configuration write queued so far has taken effect
  task automatic wait_configs();
    int waited = 0;
    while (config_transfers < config_queued && waited < 20000) begin
      @(posedge core_clk);
      waited++;
    end
    if (config_transfers < config_queued)
      fail("configuration writes not accepted");
    wait_cycles(6);
  endtask

  task automatic wait_queue_empty(input int limit);
    int waited = 0;
    while (seq_queue.size() != 0 || read_requests.size() != 0 || auto_reads != 0) begin
      @(posedge core_clk);
      waited++;
      if (waited == limit) begin
        fail($sformatf("sequencer queue did not drain: %0d beats, head side %h, seq_ready %b, next tag %0d in state %0d",
                       seq_queue.size(), seq_queue.size() ? seq_queue[0].side : 24'h0, seq_ready, rotation,
                       tag_state[rotation]));
        break;
      end
    end
    wait_cycles(2);
  endtask

  function automatic bit all_tags_free();
    for (int t = 0; t < TAGS; t++)
      if (tag_state[t] != TS_FREE)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit beats_in_flight();
    foreach (fifo_model[i])
      if (fifo_model[i].kind != 0)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic wait_all_free(input int limit);
    int waited = 0;
    while (!all_tags_free() || schedule.size() != 0 || manual_packets.size() != 0 || u_device.pending_beats() != 0 ||
           beats_in_flight()) begin
      @(posedge core_clk);
      waited++;
      if (waited == limit) begin
        fail("reads still outstanding at the end of the test");
        for (int t = 0; t < TAGS; t++)
          if (tag_state[t] != TS_FREE)
            $display("  tag %0d state %0d count %0d stamp %0d", t, tag_state[t], tag_count[t], tag_stamp[t]);
        break;
      end
    end
  endtask

  // The bus is flushed and stays idle across the reset, so no stale response meets
  // the framer as it leaves the hunt.
  task automatic core_reset(input int cycles);
    bit held;
    held = bus_held;
    bus_held = 1'b1;
    core_reset_cycles = cycles;
    core_reset_request = 1'b1;
    @(posedge core_clk);
    u_device.pending.delete();
    while (core_reset_request)
      @(posedge core_clk);
    wait_cycles(SETTLE);
    bus_held = held;
  endtask

  task automatic drain_log(input int quiet);
    int silent = 0;
    fail_ready_mode = 1;
    while (silent < quiet) begin
      @(posedge core_clk);
      if (fail_valid === 1'b1 || unmatched.size() != 0)
        silent = 0;
      else
        silent++;
    end
  endtask

  // TAP ACCESS
  task automatic tap_ir(input int code);
    logic [3:0] captured;
    u_tap.scan_ir(4'(code), captured);
    if (captured !== 4'b0001)
      fail($sformatf("IR captured %b, not 0001", captured));
  endtask

  task automatic tap_dr(input logic [511:0] data_in, input int length, output logic [511:0] data_out);
    u_tap.scan_dr(data_in, length, data_out);
  endtask

  // Every other snapshot is taken by a DR scan that shifts nothing, whose Update-DR
  // loads the snapshots too
  bit snapshot_empty = 1'b0;

  task automatic tap_snapshot();
    logic [511:0] unused;
    tap_ir(IR_SNAPSHOT);
    if (snapshot_empty)
      u_tap.scan_dr_empty();
    else
      tap_dr('0, 1, unused);
    snapshot_empty = !snapshot_empty;
    #150;
  endtask

  task automatic read_bist_status(output logic [15:0] status);
    logic [511:0] value;
    tap_snapshot();
    tap_ir(IR_BIST_STATUS);
    tap_dr('0, 16, value);
    status = value[15:0];
    note($sformatf("BIST status %h", status));
  endtask

  task automatic write_bist_run(input bit run, output bit previous);
    logic [511:0] value;
    tap_ir(IR_BIST_CTRL);
    tap_dr({511'b0, run}, 1, value);
    previous = value[0];
  endtask

  task automatic check_counters();
    logic [511:0] value;
    tap_snapshot();
    tap_ir(IR_COUNTERS);
    tap_dr('0, 272, value);
    if ($isunknown(value[271:0]))
      fail("COUNTERS register holds unknown bits");
    for (int i = 0; i < 16; i++)
      if (int'(value[16*i +: 16]) != lane_count[i])
        fail($sformatf("lane %0d error counter %0d, expected %0d", i, value[16*i +: 16], lane_count[i]));
    if (int'(value[271:256]) != lost_count)
      fail($sformatf("lost-record counter %0d, expected %0d", value[271:256], lost_count));
  endtask

  // Final accounting of expected records
  task automatic check_scoreboard();
    int missing = 0;
    int missing_lossy = 0;
    for (int g = 1; g <= group_count; g++) begin
      int chosen;
      bit any[2];
      bit all[2];
      bit seen;
      any[0] = 1'b0;
      any[1] = 1'b0;
      all[0] = 1'b1;
      all[1] = 1'b1;
      seen = 1'b0;
      foreach (expected[i])
        if (expected[i].group == g) begin
          seen = 1'b1;
          if (expected[i].matched)
            any[expected[i].alt] = 1'b1;
          else if (!expected[i].optional)
            all[expected[i].alt] = 1'b0;
        end
      if (!seen)
        continue;
      // the alternative whose records came decides the lane counters
      chosen = any[0] ? 0 : 1;
      for (int i = 0; i < 16; i++)
        lane_count[i] = (lane_count[i] + group_delta[g % 64][chosen][i] > 65535) ? 65535 :
                        lane_count[i] + group_delta[g % 64][chosen][i];
      if (!((all[0] && !any[1]) || (all[1] && !any[0])))
        fail($sformatf("records of a header next to its timeout match neither outcome the specification allows (%s)",
                       group_text[g % 64]));
    end
    foreach (expected[i])
      if (!expected[i].matched && !expected[i].optional && expected[i].group == 0) begin
        if (expected[i].lossy)
          missing_lossy++;
        else begin
          missing++;
          if (missing <= 10)
            fail($sformatf("expected record missing: kinds %h tag %0d beat %0d word1 %h detected at cycle %0d",
                           expected[i].kinds, expected[i].tag, expected[i].beat, expected[i].word1,
                           expected[i].detect));
        end
      end
    foreach (unmatched[i])
      fail($sformatf("record not predicted: %s", record_text(unmatched[i])));
    unmatched.delete();
  endtask

  // ======================================================================
  // RUN START AND END
  // The resets fall just after time 0, so the flops reset before the first clock edge
  // whatever state they start in.
  task automatic start_bench();
    #0.5;
    core_rst_n = 1'b0;
    cap_rst_n = 1'b0;
    config_reset();
    model_core_reset();
    for (int i = 0; i < 16; i++)
      kind_seen[i] = 0;
    fail_ready_mode = 1;
    core_reset_cycles = 6;
    core_reset_request = 1'b1;
    repeat (3) @(negedge cap_clk);
    cap_rst_n = 1'b1;
    while (core_reset_request)
      @(posedge core_clk);
    u_tap.release_trst();
    u_tap.reset_logic();
    wait_cycles(SETTLE);
  endtask

  task automatic finish_bench(input int drain_limit);
    wait_queue_empty(200000);
    wait_all_free(drain_limit);
    drain_log(200);
    check_scoreboard();
    check_counters();
    if (u_tap.unknown_tdo != 0)
      fail($sformatf("jtag_tdo unknown in %0d shift cycles", u_tap.unknown_tdo));
    if (stat_busy !== 1'b0)
      fail("stat_busy is 1 at the end");
    $display("FIGURE cycles %0d", cycle);
    for (int k = 1; k < 16; k++)
      if (offset_min[k] != NEVER)
        $display("%s records written %0d to %0d cycles after the model's detection", kind_name(k), offset_min[k],
                 offset_max[k]);
    $display("records %0d, transfers %0d, reads %0d, retired %0d", records_received, transfers, reads_accepted,
             reads_retired);
    for (int k = 1; k < 16; k++)
      if (kind_seen[k] != 0)
        $display("  %0d %s", kind_seen[k], kind_name(k));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // ======================================================================
  // RUNS
  `include "cowfish_tcu_runs.svh"

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    verbose = $test$plusargs("verbose");
    keep_delivered = $test$plusargs("keep_delivered");
    void'($value$plusargs("then=%s", then_name));
    $display("run %s%s, seed %0d, core period %0.3f ns, capture period %0.3f ns", test_name,
             then_name != "" ? {" then ", then_name} : "", seed, core_period, capture_period);
    if (core_period >= capture_period)
      fail("bench: the core clock must be faster than the capture clock");
    start_bench();
    case (test_name)
      "workload": run_workload();
      "peak": begin
        run_peak();
        run_keep_first();
      end
      "delayed": run_delayed();
      "core_reset": run_core_reset();
      "cap_reset": run_cap_reset();
      "trst": run_trst();
      "bist": run_bist();
      "rotation": run_rotation();
      "timeouts": run_timeouts();
      "framing": run_framing();
      "mixed": run_mixed();
      "stop_latency": run_stop_latency();
      "keep_first": run_keep_first();
      "status_no_stop": run_status_no_stop();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    // the bench may have no more than twelve runs, so a phase can follow another in one
    if (then_name != "")
      case (then_name)
        "status_no_stop": run_status_no_stop();
        default: fail($sformatf("unknown run %s", then_name));
      endcase
    finish_bench(20000);
  end

  // WATCHDOG
  // Limits are in thousands of core cycles, so they follow the clock
  initial begin
    longint  kilocycles;
    longint  limit_us;
    realtime limit;
    #1;
    case (test_name)
      "workload", "bist": kilocycles = 27;
      "trst": kilocycles = 67;
      "timeouts": kilocycles = 40;
      "framing": kilocycles = 160;
      "peak", "keep_first": kilocycles = 90;
      "mixed", "status_no_stop": kilocycles = 54;
      default: kilocycles = 20;
    endcase
    if (then_name != "")
      kilocycles += 54;
    limit = kilocycles * 1000.0 * core_period;
    if ($value$plusargs("watchdog_us=%d", limit_us))
      limit = limit_us * 1000.0;
    #(limit);
    fail("watchdog expired");
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
