`timescale 1ns/1ps

module scan_shift_tb;

  // Chain count, lengths and polarity, traced from the netlist under test
  `include "scan_chains.svh"

  localparam realtime SHIFT_PERIOD = 40.0;
  localparam int CHECKED = 128;          // bits checked behind the longest chain

  logic         clock = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;
  int           longest;
  int           errors = 0;
  int           checked [CHAINS];

  // DEVICE
  // All three clocks run together at the shift period. Resets stay released, since
  // test_mode takes them straight to the flops.
  cowfish_tcu dut (
    .core_clk           (clock),
    .core_rst_n         (1'b1),
    .cap_clk            (clock),
    .cap_rst_n          (1'b1),
    .lane_data          ('0),
    .seq_valid          (1'b0),
    .seq_ready          (),
    .seq_data           ('0),
    .seq_mask           ('0),
    .seq_side           ('0),
    .seq_fail           (),
    .fail_valid         (),
    .fail_ready         (1'b0),
    .fail_data          (),
    .stat_busy          (),
    .stat_fail          (),
    .stat_fifo_overflow (),
    .stat_log_lost      (),
    .stat_bist_active   (),
    .stat_bist_fail     (),
    .jtag_tck           (clock),
    .jtag_tms           (1'b1),
    .jtag_tdi           (1'b0),
    .jtag_tdo           (),
    .jtag_trst_n        (1'b1),
    .test_mode          (1'b1),
    .scan_en            (1'b1),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  always #(SHIFT_PERIOD / 2) clock = ~clock;

  // PATTERN
  // Alternating bits, a walking one at a place of each chain's own, pairs, then a hash
  // of the index, so that a chain one flop too long or too short misses.
  function automatic logic stream_bit(int chain, int index);
    int unsigned mixed;
    if (index < 32)
      return logic'((index + chain) % 2);
    if (index < 64)
      return logic'(index - 32 == 2 * chain);
    if (index < 80)
      return logic'(((index - 64) / 2) % 2);
    mixed = (index * 32'd2654435761) ^ (chain * 32'd40503);
    return mixed[17];
  endfunction

  // SHIFT
  // Scan inputs change on the falling edge. Each output is sampled there too, before the
  // next rising edge, so after k rising edges it holds the bit shifted in length cycles ago.
  initial begin
    logic expected;
    longest = 0;
    foreach (CHAIN_LENGTH[chain]) begin
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
      checked[chain] = 0;
    end

    for (int cycle = 0; cycle < longest + CHECKED; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= CHAIN_LENGTH[chain]) begin
          expected = stream_bit(chain, cycle - CHAIN_LENGTH[chain]) ^ CHAIN_INVERTED[chain];
          if (scan_out[chain] !== expected) begin
            if (errors < 20)
              $display("chain %0d: cycle %0d, scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            errors++;
          end
          checked[chain]++;
        end
        scan_in[chain] = stream_bit(chain, cycle);
      end
    end

    // RESULT
    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %2d: %4d flops, %3d bits checked", chain, CHAIN_LENGTH[chain], checked[chain]);
    if (errors != 0)
      $error("SCAN SHIFT FAILED: %0d wrong bits", errors);
    else
      $display("SCAN SHIFT PASSED: %0d chains", CHAINS);
    $finish;
  end

endmodule
