// Serializer package

package ser_pkg;

  // Lane output width in bytes (8 to 12)
  localparam int LANE_BYTES = 12;

  // Beat and op sizes
  localparam int OPS_PER_BEAT = 4;
  localparam int OP_BITS = 96;
  localparam int IN_BITS = OPS_PER_BEAT * OP_BITS;
  localparam int OUT_BYTES = 32;
  localparam int OUT_BITS = OUT_BYTES * 8;
  localparam int MAX_OP_BYTES = 13;

  // Op fields
  localparam int VALUE_LSB = 0;
  localparam int TAG_LSB = 64;
  localparam int TAG_LEN_LSB = 88;
  localparam int WTYPE_LSB = 90;
  localparam int KIND_LSB = 93;

  // Op kinds
  localparam logic [2:0] KIND_NOP = 3'd0;
  localparam logic [2:0] KIND_FIELD = 3'd1;
  localparam logic [2:0] KIND_HEADER = 3'd2;
  localparam logic [2:0] KIND_CHUNK = 3'd3;
  localparam logic [2:0] KIND_OPEN = 3'd4;
  localparam logic [2:0] KIND_CLOSE = 3'd5;

  // Field encodings
  localparam logic [2:0] WTYPE_VARINT = 3'd0;
  localparam logic [2:0] WTYPE_SINT32 = 3'd1;
  localparam logic [2:0] WTYPE_SINT64 = 3'd2;
  localparam logic [2:0] WTYPE_FIXED32 = 3'd3;
  localparam logic [2:0] WTYPE_FIXED64 = 3'd4;

  // Front end widths
  localparam int TAG_BYTES = 3;
  localparam int OP_COUNT_BITS = $clog2(MAX_OP_BYTES + 1);
  localparam int LANE_COUNT_BITS = $clog2(LANE_BYTES + 1);
  localparam int SLICE_COUNT_BITS = $clog2(OUT_BYTES + 1);
  localparam int START1_BITS = $clog2(LANE_BYTES + 1);
  localparam int START2_BITS = $clog2(2 * LANE_BYTES + 1);
  localparam int START3_BITS = $clog2(3 * LANE_BYTES + 1);

  // Slice events
  localparam logic [1:0] EVENT_NONE = 2'd0;
  localparam logic [1:0] EVENT_OPEN = 2'd1;
  localparam logic [1:0] EVENT_CLOSE = 2'd2;

  // Message limits
  localparam int MSG_MAX_BYTES = 4096;
  localparam int OFFSET_BITS = 13;
  localparam int NEST_DEPTH = 8;
  localparam int PATCH_DEPTH = 8;
  localparam int ENGINE_MESSAGES = 32;

  // Buffer geometry
  localparam int SRAM_COUNT = 8;
  localparam int SRAM_ROWS = 128;
  localparam int SRAM_ADDR_BITS = 7;
  localparam int SRAM_BITS = 64;
  localparam int BUFFER_ROWS = 256;
  localparam int ROW_BITS = 8;

  // Back end depths
  localparam int STAGING_LINES = 4;
  localparam int EGRESS_BEATS = 5;

  // Reserved length bytes of an open nested message
  localparam logic [7:0] RESERVED_BYTE0 = 8'h80;
  localparam logic [7:0] RESERVED_BYTE1 = 8'h00;

  // Cluster sizes
  localparam int QUEUES = 4;
  localparam int ENGINES = 4;
  localparam int QUEUE_RECORD_DEPTH = ENGINES * ENGINE_MESSAGES;
  localparam int ENGINE_SCAN_CHAINS = 4;
  localparam int SPINE_SCAN_CHAINS = 5;
  localparam int SCAN_CHAINS = SPINE_SCAN_CHAINS + ENGINES * ENGINE_SCAN_CHAINS;

endpackage
