// Tag window: entry checks of every response header and beat, and the timeouts.
module tag_window #(
  parameter int TAGS = 48
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,
  input  logic            restart,
  input  logic            load_valid,
  input  logic [5:0]      load_tag,
  input  logic [2:0]      load_class,
  input  logic            arm_valid,
  input  logic [5:0]      arm_tag,
  output logic [TAGS-1:0] tag_free,
  output logic            all_free,
  input  logic            header_valid,
  input  logic            framing_valid,
  input  logic [5:0]      header_tag,
  input  logic [5:0]      header_tag_early,  // header_tag of the next cycle
  input  logic [2:0]      header_count,
  input  logic            header_status_bad,
  input  logic            data_valid,
  input  logic            data_last,
  input  logic            packet_abort,
  input  logic [11:0]     timeout_limit,
  input  logic [95:0]     window_min,
  input  logic [95:0]     window_max,
  output logic            compare_valid,
  output logic [5:0]      compare_tag,
  output logic [1:0]      compare_beat,
  output logic            record_valid,
  output logic [3:0]      record_kind,
  output logic            timeout_valid,
  output logic [5:0]      timeout_tag,
  output logic [2:0]      timeout_count,
  input  logic            timeout_taken,
  output logic            timeout_event,
  output logic [31:0]     cycle_count
);

  localparam logic [3:0] KIND_EARLY      = 4'd2;
  localparam logic [3:0] KIND_LATE       = 4'd3;
  localparam logic [3:0] KIND_UNEXPECTED = 4'd5;
  localparam logic [3:0] KIND_OVERRUN    = 4'd6;
  localparam logic [3:0] KIND_STATUS     = 4'd7;
  localparam logic [3:0] KIND_FRAMING    = 4'd8;
  localparam int         GROUPS          = (TAGS + 7) / 8;

  logic [11:0]            time_base;
  logic [11:0]            time_next;       // time_base + 1
  logic                   time_wrap;       // time_base is 12'hFFF
  logic [TAGS-1:0]        entry_armed;
  logic [TAGS-1:0]        entry_timed_out;
  logic [TAGS-1:0]        entry_pending;
  logic [TAGS-1:0]        entry_fire;
  logic [TAGS-1:0][2:0]   entry_count;
  logic [TAGS-1:0][2:0]   entry_class;
  logic [TAGS-1:0][11:0]  entry_stamp;
  logic [TAGS-1:0]        header_hit;
  logic [GROUPS-1:0]      tag_group;       // header_tag[5:3], one-hot
  logic [7:0]             tag_member;      // header_tag[2:0], one-hot

  logic                   packet_active;
  logic                   packet_compare;  // 0: late packet of a timed-out tag, counted only
  logic [5:0]             packet_tag;
  logic [2:0]             packet_count;
  logic                   beat_update;

  logic                   selected_armed;
  logic                   selected_timed_out;
  logic [2:0]             selected_count;
  logic [2:0]             selected_class;
  logic [11:0]            selected_stamp;
  logic [3:0]             received_total;
  logic                   overrun;
  logic                   accept;
  logic [3:0]             header_kind;

  logic                   check_valid;
  logic                   check_classify;
  logic [3:0]             check_kind;
  logic [11:0]            check_age;
  logic [2:0]             check_class;
  logic                   check_status_bad;
  logic [11:0]            class_min;
  logic [11:0]            class_max;
  logic                   early;
  logic                   late;

  logic [6:0][TAGS-1:0]   pending_prefix;
  logic [TAGS-1:0]        pending_below;
  logic [TAGS-1:0]        pending_first;

  // TIME BASE
  // Stamps and ages count core cycles on one counter, read at the header check
  // stage. The full count also stamps the fail records. The next low count and
  // the carry into the upper 20 bits have registers of their own, so the entry
  // timeouts and the upper adder start from flops and not behind the heavily
  // loaded low bits.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= '0;
      time_next   <= 12'd1;
      time_wrap   <= 1'b0;
    end else begin
      cycle_count[11:0]  <= time_next;
      cycle_count[31:12] <= cycle_count[31:12] + 20'(time_wrap);
      time_next          <= time_next + 12'd1;
      time_wrap          <= time_next == 12'hFFF;
    end
  end

  assign time_base = cycle_count[11:0];

  // TAG DECODE
  // Decoded in halves beside the framer's beat register, so the entry select
  // behind it starts from flops.
  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      tag_group[group] <= header_tag_early[5:3] == 3'(group);
    end
    for (int member = 0; member < 8; member++) begin
      tag_member[member] <= header_tag_early[2:0] == 3'(member);
    end
  end

  // ENTRIES
  for (genvar i = 0; i < TAGS; i++) begin : g_entry
    logic blocked;

    assign header_hit[i] = tag_group[i/8] & tag_member[i%8];
    assign blocked       = (packet_active && packet_tag == 6'(i)) || (header_valid && header_hit[i]);

    tag_entry u_entry (
      .clk            (clk),
      .rst_n          (rst_n),
      .test_mode      (test_mode),
      .clear          (restart),
      .time_base      (time_base),
      .time_next      (time_next),
      .timeout_limit  (timeout_limit),
      .load           (load_valid && load_tag == 6'(i)),
      .load_class     (load_class),
      .arm            (arm_valid && arm_tag == 6'(i)),
      .beat           (beat_update && packet_tag == 6'(i)),
      .beat_count     (packet_count + 3'd1),
      .beat_drain     (packet_compare && packet_count == 3'd3),
      .blocked        (blocked),
      .record_taken   (timeout_taken && pending_first[i]),
      .free           (tag_free[i]),
      .armed          (entry_armed[i]),
      .timed_out      (entry_timed_out[i]),
      .count          (entry_count[i]),
      .window_class   (entry_class[i]),
      .stamp          (entry_stamp[i]),
      .record_pending (entry_pending[i]),
      .timeout_fire   (entry_fire[i])
    );
  end

  assign all_free = &tag_free;

  // HEADER CHECK, STAGE 2
  // A tag at TAGS or above hits no entry and reads as neither armed nor timed out.
  always_comb begin
    selected_armed     = 1'b0;
    selected_timed_out = 1'b0;
    selected_count     = '0;
    selected_class     = '0;
    selected_stamp     = '0;
    for (int i = 0; i < TAGS; i++) begin
      selected_armed     = selected_armed | (header_hit[i] & entry_armed[i]);
      selected_timed_out = selected_timed_out | (header_hit[i] & entry_timed_out[i]);
      selected_count     = selected_count | ({3{header_hit[i]}} & entry_count[i]);
      selected_class     = selected_class | ({3{header_hit[i]}} & entry_class[i]);
      selected_stamp     = selected_stamp | ({12{header_hit[i]}} & entry_stamp[i]);
    end
  end

  assign received_total = {1'b0, selected_count} + {1'b0, header_count};
  assign overrun        = received_total > 4'd4;
  assign accept         = (selected_armed || selected_timed_out) && !overrun;

  always_comb begin
    if (framing_valid) begin
      header_kind = KIND_FRAMING;
    end else if (!selected_armed && !selected_timed_out) begin
      header_kind = KIND_UNEXPECTED;
    end else if (overrun) begin
      header_kind = KIND_OVERRUN;
    end else begin
      header_kind = KIND_LATE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid      <= 1'b0;
      check_classify   <= 1'b0;
      check_kind       <= '0;
      check_age        <= '0;
      check_class      <= '0;
      check_status_bad <= 1'b0;
    end else begin
      check_valid      <= (header_valid || framing_valid) && !restart;
      check_classify   <= header_valid && selected_armed && !overrun;
      check_kind       <= header_kind;
      check_age        <= time_base - selected_stamp;
      check_class      <= selected_class;
      check_status_bad <= header_status_bad;
    end
  end

  // PACKET IN PROGRESS
  assign beat_update = data_valid && packet_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_active  <= 1'b0;
      packet_compare <= 1'b0;
      packet_tag     <= '0;
      packet_count   <= '0;
    end else if (restart) begin
      packet_active <= 1'b0;
    end else if (header_valid) begin
      packet_active  <= accept;
      packet_compare <= selected_armed;
      packet_tag     <= header_tag;
      packet_count   <= selected_count;
    end else if (packet_abort) begin
      packet_active <= 1'b0;
    end else if (beat_update) begin
      packet_count <= packet_count + 3'd1;
      if (data_last) begin
        packet_active <= 1'b0;
      end
    end
  end

  // Store port B address is {compare_tag, compare_beat}.
  assign compare_valid = beat_update && packet_compare;
  assign compare_tag   = packet_tag;
  assign compare_beat  = packet_count[1:0];

  // LATENCY CLASSIFY, STAGE 3
  assign class_min = window_min[12*check_class +: 12];
  assign class_max = window_max[12*check_class +: 12];
  assign early     = check_age < class_min;
  assign late      = check_age > class_max;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      record_kind  <= '0;
    end else begin
      record_valid <= check_valid && !restart && (!check_classify || early || late || check_status_bad);
      if (!check_classify) begin
        record_kind <= check_kind;
      end else if (early) begin
        record_kind <= KIND_EARLY;
      end else if (late) begin
        record_kind <= KIND_LATE;
      end else begin
        record_kind <= KIND_STATUS;
      end
    end
  end

  // TIMEOUT RECORDS
  // Lowest pending tag first, found with a six-level prefix OR over the pending map.
  assign pending_prefix[0] = entry_pending;

  for (genvar level = 0; level < 6; level++) begin : g_prefix
    assign pending_prefix[level+1] = pending_prefix[level] | (pending_prefix[level] << (1 << level));
  end

  assign pending_below = pending_prefix[6] << 1;
  assign pending_first = entry_pending & ~pending_below;
  assign timeout_valid = |entry_pending;

  always_comb begin
    timeout_tag   = '0;
    timeout_count = '0;
    for (int i = 0; i < TAGS; i++) begin
      timeout_tag   = timeout_tag | ({6{pending_first[i]}} & 6'(i));
      timeout_count = timeout_count | ({3{pending_first[i]}} & entry_count[i]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timeout_event <= 1'b0;
    end else begin
      timeout_event <= |entry_fire;
    end
  end

  // CHECKS
  // The decode is checked on headers only. Data beats of a packet that is not
  // accepted are never compared, and their content may be unknown in simulation.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      time_in_step : assert ($past(rst_n) !== 1'b1
                             || time_next == time_base + 12'd1 && time_wrap == (time_base == 12'hFFF));
      decode_in_step : assert ($past(rst_n) !== 1'b1 || !header_valid || header_hit == TAGS'(64'd1 << header_tag));
      no_header_in_packet : assert ($past(rst_n) !== 1'b1 || !header_valid || !packet_active);
      one_framer_event : assert ($past(rst_n) !== 1'b1
                                 || 4'(header_valid) + 4'(framing_valid) + 4'(data_valid) + 4'(packet_abort) <= 4'd1);
    end
  end

endmodule
