// Encoder lane

module ser_lane
  import ser_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // Op and its size
  input  logic [OP_BITS-1:0]         op,
  input  logic [OP_COUNT_BITS-1:0]   op_bytes,
  input  logic                       op_long,

  // Pass window
  input  logic                       take,
  input  logic                       upper,

  // Lane register
  output logic [LANE_BYTES*8-1:0]    lane_data,
  output logic [LANE_COUNT_BITS-1:0] lane_count,
  output logic [1:0]                 lane_event_kind,
  output logic [1:0]                 lane_event_tag,

  input  logic                       xb_hold
);

  localparam int VARINT_BYTES = 10;
  localparam int ENCODED_BITS = MAX_OP_BYTES * 8;
  localparam int LANE_BITS = LANE_BYTES * 8;

  logic [63:0]                  value;
  logic [TAG_BYTES*8-1:0]       tag;
  logic [1:0]                   tag_len;
  logic [2:0]                   wtype;
  logic [2:0]                   kind;

  logic                         is_field;
  logic [63:0]                  zigzag32;
  logic [63:0]                  zigzag64;
  logic [63:0]                  varint_source;
  logic [VARINT_BYTES*8-1:0]    varint_data;
  logic [VARINT_BYTES*8-1:0]    payload;
  logic [1:0]                   tag_bytes;
  logic [ENCODED_BITS-1:0]      encoded;

  logic [LANE_BITS-1:0]         window_data;
  logic [LANE_COUNT_BITS-1:0]   window_count;
  logic [1:0]                   window_event;
  logic                         lane_clk;

  // Op fields
  assign value = op[VALUE_LSB +: 64];
  assign tag = op[TAG_LSB +: TAG_BYTES*8];
  assign tag_len = op[TAG_LEN_LSB +: 2];
  assign wtype = op[WTYPE_LSB +: 3];
  assign kind = op[KIND_LSB +: 3];
  assign is_field = (kind == KIND_FIELD);

  // Zigzag signed values
  assign zigzag32 = {32'd0, value[30:0], 1'b0} ^ {32'd0, {32{value[31]}}};
  assign zigzag64 = {value[62:0], 1'b0} ^ {64{value[63]}};

  always_comb begin
    if (is_field && (wtype == WTYPE_SINT32)) begin
      varint_source = zigzag32;
    end else if (is_field && (wtype == WTYPE_SINT64)) begin
      varint_source = zigzag64;
    end else begin
      varint_source = value;
    end
  end

  // Form varint groups
  // The continuation bits come from the op size that the ingress registered beside the
  // op, so the lane does not scan the value for its highest nonzero group.
  always_comb begin
    logic [OP_COUNT_BITS-1:0] varint_len;

    varint_len = op_bytes - OP_COUNT_BITS'(tag_bytes);
    for (int g = 0; g < VARINT_BYTES; g++) begin
      varint_data[8*g +: 8] = {(varint_len > OP_COUNT_BITS'(g + 1)), 7'(varint_source >> (7 * g))};
    end
  end

  // Select the payload
  always_comb begin
    payload = '0;
    case (kind)
      KIND_FIELD: begin
        if (wtype == WTYPE_FIXED32) begin
          payload[31:0] = value[31:0];
        end else if (wtype == WTYPE_FIXED64) begin
          payload[63:0] = value;
        end else begin
          payload = varint_data;
        end
      end
      KIND_HEADER: begin
        payload = varint_data;
      end
      KIND_CHUNK: begin
        for (int b = 0; b < 8; b++) begin
          if (3'(b) <= wtype) begin
            payload[8*b +: 8] = value[8*b +: 8];
          end
        end
      end
      KIND_OPEN: begin
        payload[15:0] = {RESERVED_BYTE1, RESERVED_BYTE0};
      end
      default: begin
        payload = '0;
      end
    endcase
  end

  // Place the tag ahead of the payload
  always_comb begin
    case (kind)
      KIND_FIELD, KIND_HEADER, KIND_CHUNK, KIND_OPEN: tag_bytes = tag_len;
      default: tag_bytes = 2'd0;
    endcase

    encoded = '0;
    case (tag_bytes)
      2'd0: encoded = ENCODED_BITS'(payload);
      2'd1: encoded = ENCODED_BITS'({payload, tag[7:0]});
      2'd2: encoded = ENCODED_BITS'({payload, tag[15:0]});
      default: encoded = {payload, tag[23:0]};
    endcase
  end

  // Cut the pass window
  always_comb begin
    window_data = '0;
    window_count = '0;
    window_event = EVENT_NONE;
    if (take) begin
      if (upper) begin
        window_data = LANE_BITS'(encoded[ENCODED_BITS-1:LANE_BITS]);
        window_count = LANE_COUNT_BITS'(op_bytes - OP_COUNT_BITS'(LANE_BYTES));
      end else begin
        window_data = encoded[LANE_BITS-1:0];
        if (op_long) begin
          window_count = LANE_COUNT_BITS'(LANE_BYTES);
        end else begin
          window_count = LANE_COUNT_BITS'(op_bytes);
        end
      end
      if (kind == KIND_OPEN) begin
        window_event = EVENT_OPEN;
      end else if (kind == KIND_CLOSE) begin
        window_event = EVENT_CLOSE;
      end
    end
  end

  // Lane register
  ser_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (~xb_hold | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    lane_data <= window_data;
    lane_event_tag <= tag_len;
  end

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      lane_count <= '0;
      lane_event_kind <= EVENT_NONE;
    end else begin
      lane_count <= window_count;
      lane_event_kind <= window_event;
    end
  end

endmodule
