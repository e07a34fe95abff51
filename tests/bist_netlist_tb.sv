`timescale 1ns/1ps

module bist_netlist_tb;

  localparam realtime CORE_PERIOD = 7.518;
  localparam realtime CAPTURE_PERIOD = 8.0;
  localparam realtime TCK_PERIOD = 50.0;
  localparam realtime TIME_LIMIT = 2_000_000.0;   // 2 ms, far beyond one March C- run

  localparam logic [3:0]  IR_IDCODE      = 4'h1;
  localparam logic [3:0]  IR_BIST_CTRL   = 4'h2;
  localparam logic [3:0]  IR_BIST_STATUS = 4'h3;
  localparam logic [3:0]  IR_SNAPSHOT    = 4'h4;
  localparam logic [31:0] IDCODE_VALUE   = 32'h1C0F1001;

  logic        core_clk = 1'b0;
  logic        cap_clk = 1'b0;
  logic        jtag_tck = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        cap_rst_n = 1'b0;
  logic        jtag_trst_n = 1'b0;
  logic        jtag_tms = 1'b1;
  logic        jtag_tdi = 1'b0;
  wire         jtag_tdo;
  wire         stat_bist_active;
  wire         stat_bist_fail;
  int          errors = 0;

  // DEVICE
  // The lanes carry zeros, which hold the framer in its hunt, and the sequencer is idle,
  // so the BIST may start as soon as it is requested.
  cowfish_tcu dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .cap_clk            (cap_clk),
    .cap_rst_n          (cap_rst_n),
    .lane_data          ('0),
    .seq_valid          (1'b0),
    .seq_ready          (),
    .seq_data           ('0),
    .seq_mask           ('0),
    .seq_side           ('0),
    .seq_fail           (),
    .fail_valid         (),
    .fail_ready         (1'b1),
    .fail_data          (),
    .stat_busy          (),
    .stat_fail          (),
    .stat_fifo_overflow (),
    .stat_log_lost      (),
    .stat_bist_active   (stat_bist_active),
    .stat_bist_fail     (stat_bist_fail),
    .jtag_tck           (jtag_tck),
    .jtag_tms           (jtag_tms),
    .jtag_tdi           (jtag_tdi),
    .jtag_tdo           (jtag_tdo),
    .jtag_trst_n        (jtag_trst_n),
    .test_mode          (1'b0),
    .scan_en            (1'b0),
    .scan_in            ('0),
    .scan_out           ()
  );

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(CAPTURE_PERIOD / 2) cap_clk = ~cap_clk;
  always #(TCK_PERIOD / 2) jtag_tck = ~jtag_tck;

  // TAP ACCESS
  // TMS and TDI change on the falling edge of TCK and TDO is sampled on the rising edge.
  // Every scan starts and ends in Run-Test/Idle and shifts the least significant bit first.
  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    @(negedge jtag_tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge jtag_tck);
    tdo = jtag_tdo;
  endtask

  task automatic tap_shift(input logic [31:0] data_in, input int bits, output logic [31:0] data_out);
    logic tdo;
    data_out = '0;
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < bits; i++) begin
      tap_step(i == bits - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_ir(input logic [3:0] code);
    logic        tdo;
    logic [31:0] captured;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_shift({28'b0, code}, 4, captured);
    if (captured[3:0] !== 4'b0001) begin
      $display("IR captured %b, expected 0001", captured[3:0]);
      errors++;
    end
  endtask

  task automatic tap_dr(input logic [31:0] data_in, input int bits, output logic [31:0] data_out);
    logic tdo;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_shift(data_in, bits, data_out);
  endtask

  // A snapshot is loaded within 100 ns of its Update-DR, so two TCK cycles in
  // Run-Test/Idle are ample before the status is captured.
  task automatic read_status(output logic [15:0] status);
    logic [31:0] data;
    logic        tdo;
    tap_ir(IR_SNAPSHOT);
    tap_dr('0, 1, data);
    repeat (2) tap_step(1'b0, 1'b0, tdo);
    tap_ir(IR_BIST_STATUS);
    tap_dr('0, 16, data);
    status = data[15:0];
  endtask

  // TEST
  initial begin
    logic [31:0] data;
    logic [15:0] status;
    logic        tdo;
    realtime     started_at;

    $timeformat(-9, 1, " ns", 12);
    // Resets held over several cycles of every clock, then released
    repeat (6) @(posedge jtag_tck);
    core_rst_n = 1'b1;
    cap_rst_n = 1'b1;
    jtag_trst_n = 1'b1;
    repeat (5) tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    repeat (20) tap_step(1'b0, 1'b0, tdo);

    // IDCODE after Test-Logic-Reset
    tap_dr('0, 32, data);
    if (data !== IDCODE_VALUE) begin
      $display("IDCODE %h, expected %h", data, IDCODE_VALUE);
      errors++;
    end

    read_status(status);
    $display("%t: BIST_STATUS %h before the run", $realtime, status);

    // Run bit set at Update-DR
    tap_ir(IR_BIST_CTRL);
    tap_dr(32'h1, 1, data);
    started_at = $realtime;
    $display("%t: run bit set", $realtime);

    do begin
      repeat (40) tap_step(1'b0, 1'b0, tdo);
      read_status(status);
    end while (status[11] !== 1'b1 && status[14] !== 1'b1 && !$isunknown(status) && $realtime < TIME_LIMIT);
    $display("%t: BIST_STATUS %h, %0.1f us after the run bit", $realtime, status, (($realtime - started_at) / 1000.0));

    // RESULT
    if ($isunknown(status)) begin
      $display("BIST_STATUS has unknown bits");
      errors++;
    end
    if (status[11] !== 1'b1) begin
      $display("BIST not done");
      errors++;
    end
    if (status[10:0] !== '0) begin
      $display("memory fail bits %b", status[10:0]);
      errors++;
    end
    if (status[13] !== 1'b1 || status[12] !== 1'b0 || status[14] !== 1'b0) begin
      $display("started %b, running %b, aborted %b; expected 1, 0, 0", status[13], status[12], status[14]);
      errors++;
    end
    if (stat_bist_active !== 1'b0 || stat_bist_fail !== 1'b0) begin
      $display("stat_bist_active %b, stat_bist_fail %b after the run", stat_bist_active, stat_bist_fail);
      errors++;
    end
    if (errors != 0)
      $error("BIST FAILED: %0d error(s)", errors);
    else
      $display("BIST PASSED: done, no memory failed");
    $finish;
  end

endmodule
