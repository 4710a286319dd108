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

  // Ops and pass windows
  output logic [IN_BITS-1:0]                    ing_op_data,
  input  logic [OPS_PER_BEAT*OP_COUNT_BITS-1:0] lane_op_bytes,
  input  logic [OPS_PER_BEAT-1:0]               lane_op_long,
  output logic [OPS_PER_BEAT-1:0]               ing_take,
  output logic [OPS_PER_BEAT-1:0]               ing_upper,

  // Slice framing
  output logic                                  ing_slice_valid,
  output logic                                  ing_slice_first,
  output logic                                  ing_slice_last,

  output logic                                  evt_split,
  input  logic                                  xb_hold
);

  localparam int BEAT_BITS = IN_BITS + 1;
  localparam int USED_BITS = SLICE_COUNT_BITS + 1;
  localparam bit WIDE_LANES = OPS_PER_BEAT * LANE_BYTES > OUT_BYTES;

  logic                 ready_q;
  logic [1:0]           skid_count;
  logic                 skid_read;
  logic                 skid_write;
  logic [BEAT_BITS-1:0] skid_entry0;
  logic [BEAT_BITS-1:0] skid_entry1;
  logic [BEAT_BITS-1:0] skid_head;
  logic                 ir_valid;
  logic                 ir_last;
  logic [IN_BITS-1:0]   ir_data;
  logic [1:0]           pass_lane;
  logic                 pass_resume;
  logic                 first_pending;

  logic                 accept;
  logic                 advance;
  logic                 final_pass;
  logic [1:0]           next_lane;
  logic                 next_resume;
  logic                 ir_load;
  logic                 ir_fill;
  logic                 skid_pop;
  logic [1:0]           count_after_pop;
  logic                 entry0_load;
  logic                 entry1_load;
  logic                 entry0_clk;
  logic                 entry1_clk;
  logic                 ir_clk;

  // Handshake
  assign in_ready = ready_q & rst_n;
  assign accept = in_valid & in_ready;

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
      op_bytes = lane_op_bytes[k*OP_COUNT_BITS +: OP_COUNT_BITS];
      resumed = pass_resume && (pass_lane == 2'(k));
      overflow = !resumed && lane_op_long[k];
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
  assign ir_fill = ir_load & ((skid_count != 2'd0) | accept);
  assign skid_pop = ir_load & (skid_count != 2'd0);
  assign count_after_pop = skid_count - {1'b0, skid_pop};

  // Write every beat taken into the ring, also one that goes straight on to the input
  // register, so that the entry gates wait on the handshake alone and not on the pass plan
  assign entry0_load = accept & ~skid_write;
  assign entry1_load = accept & skid_write;
  assign skid_head = skid_read ? skid_entry1 : skid_entry0;

  // Ready is lowered from the occupancy left after this edge, before any arrival, so the
  // beat that may still arrive in the next cycle finds the second entry free.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      skid_read <= 1'b0;
      skid_write <= 1'b0;
      ready_q <= 1'b1;
    end else begin
      skid_count <= skid_count + {1'b0, accept} - {1'b0, ir_fill};
      skid_read <= skid_read ^ ir_fill;
      skid_write <= skid_write ^ accept;
      ready_q <= (count_after_pop == 2'd0);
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
    if (skid_count != 2'd0) begin
      {ir_last, ir_data} <= skid_head;
    end else begin
      {ir_last, ir_data} <= {in_last, in_data};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ir_valid <= 1'b0;
    end else if (ir_load) begin
      ir_valid <= (skid_count != 2'd0) | accept;
    end
  end

  assign ing_op_data = ir_data;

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
