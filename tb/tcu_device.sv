`timescale 1ns/1ps

module tcu_device (
  input  logic         cap_clk,
  output logic [127:0] lane_data
);

  localparam logic [127:0] IDLE_BEAT = {16{8'h5A}};
  localparam int KIND_IDLE = 0, KIND_HEADER = 1, KIND_DATA = 2, KIND_RAW = 3;

  typedef struct {
    logic [127:0] beat;
    int           kind;
    int           tag;
  } beat_t;

  typedef struct {
    logic [127:0] beat;
    int           kind;
    int           tag;
    realtime      first_sample;  // first capture edge that samples any of its bits
    realtime      aligned;       // capture edge at which its deskewed word is complete
  } sent_t;

  beat_t        pending[$];      // beats waiting for the bus
  sent_t        sent[$];         // beats that went out, for the reference model
  logic [127:0] history[0:7];    // history[0] is the newest beat
  logic [2:0]   slip[16];
  logic [1:0]   delay[16];
  longint       beat_count = 0;
  bit           record_sent = 1'b1;
  realtime      period;          // of cap_clk, set by the bench at time zero

  initial begin
    lane_data = IDLE_BEAT;
    for (int i = 0; i < 8; i++)
      history[i] = IDLE_BEAT;
    for (int i = 0; i < 16; i++) begin
      slip[i] = '0;
      delay[i] = '0;
    end
  end

  // SKEW SETTINGS
  // The device skews each lane so that the deskew with these settings realigns it.
  function automatic void set_skew(input logic [127:0] deskew);
    for (int i = 0; i < 16; i++) begin
      slip[i] = deskew[8*i +: 3];
      delay[i] = deskew[8*i + 4 +: 2];
    end
  endfunction

  function automatic int pending_beats();
    return pending.size();
  endfunction

  function automatic void push(input logic [127:0] beat, input int kind, input int tag);
    beat_t item;
    item.beat = beat;
    item.kind = kind;
    item.tag = tag;
    pending.push_back(item);
  endfunction

  // LANE DRIVE
  // The word driven for edge m on lane i is ({W[m+1], W[m]} >> (8 - slip))[7:0] with
  // W[n] = V[n + delay - 4], so the deskewed word of every lane at edge n is V[n - 4].
  always @(negedge cap_clk) begin
    beat_t        next;
    sent_t        record;
    logic [15:0]  pair;
    logic [127:0] lanes;
    int           newer;

    if (pending.size() != 0)
      next = pending.pop_front();
    else begin
      next.beat = IDLE_BEAT;
      next.kind = KIND_IDLE;
      next.tag = -1;
    end
    for (int i = 7; i > 0; i--)
      history[i] = history[i - 1];
    history[0] = next.beat;
    beat_count++;

    for (int i = 0; i < 16; i++) begin
      newer = 3 - delay[i];
      pair = {history[newer][8*i +: 8], history[newer + 1][8*i +: 8]};
      pair = pair >> (4'd8 - slip[i]);
      lanes[8*i +: 8] = pair[7:0];
    end
    lane_data <= lanes;

    if (record_sent) begin
      record.beat = next.beat;
      record.kind = next.kind;
      record.tag = next.tag;
      record.first_sample = $realtime + period / 2.0;
      record.aligned = $realtime + period / 2.0 + 4 * period;
      sent.push_back(record);
    end
  end

endmodule
