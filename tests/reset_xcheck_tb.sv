`timescale 1ns/1ps

module reset_xcheck_tb;

  logic         core_clk = 1'b0;
  logic         cap_clk = 1'b0;
  logic         jtag_tck = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         cap_rst_n = 1'b0;
  logic         jtag_trst_n = 1'b0;
  logic [127:0] lane_data = {16{8'h5A}};
  logic         seq_valid = 1'b0;
  logic [127:0] seq_data = '0;
  logic [127:0] seq_mask = '0;
  logic [23:0]  seq_side = '0;
  logic         fail_ready = 1'b1;
  logic         jtag_tms = 1'b1;
  logic         jtag_tdi = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic         seq_ready;
  logic         seq_fail;
  logic         fail_valid;
  logic [63:0]  fail_data;
  logic         stat_busy;
  logic         stat_fail;
  logic         stat_fifo_overflow;
  logic         stat_log_lost;
  logic         stat_bist_active;
  logic         stat_bist_fail;
  logic         jtag_tdo;
  logic [15:0]  scan_out;
  int           failures = 0;
  bit           skip_first_core_reset;

  always #3.759 core_clk = ~core_clk;
  always #4.0 cap_clk = ~cap_clk;
  always #25.0 jtag_tck = ~jtag_tck;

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

  // Every control output, the STATUS stop state, and fail_data while fail_valid is 1, must be known
  task automatic check_known(input string when);
    logic [9:0] controls;
    controls = {seq_ready, seq_fail, fail_valid, stat_busy, stat_fail, stat_fifo_overflow, stat_log_lost,
                stat_bist_active, stat_bist_fail, jtag_tdo};
    if ($isunknown(controls)) begin
      failures++;
      $error("%s: unknown control output, seq_ready %b seq_fail %b fail_valid %b stat_busy %b stat_fail %b stat_fifo_overflow %b stat_log_lost %b stat_bist_active %b stat_bist_fail %b jtag_tdo %b",
             when, seq_ready, seq_fail, fail_valid, stat_busy, stat_fail, stat_fifo_overflow, stat_log_lost,
             stat_bist_active, stat_bist_fail, jtag_tdo);
    end else if ($isunknown({dut.u_config.status_no_stop, dut.u_compare.status_other, dut.u_compare.status_transport})) begin
      failures++;
      $error("%s: unknown STATUS stop state, status_no_stop %b status_other %b status_transport %b", when,
             dut.u_config.status_no_stop, dut.u_compare.status_other, dut.u_compare.status_transport);
    end else if (fail_valid === 1'b1 && $isunknown(fail_data)) begin
      failures++;
      $error("%s: fail_data unknown while fail_valid is 1", when);
    end
  endtask

  // Checks at every core edge for a number of cycles
  task automatic watch(input int cycles, input string when);
    repeat (cycles) begin
      @(negedge core_clk);
      check_known(when);
    end
  endtask

  task automatic pulse(ref logic reset_n, input int cycles, input string name);
    @(negedge core_clk);
    reset_n = 1'b0;
    repeat (cycles) @(negedge core_clk);
    watch(2, {"during the ", name});
    if (name == "core reset" && (seq_ready !== 1'b0 || fail_valid !== 1'b0)) begin
      failures++;
      $error("seq_ready or fail_valid not 0 during the core reset");
    end
    reset_n = 1'b1;
    watch(40, {"after the ", name});
  endtask

  initial begin
    skip_first_core_reset = $test$plusargs("skip_first_core_reset");
    if (skip_first_core_reset)
      core_rst_n = 1'b1;

    // all three resets together from an unknown start
    repeat (12) @(negedge core_clk);
    jtag_trst_n = 1'b1;
    cap_rst_n = 1'b1;
    core_rst_n = 1'b1;
    watch(60, "after the power-on resets");

    // each reset alone
    pulse(core_rst_n, 6, "core reset");
    pulse(cap_rst_n, 6, "capture reset");
    pulse(jtag_trst_n, 30, "TCK reset");
    watch(200, "with every reset released");

    if (failures == 0)
      $display("RESET XCHECK PASS");
    else
      $display("RESET XCHECK FAIL: %0d unknown samples", failures);
    $finish;
  end

endmodule
