`timescale 1ns/1ps

module tcu_tap_driver (
  output logic tck,
  output logic tms,
  output logic tdi,
  input  logic tdo,
  output logic trst_n
);

  localparam int OP_RESET = 0;
  localparam int OP_IR = 1;
  localparam int OP_DR = 2;
  localparam int OP_IDLE = 3;
  localparam int OP_TRST = 4;
  localparam int OP_RELEASE = 5;
  localparam int OP_IR_PAUSED = 6;
  localparam int OP_DR_PAUSED = 7;
  localparam int OP_IR_EMPTY = 8;
  localparam int OP_DR_EMPTY = 9;
  localparam int OP_DR_HOLD = 10;
  localparam int OP_UPDATE = 11;

  realtime      half_period = 25.0;
  int           unknown_tdo = 0;     // TDO samples that were X or Z while shifting
  realtime      update_time = 0.0;   // time of the last Update-DR edge
  int           requests = 0;
  int           served = 0;
  int           operation;
  logic [511:0] operand;
  int           length;
  logic [511:0] result;

  initial begin
    tck = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    trst_n = 1'b1;
    #0.5;
    trst_n = 1'b0;
  end

  always #(half_period) tck = ~tck;

  // ONE TCK CYCLE
  // Inputs change on the falling edge and TDO is sampled on the rising edge.
  task automatic step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  // SHIFT ENGINE
  // IR and DR scans start and end in Run-Test/Idle and shift least significant bit first.
  initial begin
    logic bit_out;
    forever begin
      wait (requests != served);
      result = '0;
      case (operation)
        OP_RESET: begin
          repeat (5) step(1'b1, 1'b0, bit_out);
          step(1'b0, 1'b0, bit_out);
        end
        // from Capture straight to Exit1 and Update, with nothing shifted
        OP_IR_EMPTY, OP_DR_EMPTY: begin
          step(1'b1, 1'b0, bit_out);
          if (operation == OP_IR_EMPTY)
            step(1'b1, 1'b0, bit_out);
          step(1'b0, 1'b0, bit_out);
          step(1'b1, 1'b0, bit_out);
          step(1'b1, 1'b0, bit_out);
          if (operation == OP_DR_EMPTY)
            update_time = $realtime;
          step(1'b0, 1'b0, bit_out);
        end
        // a DR scan that waits in Pause-DR until OP_UPDATE
        OP_DR_HOLD: begin
          step(1'b1, 1'b0, bit_out);
          step(1'b0, 1'b0, bit_out);
          step(1'b0, 1'b0, bit_out);
          for (int i = 0; i < length; i++) begin
            step(i == length - 1, operand[i], bit_out);
            result[i] = bit_out;
          end
          step(1'b0, 1'b0, bit_out);
        end
        OP_UPDATE: begin
          step(1'b1, 1'b0, bit_out);
          step(1'b1, 1'b0, bit_out);
          update_time = $realtime;
          step(1'b0, 1'b0, bit_out);
        end
        OP_IR, OP_DR, OP_IR_PAUSED, OP_DR_PAUSED: begin
          step(1'b1, 1'b0, bit_out);
          if (operation == OP_IR || operation == OP_IR_PAUSED)
            step(1'b1, 1'b0, bit_out);
          step(1'b0, 1'b0, bit_out);
          step(1'b0, 1'b0, bit_out);
          for (int i = 0; i < length; i++) begin
            bit pause;
            // the paused scans leave the shift after the first half through Exit1, Pause
            // and Exit2, and come back to it
            pause = (operation == OP_IR_PAUSED || operation == OP_DR_PAUSED) && i == length / 2 - 1;
            step(i == length - 1 || pause, operand[i], bit_out);
            if ($isunknown(bit_out))
              unknown_tdo++;
            result[i] = bit_out;
            if (pause) begin
              repeat (3) step(1'b0, 1'b0, bit_out);
              step(1'b1, 1'b0, bit_out);
              step(1'b0, 1'b0, bit_out);
            end
          end
          step(1'b1, 1'b0, bit_out);
          update_time = $realtime;
          step(1'b0, 1'b0, bit_out);
        end
        OP_IDLE: begin
          repeat (length) step(1'b0, 1'b0, bit_out);
        end
        OP_TRST: begin
          @(negedge tck);
          trst_n = 1'b0;
          tms = 1'b0;
          repeat (length) @(negedge tck);
          trst_n = 1'b1;
        end
        default: begin
          @(negedge tck);
          trst_n = 1'b1;
        end
      endcase
      served++;
    end
  end

  task automatic run(input int kind, input logic [511:0] data, input int bits, output logic [511:0] data_out);
    operation = kind;
    operand = data;
    length = bits;
    requests++;
    wait (served == requests);
    data_out = result;
  endtask

  task automatic reset_logic();
    logic [511:0] unused;
    run(OP_RESET, '0, 0, unused);
  endtask

  task automatic idle(input int cycles);
    logic [511:0] unused;
    run(OP_IDLE, '0, cycles, unused);
  endtask

  task automatic release_trst();
    logic [511:0] unused;
    run(OP_RELEASE, '0, 0, unused);
  endtask

  task automatic pulse_trst(input int cycles);
    logic [511:0] unused;
    run(OP_TRST, '0, cycles, unused);
  endtask

  task automatic scan_ir(input logic [3:0] code, output logic [3:0] captured);
    logic [511:0] value;
    run(OP_IR, {508'b0, code}, 4, value);
    captured = value[3:0];
  endtask

  task automatic scan_dr(input logic [511:0] data_in, input int bits, output logic [511:0] data_out);
    run(OP_DR, data_in, bits, data_out);
  endtask

  task automatic scan_ir_paused(input logic [3:0] code, output logic [3:0] captured);
    logic [511:0] value;
    run(OP_IR_PAUSED, {508'b0, code}, 4, value);
    captured = value[3:0];
  endtask

  task automatic scan_dr_paused(input logic [511:0] data_in, input int bits, output logic [511:0] data_out);
    run(OP_DR_PAUSED, data_in, bits, data_out);
  endtask

  task automatic scan_ir_empty();
    logic [511:0] unused;
    run(OP_IR_EMPTY, '0, 0, unused);
  endtask

  task automatic scan_dr_empty();
    logic [511:0] unused;
    run(OP_DR_EMPTY, '0, 0, unused);
  endtask

  task automatic scan_dr_hold(input logic [511:0] data_in, input int bits);
    logic [511:0] unused;
    run(OP_DR_HOLD, data_in, bits, unused);
  endtask

  task automatic update_held();
    logic [511:0] unused;
    run(OP_UPDATE, '0, 0, unused);
  endtask

endmodule
