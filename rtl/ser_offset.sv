// Lane offsets and message offset

module ser_offset
  import ser_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,

  // Lane register stage
  input  logic                                    ing_slice_valid,
  input  logic                                    ing_slice_first,
  input  logic                                    ing_slice_last,
  input  logic [OPS_PER_BEAT*LANE_BYTES*8-1:0]    lane_data,
  input  logic [OPS_PER_BEAT*LANE_COUNT_BITS-1:0] lane_count,
  input  logic [OPS_PER_BEAT*2-1:0]               lane_event_kind,
  input  logic [OPS_PER_BEAT*2-1:0]               lane_event_tag,

  // Offset register
  output logic                                    off_valid,
  output logic                                    off_first,
  output logic                                    off_last,
  output logic                                    off_cut,
  output logic [OFFSET_BITS-1:0]                  off_offset,
  output logic [SLICE_COUNT_BITS-1:0]             off_count,
  output logic [OPS_PER_BEAT*LANE_BYTES*8-1:0]    off_lane_data,
  output logic [START1_BITS-1:0]                  off_start1,
  output logic [START2_BITS-1:0]                  off_start2,
  output logic [START3_BITS-1:0]                  off_start3,
  output logic [OPS_PER_BEAT*2-1:0]               off_event_kind,
  output logic [OPS_PER_BEAT*OFFSET_BITS-1:0]     off_event_offset,

  input  logic                                    xb_hold
);

  localparam int SUM_BITS = SLICE_COUNT_BITS + 1;
  localparam logic [OFFSET_BITS-1:0] MESSAGE_LIMIT = OFFSET_BITS'(MSG_MAX_BYTES);

  logic [OFFSET_BITS-1:0]      message_offset;
  logic [OFFSET_BITS-1:0]      message_room;
  logic                        message_cut;

  logic [SUM_BITS-1:0]         start [OPS_PER_BEAT];
  logic [SUM_BITS-1:0]         total;
  logic [OFFSET_BITS-1:0]      base_offset;
  logic [OFFSET_BITS-1:0]      base_room;
  logic                        cut_before;
  logic                        cut_now;
  logic [OFFSET_BITS-1:0]      next_offset;
  logic [OFFSET_BITS-1:0]      next_room;
  logic [SLICE_COUNT_BITS-1:0] kept;
  logic [OPS_PER_BEAT*2-1:0]   event_kind;
  logic [OPS_PER_BEAT*OFFSET_BITS-1:0] event_offset;
  logic                        offset_clk;

  // Prefix sums of the lane counts
  always_comb begin
    logic [SUM_BITS-1:0] sum;

    sum = '0;
    for (int k = 0; k < OPS_PER_BEAT; k++) begin
      start[k] = sum;
      sum = sum + SUM_BITS'(lane_count[k*LANE_COUNT_BITS +: LANE_COUNT_BITS]);
    end
    total = sum;
  end

  // Running offset, with the room left below the message limit kept beside it so that
  // the cut is a short compare instead of a compare after the add
  assign base_offset = ing_slice_first ? '0 : message_offset;
  assign base_room = ing_slice_first ? MESSAGE_LIMIT : message_room;
  assign cut_before = ~ing_slice_first & message_cut;
  assign cut_now = (OFFSET_BITS'(total) > base_room);

  always_comb begin
    if (cut_now) begin
      next_offset = MESSAGE_LIMIT;
      next_room = '0;
      kept = SLICE_COUNT_BITS'(base_room);
    end else begin
      next_offset = base_offset + OFFSET_BITS'(total);
      next_room = base_room - OFFSET_BITS'(total);
      kept = SLICE_COUNT_BITS'(total);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      message_offset <= '0;
      message_room <= MESSAGE_LIMIT;
      message_cut <= 1'b0;
    end else if (ing_slice_valid && !xb_hold) begin
      message_offset <= next_offset;
      message_room <= next_room;
      message_cut <= cut_before | cut_now;
    end
  end

  // Event offsets, dropping events that reach the limit or follow the cut
  always_comb begin
    logic [1:0]             kind;
    logic [1:0]             tag_len;
    logic [SUM_BITS-1:0]    position;
    logic [OFFSET_BITS-1:0] reach;
    logic                   keep;

    for (int k = 0; k < OPS_PER_BEAT; k++) begin
      kind = lane_event_kind[2*k +: 2];
      tag_len = lane_event_tag[2*k +: 2];
      if (kind == EVENT_OPEN) begin
        position = start[k] + SUM_BITS'(tag_len);
        reach = OFFSET_BITS'(position) + OFFSET_BITS'(2);
      end else begin
        position = start[k];
        reach = OFFSET_BITS'(position);
      end
      keep = ~cut_before & (reach <= base_room);
      event_kind[2*k +: 2] = keep ? kind : EVENT_NONE;
      event_offset[OFFSET_BITS*k +: OFFSET_BITS] = base_offset + OFFSET_BITS'(position);
    end
  end

  // Offset register
  ser_clock_gate u_offset_gate (
    .clk         (clk),
    .enable      (~xb_hold | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (offset_clk)
  );

  always_ff @(posedge offset_clk) begin
    off_offset <= base_offset;
    off_lane_data <= lane_data;
    off_start1 <= START1_BITS'(start[1]);
    off_start2 <= START2_BITS'(start[2]);
    off_start3 <= START3_BITS'(start[3]);
    off_event_offset <= event_offset;
  end

  always_ff @(posedge offset_clk) begin
    if (!rst_n) begin
      off_valid <= 1'b0;
      off_first <= 1'b0;
      off_last <= 1'b0;
      off_cut <= 1'b0;
      off_count <= '0;
      off_event_kind <= '0;
    end else begin
      off_valid <= ing_slice_valid;
      off_first <= ing_slice_first;
      off_last <= ing_slice_last;
      off_cut <= ing_slice_last & (cut_before | cut_now);
      off_count <= kept;
      off_event_kind <= event_kind;
    end
  end

endmodule
