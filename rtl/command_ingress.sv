// Sequencer port with its edge registers, packet decode and look-ahead ready.
module command_ingress #(
  parameter int TAGS = 48
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            restart,
  input  logic            seq_valid,
  output logic            seq_ready,
  input  logic [127:0]    seq_data,
  input  logic [127:0]    seq_mask,
  input  logic [23:0]     seq_side,
  input  logic [TAGS-1:0] tag_free,
  input  logic            hold_headers,
  output logic            store_write,
  output logic [7:0]      store_address,
  output logic [127:0]    store_data,
  output logic [127:0]    store_mask,
  output logic            load_valid,
  output logic [5:0]      load_tag,
  output logic [2:0]      load_class,
  output logic            arm_valid,
  output logic [5:0]      arm_tag,
  output logic            config_write,
  output logic [7:0]      config_address,
  output logic [23:0]     config_value,
  output logic [79:0]     config_deskew,
  output logic            protocol_valid,
  output logic [23:0]     protocol_side,
  output logic [5:0]      protocol_next_tag,
  output logic            busy,
  output logic            idle
);

  localparam logic [3:0] OPCODE_READ   = 4'h1;
  localparam logic [3:0] OPCODE_CONFIG = 4'h2;
  localparam logic [5:0] LAST_TAG      = 6'(TAGS - 1);

  logic            valid_in;
  logic            ready_in;          // seq_ready of the cycle that valid_in was sampled in
  logic [127:0]    edge_data;
  logic [127:0]    edge_mask;
  logic [23:0]     edge_side;
  logic            edge_valid;

  logic [1:0]      position;          // beat index the edge beat holds in its packet
  logic [1:0]      follow;            // beat index of the next transfer
  logic [5:0]      next_tag;
  logic [5:0]      next_tag_inc;
  logic [5:0]      next_tag_after;
  logic            read_taken;
  logic [5:0]      read_tag;

  logic [3:0]      opcode;
  logic [5:0]      side_tag;
  logic            header;
  logic            read_header;
  logic            read_accept;
  logic            config_header;
  logic            refused;
  logic [TAGS-1:0] next_hit;
  logic            header_allowed;
  logic            ready_next;

  // EDGE REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_in <= 1'b0;
      ready_in <= 1'b0;
    end else begin
      valid_in <= seq_valid;
      ready_in <= seq_ready;
    end
  end

  always_ff @(posedge clk) begin
    edge_data <= seq_data;
    edge_mask <= seq_mask;
    edge_side <= seq_side;
  end

  assign edge_valid = valid_in & ready_in;

  // PACKET DECODE
  assign opcode        = edge_side[23:20];
  assign side_tag      = edge_side[5:0];
  assign header        = edge_valid && position == 2'd0;
  assign read_header   = header && opcode == OPCODE_READ;
  assign read_accept   = read_header && side_tag == next_tag;
  assign config_header = header && opcode == OPCODE_CONFIG;
  assign refused       = header && !read_accept && !config_header;

  always_comb begin
    if (!edge_valid) begin
      follow = position;
    end else if (position == 2'd0) begin
      follow = read_header ? 2'd1 : 2'd0;
    end else begin
      follow = position + 2'd1;
    end
  end

  assign next_tag_inc   = next_tag == LAST_TAG ? 6'd0 : next_tag + 6'd1;
  assign next_tag_after = read_accept ? next_tag_inc : next_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position   <= '0;
      next_tag   <= '0;
      read_taken <= 1'b0;
      read_tag   <= '0;
    end else if (restart) begin
      position   <= '0;
      next_tag   <= '0;
      read_taken <= 1'b0;
    end else begin
      position <= follow;
      next_tag <= next_tag_after;
      if (read_header) begin
        read_taken <= read_accept;
        read_tag   <= side_tag;
      end
    end
  end

  // STORE WRITE
  // Port A is driven from the edge registers and writes at the end of this cycle.
  assign store_write   = edge_valid && (position == 2'd0 ? read_accept : read_taken);
  assign store_address = {position == 2'd0 ? side_tag : read_tag, position};
  assign store_data    = edge_data;
  assign store_mask    = edge_mask;

  // WINDOW AND RECORD REQUESTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_valid     <= 1'b0;
      arm_valid      <= 1'b0;
      protocol_valid <= 1'b0;
    end else begin
      load_valid     <= read_accept;
      arm_valid      <= edge_valid && position == 2'd3 && read_taken;
      protocol_valid <= refused;
    end
  end

  // read_tag and next_tag still hold their values in the cycle of arm_valid and
  // protocol_valid, so they need no copies of their own.
  always_ff @(posedge clk) begin
    protocol_side <= edge_side;
  end

  assign load_tag          = protocol_side[5:0];
  assign load_class        = protocol_side[8:6];
  assign arm_tag           = read_tag;
  assign protocol_next_tag = next_tag;

  // CONFIGURATION WRITE
  assign config_write   = config_header;
  assign config_address = edge_side[7:0];
  assign config_value   = {edge_data[27:16], edge_data[11:0]};

  for (genvar lane = 0; lane < 16; lane++) begin : g_deskew
    assign config_deskew[5*lane +: 3]   = edge_data[8*lane +: 3];
    assign config_deskew[5*lane+3 +: 2] = edge_data[8*lane+4 +: 2];
  end

  // READY
  // The beat of this cycle is not seen yet, so ready allows a header only
  // when the next tag is free, and pulses for beats 1 to 3 while it is not.
  for (genvar i = 0; i < TAGS; i++) begin : g_next
    assign next_hit[i] = next_tag_after == 6'(i);
  end

  assign header_allowed = |(tag_free & next_hit) && !hold_headers;
  assign ready_next     = !restart && (header_allowed || (follow != 2'd0 && !seq_ready));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_ready <= 1'b0;
    end else begin
      seq_ready <= ready_next;
    end
  end

  assign busy = edge_valid | load_valid | arm_valid | protocol_valid;
  assign idle = !busy && !seq_ready && follow == 2'd0;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      header_ready_needs_free_tag : assert ($past(rst_n) !== 1'b1
                                            || !(seq_ready && follow == 2'd0) || |(tag_free & next_hit));
      arm_and_load_apart : assert ($past(rst_n) !== 1'b1 || !arm_valid || !load_valid);
      no_beat_at_restart : assert ($past(rst_n) !== 1'b1 || !restart || !edge_valid);
    end
  end

endmodule
