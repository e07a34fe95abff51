--- /dev/null
+++ b/tests/capture_reset_overflow.sh
@@ -0,0 +1,40 @@
+#!/bin/bash
+set -euo pipefail
+
+work=${BUILD_DIR:-build/tb}/capture_reset_overflow
+sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
+cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
+mkdir -p "$work"
+
+{
+  echo "+define+FUNCTIONAL"
+  echo "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
+  echo "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
+  echo "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
+  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
+  echo "$cells/sg13g2_udp.v"
+  echo "$cells/sg13g2_stdcell.v"
+  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))'
+  echo "tb/tcu_device.sv"
+  echo "tests/capture_reset_overflow_tb.sv"
+} > "$work/files.f"
+
+verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --top-module capture_reset_overflow_tb \
+  -f "$work/files.f" --Mdir "$work/obj" -o capture_reset_overflow -j 4 > "$work/build.log" 2>&1 || {
+  tail -20 "$work/build.log"
+  echo "CAPTURE RESET OVERFLOW FAIL: build, see $work/build.log"
+  exit 1
+}
+
+# Plusargs pass through, so +no_hold runs the reset without the held stage.
+status=0
+"$work/obj/capture_reset_overflow" "$@" > "$work/run.log" 2>&1 || status=$?
+grep -E "^CAPTURE RESET OVERFLOW" "$work/run.log" || true
+if [ "$status" -ne 0 ] || grep -q "^CAPTURE RESET OVERFLOW FAIL" "$work/run.log" \
+    || ! grep -q "^CAPTURE RESET OVERFLOW PASS" "$work/run.log"; then
+  if ! grep -q "^CAPTURE RESET OVERFLOW FAIL" "$work/run.log"; then
+    tail -5 "$work/run.log"
+    echo "CAPTURE RESET OVERFLOW FAIL: exit status $status, no verdict in $work/run.log"
+  fi
+  exit 1
+fi
--- /dev/null
+++ b/tests/capture_reset_overflow_tb.sv
@@ -0,0 +1,456 @@
+`timescale 1ns/1ps
+
+module capture_reset_overflow_tb;
+
+  localparam realtime CORE_PERIOD = 7.518;
+  localparam realtime SLOW_PERIOD = 10.0;
+  localparam realtime CAPTURE_PERIOD = 8.0;
+  localparam realtime RESET_LENGTH = 40.0;   // five capture cycles
+  localparam realtime RESET_LEAD = 0.05;     // capture reset falls this long before a core edge
+  localparam int      WATCH_CYCLES = 400;
+  localparam int      GOOD_READS = 8;
+  localparam int      MAXIMUM_ROUNDS = 8;
+  localparam logic [7:0] ADDRESS_CTRL = 8'h00;
+  localparam int      KIND_MISCOMPARE = 1;
+  localparam int      KIND_TIMEOUT = 4;
+  localparam int      KIND_OVERFLOW = 10;
+
+  // CLOCKS
+  logic    core_clk = 1'b0;
+  logic    cap_clk = 1'b0;
+  realtime core_half = CORE_PERIOD / 2.0;
+
+  always #(core_half) core_clk = ~core_clk;
+
+  initial begin
+    #1.3;
+    forever #(CAPTURE_PERIOD / 2.0) cap_clk = ~cap_clk;
+  end
+
+  // PORTS
+  logic         core_rst_n = 1'b1;
+  logic         cap_rst_n = 1'b1;
+  logic         seq_valid = 1'b0;
+  logic         seq_ready;
+  logic [127:0] seq_data = '0;
+  logic [127:0] seq_mask = '0;
+  logic [23:0]  seq_side = '0;
+  logic         seq_fail;
+  logic         fail_valid;
+  logic [63:0]  fail_data;
+  logic         stat_busy;
+  logic         stat_fail;
+  logic         stat_fifo_overflow;
+  logic         stat_log_lost;
+  logic         stat_bist_active;
+  logic         stat_bist_fail;
+  logic         jtag_tdo;
+  logic         jtag_trst_n = 1'b1;
+  logic [15:0]  scan_out;
+  logic [127:0] lane_data;
+
+  cowfish_tcu dut (
+    .core_clk           (core_clk),
+    .core_rst_n         (core_rst_n),
+    .cap_clk            (cap_clk),
+    .cap_rst_n          (cap_rst_n),
+    .lane_data          (lane_data),
+    .seq_valid          (seq_valid),
+    .seq_ready          (seq_ready),
+    .seq_data           (seq_data),
+    .seq_mask           (seq_mask),
+    .seq_side           (seq_side),
+    .seq_fail           (seq_fail),
+    .fail_valid         (fail_valid),
+    .fail_ready         (1'b1),
+    .fail_data          (fail_data),
+    .stat_busy          (stat_busy),
+    .stat_fail          (stat_fail),
+    .stat_fifo_overflow (stat_fifo_overflow),
+    .stat_log_lost      (stat_log_lost),
+    .stat_bist_active   (stat_bist_active),
+    .stat_bist_fail     (stat_bist_fail),
+    .jtag_tck           (1'b0),
+    .jtag_tms           (1'b1),
+    .jtag_tdi           (1'b0),
+    .jtag_tdo           (jtag_tdo),
+    .jtag_trst_n        (jtag_trst_n),
+    .test_mode          (1'b0),
+    .scan_en            (1'b0),
+    .scan_in            (16'h0000),
+    .scan_out           (scan_out)
+  );
+
+  tcu_device u_device (
+    .cap_clk   (cap_clk),
+    .lane_data (lane_data)
+  );
+
+  initial begin
+    u_device.record_sent = 1'b0;
+  end
+
+  // CYCLE COUNT AND ERRORS
+  longint cycle = 0;
+  int     errors = 0;
+
+  always @(posedge core_clk) cycle <= cycle + 1;
+
+  function automatic void fail(input string message);
+    errors++;
+    $display("CAPTURE RESET OVERFLOW: %s (cycle %0d)", message, cycle);
+  endfunction
+
+  task automatic wait_cycles(input int count);
+    repeat (count) @(posedge core_clk);
+  endtask
+
+  // SEQUENCER PORT
+  // Beats are driven and ready is sampled at the falling edge. A beat moved at the
+  // rising edge after a sample that saw valid and ready.
+  typedef struct {
+    logic [127:0] data;
+    logic [127:0] mask;
+    logic [23:0]  side;
+  } command_t;
+
+  command_t commands[$];
+  bit       ready_before = 1'b0;
+  int       next_tag = 0;
+  logic [127:0] expected[64][4];
+
+  always @(negedge core_clk) begin
+    if (seq_valid && ready_before)
+      void'(commands.pop_front());
+    if (commands.size() != 0) begin
+      seq_valid = 1'b1;
+      seq_data = commands[0].data;
+      seq_mask = commands[0].mask;
+      seq_side = commands[0].side;
+    end else begin
+      seq_valid = 1'b0;
+    end
+    ready_before = seq_ready === 1'b1;
+  end
+
+  task automatic wait_commands();
+    int waited = 0;
+    while ((commands.size() != 0 || seq_valid) && waited < 2000) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    if (commands.size() != 0)
+      fail("sequencer beats not accepted");
+    wait_cycles(4);
+  endtask
+
+  task automatic config_write(input logic [7:0] address, input logic [127:0] value);
+    command_t beat;
+    beat.data = value;
+    beat.mask = '0;
+    beat.side = {4'h2, 12'h000, address};
+    commands.push_back(beat);
+  endtask
+
+  // Lane 0 of a data beat never holds the idle or header code, so a beat seen in the
+  // hunt can't end it in the middle of a packet.
+  function automatic logic [127:0] random_data();
+    logic [127:0] value;
+    value = {$urandom, $urandom, $urandom, $urandom};
+    while (value[7:0] == 8'h5A || value[7:0] == 8'hB5)
+      value[7:0] = 8'($urandom);
+    return value;
+  endfunction
+
+  task automatic issue_read(output int tag);
+    command_t beat;
+    tag = next_tag;
+    next_tag++;
+    for (int b = 0; b < 4; b++) begin
+      expected[tag][b] = random_data();
+      beat.data = expected[tag][b];
+      beat.mask = '1;
+      beat.side = b == 0 ? {4'h1, 11'h000, 3'd0, 6'(tag)} : 24'h000000;
+      commands.push_back(beat);
+    end
+  endtask
+
+  // DEVICE RESPONSES
+  task automatic send_response(input int tag, input int corrupt_beat);
+    logic [127:0] beat;
+    beat = '0;
+    beat[7:0] = 8'hB5;
+    beat[15:8] = 8'(tag);
+    beat[23:16] = 8'd4;
+    u_device.push(beat, 1, tag);
+    for (int b = 0; b < 4; b++) begin
+      beat = expected[tag][b];
+      if (b == corrupt_beat)
+        beat[47:40] = ~beat[47:40];
+      u_device.push(beat, 2, tag);
+    end
+  endtask
+
+  // FAIL STREAM
+  typedef struct {
+    int     kind;
+    int     tag;
+    int     beat;
+    longint cycle;
+  } record_t;
+
+  record_t     records[$];
+  logic [63:0] words[3];
+  int          word_count = 0;
+  bit          word_before = 1'b0;
+  logic [63:0] data_before = '0;
+  bit          watching = 1'b0;
+  bit          miscompare_sent = 1'b0;
+  int          timeouts = 0;
+  longint      reset_cycle = 0;
+
+  function automatic void take_record();
+    record_t r;
+    r.kind = int'(words[0][59:56]);
+    r.tag = int'(words[0][55:50]);
+    r.beat = int'(words[0][49:48]);
+    r.cycle = cycle;
+    records.push_back(r);
+    if (!watching)
+      return;
+    if (r.kind == KIND_OVERFLOW)
+      fail($sformatf("FIFO_OVERFLOW record on the fail stream %0d cycles after the capture reset", cycle - reset_cycle));
+    else if (r.kind == KIND_TIMEOUT)
+      timeouts++;
+    else if (!(miscompare_sent && r.kind == KIND_MISCOMPARE))
+      fail($sformatf("record of kind %0d, tag %0d after the capture reset", r.kind, r.tag));
+  endfunction
+
+  always @(negedge core_clk) begin
+    if (word_before && core_rst_n) begin
+      if (word_count == 0 && data_before[63:60] != 4'hA)
+        fail($sformatf("word 0 without the start code: %h", data_before));
+      words[word_count] = data_before;
+      word_count++;
+      if (word_count == 3) begin
+        take_record();
+        word_count = 0;
+      end
+    end
+    word_before = fail_valid === 1'b1;
+    data_before = fail_data;
+  end
+
+  // FLAGS AFTER THE CAPTURE RESET
+  bit overflow_flag_seen = 1'b0;
+  bit stop_seen = 1'b0;
+  bit fail_flag_seen = 1'b0;
+
+  always @(negedge core_clk) begin
+    if (watching && !miscompare_sent) begin
+      if (stat_fifo_overflow !== 1'b0 && !overflow_flag_seen) begin
+        overflow_flag_seen = 1'b1;
+        fail($sformatf("stat_fifo_overflow is %b %0d cycles after the capture reset", stat_fifo_overflow,
+                       cycle - reset_cycle));
+      end
+      if (seq_fail !== 1'b0 && !stop_seen) begin
+        stop_seen = 1'b1;
+        fail($sformatf("seq_fail is %b %0d cycles after the capture reset", seq_fail, cycle - reset_cycle));
+      end
+      if (stat_fail !== 1'b0 && !fail_flag_seen) begin
+        fail_flag_seen = 1'b1;
+        fail($sformatf("stat_fail is %b %0d cycles after the capture reset", stat_fail, cycle - reset_cycle));
+      end
+    end
+    if (watching && dut.u_fifo.rd_overflow === 1'b1)
+      $display("CAPTURE RESET OVERFLOW: rd_overflow pulse in the FIFO %0d cycles after the capture reset",
+               cycle - reset_cycle);
+  end
+
+  // TEST
+  bit      hold = 1'b1;
+  int      rounds = 0;
+  int      tag;
+  int      last_tag;
+  int      overflow_records;
+  int      waited;
+  longint  clean_cycles;
+  string   hold_text;
+  realtime reset_time;
+  logic    toggle_before;
+  logic    toggle_after;
+  logic    alive_before;
+  logic    alive_after;
+
+  initial begin
+    hold = !$test$plusargs("no_hold");
+
+    // POWER-ON RESET
+    #0.5;
+    core_rst_n = 1'b0;
+    cap_rst_n = 1'b0;
+    jtag_trst_n = 1'b0;
+    wait_cycles(8);
+    core_rst_n = 1'b1;
+    cap_rst_n = 1'b1;
+    jtag_trst_n = 1'b1;
+    wait_cycles(200);
+
+    // OVERFLOW WITH RESPONSES ON THE BUS
+    // The core clock runs slower than the capture clock until the FIFO has dropped an
+    // odd number of beats, which leaves the overflow toggle at 1.
+    for (int i = 0; i < 4; i++)
+      issue_read(tag);
+    wait_commands();
+    wait_cycles(20);
+    do begin
+      core_half = SLOW_PERIOD / 2.0;
+      wait_cycles(40);
+      if (rounds == 0)
+        for (int t = 0; t < 4; t++)
+          send_response(t, -1);
+      wait_cycles(150);
+      waited = 0;
+      while (dut.u_fifo.overflow_toggle !== 1'b1 && waited < 100) begin
+        @(posedge cap_clk);
+        waited++;
+      end
+      core_half = CORE_PERIOD / 2.0;
+      wait_cycles(300);
+      rounds++;
+    end while (dut.u_fifo.overflow_toggle !== 1'b1 && rounds < MAXIMUM_ROUNDS);
+
+    overflow_records = 0;
+    foreach (records[i])
+      if (records[i].kind == KIND_OVERFLOW)
+        overflow_records++;
+    if (overflow_records == 0)
+      fail("no FIFO_OVERFLOW record while the core clock ran slow");
+    if (dut.u_fifo.overflow_toggle !== 1'b1) begin
+      fail($sformatf("overflow_toggle still %b after %0d rounds of dropped beats", dut.u_fifo.overflow_toggle, rounds));
+      $display("CAPTURE RESET OVERFLOW FAIL: %0d errors", errors);
+      $finish;
+    end
+
+    // Reads hit by the overflow time out and free their tags, so no read is outstanding
+    // across the capture reset and no TIMEOUT record can set seq_fail after it.
+    waited = 0;
+    while (stat_busy !== 1'b0 && waited < 6000) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    if (stat_busy !== 1'b0)
+      fail("tags of the overflow still busy");
+    wait_cycles(100);
+
+    // CLEAR_FAIL AND STOP_ON_FAIL
+    config_write(ADDRESS_CTRL, 128'h5);
+    wait_commands();
+    wait_cycles(10);
+    if (stat_fifo_overflow !== 1'b0 || seq_fail !== 1'b0 || stat_fail !== 1'b0)
+      fail($sformatf("flags after clear_fail: stat_fifo_overflow %b, seq_fail %b, stat_fail %b", stat_fifo_overflow,
+                     seq_fail, stat_fail));
+    if (dut.u_fifo.overflow_toggle !== 1'b1 || dut.u_fifo.u_overflow_sync.q !== 1'b1)
+      fail("overflow toggle not at 1 in both domains before the capture reset");
+    $display("CAPTURE RESET OVERFLOW: overflow_toggle 1 after %0d rounds, %0d FIFO_OVERFLOW records", rounds,
+             overflow_records);
+
+    // CAPTURE RESET
+    // The first stage of capture_up's synchronizer is held at 1 for the first core
+    // edge after the reset falls, so the toggle's change crosses one edge ahead of the
+    // clear, as a skew of the reset at the two flops or a late resolving stage can make it.
+    watching = 1'b1;
+    @(posedge core_clk);
+    #(2.0 * core_half - RESET_LEAD);
+    cap_rst_n = 1'b0;
+    reset_time = $realtime;
+    reset_cycle = cycle;
+    if (hold)
+      force dut.u_config.u_core_sync.stage[0][1] = 1'b1;
+    #0.01;
+    if (dut.u_fifo.overflow_toggle !== 1'b0 || dut.u_config.capture_up !== 1'b0)
+      fail("the capture reset did not clear overflow_toggle and capture_up");
+    toggle_before = dut.u_fifo.u_overflow_sync.stage[0];
+    alive_before = dut.u_config.u_core_sync.stage[0][1];
+
+    @(posedge core_clk);
+    #0.1;
+    toggle_after = dut.u_fifo.u_overflow_sync.stage[0];
+    alive_after = dut.u_config.u_core_sync.stage[0][1];
+    if (hold)
+      release dut.u_config.u_core_sync.stage[0][1];
+    if (toggle_before !== 1'b1 || toggle_after !== 1'b0)
+      fail($sformatf("the toggle's first stage went from %b to %b at the edge after the reset", toggle_before,
+                     toggle_after));
+    if (alive_before !== 1'b1 || alive_after !== hold)
+      fail($sformatf("capture_up's first stage went from %b to %b at the edge after the reset", alive_before,
+                     alive_after));
+
+    @(posedge core_clk);
+    #0.1;
+    if (hold && (dut.u_config.u_core_sync.stage[1][1] !== 1'b1 || dut.u_config.u_core_sync.stage[0][1] !== 1'b0
+                 || dut.u_fifo.u_overflow_sync.stage[1] !== 1'b0))
+      fail("the hold did not delay capture_up's crossing by exactly one edge");
+    if (hold && errors == 0)
+      $display("CAPTURE RESET OVERFLOW: hold taken at cycle %0d, the toggle's first stage changed, capture_up's held",
+               reset_cycle + 1);
+
+    #(reset_time + RESET_LENGTH - $realtime);
+    cap_rst_n = 1'b1;
+    wait_cycles(WATCH_CYCLES);
+
+    // TRAFFIC AFTER THE RESET
+    for (int i = 0; i < GOOD_READS; i++)
+      issue_read(tag);
+    wait_commands();
+    wait_cycles(20);
+    for (int t = next_tag - GOOD_READS; t < next_tag; t++)
+      send_response(t, -1);
+    waited = 0;
+    while (stat_busy !== 1'b0 && waited < 500) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    if (stat_busy !== 1'b0)
+      fail("reads after the capture reset not compared");
+    wait_cycles(50);
+
+    // One corrupt beat shows that the compare and the stop work again
+    issue_read(last_tag);
+    wait_commands();
+    wait_cycles(20);
+    miscompare_sent = 1'b1;
+    clean_cycles = cycle - reset_cycle;
+    send_response(last_tag, 2);
+    waited = 0;
+    while (records.size() == 0 || records[$].kind != KIND_MISCOMPARE) begin
+      @(posedge core_clk);
+      waited++;
+      if (waited == 300)
+        break;
+    end
+    if (records.size() == 0 || records[$].kind != KIND_MISCOMPARE || records[$].tag != last_tag || records[$].beat != 2)
+      fail($sformatf("no MISCOMPARE record of tag %0d beat 2", last_tag));
+    if (seq_fail !== 1'b1)
+      fail("seq_fail not set by the MISCOMPARE");
+    if (stat_fifo_overflow !== 1'b0)
+      fail("stat_fifo_overflow set after the capture reset");
+    wait_cycles(50);
+
+    hold_text = hold ? "capture_up held one edge" : "no hold";
+    if (errors == 0)
+      $display("CAPTURE RESET OVERFLOW PASS: %s, no FIFO_OVERFLOW record and flags 0 for %0d cycles, %0d TIMEOUT, %0d reads compared, MISCOMPARE stopped",
+               hold_text, clean_cycles, timeouts, GOOD_READS);
+    else
+      $display("CAPTURE RESET OVERFLOW FAIL: %0d errors", errors);
+    $finish;
+  end
+
+  // WATCHDOG
+  initial begin
+    #500us;
+    $display("CAPTURE RESET OVERFLOW FAIL: watchdog at cycle %0d", cycle);
+    $finish;
+  end
+
+endmodule
