// March C- self-test of the eleven memories, run at the TAP's request.
module mbist (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         test_mode,
  input  logic         bist_run,
  input  logic         idle,
  output logic         hold_headers,
  output logic         active,
  output logic         start_pulse,
  output logic         end_pulse,
  output logic [15:0]  status,
  output logic         bist_en,
  output logic         store_wr_en,
  output logic [7:0]   store_wr_addr,
  output logic [31:0]  store_wr_data,
  output logic         store_rd_en,
  output logic [7:0]   store_rd_addr,
  input  logic [255:0] store_rd_q,
  output logic         log_access,
  output logic         log_wr,
  output logic [7:0]   log_addr,
  output logic [63:0]  log_wr_data,
  input  logic [191:0] log_rd_q
);

  localparam int STORE_MACROS = 8;
  localparam int LOG_MACROS   = 3;
  localparam int MACROS       = STORE_MACROS + LOG_MACROS;
  localparam int LAST_ELEMENT = 5;

  typedef enum logic [1:0] {
    OFF,
    WAITING,
    MARCH,
    DRAIN
  } bist_state_t;

  logic              run_sync;
  logic              run_seen;
  logic              run_rise;
  logic              run_fall;
  bist_state_t       state;
  bist_state_t       state_next;
  logic              starting;
  logic              aborting;
  logic              completing;
  logic              owning_next;

  logic [2:0]        element;        // March C- element 0 to 5
  logic [7:0]        address;
  logic              second_op;      // the write of a read-write element
  logic              two_ops;
  logic              descending;
  logic              issue_read;
  logic              issue_write;
  logic              read_expect;
  logic              write_value;
  logic              element_end;
  logic              last_op;
  logic              next_descending;

  logic              op_read;
  logic              op_write;
  logic              op_access;
  logic [7:0]        op_address;
  logic              op_data;
  logic              op_expect;
  logic [1:0]        check;          // reads on their way through the macro and its data register
  logic [1:0]        check_expect;
  logic [MACROS-1:0] mismatch;

  logic              select;
  logic              started;
  logic              done;
  logic              aborted;
  logic [MACROS-1:0] fail;

  // RUN BIT
  // Both the synchronizer and the edge register reset to 1, so a run bit
  // that is already set when the core reset ends is not taken as a request.
  sync_2ff #(.RESET_VALUE(1'b1)) u_run_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (bist_run),
    .q     (run_sync)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      run_seen <= 1'b1;
    end else begin
      run_seen <= run_sync;
    end
  end

  assign run_rise = run_sync & ~run_seen;
  assign run_fall = ~run_sync & run_seen;

  // CONTROL
  always_comb begin
    state_next = state;
    starting   = 1'b0;
    aborting   = 1'b0;
    completing = 1'b0;
    case (state)
      OFF: begin
        if (run_rise) begin
          state_next = WAITING;
        end
      end
      WAITING: begin
        if (run_fall) begin
          state_next = OFF;
        end else if (idle) begin
          state_next = MARCH;
          starting   = 1'b1;
        end
      end
      MARCH: begin
        if (run_fall) begin
          state_next = OFF;
          aborting   = 1'b1;
        end else if (last_op) begin
          state_next = DRAIN;
        end
      end
      default: begin
        if (run_fall) begin
          state_next = OFF;
          aborting   = 1'b1;
        end else if (!op_read && !check[0]) begin
          state_next = OFF;
          completing = 1'b1;
        end
      end
    endcase
  end

  assign owning_next = state_next == MARCH || state_next == DRAIN;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state        <= OFF;
      hold_headers <= 1'b0;
      select       <= 1'b0;
      start_pulse  <= 1'b0;
      end_pulse    <= 1'b0;
    end else begin
      state        <= state_next;
      hold_headers <= state_next != OFF;
      select       <= owning_next;
      start_pulse  <= starting;
      end_pulse    <= aborting | completing;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst_n) begin
      select_check : assert ($past(core_rst_n) !== 1'b1 || !select || hold_headers);
    end
  end

  // BIST SELECT
  case_buf u_bist_sel (
    .a (select),
    .x (bist_en)
  );

  assign active = select;

  // MARCH SEQUENCE
  // Six elements with solid backgrounds, elements 3 and 4 counting down.
  // Every read and write of an element takes a cycle of its own, so port A
  // never writes the address that port B reads in the same cycle.
  assign two_ops         = element != 3'd0 && element != 3'(LAST_ELEMENT);
  assign descending      = element == 3'd3 || element == 3'd4;
  assign next_descending = element == 3'd2 || element == 3'd3;
  assign issue_read      = element != 3'd0 && !second_op;
  assign issue_write     = element != 3'(LAST_ELEMENT) && (second_op || !two_ops);
  assign read_expect     = element == 3'd2 || element == 3'd4;
  assign write_value     = element == 3'd1 || element == 3'd3;
  assign element_end     = descending ? address == 8'h00 : address == 8'hFF;
  assign last_op         = element == 3'(LAST_ELEMENT) && element_end;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      element   <= '0;
      address   <= '0;
      second_op <= 1'b0;
    end else if (state != MARCH) begin
      element   <= '0;
      address   <= '0;
      second_op <= 1'b0;
    end else if (two_ops && !second_op) begin
      second_op <= 1'b1;
    end else begin
      second_op <= 1'b0;
      if (element_end) begin
        element <= element + 3'd1;
        address <= next_descending ? 8'hFF : 8'h00;
      end else if (descending) begin
        address <= address - 8'd1;
      end else begin
        address <= address + 8'd1;
      end
    end
  end

  // MEMORY PINS
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      op_read    <= 1'b0;
      op_write   <= 1'b0;
      op_access  <= 1'b0;
      op_address <= '0;
      op_data    <= 1'b0;
      op_expect  <= 1'b0;
    end else begin
      op_read    <= state == MARCH && !run_fall && issue_read;
      op_write   <= state == MARCH && !run_fall && issue_write;
      op_access  <= state == MARCH && !run_fall;
      op_address <= address;
      op_data    <= write_value;
      op_expect  <= read_expect;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst_n) begin
      op_kind_check : assert ($past(core_rst_n) !== 1'b1
                              || !(op_read && op_write) && op_access == (op_read || op_write));
    end
  end

  assign store_wr_en   = op_write;
  assign store_wr_addr = op_address;
  assign store_wr_data = {32{op_data}};
  assign store_rd_en   = op_read;
  assign store_rd_addr = op_address;
  assign log_access    = op_access;
  assign log_wr        = op_write;
  assign log_addr      = op_address;
  assign log_wr_data   = {64{op_data}};

  // COMPARE
  // A read issued at edge k is in the macro at k+1 and in the data
  // registers at k+2, and is compared at k+3.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      check        <= '0;
      check_expect <= '0;
    end else begin
      check        <= {check[0], op_read} & {2{owning_next}};
      check_expect <= {check_expect[0], op_expect};
    end
  end

  for (genvar m = 0; m < STORE_MACROS; m++) begin : g_store_compare
    assign mismatch[m] = check_expect[1] ? ~&store_rd_q[32*m +: 32] : |store_rd_q[32*m +: 32];
  end

  for (genvar m = 0; m < LOG_MACROS; m++) begin : g_log_compare
    assign mismatch[STORE_MACROS+m] = check_expect[1] ? ~&log_rd_q[64*m +: 64] : |log_rd_q[64*m +: 64];
  end

  // STATUS
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      started <= 1'b0;
      done    <= 1'b0;
      aborted <= 1'b0;
      fail    <= '0;
    end else if (starting) begin
      started <= 1'b1;
      done    <= 1'b0;
      aborted <= 1'b0;
      fail    <= '0;
    end else begin
      if (run_rise) begin
        started <= 1'b0;
      end
      if (completing) begin
        done <= 1'b1;
      end
      if (aborting) begin
        aborted <= 1'b1;
      end
      if (check[1]) begin
        fail <= fail | mismatch;
      end
    end
  end

  assign status = {1'b0, aborted, started, select, done, fail};

endmodule
