// Fail records: queues, the three log macros and the fail stream.
module fail_log (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         miscompare_valid,
  input  logic [5:0]   miscompare_tag,
  input  logic [1:0]   miscompare_beat,
  input  logic [15:0]  miscompare_lanes,
  input  logic [127:0] miscompare_data,
  input  logic         header_record_valid,
  input  logic [3:0]   header_record_kind,
  input  logic [31:0]  header_record_data,    // header lanes 0 to 3
  input  logic         protocol_valid,
  input  logic [23:0]  protocol_side,
  input  logic [5:0]   protocol_next_tag,
  input  logic         fifo_overflow,
  input  logic         timeout_valid,
  input  logic [5:0]   timeout_tag,
  input  logic [2:0]   timeout_count,
  input  logic [31:0]  cycle_count,
  output logic         timeout_taken,
  input  logic         fail_ready,
  output logic         fail_valid,
  output logic [63:0]  fail_data,
  input  logic         clear_counters,
  input  logic         clear_fail,
  input  logic         keep_first,
  input  logic         bist_active,
  input  logic         bist_start,
  input  logic         bist_end,
  input  logic         bist_en,
  input  logic         bist_access,
  input  logic         bist_wr,
  input  logic [7:0]   bist_addr,
  input  logic [63:0]  bist_wr_data,
  output logic [191:0] log_rd_q,
  output logic [15:0]  lost_count,
  output logic         stat_log_lost,
  output logic         stat_fifo_overflow,
  output logic         record_event
);

  localparam logic [3:0] START_CODE         = 4'hA;
  localparam logic [3:0] KIND_MISCOMPARE    = 4'd1;
  localparam logic [3:0] KIND_TIMEOUT       = 4'd4;
  localparam logic [3:0] KIND_PROTOCOL      = 4'd9;
  localparam logic [3:0] KIND_FIFO_OVERFLOW = 4'd10;
  localparam int         QUEUE_DEPTH        = 4;

  logic                                queue_push;
  logic [1:0]                          queue_head;
  logic [1:0]                          queue_tail;
  logic [2:0]                          queue_fill;
  logic [QUEUE_DEPTH-1:0][3:0]         queue_kind;
  logic [QUEUE_DEPTH-1:0][31:0]        queue_data;
  logic                                queue_ready;

  logic                                protocol_pending;
  logic [23:0]                         protocol_side_held;
  logic [5:0]                          protocol_next_held;
  logic                                protocol_lost;
  logic                                overflow_pending;

  logic                                log_blocked;
  logic                                retire;
  logic                                slot_free;
  logic                                take_miscompare;
  logic                                take_header;
  logic                                take_protocol;
  logic                                take_overflow;
  logic                                take_any;
  logic [3:0]                          select_kind;
  logic [5:0]                          select_tag;
  logic [1:0]                          select_beat;
  logic [15:0]                         select_lanes;
  logic [127:0]                        select_data;

  logic                                write_valid;
  logic                                write_clk;
  logic [3:0]                          write_kind;
  logic [5:0]                          write_tag;
  logic [1:0]                          write_beat;
  logic [15:0]                         write_lanes;
  logic [31:0]                         write_time;
  logic [127:0]                        write_data;

  logic [7:0]                          write_pointer;
  logic [7:0]                          read_pointer;
  logic [8:0]                          log_count;
  logic                                log_full;
  logic                                full_loss;
  logic                                discard;        // record lost to a full log in keep-first mode
  logic                                store;
  logic                                read_issue;
  logic                                read_wait;
  logic                                read_ready;
  logic                                macro_en;
  logic [7:0]                          macro_addr;
  logic [191:0]                        macro_pins;

  logic [1:0]                          held;           // records read from the log and not yet sent
  logic [1:0]                          slot_valid;
  logic [1:0][2:0][63:0]               slot_record;
  logic                                head;           // slot of the record on fail_data
  logic [1:0]                          head_word;      // its word on fail_data
  logic                                following;      // slot of the record after it
  logic                                advance;
  logic                                record_done;
  logic [63:0]                         next_word;
  logic                                next_valid;
  logic                                output_clk;

  logic [8:0]                          lost_increment;
  logic [16:0]                         lost_sum;

  // HEADER RECORD QUEUE
  // An entry keeps the kind and lanes 0 to 3 of the header. The record's tag
  // field is lane 1 bits 5:0 for every header kind, so it is taken from there.
  // The queue has no full check. A header record and the miscompare of the next
  // cycle come from the same framer cycle, so outside a BIST an entry leaves in
  // the cycle after its push. At most two wait while a BIST holds the log.
  assign queue_ready = queue_fill != 3'd0;
  assign queue_push  = header_record_valid;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic entry_clk;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (queue_push && queue_tail == 2'(i)),
      .test_mode (test_mode),
      .gclk      (entry_clk)
    );

    logic [3:0]  kind;
    logic [31:0] data;

    always_ff @(posedge entry_clk) begin
      kind <= header_record_kind;
      data <= header_record_data;
    end

    assign queue_kind[i] = kind;
    assign queue_data[i] = data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_fill <= '0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (take_header) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_fill <= queue_fill + 3'(queue_push) - 3'(take_header);
    end
  end

  // PROTOCOL AND OVERFLOW RECORDS
  assign protocol_lost = protocol_valid && protocol_pending && !take_protocol;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      protocol_pending <= 1'b0;
    end else if (protocol_valid && !protocol_lost) begin
      protocol_pending <= 1'b1;
    end else if (take_protocol) begin
      protocol_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (protocol_valid && !protocol_lost) begin
      protocol_side_held <= protocol_side;
      protocol_next_held <= protocol_next_tag;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_pending <= 1'b0;
    end else if (fifo_overflow) begin
      overflow_pending <= 1'b1;
    end else if (take_overflow) begin
      overflow_pending <= 1'b0;
    end
  end

  assign record_event = header_record_valid | protocol_valid | fifo_overflow;

  // RECORD SELECT
  // The log belongs to the memory BIST from its start to one cycle after its end,
  // so a selected record waits in the write register meanwhile.
  assign log_blocked     = bist_active | bist_start | bist_end;
  assign retire          = write_valid && !log_blocked;
  assign slot_free       = !write_valid || retire;
  assign take_miscompare = slot_free && miscompare_valid;
  assign take_header     = slot_free && !miscompare_valid && queue_ready;
  assign take_protocol   = slot_free && !miscompare_valid && !queue_ready && protocol_pending;
  assign take_overflow   = slot_free && !miscompare_valid && !queue_ready && !protocol_pending && overflow_pending;
  assign timeout_taken   = slot_free && !miscompare_valid && !queue_ready && !protocol_pending && !overflow_pending && timeout_valid;
  assign take_any        = take_miscompare | take_header | take_protocol | take_overflow | timeout_taken;

  always_comb begin
    select_beat  = '0;
    select_lanes = '0;
    if (miscompare_valid) begin
      select_kind  = KIND_MISCOMPARE;
      select_tag   = miscompare_tag;
      select_beat  = miscompare_beat;
      select_lanes = miscompare_lanes;
      select_data  = miscompare_data;
    end else if (queue_ready) begin
      select_kind = queue_kind[queue_head];
      select_tag  = queue_data[queue_head][13:8];
      select_data = {96'd0, queue_data[queue_head]};
    end else if (protocol_pending) begin
      select_kind = KIND_PROTOCOL;
      select_tag  = protocol_side_held[5:0];
      select_data = {58'd0, protocol_next_held, 40'd0, protocol_side_held};
    end else if (overflow_pending) begin
      select_kind = KIND_FIFO_OVERFLOW;
      select_tag  = '0;
      select_data = '0;
    end else begin
      select_kind = KIND_TIMEOUT;
      select_tag  = timeout_tag;
      select_data = {125'd0, timeout_count};
    end
  end

  // WRITE REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= take_any || (write_valid && !retire);
    end
  end

  clock_gate u_write_gate (
    .clk       (clk),
    .enable    (take_any),
    .test_mode (test_mode),
    .gclk      (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_kind  <= select_kind;
    write_tag   <= select_tag;
    write_beat  <= select_beat;
    write_lanes <= select_lanes;
    write_time  <= cycle_count;
    write_data  <= select_data;
  end

  // LOG MACROS
  // A record that finds the log full is lost either way. In keep-first mode it
  // is discarded and its cycle is free for a drain read.
  assign log_full   = log_count[8];
  assign full_loss  = retire && log_full;
  assign discard    = full_loss && keep_first;
  assign store      = retire && !discard;
  assign read_issue = (!write_valid || discard) && !log_blocked && log_count != 9'd0 && held != 2'd2;
  assign macro_en   = store || read_issue;
  assign macro_addr = store ? write_pointer : read_pointer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      log_count     <= '0;
    end else if (bist_end) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      log_count     <= '0;
    end else if (bist_start) begin
      read_pointer <= write_pointer;
      log_count    <= '0;
    end else if (store) begin
      write_pointer <= write_pointer + 8'd1;
      if (log_full) begin
        read_pointer <= read_pointer + 8'd1;
      end else begin
        log_count <= log_count + 9'd1;
      end
    end else if (read_issue) begin
      read_pointer <= read_pointer + 8'd1;
      log_count    <= log_count - 9'd1;
    end
  end

  sram_1p_256x64 u_word0 (
    .clk          (clk),
    .bist_en      (bist_en),
    .en           (macro_en),
    .wr           (store),
    .addr         (macro_addr),
    .wr_data      ({START_CODE, write_kind, write_tag, write_beat, write_lanes, write_time}),
    .rd_data      (macro_pins[63:0]),
    .bist_access  (bist_access),
    .bist_wr      (bist_wr),
    .bist_addr    (bist_addr),
    .bist_wr_data (bist_wr_data)
  );

  sram_1p_256x64 u_word1 (
    .clk          (clk),
    .bist_en      (bist_en),
    .en           (macro_en),
    .wr           (store),
    .addr         (macro_addr),
    .wr_data      (write_data[63:0]),
    .rd_data      (macro_pins[127:64]),
    .bist_access  (bist_access),
    .bist_wr      (bist_wr),
    .bist_addr    (bist_addr),
    .bist_wr_data (bist_wr_data)
  );

  sram_1p_256x64 u_word2 (
    .clk          (clk),
    .bist_en      (bist_en),
    .en           (macro_en),
    .wr           (store),
    .addr         (macro_addr),
    .wr_data      (write_data[127:64]),
    .rd_data      (macro_pins[191:128]),
    .bist_access  (bist_access),
    .bist_wr      (bist_wr),
    .bist_addr    (bist_addr),
    .bist_wr_data (bist_wr_data)
  );

  // READ DATA
  always_ff @(posedge clk) begin
    log_rd_q <= macro_pins;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_wait  <= 1'b0;
      read_ready <= 1'b0;
    end else begin
      read_wait  <= read_issue;
      read_ready <= read_wait;
    end
  end

  // OUTPUT BUFFER
  // Two record slots behind the output word. fail_ready only chooses between
  // holding the output word and loading the next, which is picked from registers.
  assign following   = fail_valid ? !head : head;
  assign advance     = !fail_valid || fail_ready;
  assign record_done = fail_valid && fail_ready && head_word == 2'd2;

  for (genvar i = 0; i < 2; i++) begin : g_slot
    logic         slot_clk;
    logic [191:0] record_words;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (read_ready && following == 1'(i)),
      .test_mode (test_mode),
      .gclk      (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      record_words <= log_rd_q;
    end

    assign slot_record[i] = record_words;
  end

  always_comb begin
    if (fail_valid && head_word != 2'd2) begin
      next_word  = head_word == 2'd0 ? slot_record[head][1] : slot_record[head][2];
      next_valid = 1'b1;
    end else if (slot_valid[following]) begin
      next_word  = slot_record[following][0];
      next_valid = 1'b1;
    end else begin
      next_word  = log_rd_q[63:0];
      next_valid = read_ready;
    end
  end

  clock_gate u_output_gate (
    .clk       (clk),
    .enable    (advance),
    .test_mode (test_mode),
    .gclk      (output_clk)
  );

  always_ff @(posedge output_clk) begin
    fail_data <= next_word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_valid <= 1'b0;
      head       <= 1'b0;
      head_word  <= '0;
      slot_valid <= '0;
      held       <= '0;
    end else begin
      if (advance) begin
        fail_valid <= next_valid;
        if (fail_valid && head_word != 2'd2) begin
          head_word <= head_word + 2'd1;
        end else begin
          head      <= following;
          head_word <= '0;
        end
      end
      for (int i = 0; i < 2; i++) begin
        if (read_ready && following == 1'(i)) begin
          slot_valid[i] <= 1'b1;
        end else if (record_done && head == 1'(i)) begin
          slot_valid[i] <= 1'b0;
        end
      end
      held <= held + 2'(read_issue) - 2'(record_done);
    end
  end

  // LOST RECORDS AND FLAGS
  assign lost_increment = (bist_start ? log_count : 9'd0) + 9'(full_loss) + 9'(protocol_lost);
  assign lost_sum       = {1'b0, lost_count} + {8'd0, lost_increment};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_count         <= '0;
      stat_log_lost      <= 1'b0;
      stat_fifo_overflow <= 1'b0;
    end else begin
      if (clear_counters) begin
        lost_count <= '0;
      end else if (lost_sum[16]) begin
        lost_count <= 16'hFFFF;
      end else begin
        lost_count <= lost_sum[15:0];
      end
      stat_log_lost      <= lost_increment != 9'd0 || (stat_log_lost && !clear_fail);
      stat_fifo_overflow <= fifo_overflow || (stat_fifo_overflow && !clear_fail);
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      miscompare_always_taken : assert ($past(rst_n) !== 1'b1 || !miscompare_valid || slot_free);
      log_idle_in_bist : assert ($past(rst_n) !== 1'b1 || !bist_en || !macro_en);
      slot_free_for_record : assert ($past(rst_n) !== 1'b1 || !read_ready || !slot_valid[following]);
      header_queue_bound : assert ($past(rst_n) !== 1'b1 || queue_fill <= 3'd2);
    end
  end

endmodule
