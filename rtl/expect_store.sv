// Expected data and mask of every outstanding beat, in four 32-bit slices.
module expect_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         write,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,
  input  logic [127:0] write_mask,
  input  logic         read,
  input  logic [7:0]   read_address,
  output logic [127:0] expected,
  output logic [127:0] mask,
  input  logic         bist_en,
  input  logic         bist_wr_en,
  input  logic [7:0]   bist_wr_addr,
  input  logic [31:0]  bist_wr_data,
  input  logic         bist_rd_en,
  input  logic [7:0]   bist_rd_addr,
  output logic [255:0] store_rd_q
);

  logic [127:0] expected_pins;
  logic [127:0] mask_pins;

  // MACROS
  sram_2p_256x32 u_exp0 (
    .clk          (clk),
    .bist_en      (bist_en),
    .wr_en        (write),
    .wr_addr      (write_address),
    .wr_data      (write_data[31:0]),
    .rd_en        (read),
    .rd_addr      (read_address),
    .rd_data      (expected_pins[31:0]),
    .bist_wr_en   (bist_wr_en),
    .bist_wr_addr (bist_wr_addr),
    .bist_wr_data (bist_wr_data),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_rd_addr)
  );

  sram_2p_256x32 u_exp1 (
    .clk          (clk),
    .bist_en      (bist_en),
    .wr_en        (write),
    .wr_addr      (write_address),
    .wr_data      (write_data[63:32]),
    .rd_en        (read),
    .rd_addr      (read_address),
    .rd_data      (expected_pins[63:32]),
    .bist_wr_en   (bist_wr_en),
    .bist_wr_addr (bist_wr_addr),
    .bist_wr_data (bist_wr_data),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_rd_addr)
  );

  sram_2p_256x32 u_exp2 (
    .clk          (clk),
    .bist_en      (bist_en),
    .wr_en        (write),
    .wr_addr      (write_address),
    .wr_data      (write_data[95:64]),
    .rd_en        (read),
    .rd_addr      (read_address),
    .rd_data      (expected_pins[95:64]),
    .bist_wr_en   (bist_wr_en),
    .bist_wr_addr (bist_wr_addr),
    .bist_wr_data (bist_wr_data),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_rd_addr)
  );

  sram_2p_256x32 u_exp3 (
    .clk          (clk),
    .bist_en      (bist_en),
    .wr_en        (write),
    .wr_addr      (write_address),
    .wr_data      (write_data[127:96]),
    .rd_en        (read),
    .rd_addr      (read_address),
    .rd_data      (expected_pins[127:96]),
    .bist_wr_en   (bist_wr_en),
    .bist_wr_addr (bist_wr_addr),
    .bist_wr_data (bist_wr_data),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_rd_addr)
  );

  sram_2p_256x32 u_msk0 (
    .clk          (clk),
    .bist_en      (bist_en),
    .wr_en        (write),
    .wr_addr      (write_address),
    .wr_data      (write_mask[31:0]),
    .rd_en        (read),
    .rd_addr      (read_address),
    .rd_data      (mask_pins[31:0]),
    .bist_wr_en   (bist_wr_en),
    .bist_wr_addr (bist_wr_addr),
    .bist_wr_data (bist_wr_data),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_rd_addr)
  );

  sram_2p_256x32 u_msk1 (
    .clk          (clk),
    .bist_en      (bist_en),
    .wr_en        (write),
    .wr_addr      (write_address),
    .wr_data      (write_mask[63:32]),
    .rd_en        (read),
    .rd_addr      (read_address),
    .rd_data      (mask_pins[63:32]),
    .bist_wr_en   (bist_wr_en),
    .bist_wr_addr (bist_wr_addr),
    .bist_wr_data (bist_wr_data),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_rd_addr)
  );

  sram_2p_256x32 u_msk2 (
    .clk          (clk),
    .bist_en      (bist_en),
    .wr_en        (write),
    .wr_addr      (write_address),
    .wr_data      (write_mask[95:64]),
    .rd_en        (read),
    .rd_addr      (read_address),
    .rd_data      (mask_pins[95:64]),
    .bist_wr_en   (bist_wr_en),
    .bist_wr_addr (bist_wr_addr),
    .bist_wr_data (bist_wr_data),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_rd_addr)
  );

  sram_2p_256x32 u_msk3 (
    .clk          (clk),
    .bist_en      (bist_en),
    .wr_en        (write),
    .wr_addr      (write_address),
    .wr_data      (write_mask[127:96]),
    .rd_en        (read),
    .rd_addr      (read_address),
    .rd_data      (mask_pins[127:96]),
    .bist_wr_en   (bist_wr_en),
    .bist_wr_addr (bist_wr_addr),
    .bist_wr_data (bist_wr_data),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_rd_addr)
  );

  // READ REGISTERS
  // The macros' clock-to-output takes most of the cycle, so their data is registered before any logic.
  always_ff @(posedge clk) begin
    expected <= expected_pins;
    mask     <= mask_pins;
  end

  assign store_rd_q = {mask, expected};

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      ports_never_meet : assert ($past(rst_n) !== 1'b1 || !(write && read) || write_address != read_address);
      no_traffic_in_bist : assert ($past(rst_n) !== 1'b1 || !bist_en || (!write && !read));
    end
  end

endmodule
