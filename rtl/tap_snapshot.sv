// Core-domain copies of the BIST status and counters for the TAP to read.
module tap_snapshot (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         test_mode,
  input  logic         snapshot_toggle,
  input  logic [15:0]  bist_status,
  input  logic [271:0] counters,
  output logic [15:0]  bist_status_snap,
  output logic [271:0] counters_snap
);

  logic toggle_sync;
  logic toggle_seen;
  logic load;
  logic snap_clk;

  sync_2ff u_toggle_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (snapshot_toggle),
    .q     (toggle_sync)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      toggle_seen <= 1'b0;
    end else begin
      toggle_seen <= toggle_sync;
    end
  end

  assign load = toggle_sync ^ toggle_seen;

  // SNAPSHOT REGISTERS
  clock_gate u_gate (
    .clk       (core_clk),
    .enable    (load),
    .test_mode (test_mode),
    .gclk      (snap_clk)
  );

  always_ff @(posedge snap_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bist_status_snap <= '0;
      counters_snap    <= '0;
    end else begin
      bist_status_snap <= bist_status;
      counters_snap    <= counters;
    end
  end

endmodule
