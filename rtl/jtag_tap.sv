// IEEE 1149.1 test access port for the BIST and counter registers.
module jtag_tap (
  input  logic         jtag_tck,
  input  logic         jtag_trst_n,
  input  logic         jtag_tms,
  input  logic         jtag_tdi,
  output logic         jtag_tdo,
  input  logic         test_mode,
  output logic         bist_run,
  output logic         snapshot_toggle,
  input  logic [15:0]  bist_status_snap,
  input  logic [271:0] counters_snap
);

  typedef enum logic [3:0] {
    EXIT2_DR         = 4'h0,
    EXIT1_DR         = 4'h1,
    SHIFT_DR         = 4'h2,
    PAUSE_DR         = 4'h3,
    SELECT_IR        = 4'h4,
    UPDATE_DR        = 4'h5,
    CAPTURE_DR       = 4'h6,
    SELECT_DR        = 4'h7,
    EXIT2_IR         = 4'h8,
    EXIT1_IR         = 4'h9,
    SHIFT_IR         = 4'hA,
    PAUSE_IR         = 4'hB,
    RUN_TEST_IDLE    = 4'hC,
    UPDATE_IR        = 4'hD,
    CAPTURE_IR       = 4'hE,
    TEST_LOGIC_RESET = 4'hF
  } tap_state_t;

  localparam logic [3:0]  IR_IDCODE      = 4'h1;
  localparam logic [3:0]  IR_BIST_CTRL   = 4'h2;
  localparam logic [3:0]  IR_BIST_STATUS = 4'h3;
  localparam logic [3:0]  IR_SNAPSHOT    = 4'h4;
  localparam logic [3:0]  IR_COUNTERS    = 4'h5;
  localparam logic [31:0] IDCODE_VALUE   = 32'h1C0F1001;

  logic         rst_n;
  tap_state_t   state;
  tap_state_t   state_next;
  logic [3:0]   ir_shift;
  logic [3:0]   ir;
  logic [271:0] dr_shift;            // shared by every data register
  logic [271:0] dr_shift_next;

  reset_sync u_reset (
    .clk       (jtag_tck),
    .rst_in_n  (jtag_trst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  // STATE MACHINE
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = jtag_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = jtag_tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_DR:        state_next = jtag_tms ? SELECT_IR        : CAPTURE_DR;
      CAPTURE_DR:       state_next = jtag_tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         state_next = jtag_tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         state_next = jtag_tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         state_next = jtag_tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         state_next = jtag_tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        state_next = jtag_tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_IR:        state_next = jtag_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = jtag_tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         state_next = jtag_tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         state_next = jtag_tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         state_next = jtag_tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         state_next = jtag_tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR:        state_next = jtag_tms ? SELECT_DR        : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge jtag_tck or negedge rst_n) begin
    if (!rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // INSTRUCTION REGISTER
  always_ff @(posedge jtag_tck or negedge rst_n) begin
    if (!rst_n) begin
      ir_shift <= '0;
      ir       <= IR_IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: ir       <= IR_IDCODE;
        CAPTURE_IR:       ir_shift <= 4'b0001;
        SHIFT_IR:         ir_shift <= {jtag_tdi, ir_shift[3:1]};
        UPDATE_IR:        ir       <= ir_shift;
        default:          ;
      endcase
    end
  end

  // DATA REGISTERS
  // Each register shifts in at its own top bit and out at bit 0.
  always_comb begin
    dr_shift_next = dr_shift >> 1;
    case (ir)
      IR_IDCODE:      dr_shift_next[31]  = jtag_tdi;
      IR_BIST_STATUS: dr_shift_next[15]  = jtag_tdi;
      IR_COUNTERS:    dr_shift_next[271] = jtag_tdi;
      default:        dr_shift_next[0]   = jtag_tdi;
    endcase
  end

  // The snapshots are static by the time they are captured.
  always_ff @(posedge jtag_tck or negedge rst_n) begin
    if (!rst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      case (ir)
        IR_IDCODE:      dr_shift[31:0] <= IDCODE_VALUE;
        IR_BIST_CTRL:   dr_shift[0]    <= bist_run;
        IR_BIST_STATUS: dr_shift[15:0] <= bist_status_snap;
        IR_COUNTERS:    dr_shift       <= counters_snap;
        default:        dr_shift[0]    <= 1'b0;
      endcase
    end else if (state == SHIFT_DR) begin
      dr_shift <= dr_shift_next;
    end
  end

  // CONTROL OUTPUTS
  always_ff @(posedge jtag_tck or negedge rst_n) begin
    if (!rst_n) begin
      bist_run        <= 1'b0;
      snapshot_toggle <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      bist_run        <= 1'b0;
    end else if (state == UPDATE_DR) begin
      if (ir == IR_BIST_CTRL) begin
        bist_run <= dr_shift[0];
      end
      if (ir == IR_SNAPSHOT) begin
        snapshot_toggle <= ~snapshot_toggle;
      end
    end
  end

  // TDO
  always_ff @(negedge jtag_tck or negedge rst_n) begin
    if (!rst_n) begin
      jtag_tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      jtag_tdo <= ir_shift[0];
    end else begin
      jtag_tdo <= dr_shift[0];
    end
  end

endmodule
