// Eight-beat asynchronous FIFO that carries deskewed beats into the core clock.
module capture_fifo (
  input  logic         cap_clk,
  input  logic         wr_rst_n,
  input  logic         wr_en,
  input  logic [127:0] wr_data,
  input  logic         core_clk,
  input  logic         rd_rst_n,
  input  logic         rd_clear,
  input  logic         test_mode,
  output logic         rd_valid,
  output logic [127:0] rd_data,
  output logic         rd_overflow
);

  localparam int DEPTH  = 8;
  localparam int SLICES = 4;

  logic [3:0] wr_bin;
  logic [3:0] wr_bin_next;
  logic [3:0] wr_gray;               // crosses to the core domain
  logic [3:0] rd_bin;
  logic [3:0] rd_bin_next;
  logic [3:0] rd_gray;               // crosses to the capture domain
  logic [3:0] rd_gray_sync;
  logic [3:0] wr_gray_sync;
  logic       full;
  logic       wr_take;
  logic       not_empty;
  logic       rd_take;
  logic       overflow_toggle;       // crosses to the core domain
  logic       overflow_sync;
  logic       overflow_seen;

  logic [DEPTH-1:0]                   word_write;
  logic [DEPTH-1:0][SLICES-1:0]       word_clk;
  logic [DEPTH-1:0][SLICES-1:0][31:0] storage;

  // WRITE SIDE
  assign full        = wr_gray == {~rd_gray_sync[3:2], rd_gray_sync[1:0]};
  // No storage word is written while the write side is held in reset,
  // because the reader keeps draining old words until it sees that reset.
  assign wr_take     = wr_en & ~full & wr_rst_n;
  assign wr_bin_next = wr_bin + 4'd1;

  always_ff @(posedge cap_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (wr_take) begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // A beat that finds the FIFO full is dropped.
  always_ff @(posedge cap_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      overflow_toggle <= 1'b0;
    end else if (wr_en && full) begin
      overflow_toggle <= ~overflow_toggle;
    end
  end

  sync_2ff #(.WIDTH(4)) u_rd_sync (
    .clk   (cap_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_sync)
  );

  // STORAGE
  for (genvar w = 0; w < DEPTH; w++) begin : g_word
    assign word_write[w] = wr_take && wr_bin[2:0] == 3'(w);

    for (genvar k = 0; k < SLICES; k++) begin : g_slice
      logic [31:0] word;

      clock_gate u_gate (
        .clk       (cap_clk),
        .enable    (word_write[w]),
        .test_mode (test_mode),
        .gclk      (word_clk[w][k])
      );

      always_ff @(posedge word_clk[w][k]) begin
        word <= wr_data[32*k +: 32];
      end

      assign storage[w][k] = word;
    end
  end

  // READ SIDE
  // One stage more than the capture reset's own synchronizer, so a pointer
  // from before that reset never outlives the clear.
  sync_2ff #(.WIDTH(4), .STAGES(3)) u_wr_sync (
    .clk   (core_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_sync)
  );

  assign not_empty   = rd_gray != wr_gray_sync;
  assign rd_take     = not_empty & ~rd_clear;
  assign rd_bin_next = rd_bin + 4'd1;

  always_ff @(posedge core_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (rd_clear) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (rd_take) begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  // Output register
  always_ff @(posedge core_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_valid <= 1'b0;
      rd_data  <= '0;
    end else begin
      rd_valid <= rd_take;
      if (rd_take) begin
        rd_data <= storage[rd_bin[2:0]];
      end
    end
  end

  // OVERFLOW PULSE
  // Three stages, as for the write pointer: the toggle's reset by the capture
  // reset must never reach the core ahead of the clear.
  sync_2ff #(.STAGES(3)) u_overflow_sync (
    .clk   (core_clk),
    .rst_n (rd_rst_n),
    .d     (overflow_toggle),
    .q     (overflow_sync)
  );

  always_ff @(posedge core_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      overflow_seen <= 1'b0;
      rd_overflow   <= 1'b0;
    end else begin
      overflow_seen <= overflow_sync;
      rd_overflow   <= (overflow_sync ^ overflow_seen) & ~rd_clear;
    end
  end

  // CHECKS
  // Neither side ever sees more than DEPTH beats in the FIFO.
  always_ff @(posedge cap_clk) begin
    if (wr_rst_n) begin
      write_occupancy : assert (4'(wr_bin - {rd_gray_sync[3], ^rd_gray_sync[3:2], ^rd_gray_sync[3:1], ^rd_gray_sync}) <= 4'(DEPTH));
    end
  end

  // The read check skips the first edge out of reset. A simulation can start with the
  // reset already low and the synchronized reset still high, before any flop was cleared.
  always_ff @(posedge core_clk) begin
    if (rd_rst_n && !rd_clear) begin
      read_occupancy : assert ($past(rd_rst_n) !== 1'b1
                               || 4'({wr_gray_sync[3], ^wr_gray_sync[3:2], ^wr_gray_sync[3:1], ^wr_gray_sync} - rd_bin) <= 4'(DEPTH));
    end
  end

endmodule
