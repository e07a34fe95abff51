// Masked compare of each data beat, lane error counters and the stop flag.
module beat_compare (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [127:0] beat,
  input  logic         compare_valid,
  input  logic [5:0]   compare_tag,
  input  logic [1:0]   compare_beat,
  input  logic [127:0] expected,
  input  logic [127:0] mask,
  input  logic         stop_on_fail,
  input  logic         status_no_stop,
  input  logic         clear_counters,
  input  logic         clear_fail,
  input  logic         record_event,
  input  logic         status_event,    // a STATUS record and no other record event
  output logic [31:0]  header_lanes,
  output logic         miscompare_valid,
  output logic [5:0]   miscompare_tag,
  output logic [1:0]   miscompare_beat,
  output logic [15:0]  miscompare_lanes,
  output logic [127:0] miscompare_data,
  output logic [255:0] lane_counters,
  output logic         seq_fail,
  output logic         stat_fail,
  output logic         idle
);

  localparam int LANES = 16;

  logic [127:0] transport_beat;
  logic [127:0] aligned_beat;
  logic         valid_stage2;
  logic         valid_stage3;
  logic         valid_stage4;
  logic [5:0]   tag_stage2;
  logic [5:0]   tag_stage3;
  logic [1:0]   index_stage2;
  logic [1:0]   index_stage3;
  logic [15:0]  lane_fail;
  logic         beat_fail;
  logic         other_fail;
  logic         transport_fail;
  logic         status_other;
  logic         status_transport;

  // BEAT ALIGNMENT
  // The received beat waits two cycles for the store read, stage 2 to stage 3.
  always_ff @(posedge clk) begin
    transport_beat  <= beat;
    aligned_beat    <= transport_beat;
    miscompare_data <= aligned_beat;
  end

  assign header_lanes = aligned_beat[31:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage2     <= 1'b0;
      valid_stage3     <= 1'b0;
      valid_stage4     <= 1'b0;
      tag_stage2       <= '0;
      tag_stage3       <= '0;
      miscompare_tag   <= '0;
      index_stage2     <= '0;
      index_stage3     <= '0;
      miscompare_beat  <= '0;
    end else begin
      valid_stage2     <= compare_valid;
      valid_stage3     <= valid_stage2;
      valid_stage4     <= valid_stage3;
      tag_stage2       <= compare_tag;
      tag_stage3       <= tag_stage2;
      miscompare_tag   <= tag_stage3;
      index_stage2     <= compare_beat;
      index_stage3     <= index_stage2;
      miscompare_beat  <= index_stage3;
    end
  end

  // LANE FAIL BITS, STAGE 4
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_fail <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_fail[lane] <= |((aligned_beat[8*lane +: 8] ^ expected[8*lane +: 8]) & mask[8*lane +: 8]);
      end
    end
  end

  assign miscompare_valid = valid_stage4 && |lane_fail;
  assign miscompare_lanes = lane_fail;

  // LANE ERROR COUNTERS
  // Each gate is open during reset, so a reset without an edge still clears the counter.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_counter
    logic [15:0] counter;
    logic        increment;
    logic        counter_clk;

    assign increment = valid_stage4 && lane_fail[lane] && counter != 16'hFFFF;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (!rst_n | increment | clear_counters),
      .test_mode (test_mode),
      .gclk      (counter_clk)
    );

    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        counter <= '0;
      end else if (clear_counters) begin
        counter <= '0;
      end else begin
        counter <= counter + 16'd1;
      end
    end

    assign lane_counters[16*lane +: 16] = counter;
  end

  // STOP FLAG
  // Merged fail at stage 5, transport at 6 and the output flop at 7. The STATUS-only
  // flag runs beside the merged fail, so both CTRL bits are read at the same edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_fail        <= 1'b0;
      other_fail       <= 1'b0;
      transport_fail   <= 1'b0;
      status_other     <= 1'b0;
      status_transport <= 1'b0;
      seq_fail         <= 1'b0;
      stat_fail        <= 1'b0;
    end else begin
      beat_fail        <= miscompare_valid;
      other_fail       <= record_event;
      transport_fail   <= beat_fail | other_fail;
      status_other     <= status_event;
      status_transport <= status_other && !beat_fail;
      seq_fail         <= (transport_fail && stop_on_fail && !(status_transport && status_no_stop))
                          || (seq_fail && !clear_fail);
      stat_fail        <= transport_fail || (stat_fail && !clear_fail);
    end
  end

  assign idle = !valid_stage2 && !valid_stage3 && !valid_stage4;

endmodule
