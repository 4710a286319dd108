// Ingress dispatch

module ser_dispatch
  import ser_pkg::*;
#(
  localparam int QUEUE_BITS = $clog2(QUEUES),
  localparam int BEAT_BITS = IN_BITS + 1
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // Ingress queues
  input  logic [QUEUES-1:0]              ing_valid,
  output logic [QUEUES-1:0]              ing_ready,
  input  logic [QUEUES-1:0]              ing_last,
  input  logic [QUEUES*IN_BITS-1:0]      ing_data,

  // Engine inputs
  output logic [ENGINES-1:0]             in_valid,
  input  logic [ENGINES-1:0]             in_ready,
  output logic [ENGINES-1:0]             in_last,
  output logic [ENGINES*IN_BITS-1:0]     in_data,

  // Order records and message count
  output logic [ENGINES-1:0]             assign_valid,
  output logic [ENGINES*QUEUE_BITS-1:0]  assign_queue,
  input  logic [ENGINES-1:0]             release_engine,

  // Queue enables and status
  input  logic [QUEUES-1:0]              queue_enable,
  output logic [QUEUES-1:0]              queue_active,
  output logic [QUEUES-1:0]              queue_pending,
  output logic [ENGINES-1:0]             engine_lent
);

  localparam int COUNT_BITS = $clog2(ENGINE_MESSAGES + 1);

  // Queue state
  logic [QUEUES-1:0]     enable_request;
  logic [QUEUES-1:0]     queue_on;
  logic [QUEUES-1:0]     queue_on_next;
  logic [QUEUES-1:0]     in_message;
  logic [QUEUES-1:0]     in_message_next;
  logic [QUEUES-1:0]     boundary;
  logic [QUEUES-1:0]     accept_pushed;
  logic [QUEUES-1:0]     accept_idle;
  logic [QUEUES-1:0]     stay_on;
  logic [QUEUES-1:0]     push;
  logic [QUEUES-1:0]     pop;
  logic [QUEUES-1:0]     head_valid;
  logic [QUEUES-1:0]     head_last;
  logic [BEAT_BITS-1:0]  head [QUEUES];
  logic [QUEUES-1:0]     bound;
  logic [QUEUES-1:0]     lendable;
  logic [QUEUES-1:0]     foreign;
  logic [QUEUES-1:0]     foreign_take;

  // Engine state
  logic [QUEUES-1:0]     candidates [ENGINES];
  logic [ENGINES-1:0]    take_first;
  logic [QUEUES-1:0]     pick [ENGINES];
  logic [ENGINES-1:0]    take;
  logic [QUEUE_BITS-1:0] source [ENGINES];
  logic [ENGINES-1:0]    pick_last;
  logic [ENGINES-1:0]    busy;
  logic [QUEUE_BITS-1:0] holder [ENGINES];
  logic [COUNT_BITS-1:0] count [ENGINES];
  logic [COUNT_BITS-1:0] count_left [ENGINES];
  logic [COUNT_BITS-1:0] count_more [ENGINES];
  logic [QUEUE_BITS-1:0] turn [ENGINES];
  logic [ENGINES-1:0]    released;
  logic [ENGINES-1:0]    steering_valid;
  logic [ENGINES-1:0]    room;
  logic [ENGINES-1:0]    move;
  logic [ENGINES-1:0]    first_move;

  // Next candidates if the engine's beat moves, and if it stays
  logic [QUEUES-1:0]     moved_candidates [ENGINES];
  logic [ENGINES-1:0]    moved_first;
  logic [QUEUES-1:0]     held_candidates [ENGINES];
  logic [ENGINES-1:0]    held_first;

  // Lendable engines as other engines see them
  logic [ENGINES-1:0]    safe_candidate [QUEUES];

  // Queue buffers (E1)
  for (genvar q = 0; q < QUEUES; q++) begin : g_queue
    ser_skid #(
      .WIDTH         (BEAT_BITS)
    ) u_skid (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .in_valid      (ing_valid[q]),
      .in_ready      (ing_ready[q]),
      .in_data       ({ing_last[q], ing_data[q*IN_BITS +: IN_BITS]}),
      .accept_pushed (accept_pushed[q]),
      .accept_idle   (accept_idle[q]),
      .out_valid     (head_valid[q]),
      .out_data      (head[q]),
      .out_pop       (pop[q])
    );

    assign push[q] = ing_valid[q] & ing_ready[q];
    assign head_last[q] = head[q][IN_BITS];
  end

  // Sample the enables once more behind the synchronizer
  always_ff @(posedge clk) begin
    enable_request <= queue_enable;
  end

  // Pick each engine's beat among the candidates that hold one, round-robin from the turn
  always_comb begin
    logic [QUEUES-1:0] offered;
    logic              beaten;

    for (int e = 0; e < ENGINES; e++) begin
      offered = candidates[e] & head_valid;
      take[e] = |offered;
      source[e] = '0;
      for (int q = 0; q < QUEUES; q++) begin
        beaten = 1'b0;
        for (int j = 0; j < QUEUES; j++) begin
          if (j != q && offered[j] &&
              QUEUE_BITS'(QUEUE_BITS'(j) - turn[e]) < QUEUE_BITS'(QUEUE_BITS'(q) - turn[e])) begin
            beaten = 1'b1;
          end
        end
        pick[e][q] = offered[q] & !beaten;
        if (pick[e][q]) begin
          source[e] = QUEUE_BITS'(q);
        end
      end
      pick_last[e] = |(pick[e] & head_last);
    end
  end

  // Move the picked beats into the steering registers
  // The engine's in_ready arrives late in the cycle, so it only frees the
  // steering register for a beat that the registered candidates have chosen.
  always_comb begin
    pop = '0;
    for (int e = 0; e < ENGINES; e++) begin
      room[e] = !steering_valid[e] | in_ready[e];
      move[e] = take[e] & room[e];
      first_move[e] = move[e] & take_first[e];
      pop = pop | (pick[e] & {QUEUES{room[e]}});
    end
  end

  // Queue enables and ingress framing
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      in_message_next[q] = push[q] ? !ing_last[q] : in_message[q];
      foreign[q] = (count[q] != '0) && (holder[q] != QUEUE_BITS'(q));
      foreign_take[q] = take[q] && take_first[q] && (source[q] != QUEUE_BITS'(q));

      // Disable at the ingress message boundary, enable once the home engine is our own
      if (queue_on[q]) begin
        stay_on[q] = enable_request[q];
      end else begin
        stay_on[q] = enable_request[q] & !foreign[q] & !foreign_take[q];
      end
      queue_on_next[q] = stay_on[q] | (queue_on[q] & in_message_next[q]);

      // Accept beats while the queue stays on or a message is open, as if this beat is taken and as if not
      accept_pushed[q] = stay_on[q] | !ing_last[q];
      accept_idle[q] = stay_on[q] | in_message[q];

      if (!rst_n) begin
        in_message_next[q] = 1'b0;
        queue_on_next[q] = enable_request[q];
        accept_pushed[q] = enable_request[q];
        accept_idle[q] = enable_request[q];
      end

      // Lend only a drained engine whose queue is off and not waiting to come back
      lendable[q] = !queue_on[q] & !enable_request[q] & !head_valid[q] & !in_message[q];
    end
  end

  always_ff @(posedge clk) begin
    queue_on <= queue_on_next;
    in_message <= in_message_next;
  end

  // Queue and engine views for the next choice
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      count_left[e] = count[e] - COUNT_BITS'(released[e]);
      count_more[e] = count_left[e] + 1'b1;
    end

    for (int q = 0; q < QUEUES; q++) begin
      bound[q] = 1'b0;
      for (int e = 0; e < ENGINES; e++) begin
        if (pick[e][q] || (busy[e] && holder[e] == QUEUE_BITS'(q))) begin
          bound[q] = 1'b1;
        end
      end

      // Treat an engine with a first beat on its way as taken
      for (int e = 0; e < ENGINES; e++) begin
        safe_candidate[q][e] = lendable[e] && (e != q) &&
                               ((count_left[e] == '0 && !(take[e] && take_first[e])) ||
                                (holder[e] == QUEUE_BITS'(q) && count_left[e] != '0 &&
                                 count_left[e] < COUNT_BITS'(ENGINE_MESSAGES)));
      end
    end
  end

  // Choose each engine's next candidates twice, as if this cycle's beat moves and as if it stays.
  // The choice does not wait for the ingress valid, because the pick in the next cycle passes over
  // candidates whose queue holds no beat by then.
  always_comb begin
    logic [COUNT_BITS-1:0] own_count;
    logic [QUEUE_BITS-1:0] own_holder;
    logic [QUEUES-1:0]     request;
    logic [COUNT_BITS-1:0] home_count;
    logic                  home_room;
    logic                  lower_taken;
    logic                  own_candidate;
    logic                  wanted;

    for (int e = 0; e < ENGINES; e++) begin
      for (int outcome = 0; outcome < 2; outcome++) begin
        // Take this engine's state after the edge
        if (outcome == 1) begin
          own_count = take_first[e] ? count_more[e] : count_left[e];
          own_holder = take_first[e] ? source[e] : holder[e];
        end else begin
          own_count = count_left[e];
          own_holder = holder[e];
        end

        // Collect the queues whose next message may use this engine
        for (int q = 0; q < QUEUES; q++) begin
          home_count = (q == e) ? own_count : count_left[q];
          home_room = home_count < COUNT_BITS'(ENGINE_MESSAGES);
          lower_taken = 1'b0;
          for (int g = 0; g < e; g++) begin
            if (safe_candidate[q][g]) begin
              lower_taken = 1'b1;
            end
          end
          own_candidate = lendable[e] && (e != q) &&
                          ((own_count == '0) ||
                           (own_holder == QUEUE_BITS'(q) && own_count < COUNT_BITS'(ENGINE_MESSAGES)));

          if (outcome == 1 && pick[e][q]) begin
            wanted = 1'b1;
          end else begin
            wanted = !bound[q] && boundary[q];
          end
          request[q] = wanted && (home_room ? (q == e) : (own_candidate && !lower_taken));
        end

        if (outcome == 1) begin
          if (!pick_last[e]) begin
            moved_candidates[e] = pick[e];
            moved_first[e] = 1'b0;
          end else begin
            moved_candidates[e] = request;
            moved_first[e] = 1'b1;
          end
        end else begin
          if (take[e]) begin
            held_candidates[e] = pick[e];
            held_first[e] = take_first[e];
          end else if (busy[e]) begin
            held_candidates[e] = QUEUES'(1) << holder[e];
            held_first[e] = 1'b0;
          end else begin
            held_candidates[e] = request;
            held_first[e] = 1'b1;
          end
        end
      end
    end
  end

  // Register the candidates and the engine state
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (!rst_n) begin
        candidates[e] <= '0;
        take_first[e] <= 1'b1;
        busy[e] <= 1'b0;
        holder[e] <= QUEUE_BITS'(e);
        count[e] <= '0;
        turn[e] <= '0;
      end else begin
        candidates[e] <= move[e] ? moved_candidates[e] : held_candidates[e];
        take_first[e] <= move[e] ? moved_first[e] : held_first[e];
        if (move[e]) begin
          busy[e] <= !pick_last[e];
        end
        if (first_move[e]) begin
          holder[e] <= source[e];
          if (source[e] != QUEUE_BITS'(e)) begin
            turn[e] <= source[e] + 1'b1;
          end
        end
        count[e] <= first_move[e] ? count_more[e] : count_left[e];
      end
    end
  end

  // Track whether each queue's next beat starts a message
  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      if (!rst_n) begin
        boundary[q] <= 1'b1;
      end else if (pop[q]) begin
        boundary[q] <= head_last[q];
      end
    end
  end

  // Take releases one cycle late to keep the egress handshake off this path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released <= '0;
    end else begin
      released <= release_engine;
    end
  end

  // Steering registers (E2)
  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    logic                 steering_clk;
    logic [BEAT_BITS-1:0] chosen;
    logic [BEAT_BITS-1:0] steering;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        steering_valid[e] <= 1'b0;
      end else begin
        steering_valid[e] <= move[e] | (steering_valid[e] & !in_ready[e]);
      end
    end

    ser_clock_gate u_gate (
      .clk         (clk),
      .enable      (move[e] | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (steering_clk)
    );

    always_comb begin
      chosen = '0;
      for (int q = 0; q < QUEUES; q++) begin
        chosen = chosen | ({BEAT_BITS{pick[e][q]}} & head[q]);
      end
    end

    always_ff @(posedge steering_clk) begin
      steering <= chosen;
    end

    assign in_valid[e] = steering_valid[e];
    assign in_last[e] = steering[IN_BITS];
    assign in_data[e*IN_BITS +: IN_BITS] = steering[IN_BITS-1:0];
  end

  // Assignments for the order records
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assign_valid <= '0;
      assign_queue <= '0;
    end else begin
      assign_valid <= first_move;
      for (int e = 0; e < ENGINES; e++) begin
        assign_queue[e*QUEUE_BITS +: QUEUE_BITS] <= source[e];
      end
    end
  end

  // Status
  assign queue_active = queue_on;
  assign queue_pending = enable_request & ~queue_on;
  assign engine_lent = foreign;

endmodule
