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
  logic [QUEUES-1:0]     accept_next;
  logic [QUEUES-1:0]     push;
  logic [QUEUES-1:0]     pop;
  logic [QUEUES-1:0]     head_valid;
  logic [QUEUES-1:0]     head_second;
  logic [QUEUES-1:0]     head_last;
  logic [BEAT_BITS-1:0]  head [QUEUES];
  logic [QUEUES-1:0]     stay_valid;
  logic [QUEUES-1:0]     after_valid;
  logic [QUEUES-1:0]     bound;
  logic [QUEUES-1:0]     lendable;
  logic [QUEUES-1:0]     foreign;
  logic [QUEUES-1:0]     foreign_take;

  // Engine state
  logic [ENGINES-1:0]    take;
  logic [ENGINES-1:0]    take_first;
  logic [QUEUE_BITS-1:0] source [ENGINES];
  logic [ENGINES-1:0]    busy;
  logic [QUEUE_BITS-1:0] holder [ENGINES];
  logic [COUNT_BITS-1:0] count [ENGINES];
  logic [COUNT_BITS-1:0] count_left [ENGINES];
  logic [QUEUE_BITS-1:0] turn [ENGINES];
  logic [ENGINES-1:0]    released;
  logic [ENGINES-1:0]    steering_valid;
  logic [ENGINES-1:0]    move;
  logic [ENGINES-1:0]    first_move;

  // Next grant if the engine's beat moves, and if it stays
  logic [ENGINES-1:0]    moved_take;
  logic [ENGINES-1:0]    moved_first;
  logic [QUEUE_BITS-1:0] moved_source [ENGINES];
  logic [ENGINES-1:0]    held_take;
  logic [ENGINES-1:0]    held_first;
  logic [QUEUE_BITS-1:0] held_source [ENGINES];

  // Lendable engines as other engines see them
  logic [ENGINES-1:0]    safe_candidate [QUEUES];

  // Queue buffers (E1)
  for (genvar q = 0; q < QUEUES; q++) begin : g_queue
    ser_skid #(
      .WIDTH (BEAT_BITS)
    ) u_skid (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .in_valid    (ing_valid[q]),
      .in_ready    (ing_ready[q]),
      .in_data     ({ing_last[q], ing_data[q*IN_BITS +: IN_BITS]}),
      .accept_next (accept_next[q]),
      .out_valid   (head_valid[q]),
      .out_data    (head[q]),
      .out_pop     (pop[q]),
      .out_second  (head_second[q])
    );

    assign push[q] = ing_valid[q] & ing_ready[q];
    assign head_last[q] = head[q][IN_BITS];
  end

  // Sample the enables once more behind the synchronizer
  always_ff @(posedge clk) begin
    enable_request <= queue_enable;
  end

  // Move the granted beats into the steering registers
  always_comb begin
    pop = '0;
    for (int e = 0; e < ENGINES; e++) begin
      move[e] = take[e] & (!steering_valid[e] | in_ready[e]);
      first_move[e] = move[e] & take_first[e];
      for (int q = 0; q < QUEUES; q++) begin
        if (move[e] && source[e] == QUEUE_BITS'(q)) begin
          pop[q] = 1'b1;
        end
      end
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
        queue_on_next[q] = enable_request[q] | in_message_next[q];
      end else begin
        queue_on_next[q] = enable_request[q] & !foreign[q] & !foreign_take[q];
      end

      if (!rst_n) begin
        in_message_next[q] = 1'b0;
        queue_on_next[q] = enable_request[q];
      end

      accept_next[q] = queue_on_next[q] | in_message_next[q];

      // Lend only a drained engine whose queue is off and not waiting to come back
      lendable[q] = !queue_on[q] & !enable_request[q] & !head_valid[q] & !in_message[q];
    end
  end

  always_ff @(posedge clk) begin
    queue_on <= queue_on_next;
    in_message <= in_message_next;
  end

  // Queue and engine views that do not wait for the engines' ready
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      count_left[e] = count[e] - COUNT_BITS'(released[e]);
    end

    for (int q = 0; q < QUEUES; q++) begin
      stay_valid[q] = head_valid[q] | push[q];
      after_valid[q] = head_second[q] | push[q];
      bound[q] = 1'b0;
      for (int e = 0; e < ENGINES; e++) begin
        if ((take[e] && source[e] == QUEUE_BITS'(q)) || (busy[e] && holder[e] == QUEUE_BITS'(q))) begin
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

  // Grant each engine's next beat twice, as if this cycle's beat moves and as if it stays.
  // The engine's in_ready then only picks one, since its budget leaves one gate after that pin.
  always_comb begin
    logic [COUNT_BITS-1:0] own_count;
    logic [QUEUE_BITS-1:0] own_holder;
    logic [QUEUE_BITS-1:0] own_turn;
    logic [QUEUES-1:0]     request;
    logic [COUNT_BITS-1:0] home_count;
    logic                  home_room;
    logic                  lower_taken;
    logic                  own_candidate;
    logic [QUEUES-1:0]     beaten;
    logic                  granted;
    logic [QUEUE_BITS-1:0] winner;

    for (int e = 0; e < ENGINES; e++) begin
      for (int outcome = 0; outcome < 2; outcome++) begin
        // Take this engine's state after the edge
        if (outcome == 1) begin
          own_count = count_left[e] + COUNT_BITS'(take_first[e]);
          own_holder = take_first[e] ? source[e] : holder[e];
          own_turn = turn[e];
          if (take_first[e] && source[e] != QUEUE_BITS'(e)) begin
            own_turn = source[e] + 1'b1;
          end
        end else begin
          own_count = count_left[e];
          own_holder = holder[e];
          own_turn = turn[e];
        end

        // Collect the queues whose next message wants this engine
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

          if (outcome == 1 && source[e] == QUEUE_BITS'(q)) begin
            request[q] = after_valid[q] && head_last[q];
          end else begin
            request[q] = !bound[q] && stay_valid[q] && boundary[q];
          end
          request[q] = request[q] && (home_room ? (q == e) : (own_candidate && !lower_taken));
        end

        // Grant round-robin from the turn, with the requests as late inputs
        for (int q = 0; q < QUEUES; q++) begin
          beaten[q] = 1'b0;
          for (int j = 0; j < QUEUES; j++) begin
            if (j != q && request[j] &&
                QUEUE_BITS'(QUEUE_BITS'(j) - own_turn) < QUEUE_BITS'(QUEUE_BITS'(q) - own_turn)) begin
              beaten[q] = 1'b1;
            end
          end
        end
        granted = |request;
        winner = source[e];
        for (int q = 0; q < QUEUES; q++) begin
          if (request[q] && !beaten[q]) begin
            winner = QUEUE_BITS'(q);
          end
        end

        if (outcome == 1) begin
          if (!head_last[source[e]]) begin
            moved_take[e] = after_valid[source[e]];
            moved_first[e] = 1'b0;
            moved_source[e] = source[e];
          end else begin
            moved_take[e] = granted;
            moved_first[e] = 1'b1;
            moved_source[e] = winner;
          end
        end else begin
          if (take[e]) begin
            held_take[e] = 1'b1;
            held_first[e] = take_first[e];
            held_source[e] = source[e];
          end else if (busy[e]) begin
            held_take[e] = stay_valid[holder[e]];
            held_first[e] = 1'b0;
            held_source[e] = holder[e];
          end else begin
            held_take[e] = granted;
            held_first[e] = 1'b1;
            held_source[e] = winner;
          end
        end
      end
    end
  end

  // Register the grants and the engine state
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (!rst_n) begin
        take[e] <= 1'b0;
        take_first[e] <= 1'b1;
        source[e] <= QUEUE_BITS'(e);
        busy[e] <= 1'b0;
        holder[e] <= QUEUE_BITS'(e);
        count[e] <= '0;
        turn[e] <= '0;
      end else begin
        take[e] <= move[e] ? moved_take[e] : held_take[e];
        take_first[e] <= move[e] ? moved_first[e] : held_first[e];
        source[e] <= move[e] ? moved_source[e] : held_source[e];
        if (move[e]) begin
          busy[e] <= !head_last[source[e]];
        end
        if (first_move[e]) begin
          holder[e] <= source[e];
          if (source[e] != QUEUE_BITS'(e)) begin
            turn[e] <= source[e] + 1'b1;
          end
        end
        count[e] <= count_left[e] + COUNT_BITS'(first_move[e]);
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

    always_ff @(posedge steering_clk) begin
      steering <= head[source[e]];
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
