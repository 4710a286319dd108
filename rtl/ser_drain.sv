// Buffer drain

module ser_drain
  import ser_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // Message records
  input  logic                          message_start,
  input  logic                          message_end,
  input  logic [OFFSET_BITS-1:0]        message_length,
  input  logic                          message_error,
  output logic                          message_retire,

  // Row pointers
  input  logic [ROW_BITS:0]             commit_pointer,
  input  logic [ROW_BITS:0]             alloc_pointer,
  output logic [ROW_BITS:0]             drain_pointer,
  input  logic                          drain_blocked,

  // Buffer reads
  output logic                          read_valid,
  output logic [ROW_BITS-1:0]           read_row,
  input  logic [OUT_BITS-1:0]           read_data,

  // Egress
  output logic                          out_valid,
  input  logic                          out_ready,
  output logic                          out_last,
  output logic                          out_error,
  output logic [SLICE_COUNT_BITS-1:0]   out_bytes,
  output logic [OUT_BITS-1:0]           out_data,
  output logic                          evt_message,
  output logic                          evt_error
);

  localparam int POINTER_BITS = ROW_BITS + 1;
  localparam int POSITION_BITS = $clog2(OUT_BYTES);
  localparam int MESSAGE_ROW_BITS = OFFSET_BITS - 1 - POSITION_BITS;
  localparam int RECORD_INDEX_BITS = $clog2(ENGINE_MESSAGES);
  localparam int RECORD_COUNT_BITS = $clog2(ENGINE_MESSAGES + 1);
  localparam int CREDIT_BITS = $clog2(EGRESS_BEATS + 1);
  localparam int FIFO_DEPTH = EGRESS_BEATS - 1;
  localparam int FIFO_INDEX_BITS = $clog2(FIFO_DEPTH);
  localparam int FIFO_COUNT_BITS = $clog2(FIFO_DEPTH + 1);
  localparam int BEAT_BITS = OUT_BITS + SLICE_COUNT_BITS + 2;

  // Message records
  logic [ENGINE_MESSAGES-1:0]    record_done_q;
  logic [ENGINE_MESSAGES-1:0]    record_error_q;
  logic [ENGINE_MESSAGES-1:0]    record_empty_q;
  logic [MESSAGE_ROW_BITS-1:0]   record_last_row_q [ENGINE_MESSAGES];
  logic [SLICE_COUNT_BITS-1:0]   record_last_bytes_q [ENGINE_MESSAGES];
  logic [RECORD_INDEX_BITS-1:0]  record_head_q;
  logic [RECORD_INDEX_BITS-1:0]  record_tail_q;
  logic [RECORD_COUNT_BITS-1:0]  record_count_q;

  // Read pointers and credits
  logic [POINTER_BITS-1:0]       row_q;
  logic [MESSAGE_ROW_BITS-1:0]   message_row_q;
  logic [CREDIT_BITS-1:0]        credit_q;

  // Beats in flight: at the macro pins, at the macro output, in the data register
  logic                          pins_valid_q;
  logic                          pins_last_q;
  logic                          pins_error_q;
  logic [SLICE_COUNT_BITS-1:0]   pins_bytes_q;
  logic                          macro_valid_q;
  logic                          macro_last_q;
  logic                          macro_error_q;
  logic [SLICE_COUNT_BITS-1:0]   macro_bytes_q;
  logic                          data_valid_q;
  logic [BEAT_BITS-1:0]          data_beat_q;

  // Output FIFO and output register
  logic [BEAT_BITS-1:0]          fifo_q [FIFO_DEPTH];
  logic [FIFO_INDEX_BITS-1:0]    fifo_head_q;
  logic [FIFO_INDEX_BITS-1:0]    fifo_tail_q;
  logic [FIFO_COUNT_BITS-1:0]    fifo_count_q;
  logic                          out_valid_q;
  logic [BEAT_BITS-1:0]          out_beat_q;
  logic [BEAT_BITS-1:0]          out_next;
  logic                          out_take;
  logic [BEAT_BITS-OUT_BITS-1:0] out_control_q;
  logic [OUT_BITS-1:0]           out_data_q;
  logic                          evt_message_q;
  logic                          evt_error_q;

  logic [RECORD_INDEX_BITS-1:0]  record_index;
  logic [OFFSET_BITS-2:0]        length_less_one;
  logic                          head_present;
  logic                          head_done;
  logic                          head_empty;
  logic                          row_ready;
  logic                          issue;
  logic                          issue_empty;
  logic                          beat_last;
  logic [SLICE_COUNT_BITS-1:0]   beat_bytes;
  logic [OUT_BYTES-1:0]          byte_keep;
  logic [OUT_BITS-1:0]           kept_data;
  logic                          transfer;
  logic                          out_load;
  logic                          fifo_push;
  logic                          fifo_pop;
  logic [FIFO_DEPTH-1:0]         fifo_write;
  logic [FIFO_DEPTH-1:0]         fifo_clk;
  logic                          data_clk;

  // Record each message at its first and last slice
  assign record_index = message_start ? record_tail_q : record_tail_q - 1'b1;
  assign length_less_one = (OFFSET_BITS-1)'(message_length - 1'b1);

  // A record is read only once its start has written it, so it needs no reset.
  always_ff @(posedge clk) begin
    if (message_start) begin
      record_done_q[record_index] <= message_end;
    end else if (message_end) begin
      record_done_q[record_index] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (message_end) begin
      record_error_q[record_index] <= message_error;
      record_empty_q[record_index] <= message_length == '0;
      record_last_row_q[record_index] <= length_less_one[POSITION_BITS +: MESSAGE_ROW_BITS];
      record_last_bytes_q[record_index] <= SLICE_COUNT_BITS'(length_less_one[POSITION_BITS-1:0]) + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_head_q <= '0;
      record_tail_q <= '0;
      record_count_q <= '0;
    end else begin
      record_tail_q <= record_tail_q + RECORD_INDEX_BITS'(message_start);
      record_head_q <= record_head_q + RECORD_INDEX_BITS'(message_retire);
      record_count_q <= record_count_q + RECORD_COUNT_BITS'(message_start) - RECORD_COUNT_BITS'(message_retire);
    end
  end

  // Decide the next beat of the oldest message
  // A full row leaves as a non-last beat only once the writer has started the
  // row after it or the message has ended, so the last beat is never sent
  // without out_last.
  assign head_present = record_count_q != '0;
  assign head_done = record_done_q[record_head_q];
  assign head_empty = record_empty_q[record_head_q];
  assign row_ready = row_q != commit_pointer && !drain_blocked && (head_done || row_q + 1'b1 != alloc_pointer);
  assign issue_empty = head_done & head_empty;
  assign issue = head_present && credit_q < CREDIT_BITS'(EGRESS_BEATS) && (issue_empty || row_ready);
  assign beat_last = issue_empty || (head_done && message_row_q == record_last_row_q[record_head_q]);

  always_comb begin
    if (issue_empty) begin
      beat_bytes = '0;
    end else if (beat_last) begin
      beat_bytes = record_last_bytes_q[record_head_q];
    end else begin
      beat_bytes = SLICE_COUNT_BITS'(OUT_BYTES);
    end
  end

  assign message_retire = issue & beat_last;
  assign read_valid = issue & ~issue_empty;
  assign read_row = row_q[ROW_BITS-1:0];
  assign drain_pointer = row_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_q <= '0;
      message_row_q <= '0;
    end else if (issue) begin
      row_q <= row_q + POINTER_BITS'(read_valid);
      message_row_q <= beat_last ? '0 : message_row_q + 1'b1;
    end
  end

  // Count beats issued and not yet sent
  assign transfer = out_valid_q & out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= '0;
    end else begin
      credit_q <= credit_q + CREDIT_BITS'(issue) - CREDIT_BITS'(transfer);
    end
  end

  // Follow the read through the macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pins_valid_q <= 1'b0;
      macro_valid_q <= 1'b0;
      data_valid_q <= 1'b0;
    end else begin
      pins_valid_q <= issue;
      macro_valid_q <= pins_valid_q;
      data_valid_q <= macro_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    pins_last_q <= beat_last;
    pins_error_q <= beat_last & record_error_q[record_head_q];
    pins_bytes_q <= beat_bytes;
    macro_last_q <= pins_last_q;
    macro_error_q <= pins_error_q;
    macro_bytes_q <= pins_bytes_q;
  end

  // Register the read data with the bytes past the end cleared
  always_comb begin
    for (int j = 0; j < OUT_BYTES; j++) begin
      byte_keep[j] = j < int'(macro_bytes_q);
      kept_data[8*j +: 8] = read_data[8*j +: 8] & {8{byte_keep[j]}};
    end
  end

  ser_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (macro_valid_q | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_beat_q <= {macro_error_q, macro_last_q, macro_bytes_q, kept_data};
  end

  // Load the output register from the FIFO first, else straight from the data register
  // The output register holds on out_ready, which comes from the receiver's flop.
  assign out_load = ~out_valid_q | out_ready;
  assign fifo_pop = out_load && fifo_count_q != '0;
  assign fifo_push = data_valid_q && !(out_load && fifo_count_q == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else if (out_load) begin
      out_valid_q <= fifo_count_q != '0 || data_valid_q;
    end
  end

  // Reset the beat's last, error and count fields, and load only a real beat
  // The data register behind it is not reset, so an idle load would make
  // out_last, out_error and out_bytes unknown until the first message.
  assign out_next = fifo_count_q != '0 ? fifo_q[fifo_head_q] : data_beat_q;
  assign out_take = out_load && (fifo_count_q != '0 || data_valid_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_control_q <= '0;
    end else if (out_take) begin
      out_control_q <= out_next[BEAT_BITS-1:OUT_BITS];
    end
  end

  always_ff @(posedge clk) begin
    if (out_take) begin
      out_data_q <= out_next[OUT_BITS-1:0];
    end
  end

  assign out_beat_q = {out_control_q, out_data_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_head_q <= '0;
      fifo_tail_q <= '0;
      fifo_count_q <= '0;
    end else begin
      if (fifo_pop) begin
        fifo_head_q <= fifo_head_q == FIFO_INDEX_BITS'(FIFO_DEPTH - 1) ? '0 : fifo_head_q + 1'b1;
      end
      if (fifo_push) begin
        fifo_tail_q <= fifo_tail_q == FIFO_INDEX_BITS'(FIFO_DEPTH - 1) ? '0 : fifo_tail_q + 1'b1;
      end
      fifo_count_q <= fifo_count_q + FIFO_COUNT_BITS'(fifo_push) - FIFO_COUNT_BITS'(fifo_pop);
    end
  end

  // Write FIFO entries through their own clock gates
  for (genvar k = 0; k < FIFO_DEPTH; k++) begin : g_fifo
    assign fifo_write[k] = fifo_push && fifo_tail_q == FIFO_INDEX_BITS'(k);

    ser_clock_gate u_gate (
      .clk         (clk),
      .enable      (fifo_write[k] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (fifo_clk[k])
    );

    logic [BEAT_BITS-1:0] entry_q;

    always_ff @(posedge fifo_clk[k]) begin
      entry_q <= data_beat_q;
    end

    assign fifo_q[k] = entry_q;
  end

  // Drive the egress port
  assign out_valid = out_valid_q & rst_n;
  assign {out_error, out_last, out_bytes, out_data} = out_beat_q;

  // Pulse the message events in the cycle after the last beat leaves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_message_q <= 1'b0;
      evt_error_q <= 1'b0;
    end else begin
      evt_message_q <= transfer & out_beat_q[OUT_BITS + SLICE_COUNT_BITS];
      evt_error_q <= transfer & out_beat_q[OUT_BITS + SLICE_COUNT_BITS] & out_beat_q[OUT_BITS + SLICE_COUNT_BITS + 1];
    end
  end

  // Keep the pulses low in reset, like out_valid
  assign evt_message = evt_message_q & rst_n;
  assign evt_error = evt_error_q & rst_n;

endmodule
