// Per-lane bit slip and word delay of the sixteen capture lanes.
module lane_deskew (
  input  logic         cap_clk,
  input  logic         cap_rst_n,
  input  logic         test_mode,
  input  logic [127:0] lane_data,
  input  logic [79:0]  settings,
  output logic [127:0] beat
);

  localparam int LANES = 16;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic [2:0]      slip;
    logic [1:0]      delay;
    logic [7:0]      word_now;       // east-edge input register
    logic [7:0]      word_prev;
    logic [15:0]     word_pair;
    logic [7:0]      slipped;
    logic [2:0][7:0] delay_line;     // slipped words of the last three cycles
    logic [7:0]      deskewed;

    assign slip      = settings[5*i +: 3];
    assign delay     = settings[5*i+3 +: 2];
    assign word_pair = {word_now, word_prev};
    assign slipped   = 8'(word_pair >> slip);

    always_ff @(posedge cap_clk or negedge cap_rst_n) begin
      if (!cap_rst_n) begin
        word_now   <= '0;
        word_prev  <= '0;
        delay_line <= '0;
        deskewed   <= '0;
      end else begin
        word_now   <= lane_data[8*i +: 8];
        word_prev  <= word_now;
        delay_line <= {delay_line[1:0], slipped};
        case (delay)
          2'd0:    deskewed <= slipped;
          2'd1:    deskewed <= delay_line[0];
          2'd2:    deskewed <= delay_line[1];
          default: deskewed <= delay_line[2];
        endcase
      end
    end

    assign beat[8*i +: 8] = deskewed;
  end

endmodule
