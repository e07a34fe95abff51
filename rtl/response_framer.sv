// Response framer: idle removal, header decode and packet beat count.
module response_framer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fifo_valid,
  input  logic [127:0] fifo_data,
  input  logic         fifo_overflow,
  input  logic         settings_applied,
  input  logic         bist_active,
  input  logic         restart,
  output logic [127:0] beat,
  output logic         header_valid,
  output logic         framing_valid,
  output logic         data_valid,
  output logic         data_last,
  output logic         packet_abort
);

  localparam logic [7:0] CODE_START = 8'hB5;
  localparam logic [7:0] CODE_IDLE  = 8'h5A;

  typedef enum logic [1:0] {
    HUNT,
    HEADER,
    DATA
  } framer_state_t;

  framer_state_t state;
  logic [2:0]    remaining;
  logic          force_hunt;
  logic [7:0]    code;
  logic [2:0]    count;
  logic          idle_beat;
  logic          good_header;

  assign code        = fifo_data[7:0];
  assign count       = fifo_data[18:16];
  assign idle_beat   = code == CODE_IDLE;
  assign good_header = code == CODE_START && count != 3'd0 && count <= 3'd4;

  // Any of these drops the beat of this cycle and restarts the hunt for an idle beat.
  assign force_hunt = !settings_applied || fifo_overflow || bist_active || restart;

  // FRAMER STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= HUNT;
      remaining <= '0;
    end else if (force_hunt) begin
      state <= HUNT;
    end else if (fifo_valid) begin
      case (state)
        HUNT: begin
          if (idle_beat) begin
            state <= HEADER;
          end
        end
        HEADER: begin
          if (good_header) begin
            state     <= DATA;
            remaining <= count;
          end else if (!idle_beat) begin
            state <= HUNT;
          end
        end
        default: begin
          remaining <= remaining - 3'd1;
          if (remaining == 3'd1) begin
            state <= HEADER;
          end
        end
      endcase
    end
  end

  // STAGE 1 REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_valid  <= 1'b0;
      framing_valid <= 1'b0;
      data_valid    <= 1'b0;
      data_last     <= 1'b0;
      packet_abort  <= 1'b0;
    end else begin
      header_valid  <= !force_hunt && fifo_valid && state == HEADER && good_header;
      framing_valid <= !force_hunt && fifo_valid && state == HEADER && !good_header && !idle_beat;
      data_valid    <= !force_hunt && fifo_valid && state == DATA;
      data_last     <= remaining == 3'd1;
      packet_abort  <= force_hunt && state == DATA;
    end
  end

  always_ff @(posedge clk) begin
    beat <= fifo_data;
  end

endmodule
