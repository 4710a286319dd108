// Byte crossbar

module ser_xbar
  import ser_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // Offset register
  input  logic                                 off_valid,
  input  logic                                 off_first,
  input  logic                                 off_last,
  input  logic                                 off_cut,
  input  logic [OFFSET_BITS-1:0]               off_offset,
  input  logic [SLICE_COUNT_BITS-1:0]          off_count,
  input  logic [OPS_PER_BEAT*LANE_BYTES*8-1:0] off_lane_data,
  input  logic [START1_BITS-1:0]               off_start1,
  input  logic [START2_BITS-1:0]               off_start2,
  input  logic [START3_BITS-1:0]               off_start3,
  input  logic [OPS_PER_BEAT*2-1:0]            off_event_kind,
  input  logic [OPS_PER_BEAT*OFFSET_BITS-1:0]  off_event_offset,

  // Slice to the back end
  output logic                                 xb_valid,
  output logic [OUT_BITS-1:0]                  xb_data,
  output logic [OUT_BYTES-1:0]                 xb_enable,
  output logic [OFFSET_BITS-1:0]               xb_offset,
  output logic [SLICE_COUNT_BITS-1:0]          xb_count,
  output logic                                 xb_first,
  output logic                                 xb_last,
  output logic                                 xb_cut,
  output logic [OPS_PER_BEAT*2-1:0]            xb_event_kind,
  output logic [OPS_PER_BEAT*OFFSET_BITS-1:0]  xb_event_offset,
  input  logic                                 xb_hold
);

  localparam int LANE_BITS = LANE_BYTES * 8;
  localparam int ROTATE_BITS = $clog2(OUT_BYTES);

  logic [OUT_BITS-1:0]                 packed_data;
  logic [OUT_BYTES-1:0]                packed_fill;

  logic                                slice_valid;
  logic                                slice_first;
  logic                                slice_last;
  logic                                slice_cut;
  logic [OFFSET_BITS-1:0]              slice_offset;
  logic [SLICE_COUNT_BITS-1:0]         slice_count;
  logic [OUT_BITS-1:0]                 slice_data;
  logic [OUT_BYTES-1:0]                slice_fill;
  logic [OPS_PER_BEAT*2-1:0]           slice_event_kind;
  logic [OPS_PER_BEAT*OFFSET_BITS-1:0] slice_event_offset;

  logic [OUT_BITS-1:0]                 rotated_data;
  logic [OUT_BYTES-1:0]                rotated_fill;
  logic                                slice_clk;
  logic                                xbar_clk;

  // Shift each lane to its start and merge
  always_comb begin
    logic [OUT_BITS-1:0] lane;

    packed_data = OUT_BITS'(off_lane_data[0 +: LANE_BITS]);

    lane = OUT_BITS'(off_lane_data[LANE_BITS +: LANE_BITS]);
    for (int b = 0; b < START1_BITS; b++) begin
      if (off_start1[b]) begin
        lane = lane << (8 << b);
      end
    end
    packed_data = packed_data | lane;

    lane = OUT_BITS'(off_lane_data[2*LANE_BITS +: LANE_BITS]);
    for (int b = 0; b < START2_BITS; b++) begin
      if (off_start2[b]) begin
        lane = lane << (8 << b);
      end
    end
    packed_data = packed_data | lane;

    lane = OUT_BITS'(off_lane_data[3*LANE_BITS +: LANE_BITS]);
    for (int b = 0; b < START3_BITS; b++) begin
      if (off_start3[b]) begin
        lane = lane << (8 << b);
      end
    end
    packed_data = packed_data | lane;
  end

  // Mark the bytes kept below the cut
  always_comb begin
    for (int p = 0; p < OUT_BYTES; p++) begin
      packed_fill[p] = (SLICE_COUNT_BITS'(p) < off_count);
    end
  end

  // Slice register
  ser_clock_gate u_slice_gate (
    .clk         (clk),
    .enable      (~xb_hold | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (slice_clk)
  );

  always_ff @(posedge slice_clk) begin
    slice_offset <= off_offset;
    slice_data <= packed_data;
    slice_event_offset <= off_event_offset;
  end

  always_ff @(posedge slice_clk) begin
    if (!rst_n) begin
      slice_valid <= 1'b0;
      slice_first <= 1'b0;
      slice_last <= 1'b0;
      slice_cut <= 1'b0;
      slice_count <= '0;
      slice_fill <= '0;
      slice_event_kind <= '0;
    end else begin
      slice_valid <= off_valid;
      slice_first <= off_first;
      slice_last <= off_last;
      slice_cut <= off_cut;
      slice_count <= off_count;
      slice_fill <= packed_fill;
      slice_event_kind <= off_event_kind;
    end
  end

  // Rotate by the message offset into byte lanes
  always_comb begin
    rotated_data = slice_data;
    rotated_fill = slice_fill;
    for (int b = 0; b < ROTATE_BITS; b++) begin
      if (slice_offset[b]) begin
        rotated_data = (rotated_data << (8 << b)) | (rotated_data >> (OUT_BITS - (8 << b)));
        rotated_fill = (rotated_fill << (1 << b)) | (rotated_fill >> (OUT_BYTES - (1 << b)));
      end
    end
  end

  // Crossbar register
  ser_clock_gate u_xbar_gate (
    .clk         (clk),
    .enable      (~xb_hold | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (xbar_clk)
  );

  always_ff @(posedge xbar_clk) begin
    xb_data <= rotated_data;
    xb_offset <= slice_offset;
    xb_event_offset <= slice_event_offset;
  end

  always_ff @(posedge xbar_clk) begin
    if (!rst_n) begin
      xb_valid <= 1'b0;
      xb_enable <= '0;
      xb_count <= '0;
      xb_first <= 1'b0;
      xb_last <= 1'b0;
      xb_cut <= 1'b0;
      xb_event_kind <= '0;
    end else begin
      xb_valid <= slice_valid;
      xb_enable <= rotated_fill;
      xb_count <= slice_count;
      xb_first <= slice_first;
      xb_last <= slice_last;
      xb_cut <= slice_cut;
      xb_event_kind <= slice_event_kind;
    end
  end

endmodule
