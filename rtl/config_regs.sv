// Configuration registers and the deskew hand-off to the capture clock.
module config_regs (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         test_mode,
  input  logic         write_valid,
  input  logic [7:0]   write_address,
  input  logic [23:0]  write_value,   // {bits 27:16, bits 11:0} of the value
  input  logic [79:0]  write_deskew,
  output logic         stop_on_fail,
  output logic         keep_first,
  output logic         status_no_stop,
  output logic         clear_counters,
  output logic         clear_fail,
  output logic [11:0]  timeout_limit,
  output logic [95:0]  window_min,
  output logic [95:0]  window_max,
  output logic         capture_reset_seen,
  output logic         settings_applied,
  input  logic         cap_clk,
  input  logic         cap_rst_n,
  input  logic         fifo_wr_rst_n,
  output logic [79:0]  settings,
  output logic         fifo_write_enable
);

  localparam logic [7:0]  ADDRESS_CTRL    = 8'h00;
  localparam logic [7:0]  ADDRESS_TIMEOUT = 8'h01;
  localparam logic [7:0]  ADDRESS_WINDOW  = 8'h08;
  localparam logic [7:0]  ADDRESS_DESKEW  = 8'h10;
  localparam logic [11:0] WINDOW_CLAMP    = 12'd4024;
  localparam logic [11:0] TIMEOUT_CLAMP   = 12'd4032;
  localparam logic [11:0] TIMEOUT_RESET   = 12'd1023;
  localparam logic [11:0] MAXIMUM_RESET   = 12'd1000;

  logic        write_timeout;
  logic        write_deskew_reg;
  logic        timeout_clk;
  logic        deskew_clk;
  logic        transfer_clk;
  logic        settings_clk;
  logic [11:0] timeout_written;
  logic [11:0] written_maximum;
  logic [79:0] deskew;
  logic [79:0] transfer;             // held stable from request toggle to acknowledge
  logic [11:0] quad_maximum [2];
  logic [11:0] window_top;           // largest window maximum plus 8
  logic [11:0] timeout_raised;

  logic        capture_alive;
  logic        request;
  logic        acknowledge_seen;
  logic        send_pending;
  logic        send;

  logic        capture_up;            // out of reset, seen in the core domain
  logic        request_seen;
  logic        acknowledge;
  logic [2:0]  refill;
  logic        settings_load;

  // CONTROL REGISTER
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stop_on_fail   <= 1'b0;
      keep_first     <= 1'b0;
      status_no_stop <= 1'b0;
      clear_counters <= 1'b0;
      clear_fail     <= 1'b0;
    end else begin
      clear_counters <= write_valid && write_address == ADDRESS_CTRL && write_value[1];
      clear_fail     <= write_valid && write_address == ADDRESS_CTRL && write_value[2];
      if (write_valid && write_address == ADDRESS_CTRL) begin
        stop_on_fail   <= write_value[0];
        keep_first     <= write_value[3];
        status_no_stop <= write_value[4];
      end
    end
  end

  // TIMEOUT REGISTER
  // Every gate here is open during reset, so the reset value is loaded even
  // when the reset input never has an edge, as at the start of a simulation.
  assign write_timeout = write_valid && write_address == ADDRESS_TIMEOUT;

  clock_gate u_timeout_gate (
    .clk       (core_clk),
    .enable    (!core_rst_n | write_timeout),
    .test_mode (test_mode),
    .gclk      (timeout_clk)
  );

  always_ff @(posedge timeout_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      timeout_written <= TIMEOUT_RESET;
    end else begin
      timeout_written <= write_value[11:0];
    end
  end

  // WINDOW REGISTERS
  assign written_maximum = write_value[23:12] > WINDOW_CLAMP ? WINDOW_CLAMP : write_value[23:12];

  for (genvar w = 0; w < 8; w++) begin : g_window
    logic window_clk;

    clock_gate u_gate (
      .clk       (core_clk),
      .enable    (!core_rst_n || (write_valid && write_address == ADDRESS_WINDOW + 8'(w))),
      .test_mode (test_mode),
      .gclk      (window_clk)
    );

    logic [11:0] minimum_latency;
    logic [11:0] maximum_latency;

    always_ff @(posedge window_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        minimum_latency <= '0;
        maximum_latency <= MAXIMUM_RESET;
      end else begin
        minimum_latency <= write_value[11:0];
        maximum_latency <= written_maximum;
      end
    end

    assign window_min[12*w +: 12] = minimum_latency;
    assign window_max[12*w +: 12] = maximum_latency;
  end

  // TIMEOUT IN USE
  // Three register stages: the timeout follows a write a few cycles after the windows do.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      quad_maximum[0] <= MAXIMUM_RESET;
      quad_maximum[1] <= MAXIMUM_RESET;
      window_top      <= MAXIMUM_RESET + 12'd8;
      timeout_limit   <= TIMEOUT_RESET;
    end else begin
      for (int q = 0; q < 2; q++) begin
        quad_maximum[q] <= maximum(maximum(window_max[48*q +: 12], window_max[48*q+12 +: 12]),
                                   maximum(window_max[48*q+24 +: 12], window_max[48*q+36 +: 12]));
      end
      window_top    <= maximum(quad_maximum[0], quad_maximum[1]) + 12'd8;
      timeout_limit <= timeout_raised > TIMEOUT_CLAMP ? TIMEOUT_CLAMP : timeout_raised;
    end
  end

  assign timeout_raised = maximum(timeout_written, window_top);

  function automatic logic [11:0] maximum(input logic [11:0] a, input logic [11:0] b);
    return a > b ? a : b;
  endfunction

  // DESKEW REGISTER
  assign write_deskew_reg = write_valid && write_address == ADDRESS_DESKEW;

  clock_gate u_deskew_gate (
    .clk       (core_clk),
    .enable    (!core_rst_n | write_deskew_reg),
    .test_mode (test_mode),
    .gclk      (deskew_clk)
  );

  always_ff @(posedge deskew_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      deskew <= '0;
    end else begin
      deskew <= write_deskew;
    end
  end

  // DESKEW HAND-OFF, CORE SIDE
  // The capture handshake is reset with the FIFO write side, so the request
  // is held at 0 while that reset is seen and sent again once it has ended.
  sync_2ff #(.WIDTH(2)) u_core_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     ({capture_up, acknowledge}),
    .q     ({capture_alive, acknowledge_seen})
  );

  assign capture_reset_seen = !capture_alive;
  assign send               = send_pending && capture_alive && !write_deskew_reg && acknowledge_seen == request;
  assign settings_applied   = !send_pending && capture_alive && acknowledge_seen == request;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request      <= 1'b0;
      send_pending <= 1'b1;
    end else if (!capture_alive) begin
      request      <= 1'b0;
      send_pending <= 1'b1;
    end else if (write_deskew_reg) begin
      send_pending <= 1'b1;
    end else if (send) begin
      request      <= !request;
      send_pending <= 1'b0;
    end
  end

  clock_gate u_transfer_gate (
    .clk       (core_clk),
    .enable    (!core_rst_n | send),
    .test_mode (test_mode),
    .gclk      (transfer_clk)
  );

  always_ff @(posedge transfer_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      transfer <= '0;
    end else begin
      transfer <= deskew;
    end
  end

  // DESKEW HAND-OFF, CAPTURE SIDE
  // FIFO writes pause for four capture cycles while the delay lines refill.
  sync_2ff u_cap_sync (
    .clk   (cap_clk),
    .rst_n (fifo_wr_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  always_ff @(posedge cap_clk or negedge fifo_wr_rst_n) begin
    if (!fifo_wr_rst_n) begin
      capture_up <= 1'b0;
    end else begin
      capture_up <= 1'b1;
    end
  end

  assign settings_load     = request_seen != acknowledge && refill == 3'd0;
  assign fifo_write_enable = refill == 3'd0;

  always_ff @(posedge cap_clk or negedge fifo_wr_rst_n) begin
    if (!fifo_wr_rst_n) begin
      acknowledge <= 1'b0;
      refill      <= '0;
    end else if (settings_load) begin
      refill <= 3'd4;
    end else if (refill != 3'd0) begin
      refill <= refill - 3'd1;
      if (refill == 3'd1) begin
        acknowledge <= request_seen;
      end
    end
  end

  clock_gate u_settings_gate (
    .clk       (cap_clk),
    .enable    (!cap_rst_n | settings_load),
    .test_mode (test_mode),
    .gclk      (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge cap_rst_n) begin
    if (!cap_rst_n) begin
      settings <= '0;
    end else begin
      settings <= transfer;
    end
  end

endmodule
