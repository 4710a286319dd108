// Nesting stack and length patches

module ser_fixup
  import ser_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // Slices from the crossbar
  input  logic                                slice_accept,
  input  logic                                xb_first,
  input  logic                                xb_last,
  input  logic                                xb_cut,
  input  logic [OFFSET_BITS-1:0]              xb_offset,
  input  logic [SLICE_COUNT_BITS-1:0]         xb_count,
  input  logic [OPS_PER_BEAT*2-1:0]           xb_event_kind,
  input  logic [OPS_PER_BEAT*OFFSET_BITS-1:0] xb_event_offset,
  output logic                                patch_hold,

  // Row pointers
  input  logic [ROW_BITS:0]                   slice_base,
  input  logic [ROW_BITS:0]                   commit_pointer,
  input  logic [$clog2(OUT_BYTES)-1:0]        flush_fill,
  output logic                                patch_waiting,

  // Length patches
  output logic                                patch_valid,
  output logic [ROW_BITS-1:0]                 patch_row,
  output logic [$clog2(OUT_BYTES)-1:0]        patch_position,
  output logic [15:0]                         patch_bytes,

  // Drain limit
  input  logic [ROW_BITS:0]                   drain_pointer,
  output logic                                drain_blocked,

  // Message records
  output logic                                message_start,
  output logic                                message_end,
  output logic [OFFSET_BITS-1:0]              message_length,
  output logic                                message_error
);

  localparam int POINTER_BITS = ROW_BITS + 1;
  localparam int POSITION_BITS = $clog2(OUT_BYTES);
  localparam int QUEUE_INDEX_BITS = $clog2(PATCH_DEPTH);
  localparam int QUEUE_COUNT_BITS = $clog2(PATCH_DEPTH + 2 * OPS_PER_BEAT + 1);
  localparam int EVENTS = OPS_PER_BEAT;

  // Slice register
  logic                        slice_valid_q;
  logic                        slice_first_q;
  logic                        slice_last_q;
  logic                        slice_cut_q;
  logic [OFFSET_BITS-1:0]      slice_end_q;
  logic [EVENTS-1:0]           event_open_q;
  logic [EVENTS-1:0]           event_close_q;
  logic [OFFSET_BITS-1:0]      event_offset_q [EVENTS];
  logic [POINTER_BITS-1:0]     event_row_q [EVENTS];

  // Stack of open messages
  logic [NEST_DEPTH:0]         level_q;
  logic                        error_q;
  logic [OFFSET_BITS-1:0]      stack_offset_q [NEST_DEPTH];
  logic [POINTER_BITS-1:0]     stack_row_q [NEST_DEPTH];

  // Patch queue
  logic [PATCH_DEPTH-1:0]      queue_valid_q;
  logic [POINTER_BITS-1:0]     queue_row_q [PATCH_DEPTH];
  logic [OFFSET_BITS-1:0]      queue_open_q [PATCH_DEPTH];
  logic [OFFSET_BITS-1:0]      queue_close_q [PATCH_DEPTH];
  logic [QUEUE_INDEX_BITS-1:0] queue_head_q;
  logic [PATCH_DEPTH-1:0]      queue_tail_q;
  logic [QUEUE_COUNT_BITS-1:0] queue_count_q;

  logic [NEST_DEPTH:0]         level_next;
  logic                        error_next;
  logic [OFFSET_BITS-1:0]      stack_offset_next [NEST_DEPTH];
  logic [POINTER_BITS-1:0]     stack_row_next [NEST_DEPTH];
  logic [OFFSET_BITS-1:0]      top_offset [EVENTS];
  logic [POINTER_BITS-1:0]     top_row [EVENTS];
  logic [EVENTS-1:0]           pop_from_event [EVENTS];
  logic [EVENTS-1:0]           pop_from_top [EVENTS];
  logic [EVENTS-1:0]           pop_valid;
  logic [OFFSET_BITS-1:0]      pop_open [EVENTS];
  logic [POINTER_BITS-1:0]     pop_row [EVENTS];

  logic [PATCH_DEPTH-1:0]      queue_valid_next;
  logic [POINTER_BITS-1:0]     queue_row_next [PATCH_DEPTH];
  logic [OFFSET_BITS-1:0]      queue_open_next [PATCH_DEPTH];
  logic [OFFSET_BITS-1:0]      queue_close_next [PATCH_DEPTH];
  logic [PATCH_DEPTH-1:0]      queue_tail_next;
  logic [QUEUE_COUNT_BITS-1:0] queue_count_next;

  logic [ROW_BITS-1:0]         head_row;
  logic [OFFSET_BITS-1:0]      head_open;
  logic [OFFSET_BITS-1:0]      head_close;
  logic [PATCH_DEPTH-1:0]      entry_written;
  logic [PATCH_DEPTH-1:0]      written_q;
  logic                        head_written;
  logic [OFFSET_BITS-1:0]      patch_length;
  logic [QUEUE_COUNT_BITS-1:0] closes_pending;
  logic [QUEUE_COUNT_BITS-1:0] closes_incoming;

  // Register the slice framing and events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_valid_q <= 1'b0;
      event_open_q <= '0;
      event_close_q <= '0;
    end else begin
      slice_valid_q <= slice_accept;
      for (int i = 0; i < EVENTS; i++) begin
        event_open_q[i] <= slice_accept && xb_event_kind[2*i +: 2] == EVENT_OPEN;
        event_close_q[i] <= slice_accept && xb_event_kind[2*i +: 2] == EVENT_CLOSE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slice_accept) begin
      slice_first_q <= xb_first;
      slice_last_q <= xb_last;
      slice_cut_q <= xb_cut;
      slice_end_q <= xb_offset + OFFSET_BITS'(xb_count);
      for (int i = 0; i < EVENTS; i++) begin
        event_offset_q[i] <= xb_event_offset[OFFSET_BITS*i +: OFFSET_BITS];
        event_row_q[i] <= slice_base + POINTER_BITS'(xb_event_offset[OFFSET_BITS*i + POSITION_BITS +: OFFSET_BITS - POSITION_BITS]);
      end
    end
  end

  // Read the entries at the top of the stack
  always_comb begin
    for (int m = 0; m < EVENTS; m++) begin
      top_offset[m] = '0;
      top_row[m] = '0;
      for (int k = 0; k + m + 1 <= NEST_DEPTH; k++) begin
        top_offset[m] = top_offset[m] | (stack_offset_q[k] & {OFFSET_BITS{level_q[k + m + 1]}});
        top_row[m] = top_row[m] | (stack_row_q[k] & {POINTER_BITS{level_q[k + m + 1]}});
      end
    end
  end

  // Apply the slice events in lane order
  // The depth is kept one-hot (bit d at depth d), and a close takes its entry
  // either from an open earlier in the same slice or from the registered top of
  // the stack, so the four events of a slice fit in one cycle.
  always_comb begin
    logic [NEST_DEPTH:0] level;
    logic                error;
    logic [EVENTS-1:0]   unmatched;
    logic [EVENTS-1:0]   next_top;
    logic                found;

    level = level_q;
    error = error_q;
    found = 1'b0;
    unmatched = '0;
    next_top = EVENTS'(1);
    stack_offset_next = stack_offset_q;
    stack_row_next = stack_row_q;
    for (int i = 0; i < EVENTS; i++) begin
      pop_valid[i] = 1'b0;
      pop_from_event[i] = '0;
      pop_from_top[i] = '0;
      if (!error) begin
        if (event_open_q[i]) begin
          if (level[NEST_DEPTH]) begin
            error = 1'b1;
          end else begin
            for (int k = 0; k < NEST_DEPTH; k++) begin
              if (level[k]) begin
                stack_offset_next[k] = event_offset_q[i];
                stack_row_next[k] = event_row_q[i];
              end
            end
            level = level << 1;
            unmatched[i] = 1'b1;
          end
        end else if (event_close_q[i]) begin
          if (level[0]) begin
            error = 1'b1;
          end else begin
            level = level >> 1;
            pop_valid[i] = 1'b1;
            found = 1'b0;
            for (int j = EVENTS - 1; j >= 0; j--) begin
              if (unmatched[j] && !found) begin
                pop_from_event[i][j] = 1'b1;
                found = 1'b1;
              end
            end
            unmatched = unmatched & ~pop_from_event[i];
            if (!found) begin
              pop_from_top[i] = next_top;
              next_top = next_top << 1;
            end
          end
        end
      end
    end

    // Retire open entries unpatched on an error, a cut or the message end
    if (slice_valid_q && slice_last_q && (!level[0] || slice_cut_q)) begin
      error = 1'b1;
    end
    if (error || (slice_valid_q && slice_last_q)) begin
      level = (NEST_DEPTH+1)'(1);
    end
    level_next = level;
    error_next = error;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level_q <= (NEST_DEPTH+1)'(1);
      error_q <= 1'b0;
    end else begin
      level_q <= level_next;
      error_q <= error_next & ~(slice_valid_q & slice_last_q);
    end
  end

  always_ff @(posedge clk) begin
    stack_offset_q <= stack_offset_next;
    stack_row_q <= stack_row_next;
  end

  // Select the entry that each close takes
  always_comb begin
    for (int i = 0; i < EVENTS; i++) begin
      pop_open[i] = '0;
      pop_row[i] = '0;
      for (int j = 0; j < EVENTS; j++) begin
        pop_open[i] = pop_open[i]
                    | (event_offset_q[j] & {OFFSET_BITS{pop_from_event[i][j]}})
                    | (top_offset[j] & {OFFSET_BITS{pop_from_top[i][j]}});
        pop_row[i] = pop_row[i]
                   | (event_row_q[j] & {POINTER_BITS{pop_from_event[i][j]}})
                   | (top_row[j] & {POINTER_BITS{pop_from_top[i][j]}});
      end
    end
  end

  // Report message starts and ends to the drain
  assign message_start = slice_valid_q & slice_first_q;
  assign message_end = slice_valid_q & slice_last_q;
  assign message_length = slice_end_q;
  assign message_error = error_next;

  // Select the oldest closed entry
  assign head_row = queue_row_q[queue_head_q][ROW_BITS-1:0];
  assign head_open = queue_open_q[queue_head_q];
  assign head_close = queue_close_q[queue_head_q];

  // Mark the entries whose two length bytes are in the SRAM
  // The distance from an entry's row to the commit pointer lies between -4 and
  // 256, so a set top bit with any other bit set means the row is still ahead.
  // The mark is registered, so a patch goes out one cycle after the commit or
  // flush that made it possible, which also keeps it behind that write.
  always_comb begin
    for (int k = 0; k < PATCH_DEPTH; k++) begin
      logic [POINTER_BITS-1:0]  distance;
      logic [POSITION_BITS-1:0] position;
      logic                     row_passed;
      logic                     next_passed;

      distance = commit_pointer - queue_row_q[k];
      position = queue_open_q[k][POSITION_BITS-1:0];
      row_passed = distance != '0 && !(distance[ROW_BITS] && distance[ROW_BITS-1:0] != '0);
      next_passed = row_passed && distance != POINTER_BITS'(1);
      if (position == POSITION_BITS'(OUT_BYTES - 1)) begin
        entry_written[k] = next_passed || (distance == POINTER_BITS'(1) && flush_fill != '0);
      end else begin
        entry_written[k] = row_passed || (distance == '0 && ({1'b0, position} + 1'b1) < {1'b0, flush_fill});
      end
    end
  end

  always_ff @(posedge clk) begin
    written_q <= queue_valid_q & entry_written;
  end

  assign head_written = written_q[queue_head_q];
  assign patch_valid = queue_valid_q[queue_head_q] & head_written;
  assign patch_waiting = queue_valid_q[queue_head_q] & ~head_written;

  // Form the two-byte varint of the length
  assign patch_length = head_close - head_open - OFFSET_BITS'(2);
  assign patch_row = head_row;
  assign patch_position = head_open[POSITION_BITS-1:0];
  assign patch_bytes = {8'(patch_length[OFFSET_BITS-1:7]), 1'b1, patch_length[6:0]};

  // Retire the head and append the closed entries
  always_comb begin
    logic [PATCH_DEPTH-1:0] slot;

    queue_valid_next = queue_valid_q;
    queue_row_next = queue_row_q;
    queue_open_next = queue_open_q;
    queue_close_next = queue_close_q;
    queue_count_next = queue_count_q - QUEUE_COUNT_BITS'(patch_valid);
    if (patch_valid) begin
      queue_valid_next[queue_head_q] = 1'b0;
    end
    slot = queue_tail_q;
    for (int i = 0; i < EVENTS; i++) begin
      if (pop_valid[i]) begin
        for (int k = 0; k < PATCH_DEPTH; k++) begin
          if (slot[k]) begin
            queue_valid_next[k] = 1'b1;
            queue_row_next[k] = pop_row[i];
            queue_open_next[k] = pop_open[i];
            queue_close_next[k] = event_offset_q[i];
          end
        end
        slot = {slot[PATCH_DEPTH-2:0], slot[PATCH_DEPTH-1]};
        queue_count_next = queue_count_next + 1'b1;
      end
    end
    queue_tail_next = slot;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid_q <= '0;
      queue_head_q <= '0;
      queue_tail_q <= PATCH_DEPTH'(1);
      queue_count_q <= '0;
    end else begin
      queue_valid_q <= queue_valid_next;
      queue_head_q <= queue_head_q + QUEUE_INDEX_BITS'(patch_valid);
      queue_tail_q <= queue_tail_next;
      queue_count_q <= queue_count_next;
    end
  end

  always_ff @(posedge clk) begin
    queue_row_q <= queue_row_next;
    queue_open_q <= queue_open_next;
    queue_close_q <= queue_close_next;
  end

  // Stall while the next two slices could overfill the patch queue
  always_comb begin
    closes_pending = '0;
    closes_incoming = '0;
    for (int i = 0; i < EVENTS; i++) begin
      closes_pending = closes_pending + QUEUE_COUNT_BITS'(event_close_q[i]);
      closes_incoming = closes_incoming + QUEUE_COUNT_BITS'(slice_accept && xb_event_kind[2*i +: 2] == EVENT_CLOSE);
    end
  end

  assign patch_hold = queue_count_q + closes_pending + closes_incoming > QUEUE_COUNT_BITS'(PATCH_DEPTH - EVENTS);

  // Stop the drain at the oldest unpatched reserved byte
  // Every open or closed entry lies at or after the drain's row, so the drain
  // only needs to know whether one of them sits in the row it reads next. The
  // stack bottom is the oldest open entry.
  always_comb begin
    drain_blocked = !level_q[0] && stack_row_q[0] == drain_pointer;
    for (int k = 0; k < PATCH_DEPTH; k++) begin
      drain_blocked = drain_blocked | (queue_valid_q[k] && queue_row_q[k] == drain_pointer);
    end
  end

endmodule
