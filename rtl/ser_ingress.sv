// Engine ingress

module ser_ingress
  import ser_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // Ingress beats
  input  logic                                  in_valid,
  output logic                                  in_ready,
  input  logic                                  in_last,
  input  logic [IN_BITS-1:0]                    in_data,

  // Ops, their sizes and pass windows
  output logic [IN_BITS-1:0]                    ing_op_data,
  output logic [OPS_PER_BEAT*OP_COUNT_BITS-1:0] lane_op_bytes,
  output logic [OPS_PER_BEAT-1:0]               lane_op_long,
  output logic [OPS_PER_BEAT-1:0]               ing_take,
  output logic [OPS_PER_BEAT-1:0]               ing_upper,

  // Slice framing
  output logic                                  ing_slice_valid,
  output logic                                  ing_slice_first,
  output logic                                  ing_slice_last,

  output logic                                  evt_split,
  input  logic                                  xb_hold
);

  localparam int SIZE_BITS = OPS_PER_BEAT * OP_COUNT_BITS;
  localparam int BEAT_BITS = IN_BITS + 1;
  localparam int USED_BITS = SLICE_COUNT_BITS + 1;
  localparam int VARINT_BYTES = 10;
  localparam bit WIDE_LANES = OPS_PER_BEAT * LANE_BYTES > OUT_BYTES;

  logic                    ready_q;
  logic [1:0]              skid_count;
  logic                    skid_read;
  logic                    skid_write;
  logic [BEAT_BITS-1:0]    skid_entry0;
  logic [BEAT_BITS-1:0]    skid_entry1;
  logic [BEAT_BITS-1:0]    skid_head;
  logic                    ir_valid;
  logic                    ir_last;
  logic [IN_BITS-1:0]      ir_data;
  logic [SIZE_BITS-1:0]    ir_bytes;
  logic [OPS_PER_BEAT-1:0] ir_long;
  logic [1:0]              pass_lane;
  logic                    pass_resume;
  logic                    first_pending;

  logic [SIZE_BITS-1:0]    head_bytes;
  logic [OPS_PER_BEAT-1:0] head_long;
  logic                    accept;
  logic                    advance;
  logic                    final_pass;
  logic [1:0]              next_lane;
  logic                    next_resume;
  logic                    ir_load;
  logic                    ir_fill;
  logic [1:0]              count_next;
  logic                    entry0_load;
  logic                    entry1_load;
  logic                    entry0_clk;
  logic                    entry1_clk;
  logic                    ir_clk;

  // Handshake
  assign in_ready = ready_q & rst_n;
  assign accept = in_valid & in_ready;

  // Size every op at the head of the skid buffer
  // The pass plan decides whether the input register holds, so it must start from
  // registered sizes. Every beat therefore waits one cycle in the skid buffer, which
  // keeps this logic off the in_data port as well as out of the plan's loop.
  always_comb begin
    logic [63:0]              value;
    logic [2:0]               wtype;
    logic [2:0]               kind;
    logic [VARINT_BYTES-1:1]  plain_used;
    logic [VARINT_BYTES-1:1]  zigzag32_used;
    logic [VARINT_BYTES-1:1]  zigzag64_used;
    logic [VARINT_BYTES-1:1]  used;
    logic                     plain_any;
    logic                     wide_any;
    logic                     wide_all;
    logic                     narrow_any;
    logic                     narrow_all;
    logic [3:0]               varint_len;
    logic [3:0]               payload_len;
    logic [1:0]               tag_bytes;
    logic [OP_COUNT_BITS-1:0] op_bytes;

    for (int k = 0; k < OPS_PER_BEAT; k++) begin
      value = skid_head[k*OP_BITS + VALUE_LSB +: 64];
      wtype = skid_head[k*OP_BITS + WTYPE_LSB +: 3];
      kind = skid_head[k*OP_BITS + KIND_LSB +: 3];

      // Find the varint groups in use for the value and both zigzag forms
      // A zigzag group is in use when its value bits are not all equal to the sign. Reading
      // all three forms from the value bits leaves the encoding to pick one short result.
      for (int g = 1; g < VARINT_BYTES; g++) begin
        plain_any = 1'b0;
        wide_any = 1'b0;
        wide_all = 1'b1;
        narrow_any = 1'b0;
        narrow_all = 1'b1;
        for (int b = 0; b < 64; b++) begin
          if (b >= 7 * g) begin
            plain_any = plain_any | value[b];
          end
          if ((b >= 7 * g - 1) && (b < 63)) begin
            wide_any = wide_any | value[b];
            wide_all = wide_all & value[b];
          end
          if ((b >= 7 * g - 1) && (b < 31)) begin
            narrow_any = narrow_any | value[b];
            narrow_all = narrow_all & value[b];
          end
        end
        plain_used[g] = plain_any;
        zigzag64_used[g] = value[63] ? ~wide_all : wide_any;
        zigzag32_used[g] = value[31] ? ~narrow_all : narrow_any;
      end

      // Pick the encoding and count its groups
      if ((kind == KIND_FIELD) && (wtype == WTYPE_SINT32)) begin
        used = zigzag32_used;
      end else if ((kind == KIND_FIELD) && (wtype == WTYPE_SINT64)) begin
        used = zigzag64_used;
      end else begin
        used = plain_used;
      end

      varint_len = 4'd1;
      for (int g = 1; g < VARINT_BYTES; g++) begin
        if (used[g]) begin
          varint_len = 4'(g + 1);
        end
      end

      // Size the payload
      case (kind)
        KIND_FIELD: begin
          if (wtype == WTYPE_FIXED32) begin
            payload_len = 4'd4;
          end else if (wtype == WTYPE_FIXED64) begin
            payload_len = 4'd8;
          end else begin
            payload_len = varint_len;
          end
        end
        KIND_HEADER: payload_len = varint_len;
        KIND_CHUNK: payload_len = {1'b0, wtype} + 4'd1;
        KIND_OPEN: payload_len = 4'd2;
        default: payload_len = 4'd0;
      endcase

      // Add the tag
      case (kind)
        KIND_FIELD, KIND_HEADER, KIND_CHUNK, KIND_OPEN: tag_bytes = skid_head[k*OP_BITS + TAG_LEN_LSB +: 2];
        default: tag_bytes = 2'd0;
      endcase

      op_bytes = OP_COUNT_BITS'(tag_bytes) + OP_COUNT_BITS'(payload_len);
      head_bytes[k*OP_COUNT_BITS +: OP_COUNT_BITS] = op_bytes;
      head_long[k] = (op_bytes > OP_COUNT_BITS'(LANE_BYTES));
    end
  end

  // Plan the current pass
  always_comb begin
    logic                     open;
    logic [USED_BITS-1:0]     used;
    logic [OP_COUNT_BITS-1:0] op_bytes;
    logic [OP_COUNT_BITS-1:0] window;
    logic                     resumed;
    logic                     overflow;

    open = 1'b1;
    used = '0;
    next_lane = pass_lane;
    next_resume = 1'b0;
    ing_take = '0;
    ing_upper = '0;
    for (int k = 0; k < OPS_PER_BEAT; k++) begin
      op_bytes = ir_bytes[k*OP_COUNT_BITS +: OP_COUNT_BITS];
      resumed = pass_resume && (pass_lane == 2'(k));
      overflow = !resumed && ir_long[k];
      if (resumed) begin
        window = op_bytes - OP_COUNT_BITS'(LANE_BYTES);
      end else if (overflow) begin
        window = OP_COUNT_BITS'(LANE_BYTES);
      end else begin
        window = op_bytes;
      end

      // Hold back a lane that would overfill the slice, which only lanes above 8 bytes can do
      if (ir_valid && open && (2'(k) >= pass_lane)) begin
        if (WIDE_LANES && (used + USED_BITS'(window) > USED_BITS'(OUT_BYTES))) begin
          open = 1'b0;
          next_lane = 2'(k);
          next_resume = 1'b0;
        end else begin
          ing_take[k] = 1'b1;
          ing_upper[k] = resumed;
          used = used + USED_BITS'(window);
          if (overflow) begin
            open = 1'b0;
            next_lane = 2'(k);
            next_resume = 1'b1;
          end
        end
      end
    end
    final_pass = open;
  end

  // Pipeline moves
  assign advance = ir_valid & ~xb_hold;
  assign ir_load = ~xb_hold & (~ir_valid | final_pass);
  assign ir_fill = ir_load & (skid_count != 2'd0);
  assign count_next = skid_count + {1'b0, accept} - {1'b0, ir_fill};

  // Write every beat taken into the ring
  assign entry0_load = accept & ~skid_write;
  assign entry1_load = accept & skid_write;
  assign skid_head = skid_read ? skid_entry1 : skid_entry0;

  // Ready stays high while one entry is left free after this edge, for the beat that may
  // still arrive in the next cycle. In a steady stream one entry is in use, so no bubble.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      skid_read <= 1'b0;
      skid_write <= 1'b0;
      ready_q <= 1'b1;
    end else begin
      skid_count <= count_next;
      skid_read <= skid_read ^ ir_fill;
      skid_write <= skid_write ^ accept;
      ready_q <= (count_next != 2'd2);
    end
  end

  // Skid entries
  ser_clock_gate u_entry0_gate (
    .clk         (clk),
    .enable      (entry0_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (entry0_clk)
  );

  always_ff @(posedge entry0_clk) begin
    skid_entry0 <= {in_last, in_data};
  end

  ser_clock_gate u_entry1_gate (
    .clk         (clk),
    .enable      (entry1_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (entry1_clk)
  );

  always_ff @(posedge entry1_clk) begin
    skid_entry1 <= {in_last, in_data};
  end

  // Input register
  ser_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (ir_fill | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (ir_clk)
  );

  always_ff @(posedge ir_clk) begin
    {ir_last, ir_data} <= skid_head;
    ir_bytes <= head_bytes;
    ir_long <= head_long;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ir_valid <= 1'b0;
    end else if (ir_load) begin
      ir_valid <= (skid_count != 2'd0);
    end
  end

  assign ing_op_data = ir_data;
  assign lane_op_bytes = ir_bytes;
  assign lane_op_long = ir_long;

  // Pass state and message framing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_lane <= 2'd0;
      pass_resume <= 1'b0;
      first_pending <= 1'b1;
    end else if (advance) begin
      if (final_pass) begin
        pass_lane <= 2'd0;
        pass_resume <= 1'b0;
      end else begin
        pass_lane <= next_lane;
        pass_resume <= next_resume;
      end
      first_pending <= final_pass & ir_last;
    end
  end

  // Slice framing register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ing_slice_valid <= 1'b0;
      ing_slice_first <= 1'b0;
      ing_slice_last <= 1'b0;
    end else if (!xb_hold) begin
      ing_slice_valid <= ir_valid;
      ing_slice_first <= ir_valid & first_pending;
      ing_slice_last <= ir_valid & final_pass & ir_last;
    end
  end

  // Count every pass after the first of a beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_split <= 1'b0;
    end else begin
      evt_split <= advance & ((pass_lane != 2'd0) | pass_resume);
    end
  end

endmodule
