// Serializer engine

module ser_engine
  import ser_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // Ingress beats
  input  logic                        in_valid,
  output logic                        in_ready,
  input  logic                        in_last,
  input  logic [IN_BITS-1:0]          in_data,

  // Egress beats
  output logic                        out_valid,
  input  logic                        out_ready,
  output logic                        out_last,
  output logic                        out_error,
  output logic [SLICE_COUNT_BITS-1:0] out_bytes,
  output logic [OUT_BITS-1:0]         out_data,

  // Events
  output logic                        evt_message,
  output logic                        evt_error,
  output logic                        evt_split,

  // Scan
  input  logic                        scan_en,
  input  logic [ENGINE_SCAN_CHAINS-1:0] scan_in,
  output logic [ENGINE_SCAN_CHAINS-1:0] scan_out
);

  // Ingress to lanes
  logic [IN_BITS-1:0]                          ing_op_data;
  logic [OPS_PER_BEAT*OP_COUNT_BITS-1:0]       lane_op_bytes;
  logic [OPS_PER_BEAT-1:0]                     lane_op_long;
  logic [OPS_PER_BEAT-1:0]                     ing_take;
  logic [OPS_PER_BEAT-1:0]                     ing_upper;
  logic                                        ing_slice_valid;
  logic                                        ing_slice_first;
  logic                                        ing_slice_last;

  // Lane registers
  logic [OPS_PER_BEAT*LANE_BYTES*8-1:0]        lane_data;
  logic [OPS_PER_BEAT*LANE_COUNT_BITS-1:0]     lane_count;
  logic [OPS_PER_BEAT*2-1:0]                   lane_event_kind;
  logic [OPS_PER_BEAT*2-1:0]                   lane_event_tag;

  // Offset register
  logic                                        off_valid;
  logic                                        off_first;
  logic                                        off_last;
  logic                                        off_cut;
  logic [OFFSET_BITS-1:0]                      off_offset;
  logic [SLICE_COUNT_BITS-1:0]                 off_count;
  logic [OPS_PER_BEAT*LANE_BYTES*8-1:0]        off_lane_data;
  logic [START1_BITS-1:0]                      off_start1;
  logic [START2_BITS-1:0]                      off_start2;
  logic [START3_BITS-1:0]                      off_start3;
  logic [OPS_PER_BEAT*2-1:0]                   off_event_kind;
  logic [OPS_PER_BEAT*OFFSET_BITS-1:0]         off_event_offset;

  // Slices to the back end
  logic                                        xb_valid;
  logic [OUT_BITS-1:0]                         xb_data;
  logic [OUT_BYTES-1:0]                        xb_enable;
  logic [OFFSET_BITS-1:0]                      xb_offset;
  logic [SLICE_COUNT_BITS-1:0]                 xb_count;
  logic                                        xb_first;
  logic                                        xb_last;
  logic                                        xb_cut;
  logic [OPS_PER_BEAT*2-1:0]                   xb_event_kind;
  logic [OPS_PER_BEAT*OFFSET_BITS-1:0]         xb_event_offset;
  logic                                        xb_hold;

  // Input register and pass control
  ser_ingress u_ingress (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_last         (in_last),
    .in_data         (in_data),
    .ing_op_data     (ing_op_data),
    .lane_op_bytes   (lane_op_bytes),
    .lane_op_long    (lane_op_long),
    .ing_take        (ing_take),
    .ing_upper       (ing_upper),
    .ing_slice_valid (ing_slice_valid),
    .ing_slice_first (ing_slice_first),
    .ing_slice_last  (ing_slice_last),
    .evt_split       (evt_split),
    .xb_hold         (xb_hold)
  );

  // Encoder lanes
  for (genvar k = 0; k < OPS_PER_BEAT; k++) begin : g_lane
    ser_lane u_lane (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .op              (ing_op_data[k*OP_BITS +: OP_BITS]),
      .op_bytes        (lane_op_bytes[k*OP_COUNT_BITS +: OP_COUNT_BITS]),
      .op_long         (lane_op_long[k]),
      .take            (ing_take[k]),
      .upper           (ing_upper[k]),
      .lane_data       (lane_data[k*LANE_BYTES*8 +: LANE_BYTES*8]),
      .lane_count      (lane_count[k*LANE_COUNT_BITS +: LANE_COUNT_BITS]),
      .lane_event_kind (lane_event_kind[2*k +: 2]),
      .lane_event_tag  (lane_event_tag[2*k +: 2]),
      .xb_hold         (xb_hold)
    );
  end

  // Lane offsets and message offset
  ser_offset u_offset (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .ing_slice_valid  (ing_slice_valid),
    .ing_slice_first  (ing_slice_first),
    .ing_slice_last   (ing_slice_last),
    .lane_data        (lane_data),
    .lane_count       (lane_count),
    .lane_event_kind  (lane_event_kind),
    .lane_event_tag   (lane_event_tag),
    .off_valid        (off_valid),
    .off_first        (off_first),
    .off_last         (off_last),
    .off_cut          (off_cut),
    .off_offset       (off_offset),
    .off_count        (off_count),
    .off_lane_data    (off_lane_data),
    .off_start1       (off_start1),
    .off_start2       (off_start2),
    .off_start3       (off_start3),
    .off_event_kind   (off_event_kind),
    .off_event_offset (off_event_offset),
    .xb_hold          (xb_hold)
  );

  // Byte crossbar
  ser_xbar u_xbar (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .off_valid        (off_valid),
    .off_first        (off_first),
    .off_last         (off_last),
    .off_cut          (off_cut),
    .off_offset       (off_offset),
    .off_count        (off_count),
    .off_lane_data    (off_lane_data),
    .off_start1       (off_start1),
    .off_start2       (off_start2),
    .off_start3       (off_start3),
    .off_event_kind   (off_event_kind),
    .off_event_offset (off_event_offset),
    .xb_valid         (xb_valid),
    .xb_data          (xb_data),
    .xb_enable        (xb_enable),
    .xb_offset        (xb_offset),
    .xb_count         (xb_count),
    .xb_first         (xb_first),
    .xb_last          (xb_last),
    .xb_cut           (xb_cut),
    .xb_event_kind    (xb_event_kind),
    .xb_event_offset  (xb_event_offset),
    .xb_hold          (xb_hold)
  );

  // Back end wires
  logic                         slice_accept;
  logic                         patch_hold;
  logic                         patch_waiting;
  logic [ROW_BITS:0]            slice_base;
  logic [ROW_BITS:0]            alloc_pointer;
  logic [ROW_BITS:0]            commit_pointer;
  logic [$clog2(OUT_BYTES)-1:0] flush_fill;
  logic [ROW_BITS:0]            drain_pointer;
  logic                         drain_blocked;
  logic                         commit_valid;
  logic                         commit_ready;
  logic [ROW_BITS-1:0]          commit_row;
  logic [OUT_BITS-1:0]          commit_data;
  logic [OUT_BYTES-1:0]         commit_mask;
  logic                         patch_valid;
  logic [ROW_BITS-1:0]          patch_row;
  logic [$clog2(OUT_BYTES)-1:0] patch_position;
  logic [15:0]                  patch_bytes;
  logic                         message_start;
  logic                         message_end;
  logic [OFFSET_BITS-1:0]       message_length;
  logic                         message_error;
  logic                         message_retire;
  logic                         read_valid;
  logic [ROW_BITS-1:0]          read_row;
  logic [OUT_BITS-1:0]          read_data;

  // Staging ring and line commits
  ser_staging u_staging (
    .clk            (clk),
    .rst_n          (rst_n),
    .xb_valid       (xb_valid),
    .xb_data        (xb_data),
    .xb_enable      (xb_enable),
    .xb_position    (xb_offset[$clog2(OUT_BYTES)-1:0]),
    .xb_count       (xb_count),
    .xb_first       (xb_first),
    .xb_last        (xb_last),
    .xb_hold        (xb_hold),
    .slice_accept   (slice_accept),
    .patch_hold     (patch_hold),
    .message_retire (message_retire),
    .free_pointer   (drain_pointer),
    .slice_base     (slice_base),
    .alloc_pointer  (alloc_pointer),
    .commit_pointer (commit_pointer),
    .flush_fill     (flush_fill),
    .patch_waiting  (patch_waiting),
    .commit_valid   (commit_valid),
    .commit_ready   (commit_ready),
    .commit_row     (commit_row),
    .commit_data    (commit_data),
    .commit_mask    (commit_mask)
  );

  // Nesting stack and length patches
  ser_fixup u_fixup (
    .clk             (clk),
    .rst_n           (rst_n),
    .slice_accept    (slice_accept),
    .xb_first        (xb_first),
    .xb_last         (xb_last),
    .xb_cut          (xb_cut),
    .xb_offset       (xb_offset),
    .xb_count        (xb_count),
    .xb_event_kind   (xb_event_kind),
    .xb_event_offset (xb_event_offset),
    .patch_hold      (patch_hold),
    .slice_base      (slice_base),
    .commit_pointer  (commit_pointer),
    .flush_fill      (flush_fill),
    .patch_waiting   (patch_waiting),
    .patch_valid     (patch_valid),
    .patch_row       (patch_row),
    .patch_position  (patch_position),
    .patch_bytes     (patch_bytes),
    .drain_pointer   (drain_pointer),
    .drain_blocked   (drain_blocked),
    .message_start   (message_start),
    .message_end     (message_end),
    .message_length  (message_length),
    .message_error   (message_error)
  );

  // Buffer SRAMs and write arbitration
  ser_bufmem u_bufmem (
    .clk            (clk),
    .rst_n          (rst_n),
    .patch_valid    (patch_valid),
    .patch_row      (patch_row),
    .patch_position (patch_position),
    .patch_bytes    (patch_bytes),
    .commit_valid   (commit_valid),
    .commit_ready   (commit_ready),
    .commit_row     (commit_row),
    .commit_data    (commit_data),
    .commit_mask    (commit_mask),
    .read_valid     (read_valid),
    .read_row       (read_row),
    .read_data      (read_data)
  );

  // Drain to the egress port
  ser_drain u_drain (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .message_start  (message_start),
    .message_end    (message_end),
    .message_length (message_length),
    .message_error  (message_error),
    .message_retire (message_retire),
    .commit_pointer (commit_pointer),
    .alloc_pointer  (alloc_pointer),
    .drain_pointer  (drain_pointer),
    .drain_blocked  (drain_blocked),
    .read_valid     (read_valid),
    .read_row       (read_row),
    .read_data      (read_data),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_last       (out_last),
    .out_error      (out_error),
    .out_bytes      (out_bytes),
    .out_data       (out_data),
    .evt_message    (evt_message),
    .evt_error      (evt_error)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
