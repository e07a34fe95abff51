`timescale 1ns/1ps

module stop_latency_tb;

  cowfish_tcu_tb bench ();

  int          bound = 9;
  longint      loaded_at[logic [127:0]];   // core cycle at which each beat entered the FIFO output register
  logic        fail_before = 1'b0;
  int          samples = 0;
  int          worst = -1;
  int          over = 0;
  int          offset_low = 1000;
  int          offset_high = -1000;
  string       figure = "stop_latency_cycles";

  initial begin
    if (!$value$plusargs("bound=%d", bound))
      bound = 9;
    if ($test$plusargs("status_no_stop"))
      figure = "stop_latency_status_no_stop_cycles";
  end

  // Cycle 0 of the compare pipeline is the load of the capture FIFO's output register
  always @(negedge bench.core_clk) begin
    // idle and header beats repeat, so only data beats are kept
    if (bench.dut.u_fifo.rd_valid === 1'b1 && bench.dut.u_fifo.rd_data[7:0] !== 8'h5A &&
        !(bench.dut.u_fifo.rd_data[7:0] === 8'hB5 && bench.dut.u_fifo.rd_data[127:32] === '0))
      loaded_at[bench.dut.u_fifo.rd_data] = bench.cycle;

    if (bench.seq_fail === 1'b1 && fail_before === 1'b0 && bench.core_rst_n === 1'b1) begin
      if (!loaded_at.exists(bench.last_corrupt_beat)) begin
        $display("STOP LATENCY: seq_fail rose with no failing beat seen at the FIFO output");
        over++;
      end else begin
        int latency;
        latency = int'(bench.cycle - loaded_at[bench.last_corrupt_beat]);
        samples++;
        if (latency > worst)
          worst = latency;
        if (latency > bound) begin
          over++;
          $display("STOP LATENCY: %0d cycles from the FIFO output to seq_fail at cycle %0d, bound %0d", latency,
                   bench.cycle, bound);
        end
      end
    end
    fail_before = bench.seq_fail;
  end

  final begin
    foreach (bench.delivered[i])
      if (loaded_at.exists(bench.delivered[i].beat)) begin
        int offset;
        offset = int'(loaded_at[bench.delivered[i].beat] - bench.delivered[i].cycle);
        if (offset < offset_low)
          offset_low = offset;
        if (offset > offset_high)
          offset_high = offset;
      end
    $display("FIGURE %s %0d", figure, worst);
    $display("FIFO output %0d to %0d cycles after the bench model's delivery", offset_low, offset_high);
    if (samples < 40 || over != 0)
      $display("STOP LATENCY FAIL: %0d samples, %0d above %0d cycles", samples, over, bound);
    else
      $display("STOP LATENCY PASS: %0d samples, worst %0d cycles, bound %0d", samples, worst, bound);
  end

endmodule
