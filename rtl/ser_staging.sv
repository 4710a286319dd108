// Staging ring

module ser_staging
  import ser_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // Slices from the crossbar
  input  logic                         xb_valid,
  input  logic [OUT_BITS-1:0]          xb_data,
  input  logic [OUT_BYTES-1:0]         xb_enable,
  input  logic [$clog2(OUT_BYTES)-1:0] xb_position,
  input  logic [SLICE_COUNT_BITS-1:0]  xb_count,
  input  logic                         xb_first,
  input  logic                         xb_last,
  output logic                         xb_hold,
  output logic                         slice_accept,

  // Stall sources
  input  logic                         patch_hold,
  input  logic                         message_retire,
  input  logic [ROW_BITS:0]            free_pointer,

  // Row pointers
  output logic [ROW_BITS:0]            slice_base,
  output logic [ROW_BITS:0]            alloc_pointer,
  output logic [ROW_BITS:0]            commit_pointer,
  output logic [$clog2(OUT_BYTES)-1:0] flush_fill,
  input  logic                         patch_waiting,

  // Line commits
  output logic                         commit_valid,
  input  logic                         commit_ready,
  output logic [ROW_BITS-1:0]          commit_row,
  output logic [OUT_BITS-1:0]          commit_data,
  output logic [OUT_BYTES-1:0]         commit_mask
);

  localparam int POINTER_BITS = ROW_BITS + 1;
  localparam int POSITION_BITS = $clog2(OUT_BYTES);
  localparam int SLOT_BITS = $clog2(STAGING_LINES);
  localparam int COUNT_BITS = $clog2(ENGINE_MESSAGES + 1);

  logic [OUT_BITS-1:0]      line_q [STAGING_LINES];
  logic                     hold_q;
  logic [POINTER_BITS-1:0]  alloc_q;
  logic [SLOT_BITS:0]       held_q;
  logic                     partial_q;
  logic [POINTER_BITS-1:0]  commit_q;
  logic [POINTER_BITS-1:0]  base_q;
  logic [POSITION_BITS-1:0] fill_q;
  logic [POSITION_BITS-1:0] flushed_q;
  logic                     message_open_q;
  logic [COUNT_BITS-1:0]    message_count_q;

  logic [POSITION_BITS-1:0] start_position;
  logic [POSITION_BITS:0]   slice_end;
  logic                     new_row;
  logic [SLOT_BITS-1:0]     first_slot;
  logic [SLOT_BITS-1:0]     lane_slot [OUT_BYTES];
  logic [POINTER_BITS-1:0]  alloc_next;
  logic                     commit_pending;
  logic                     flush_pending;
  logic                     commit_take;
  logic                     row_taken;
  logic [SLOT_BITS:0]       ring_used;
  logic [POINTER_BITS-1:0]  buffer_used;
  logic [COUNT_BITS-1:0]    message_count_next;
  logic                     message_open_next;

  assign xb_hold = hold_q;
  assign slice_accept = xb_valid & ~hold_q;

  assign slice_base = xb_first ? alloc_q : base_q;
  assign alloc_pointer = alloc_q;
  assign commit_pointer = commit_q;
  assign flush_fill = flushed_q;

  // Place the slice in the ring
  assign start_position = xb_position;
  assign slice_end = start_position + xb_count;
  assign new_row = (xb_count != '0) && (start_position == '0 || slice_end > (POSITION_BITS+1)'(OUT_BYTES));
  assign first_slot = alloc_q[SLOT_BITS-1:0] - SLOT_BITS'(start_position != '0);
  assign alloc_next = alloc_q + POINTER_BITS'(slice_accept & new_row);

  // Lanes before the start position wrap into the next line
  always_comb begin
    for (int j = 0; j < OUT_BYTES; j++) begin
      lane_slot[j] = (j >= int'(start_position)) ? first_slot : first_slot + 1'b1;
    end
  end

  // Write the slice bytes into their lines
  always_ff @(posedge clk) begin
    for (int s = 0; s < STAGING_LINES; s++) begin
      for (int j = 0; j < OUT_BYTES; j++) begin
        if (slice_accept && xb_enable[j] && lane_slot[j] == SLOT_BITS'(s)) begin
          line_q[s][8*j +: 8] <= xb_data[8*j +: 8];
        end
      end
    end
  end

  // Track the rows of the message being written
  // Rows held in the ring are complete, apart from the current message's last
  // row while that message is still open and the row is partly filled.
  assign row_taken = slice_accept & new_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_q <= '0;
      base_q <= '0;
      fill_q <= '0;
      partial_q <= 1'b0;
      message_open_q <= 1'b0;
    end else if (slice_accept) begin
      alloc_q <= alloc_next;
      fill_q <= xb_last ? '0 : slice_end[POSITION_BITS-1:0];
      partial_q <= !xb_last && slice_end[POSITION_BITS-1:0] != '0;
      if (xb_first) begin
        base_q <= alloc_q;
      end
      message_open_q <= ~xb_last;
    end
  end

  // Commit complete lines in row order
  // A patch that waits on the line still being filled gets that line's bytes
  // written early, because the patch queue stall would otherwise keep the line
  // from ever completing. The later commit skips the bytes already written.
  assign commit_pending = held_q > {{SLOT_BITS{1'b0}}, partial_q};
  assign flush_pending = patch_waiting && held_q == (SLOT_BITS+1)'(1) && partial_q && fill_q > flushed_q;
  assign commit_valid = commit_pending | flush_pending;
  assign commit_take = commit_valid & commit_ready;
  assign commit_row = commit_q[ROW_BITS-1:0];
  assign commit_data = line_q[commit_q[SLOT_BITS-1:0]];

  always_comb begin
    for (int j = 0; j < OUT_BYTES; j++) begin
      commit_mask[j] = j >= int'(flushed_q) && (commit_pending || j < int'(fill_q));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_q <= '0;
      flushed_q <= '0;
      held_q <= '0;
    end else begin
      held_q <= held_q + (SLOT_BITS+1)'(row_taken) - (SLOT_BITS+1)'(commit_take & commit_pending);
      if (commit_take) begin
        if (commit_pending) begin
          commit_q <= commit_q + 1'b1;
          flushed_q <= '0;
        end else begin
          flushed_q <= fill_q;
        end
      end
    end
  end

  // Count the messages held in the engine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      message_count_q <= '0;
    end else begin
      message_count_q <= message_count_next;
    end
  end

  // Raise the hold one slice ahead of every full resource
  assign ring_used = held_q + (SLOT_BITS+1)'(row_taken);
  assign buffer_used = alloc_next - free_pointer;
  assign message_count_next = message_count_q + COUNT_BITS'(slice_accept & xb_first) - COUNT_BITS'(message_retire);
  assign message_open_next = slice_accept ? ~xb_last : message_open_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_q <= 1'b0;
    end else begin
      hold_q <= ring_used >= (SLOT_BITS+1)'(STAGING_LINES)
             || buffer_used >= POINTER_BITS'(BUFFER_ROWS)
             || (message_count_next >= COUNT_BITS'(ENGINE_MESSAGES) && !message_open_next)
             || patch_hold;
    end
  end

endmodule
