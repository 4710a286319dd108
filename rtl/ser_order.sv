// Egress ordering

module ser_order
  import ser_pkg::*;
#(
  localparam int QUEUE_BITS = $clog2(QUEUES)
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // Engine outputs
  input  logic [ENGINES-1:0]             out_valid,
  output logic [ENGINES-1:0]             out_ready,
  input  logic [ENGINES-1:0]             out_last,
  input  logic [ENGINES-1:0]             out_error,
  input  logic [ENGINES*SLICE_COUNT_BITS-1:0]  out_bytes,
  input  logic [ENGINES*OUT_BITS-1:0]    out_data,

  // Assignments and releases
  input  logic [ENGINES-1:0]             assign_valid,
  input  logic [ENGINES*QUEUE_BITS-1:0]  assign_queue,
  output logic [ENGINES-1:0]             release_engine,

  // Egress ports
  output logic [QUEUES-1:0]              egr_valid,
  input  logic [QUEUES-1:0]              egr_ready,
  output logic [QUEUES-1:0]              egr_last,
  output logic [QUEUES-1:0]              egr_error,
  output logic [QUEUES*SLICE_COUNT_BITS-1:0]   egr_bytes,
  output logic [QUEUES*OUT_BITS-1:0]     egr_data
);

  localparam int BEAT_BITS = OUT_BITS + SLICE_COUNT_BITS + 2;

  // Receive registers
  logic [ENGINES-1:0]    receive_valid;
  logic [BEAT_BITS-1:0]  receive [ENGINES];
  logic [ENGINES-1:0]    receive_last;
  logic [ENGINES-1:0]    receive_pop;

  // Records
  logic [QUEUES-1:0]     queue_push;
  logic [QUEUE_BITS-1:0] queue_push_engine [QUEUES];
  logic [QUEUES-1:0]     queue_head_valid;
  logic [QUEUE_BITS-1:0] queue_head [QUEUES];
  logic [ENGINES-1:0]    engine_head_valid;
  logic [QUEUE_BITS-1:0] engine_head [ENGINES];

  // Steering and egress registers
  logic [QUEUES-1:0]     route;
  logic [QUEUES-1:0]     move;
  logic [QUEUES-1:0]     egress_valid;
  logic [QUEUE_BITS-1:0] egress_engine [QUEUES];
  logic [QUEUES-1:0]     egress_done;

  // Receive registers with skid entries
  for (genvar e = 0; e < ENGINES; e++) begin : g_receive
    ser_skid #(
      .WIDTH         (BEAT_BITS)
    ) u_skid (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .in_valid      (out_valid[e]),
      .in_ready      (out_ready[e]),
      .in_data       ({out_error[e], out_last[e], out_bytes[e*SLICE_COUNT_BITS +: SLICE_COUNT_BITS],
                       out_data[e*OUT_BITS +: OUT_BITS]}),
      .accept_pushed (1'b1),
      .accept_idle   (1'b1),
      .out_valid     (receive_valid[e]),
      .out_data      (receive[e]),
      .out_pop       (receive_pop[e])
    );

    assign receive_last[e] = receive[e][OUT_BITS + SLICE_COUNT_BITS];
  end

  // Route each assignment to its queue record
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      queue_push[q] = 1'b0;
      queue_push_engine[q] = '0;
      for (int e = 0; e < ENGINES; e++) begin
        if (assign_valid[e] && assign_queue[e*QUEUE_BITS +: QUEUE_BITS] == QUEUE_BITS'(q)) begin
          queue_push[q] = 1'b1;
          queue_push_engine[q] = QUEUE_BITS'(e);
        end
      end
    end
  end

  // Queue records of engines
  for (genvar q = 0; q < QUEUES; q++) begin : g_queue_record
    ser_record #(
      .DEPTH (QUEUE_RECORD_DEPTH),
      .WIDTH (QUEUE_BITS)
    ) u_record (
      .clk        (clk),
      .rst_n      (rst_n),
      .push       (queue_push[q]),
      .push_data  (queue_push_engine[q]),
      .pop        (move[q] & receive_last[queue_head[q]]),
      .head_valid (queue_head_valid[q]),
      .head       (queue_head[q])
    );
  end

  // Engine records of queues
  for (genvar e = 0; e < ENGINES; e++) begin : g_engine_record
    ser_record #(
      .DEPTH (ENGINE_MESSAGES),
      .WIDTH (QUEUE_BITS)
    ) u_record (
      .clk        (clk),
      .rst_n      (rst_n),
      .push       (assign_valid[e]),
      .push_data  (assign_queue[e*QUEUE_BITS +: QUEUE_BITS]),
      .pop        (receive_pop[e] & receive_last[e]),
      .head_valid (engine_head_valid[e]),
      .head       (engine_head[e])
    );
  end

  // Steer engine e to port q only while both records head with each other
  always_comb begin
    receive_pop = '0;
    for (int q = 0; q < QUEUES; q++) begin
      route[q] = queue_head_valid[q] &&
                 engine_head_valid[queue_head[q]] &&
                 engine_head[queue_head[q]] == QUEUE_BITS'(q) &&
                 receive_valid[queue_head[q]];
      move[q] = route[q] & (!egress_valid[q] | egr_ready[q]);
      for (int e = 0; e < ENGINES; e++) begin
        if (move[q] && queue_head[q] == QUEUE_BITS'(e)) begin
          receive_pop[e] = 1'b1;
        end
      end
    end
  end

  // Egress registers
  for (genvar q = 0; q < QUEUES; q++) begin : g_egress
    logic                  egress_clk;
    logic [OUT_BITS-1:0]   data;
    logic [SLICE_COUNT_BITS-1:0] bytes;
    logic                  last;
    logic                  error;
    logic [QUEUE_BITS-1:0] engine;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        egress_valid[q] <= 1'b0;
      end else begin
        egress_valid[q] <= move[q] | (egress_valid[q] & !egr_ready[q]);
      end
    end

    ser_clock_gate u_gate (
      .clk         (clk),
      .enable      (move[q] | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (egress_clk)
    );

    // Clear the beat's count and flags in reset, so that they are known before the first beat
    always_ff @(posedge egress_clk) begin
      data <= receive[queue_head[q]][OUT_BITS-1:0];
      if (!rst_n) begin
        bytes <= '0;
        last <= 1'b0;
        error <= 1'b0;
        engine <= '0;
      end else begin
        bytes <= receive[queue_head[q]][OUT_BITS +: SLICE_COUNT_BITS];
        last <= receive[queue_head[q]][OUT_BITS + SLICE_COUNT_BITS];
        error <= receive[queue_head[q]][OUT_BITS + SLICE_COUNT_BITS + 1];
        engine <= queue_head[q];
      end
    end

    assign egr_valid[q] = egress_valid[q] & rst_n;
    assign egr_last[q] = last;
    assign egr_error[q] = error;
    assign egr_bytes[q*SLICE_COUNT_BITS +: SLICE_COUNT_BITS] = bytes;
    assign egr_data[q*OUT_BITS +: OUT_BITS] = data;
    assign egress_engine[q] = engine;
    assign egress_done[q] = egress_valid[q] & egr_ready[q] & last;
  end

  // Release an engine's message when its last beat leaves the egress register
  always_comb begin
    release_engine = '0;
    for (int q = 0; q < QUEUES; q++) begin
      for (int e = 0; e < ENGINES; e++) begin
        if (egress_done[q] && egress_engine[q] == QUEUE_BITS'(e)) begin
          release_engine[e] = 1'b1;
        end
      end
    end
  end

endmodule
