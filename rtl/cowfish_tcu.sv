// Transaction compare unit of one 16-lane tester pin group.
module cowfish_tcu #(
  parameter int TAGS = 48
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cap_clk,
  input  logic         cap_rst_n,
  input  logic [127:0] lane_data,
  input  logic         seq_valid,
  output logic         seq_ready,
  input  logic [127:0] seq_data,
  input  logic [127:0] seq_mask,
  input  logic [23:0]  seq_side,
  output logic         seq_fail,
  output logic         fail_valid,
  input  logic         fail_ready,
  output logic [63:0]  fail_data,
  output logic         stat_busy,
  output logic         stat_fail,
  output logic         stat_fifo_overflow,
  output logic         stat_log_lost,
  output logic         stat_bist_active,
  output logic         stat_bist_fail,
  input  logic         jtag_tck,
  input  logic         jtag_tms,
  input  logic         jtag_tdi,
  output logic         jtag_tdo,
  input  logic         jtag_trst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // RESETS
  logic core_reset_n;
  logic cap_reset_n;
  logic fifo_wr_reset_n;

  // CAPTURE PATH
  logic [79:0]  deskew_settings;
  logic         fifo_write_enable;
  logic [127:0] deskewed_beat;
  logic         fifo_valid;
  logic [127:0] fifo_data;
  logic         fifo_overflow;
  logic         capture_reset_seen;
  logic         settings_applied;

  // CONFIGURATION
  logic         stop_on_fail;
  logic         keep_first;
  logic         status_no_stop;
  logic         status_event;
  logic         clear_counters;
  logic         clear_fail;
  logic [11:0]  timeout_limit;
  logic [95:0]  window_min;
  logic [95:0]  window_max;

  // COMMAND SIDE
  logic [TAGS-1:0] tag_free;
  logic            all_free;
  logic            store_write;
  logic [7:0]      store_address;
  logic [127:0]    store_data;
  logic [127:0]    store_mask;
  logic            load_valid;
  logic [5:0]      load_tag;
  logic [2:0]      load_class;
  logic            arm_valid;
  logic [5:0]      arm_tag;
  logic            config_write;
  logic [7:0]      config_address;
  logic [23:0]     config_value;
  logic [79:0]     config_deskew;
  logic            protocol_valid;
  logic [23:0]     protocol_side;
  logic [5:0]      protocol_next_tag;
  logic            ingress_busy;
  logic            ingress_idle;

  // RESPONSE SIDE
  logic [127:0] framed_beat;
  logic         header_valid;
  logic         framing_valid;
  logic         data_valid;
  logic         data_last;
  logic         packet_abort;
  logic         compare_valid;
  logic [5:0]   compare_tag;
  logic [1:0]   compare_beat;
  logic [127:0] expected;
  logic [127:0] mask;
  logic         header_record_valid;
  logic [3:0]   header_record_kind;
  logic         timeout_valid;
  logic [5:0]   timeout_tag;
  logic [2:0]   timeout_count;
  logic         timeout_taken;
  logic         timeout_event;
  logic [31:0]  cycle_count;
  logic [31:0]  header_lanes;
  logic         miscompare_valid;
  logic [5:0]   miscompare_tag;
  logic [1:0]   miscompare_beat;
  logic [15:0]  miscompare_lanes;
  logic [127:0] miscompare_data;
  logic         log_record_event;
  logic         compare_idle;
  logic [255:0] lane_counters;
  logic [15:0]  lost_count;

  // TEST
  logic         bist_run;
  logic         snapshot_toggle;
  logic         hold_headers;
  logic         bist_idle;
  logic         bist_active;
  logic         bist_start;
  logic         bist_end;
  logic [15:0]  bist_status;
  logic         bist_en;
  logic         bist_store_wr_en;
  logic [7:0]   bist_store_wr_addr;
  logic [31:0]  bist_store_wr_data;
  logic         bist_store_rd_en;
  logic [7:0]   bist_store_rd_addr;
  logic [255:0] store_rd_q;
  logic         bist_log_access;
  logic         bist_log_wr;
  logic [7:0]   bist_log_addr;
  logic [63:0]  bist_log_wr_data;
  logic [191:0] log_rd_q;
  logic [15:0]  bist_status_snap;
  logic [271:0] counters_snap;

  // TAG COUNT
  // Tags are six bits wide on both ports, so the window holds at most 64.
  if (TAGS < 1 || TAGS > 64) begin : g_tags_check
    $error("TAGS is %0d, outside 1 to 64", TAGS);
  end

  // RESET SYNCHRONIZERS
  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  reset_sync u_cap_reset (
    .clk       (cap_clk),
    .rst_in_n  (cap_rst_n),
    .test_mode (test_mode),
    .rst_out_n (cap_reset_n)
  );

  // The FIFO write side leaves reset only when both domains are out of it.
  reset_sync u_fifo_wr_reset (
    .clk       (cap_clk),
    .rst_in_n  (cap_rst_n & core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (fifo_wr_reset_n)
  );

  // CAPTURE DOMAIN
  lane_deskew u_deskew (
    .cap_clk   (cap_clk),
    .cap_rst_n (cap_reset_n),
    .test_mode (test_mode),
    .lane_data (lane_data),
    .settings  (deskew_settings),
    .beat      (deskewed_beat)
  );

  capture_fifo u_fifo (
    .cap_clk     (cap_clk),
    .wr_rst_n    (fifo_wr_reset_n),
    .wr_en       (fifo_write_enable),
    .wr_data     (deskewed_beat),
    .core_clk    (core_clk),
    .rd_rst_n    (core_reset_n),
    .rd_clear    (capture_reset_seen),
    .test_mode   (test_mode),
    .rd_valid    (fifo_valid),
    .rd_data     (fifo_data),
    .rd_overflow (fifo_overflow)
  );

  config_regs u_config (
    .core_clk           (core_clk),
    .core_rst_n         (core_reset_n),
    .test_mode          (test_mode),
    .write_valid        (config_write),
    .write_address      (config_address),
    .write_value        (config_value),
    .write_deskew       (config_deskew),
    .stop_on_fail       (stop_on_fail),
    .keep_first         (keep_first),
    .status_no_stop     (status_no_stop),
    .clear_counters     (clear_counters),
    .clear_fail         (clear_fail),
    .timeout_limit      (timeout_limit),
    .window_min         (window_min),
    .window_max         (window_max),
    .capture_reset_seen (capture_reset_seen),
    .settings_applied   (settings_applied),
    .cap_clk            (cap_clk),
    .cap_rst_n          (cap_reset_n),
    .fifo_wr_rst_n      (fifo_wr_reset_n),
    .settings           (deskew_settings),
    .fifo_write_enable  (fifo_write_enable)
  );

  // COMMAND SIDE
  command_ingress #(.TAGS(TAGS)) u_ingress (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .restart           (bist_end),
    .seq_valid         (seq_valid),
    .seq_ready         (seq_ready),
    .seq_data          (seq_data),
    .seq_mask          (seq_mask),
    .seq_side          (seq_side),
    .tag_free          (tag_free),
    .hold_headers      (hold_headers),
    .store_write       (store_write),
    .store_address     (store_address),
    .store_data        (store_data),
    .store_mask        (store_mask),
    .load_valid        (load_valid),
    .load_tag          (load_tag),
    .load_class        (load_class),
    .arm_valid         (arm_valid),
    .arm_tag           (arm_tag),
    .config_write      (config_write),
    .config_address    (config_address),
    .config_value      (config_value),
    .config_deskew     (config_deskew),
    .protocol_valid    (protocol_valid),
    .protocol_side     (protocol_side),
    .protocol_next_tag (protocol_next_tag),
    .busy              (ingress_busy),
    .idle              (ingress_idle)
  );

  // RESPONSE SIDE
  response_framer u_framer (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .fifo_valid       (fifo_valid),
    .fifo_data        (fifo_data),
    .fifo_overflow    (fifo_overflow),
    .settings_applied (settings_applied),
    .bist_active      (bist_active),
    .restart          (bist_end),
    .beat             (framed_beat),
    .header_valid     (header_valid),
    .framing_valid    (framing_valid),
    .data_valid       (data_valid),
    .data_last        (data_last),
    .packet_abort     (packet_abort)
  );

  tag_window #(.TAGS(TAGS)) u_window (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .test_mode         (test_mode),
    .restart           (bist_end),
    .load_valid        (load_valid),
    .load_tag          (load_tag),
    .load_class        (load_class),
    .arm_valid         (arm_valid),
    .arm_tag           (arm_tag),
    .tag_free          (tag_free),
    .all_free          (all_free),
    .header_valid      (header_valid),
    .framing_valid     (framing_valid),
    .header_tag        (framed_beat[13:8]),
    .header_tag_early  (fifo_data[13:8]),
    .header_count      (framed_beat[18:16]),
    .header_status_bad (|framed_beat[31:24]),
    .data_valid        (data_valid),
    .data_last         (data_last),
    .packet_abort      (packet_abort),
    .timeout_limit     (timeout_limit),
    .window_min        (window_min),
    .window_max        (window_max),
    .compare_valid     (compare_valid),
    .compare_tag       (compare_tag),
    .compare_beat      (compare_beat),
    .record_valid      (header_record_valid),
    .record_kind       (header_record_kind),
    .timeout_valid     (timeout_valid),
    .timeout_tag       (timeout_tag),
    .timeout_count     (timeout_count),
    .timeout_taken     (timeout_taken),
    .timeout_event     (timeout_event),
    .cycle_count       (cycle_count)
  );

  expect_store u_store (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .write         (store_write),
    .write_address (store_address),
    .write_data    (store_data),
    .write_mask    (store_mask),
    .read          (compare_valid),
    .read_address  ({compare_tag, compare_beat}),
    .expected      (expected),
    .mask          (mask),
    .bist_en       (bist_en),
    .bist_wr_en    (bist_store_wr_en),
    .bist_wr_addr  (bist_store_wr_addr),
    .bist_wr_data  (bist_store_wr_data),
    .bist_rd_en    (bist_store_rd_en),
    .bist_rd_addr  (bist_store_rd_addr),
    .store_rd_q    (store_rd_q)
  );

  // A STATUS header record (kind 7) with no other record event in its cycle.
  assign status_event = header_record_valid && header_record_kind == 4'd7
                        && !protocol_valid && !fifo_overflow && !timeout_event;

  beat_compare u_compare (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .test_mode        (test_mode),
    .beat             (framed_beat),
    .compare_valid    (compare_valid),
    .compare_tag      (compare_tag),
    .compare_beat     (compare_beat),
    .expected         (expected),
    .mask             (mask),
    .stop_on_fail     (stop_on_fail),
    .status_no_stop   (status_no_stop),
    .clear_counters   (clear_counters),
    .clear_fail       (clear_fail),
    .record_event     (log_record_event | timeout_event),
    .status_event     (status_event),
    .header_lanes     (header_lanes),
    .miscompare_valid (miscompare_valid),
    .miscompare_tag   (miscompare_tag),
    .miscompare_beat  (miscompare_beat),
    .miscompare_lanes (miscompare_lanes),
    .miscompare_data  (miscompare_data),
    .lane_counters    (lane_counters),
    .seq_fail         (seq_fail),
    .stat_fail        (stat_fail),
    .idle             (compare_idle)
  );

  fail_log u_log (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .test_mode           (test_mode),
    .miscompare_valid    (miscompare_valid),
    .miscompare_tag      (miscompare_tag),
    .miscompare_beat     (miscompare_beat),
    .miscompare_lanes    (miscompare_lanes),
    .miscompare_data     (miscompare_data),
    .header_record_valid (header_record_valid),
    .header_record_kind  (header_record_kind),
    .header_record_data  (header_lanes),
    .protocol_valid      (protocol_valid),
    .protocol_side       (protocol_side),
    .protocol_next_tag   (protocol_next_tag),
    .fifo_overflow       (fifo_overflow),
    .timeout_valid       (timeout_valid),
    .timeout_tag         (timeout_tag),
    .timeout_count       (timeout_count),
    .cycle_count         (cycle_count),
    .timeout_taken       (timeout_taken),
    .fail_ready          (fail_ready),
    .fail_valid          (fail_valid),
    .fail_data           (fail_data),
    .clear_counters      (clear_counters),
    .clear_fail          (clear_fail),
    .keep_first          (keep_first),
    .bist_active         (bist_active),
    .bist_start          (bist_start),
    .bist_end            (bist_end),
    .bist_en             (bist_en),
    .bist_access         (bist_log_access),
    .bist_wr             (bist_log_wr),
    .bist_addr           (bist_log_addr),
    .bist_wr_data        (bist_log_wr_data),
    .log_rd_q            (log_rd_q),
    .lost_count          (lost_count),
    .stat_log_lost       (stat_log_lost),
    .stat_fifo_overflow  (stat_fifo_overflow),
    .record_event        (log_record_event)
  );

  // TEST
  // Set only while headers are already held, so no header is accepted in the cycle that starts the BIST.
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      bist_idle <= 1'b0;
    end else begin
      bist_idle <= all_free && ingress_idle && compare_idle && hold_headers;
    end
  end

  mbist u_mbist (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .test_mode     (test_mode),
    .bist_run      (bist_run),
    .idle          (bist_idle),
    .hold_headers  (hold_headers),
    .active        (bist_active),
    .start_pulse   (bist_start),
    .end_pulse     (bist_end),
    .status        (bist_status),
    .bist_en       (bist_en),
    .store_wr_en   (bist_store_wr_en),
    .store_wr_addr (bist_store_wr_addr),
    .store_wr_data (bist_store_wr_data),
    .store_rd_en   (bist_store_rd_en),
    .store_rd_addr (bist_store_rd_addr),
    .store_rd_q    (store_rd_q),
    .log_access    (bist_log_access),
    .log_wr        (bist_log_wr),
    .log_addr      (bist_log_addr),
    .log_wr_data   (bist_log_wr_data),
    .log_rd_q      (log_rd_q)
  );

  tap_snapshot u_snapshot (
    .core_clk         (core_clk),
    .core_rst_n       (core_reset_n),
    .test_mode        (test_mode),
    .snapshot_toggle  (snapshot_toggle),
    .bist_status      (bist_status),
    .counters         ({lost_count, lane_counters}),
    .bist_status_snap (bist_status_snap),
    .counters_snap    (counters_snap)
  );

  jtag_tap u_tap (
    .jtag_tck         (jtag_tck),
    .jtag_trst_n      (jtag_trst_n),
    .jtag_tms         (jtag_tms),
    .jtag_tdi         (jtag_tdi),
    .jtag_tdo         (jtag_tdo),
    .test_mode        (test_mode),
    .bist_run         (bist_run),
    .snapshot_toggle  (snapshot_toggle),
    .bist_status_snap (bist_status_snap),
    .counters_snap    (counters_snap)
  );

  // STATUS OUTPUTS
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      stat_busy        <= 1'b0;
      stat_bist_active <= 1'b0;
      stat_bist_fail   <= 1'b0;
    end else begin
      stat_busy        <= !all_free || ingress_busy;
      stat_bist_active <= bist_active;
      stat_bist_fail   <= bist_status[11] && |bist_status[10:0];
    end
  end

  // The scan chains drive these once they are stitched after placement.
  assign scan_out = '0;

endmodule
