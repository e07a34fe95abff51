// One tag of the response window with its own timeout compare.
module tag_entry (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        clear,
  input  logic [11:0] time_base,
  input  logic [11:0] time_next,        // time_base of the next cycle
  input  logic [11:0] timeout_limit,
  input  logic        load,
  input  logic [2:0]  load_class,
  input  logic        arm,
  input  logic        beat,
  input  logic [2:0]  beat_count,
  input  logic        beat_drain,
  input  logic        blocked,          // packet in progress or header under check
  input  logic        record_taken,
  output logic        free,
  output logic        armed,
  output logic        timed_out,
  output logic [2:0]  count,
  output logic [2:0]  window_class,
  output logic [11:0] stamp,
  output logic        record_pending,
  output logic        timeout_fire
);

  typedef enum logic [2:0] {
    FREE      = 3'd0,
    LOADING   = 3'd1,
    ARMED     = 3'd2,
    DRAINING  = 3'd3,
    TIMED_OUT = 3'd4
  } entry_state_t;

  entry_state_t state;
  logic         expired;
  logic         release_entry;
  logic         draining;
  logic         enable;
  logic         entry_clk;
  logic         stamp_clk;
  logic         count_clk;

  // AGE AND TIMEOUT
  // The compare is made a cycle ahead on the next time value, so the entry
  // update below starts from a register. It reads the old stamp for one cycle
  // after a load or a timeout, when the entry is loading or has a record pending.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expired <= 1'b0;
    end else begin
      expired <= time_next - stamp >= timeout_limit;
    end
  end

  assign free          = state == FREE;
  assign armed         = state == ARMED;
  assign timed_out     = state == TIMED_OUT;
  assign draining      = state == DRAINING;
  assign timeout_fire  = armed && expired && !blocked;
  assign release_entry = timed_out && !record_pending && (count == 3'd4 || (expired && !blocked));

  // ENTRY REGISTERS
  // Every gate stays open during reset, so the entry is reset even when the
  // reset input never has an edge, as at the start of a simulation.
  assign enable = !rst_n | clear | load | arm | beat | draining | timeout_fire | release_entry | record_taken;

  clock_gate u_gate (
    .clk       (clk),
    .enable    (enable),
    .test_mode (test_mode),
    .gclk      (entry_clk)
  );

  clock_gate u_stamp_gate (
    .clk       (clk),
    .enable    (!rst_n | load | timeout_fire),
    .test_mode (test_mode),
    .gclk      (stamp_clk)
  );

  clock_gate u_count_gate (
    .clk       (clk),
    .enable    (!rst_n | load | beat),
    .test_mode (test_mode),
    .gclk      (count_clk)
  );

  // Load, arm, beats, timeout and release never meet on one entry.
  always_ff @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= FREE;
    end else if (clear) begin
      state <= FREE;
    end else if (load) begin
      state <= LOADING;
    end else if (arm) begin
      state <= ARMED;
    end else if (beat) begin
      if (beat_drain) begin
        state <= DRAINING;
      end
    end else if (timeout_fire) begin
      state <= TIMED_OUT;
    end else if (draining || release_entry) begin
      state <= FREE;
    end
  end

  always_ff @(posedge stamp_clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp <= '0;
    end else begin
      stamp <= time_base;
    end
  end

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      count        <= '0;
      window_class <= '0;
    end else if (load) begin
      count        <= '0;
      window_class <= load_class;
    end else begin
      count <= beat_count;
    end
  end

  // A late packet can count beats in the cycle its TIMEOUT record is taken.
  always_ff @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_pending <= 1'b0;
    end else if (clear) begin
      record_pending <= 1'b0;
    end else if (timeout_fire) begin
      record_pending <= 1'b1;
    end else if (record_taken) begin
      record_pending <= 1'b0;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      load_only_when_free : assert (!load || free);
      arm_only_when_loading : assert (!arm || state == LOADING);
      beat_only_when_open : assert (!beat || armed || timed_out);
      record_only_when_pending : assert (!record_taken || record_pending);
    end
  end

endmodule
