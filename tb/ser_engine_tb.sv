// Serializer engine testbench

module ser_engine_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ser_pkg::*;
  import ser_model_pkg::*;

  // A message on its way through the engine
  class flight;
    ser_message message;
    int index;
    int beats_in;
    int beats_out;
    bit steady;
    int out_first;
    int out_last;
  endclass

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_last = 1'b0;
  logic [IN_BITS-1:0] in_data = '0;
  logic out_ready = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  wire in_ready;
  wire out_valid;
  wire out_last;
  wire out_error;
  wire [5:0] out_bytes;
  wire [OUT_BITS-1:0] out_data;
  wire evt_message;
  wire evt_error;
  wire evt_split;
  wire [3:0] scan_out;

  ser_engine dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_last     (in_last),
    .in_data     (in_data),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_last    (out_last),
    .out_error   (out_error),
    .out_bytes   (out_bytes),
    .out_data    (out_data),
    .evt_message (evt_message),
    .evt_error   (evt_error),
    .evt_split   (evt_split),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Run settings
  string test_name = "encodings";
  int seed = 1;
  real period_ns = 0.941;
  int period_ps = 941;
  int cycle_limit = 200000;
  ser_random rng;
  ser_random noise;

  // Traffic knobs
  int gap_percent = 0;
  int gap_run_max = 1;
  int ready_percent = 100;
  int ready_run_max = 1;
  int gap_run = 0;
  int ready_run = 0;
  logic ready_level = 1'b1;
  logic gap_level = 1'b0;

  // Traffic state
  ser_message send_queue[$];
  ser_message sending;
  flight sending_flight;
  int sending_beat = 0;
  flight flights[$];
  int messages_queued = 0;
  int messages_done = 0;
  int messages_error = 0;
  int messages_cut = 0;
  int beats_done = 0;
  longint bytes_done = 0;

  // Monitor state
  int unsigned cycle = 0;
  bit reset_acted = 0;
  bit in_reset = 0;
  bit reset_edge_seen = 0;
  bit hold_pending = 0;
  bit offer_pending = 0;
  logic [OUT_BITS+7:0] hold_value;
  int splits_seen = 0;
  int splits_taken = 0;
  int splits_finished = 0;
  int idle_cycles = 0;
  int failures = 0;
  int failure_count[string];

  // Messages whose egress must not pause once it starts
  ser_message steady_list[$];

  // Ingress beats taken in a window, which must form one run of cycles
  bit intake_on = 0;
  int unsigned intake_first = 0;
  int unsigned intake_last = 0;
  int intake_count = 0;

  // Rate window
  bit measure_on = 0;
  int measure_last_message = -1;
  longint measure_bytes = 0;
  int unsigned measure_first = 0;
  int unsigned measure_last = 0;
  bit measure_done = 0;

  // Reporting

  // Print the first few failures of each check, and stop once the egress stream is lost
  task automatic fail(string check, string text);
    failures += 1;
    if (!failure_count.exists(check)) failure_count[check] = 0;
    failure_count[check] += 1;
    if (failure_count[check] <= 3) $display("BENCH ERROR cycle %0d: %s", cycle, text);
    if (failure_count[check] == 3) $display("BENCH ERROR further %s failures are counted only", check);
    if (check == "egress" && failure_count[check] >= 10) finish_run();
  endtask

  task automatic finish_run();
    $display("%s: %0d messages, %0d beats, %0d bytes, %0d with error (%0d cut), %0d split cycles, %0d cycles",
             test_name, messages_done, beats_done, bytes_done, messages_error, messages_cut, splits_seen,
             cycle);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      foreach (failure_count[check])
        $display("%s: %0d %s failures", test_name, failure_count[check], check);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Clock

  initial begin
    int high_ps;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%f", period_ns)) period_ps = int'(period_ns * 1000.0);
    rng = new(longint'(seed));
    noise = new(longint'(seed) + 1000);
    high_ps = period_ps / 2;
    forever begin
      #(high_ps * 1ps) clk = 1'b1;
      #((period_ps - high_ps) * 1ps) clk = 1'b0;
    end
  end

  // Drive and sample once a cycle

  // Inputs change at 20% of the cycle and outputs are judged at 90%. A reset edge is placed
  // between the two, so the sample sees the gated ready and valid that the next edge sees.
  initial begin
    forever begin
      @(posedge clk);
      edge_update();
      #((period_ps * 2 / 10) * 1ps);
      drive();
      #((period_ps * 7 / 10) * 1ps);
      sample();
    end
  end

  task automatic edge_update();
    cycle += 1;
    if (!rst_n) begin
      reset_acted = 1;
      reset_edge_seen = 1;
    end
    if (cycle > cycle_limit) begin
      fail("watchdog", $sformatf("watchdog: run passed %0d cycles", cycle_limit));
      finish_run();
    end
  endtask

  function automatic logic next_level(int percent, int run_max, ref int run, ref logic level);
    if (run > 0) begin
      run--;
    end else begin
      level = rng.chance(percent);
      run = rng.range(0, run_max - 1);
    end
    return level;
  endfunction

  task automatic drive();
    logic gap;

    // Hold an offered beat until it transfers
    if (!(offer_pending && sending != null)) begin
      if (sending == null || sending_beat >= sending.in_beats.size()) begin
        sending = null;
        sending_flight = null;
        if (send_queue.size() > 0) begin
          sending = send_queue.pop_front();
          sending_beat = 0;
        end
      end
      gap = next_level(gap_percent, gap_run_max, gap_run, gap_level);
      if (sending != null && !gap) begin
        in_valid = 1'b1;
        offer_pending = 1;
        in_data = sending.in_beats[sending_beat];
        in_last = (sending_beat == sending.in_beats.size() - 1);
      end else begin
        in_valid = 1'b0;
        for (int i = 0; i < IN_BITS / 64; i++) in_data[64*i +: 64] = noise.next();
        in_last = noise.chance(50);
      end
    end

    out_ready = next_level(ready_percent, ready_run_max, ready_run, ready_level);
  endtask

  // Output checks

  function automatic string beat_text(logic [OUT_BITS-1:0] data, logic [5:0] count, logic last, logic error);
    byte_queue_t bytes;
    for (int i = 0; i < OUT_BYTES; i++) bytes.push_back(data[8*i +: 8]);
    return $sformatf("bytes=%0d last=%0d error=%0d data %s", count, last, error, hex_bytes(bytes));
  endfunction

  task automatic check_egress();
    flight head;
    out_beat_t expected;
    int sent;
    int allowed;
    int first_difference;
    string text;

    // Take the beat against the oldest message
    if (flights.size() == 0) begin
      fail("egress", $sformatf("a beat left that was not sent: %s",
                     beat_text(out_data, out_bytes, out_last, out_error)));
      return;
    end
    head = flights[0];
    if (head.beats_out >= head.message.out_beats.size()) begin
      fail("egress", $sformatf("message %0d: beat %0d beyond its %0d beats", head.index, head.beats_out,
                     head.message.out_beats.size()));
      return;
    end
    expected = head.message.out_beats[head.beats_out];

    // Compare every field
    if (out_data !== expected.data || out_bytes !== expected.count || out_last !== expected.last ||
        out_error !== expected.error) begin
      first_difference = -1;
      for (int i = OUT_BYTES - 1; i >= 0; i--)
        if (out_data[8*i +: 8] !== expected.data[8*i +: 8]) first_difference = i;
      text = $sformatf("message %0d beat %0d of %0d mismatch (%s)", head.index, head.beats_out,
                       head.message.out_beats.size(), head.message.summary());
      text = {text, "\n  expected ", beat_text(expected.data, expected.count, expected.last, expected.error)};
      text = {text, "\n  seen     ", beat_text(out_data, out_bytes, out_last, out_error)};
      if (first_difference >= 0)
        text = {text, $sformatf("\n  first differing byte at message offset %0d: expected %02x seen %02x",
                                head.beats_out * OUT_BYTES + first_difference,
                                expected.data[8*first_difference +: 8], out_data[8*first_difference +: 8])};
      fail("egress", text);
    end

    // Check that the bytes had been sent
    sent = head.beats_out * OUT_BYTES + int'(expected.count);
    allowed = head.beats_in == 0 ? 0 : head.message.beat_end[head.beats_in - 1];
    if (sent > allowed && expected.count != 0)
      fail("early", $sformatf("message %0d: %0d bytes left after only %0d ingress beats (%0d bytes)",
                     head.index, sent, head.beats_in, allowed));
    if (!expected.last && sent == allowed && head.beats_in != head.message.in_beats.size())
      fail("early", $sformatf("message %0d: full beat at offset %0d left as not last before a later byte existed",
                     head.index, sent - OUT_BYTES));
    if (expected.last && head.beats_in != head.message.in_beats.size())
      fail("early", $sformatf("message %0d: last beat left after %0d of %0d ingress beats", head.index,
                     head.beats_in, head.message.in_beats.size()));

    // Retire the beat
    if (head.beats_out == 0) head.out_first = cycle;
    head.out_last = cycle;
    head.beats_out = head.beats_out + 1;
    beats_done += 1;
    bytes_done += longint'(expected.count);
    if (measure_on && !measure_done) begin
      if (measure_bytes == 0) measure_first = cycle + 1;
      measure_bytes += longint'(expected.count);
      measure_last = cycle + 1;
      if (expected.last && head.index == measure_last_message) measure_done = 1;
    end
    if (expected.last) begin
      void'(flights.pop_front());
      messages_done += 1;
      if (expected.error) messages_error += 1;
      if (head.message.cut) messages_cut += 1;
      splits_finished += head.message.splits;
      if (head.steady && head.out_last - head.out_first + 1 != head.beats_out)
        fail("steady", $sformatf("message %0d: %0d beats left over %0d cycles with out_ready high",
                       head.index, head.beats_out, head.out_last - head.out_first + 1));
      if (splits_seen < splits_finished)
        fail("split", $sformatf("message %0d left with %0d split pulses seen, %0d expected by now",
                       head.index, splits_seen, splits_finished));
      if (messages_done % 200 == 0)
        $display("%s: %0d messages checked at cycle %0d", test_name, messages_done, cycle);
    end
  endtask

  task automatic take_ingress();
    if (sending_beat == 0) begin
      sending_flight = new();
      sending_flight.message = sending;
      sending_flight.index = messages_queued;
      foreach (steady_list[i]) if (steady_list[i] == sending) sending_flight.steady = 1;
      messages_queued += 1;
      flights.push_back(sending_flight);
    end
    splits_taken += sending.beat_split[sending_beat];
    if (intake_on) begin
      if (intake_count == 0) intake_first = cycle;
      intake_last = cycle;
      intake_count += 1;
    end
    sending_flight.beats_in = sending_flight.beats_in + 1;
    sending_beat += 1;
  endtask

  // Drop every message in flight when the reset is seen, and offer again one not yet taken
  task automatic discard();
    $display("%s: reset at cycle %0d drops %0d messages in flight", test_name, cycle, flights.size());
    if (sending != null && sending_beat == 0) send_queue.push_front(sending);
    flights.delete();
    sending = null;
    sending_flight = null;
    sending_beat = 0;
    offer_pending = 0;
    hold_pending = 0;
    splits_seen = 0;
    splits_taken = 0;
    splits_finished = 0;
  endtask

  logic message_expected = 1'b0;
  logic error_expected = 1'b0;

  task automatic sample();
    logic out_xfer;
    logic in_xfer;

    // Gate ready and valid with the reset at once
    if (!rst_n) begin
      message_expected = 1'b0;
      error_expected = 1'b0;
      if (in_ready !== 1'b0) fail("reset", $sformatf("in_ready is %b while rst_n is low", in_ready));
      if (out_valid !== 1'b0) fail("reset", $sformatf("out_valid is %b while rst_n is low", out_valid));
      if (!in_reset) begin
        in_reset = 1;
        reset_edge_seen = 0;
        discard();
      end
      if (reset_acted && (evt_message !== 1'b0 || evt_error !== 1'b0))
        fail("reset", $sformatf("evt_message %b evt_error %b while rst_n is low", evt_message, evt_error));
      if (reset_edge_seen && evt_split !== 1'b0)
        fail("reset", $sformatf("evt_split is %b after a reset edge", evt_split));
      return;
    end
    in_reset = 0;
    if (!reset_acted) return;

    // Check that the outputs are known
    if ($isunknown({in_ready, out_valid, evt_message, evt_error, evt_split}))
      fail("unknown", $sformatf("unknown control output: in_ready %b out_valid %b evt %b%b%b", in_ready,
                     out_valid, evt_message, evt_error, evt_split));
    if (out_valid === 1'b1 && $isunknown({out_last, out_error, out_bytes, out_data}))
      fail("unknown", "unknown egress beat with out_valid");

    // Hold an offered egress beat until it transfers
    if (hold_pending) begin
      if (out_valid !== 1'b1)
        fail("hold", "out_valid fell before the beat transferred");
      else if ({out_last, out_error, out_bytes, out_data} !== hold_value)
        fail("hold", $sformatf("egress beat changed before it transferred: was %s, now %s",
                       beat_text(hold_value[OUT_BITS-1:0], hold_value[OUT_BITS+5:OUT_BITS],
                                 hold_value[OUT_BITS+7], hold_value[OUT_BITS+6]),
                       beat_text(out_data, out_bytes, out_last, out_error)));
    end

    // Check the event pulses against the previous cycle's egress handshake
    // The pulses come from flops, one cycle after the last beat transfers.
    out_xfer = out_valid & out_ready;
    if (evt_message !== message_expected)
      fail("event", $sformatf("evt_message is %b one cycle after out_valid&out_ready&out_last was %b", evt_message,
                     message_expected));
    if (evt_error !== error_expected)
      fail("event", $sformatf("evt_error is %b one cycle after a last beat with out_error %b", evt_error,
                     error_expected));
    message_expected = out_xfer & out_last;
    error_expected = out_xfer & out_last & out_error;
    if (evt_split === 1'b1) begin
      splits_seen += 1;
      if (splits_seen > splits_taken)
        fail("split", $sformatf("split pulse %0d seen, only %0d possible for the beats taken", splits_seen,
                       splits_taken));
    end

    // Judge the egress beat that the coming edge takes
    if (out_xfer === 1'b1) check_egress();
    hold_pending = (out_valid === 1'b1) && (out_ready !== 1'b1);
    hold_value = {out_last, out_error, out_bytes, out_data};

    // Count the ingress beat that the coming edge takes
    in_xfer = in_valid & in_ready;
    if (in_xfer === 1'b1 && sending != null) begin
      take_ingress();
      offer_pending = 0;
    end
    if (in_xfer === 1'b1 || out_xfer === 1'b1) idle_cycles = 0;
    else idle_cycles += 1;
    if (idle_cycles > 5000 && (flights.size() > 0 || sending != null || send_queue.size() > 0)) begin
      fail("watchdog", $sformatf("watchdog: no transfer for %0d cycles, %0d messages in flight", idle_cycles,
                     flights.size()));
      finish_run();
    end
  endtask

  // Sequencing helpers

  task automatic send(ser_message message);
    if (message.in_beats.size() == 0) message.build();
    send_queue.push_back(message);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Wait until every message sent has left, then check that nothing more leaves
  task automatic wait_drained(string phase);
    while (send_queue.size() > 0 || sending != null || flights.size() > 0) @(posedge clk);
    wait_cycles(40);
    if (splits_seen != splits_taken)
      fail("split", $sformatf("%s: %0d split pulses seen, %0d expected", phase, splits_seen, splits_taken));
    $display("%s: %s done at cycle %0d, %0d messages checked", test_name, phase, cycle, messages_done);
  endtask

  task automatic set_traffic(int gap, int gap_run_length, int ready, int ready_run_length);
    gap_percent = gap;
    gap_run_max = gap_run_length;
    ready_percent = ready;
    ready_run_max = ready_run_length;
    gap_run = 0;
    ready_run = 0;
  endtask

  // Op generators

  function automatic logic [63:0] random_value(ser_random random);
    int width;
    logic [63:0] value;
    width = random.range(0, 64);
    value = random.next();
    if (width == 0) return 64'd0;
    if (width < 64) value = value & ((64'd1 << width) - 1);
    value[width - 1] = 1'b1;
    return value;
  endfunction

  function automatic logic [23:0] random_tag(ser_random random, int tag_len);
    logic [23:0] tag;
    tag = 24'(random.next());
    for (int i = 0; i < tag_len - 1; i++) tag[8*i + 7] = 1'b1;
    if (tag_len > 0) tag[8*(tag_len - 1) + 7] = 1'b0;
    return tag;
  endfunction

  // Any field, header or chunk; no wider than LANE_BYTES when narrow is set
  // Each draw is a statement of its own, so that every simulator builds the same traffic
  function automatic op_t random_data_op(ser_random random, bit narrow);
    op_t op;
    int tag_len;
    int form;
    int wtype;
    int count;
    logic [23:0] tag;
    logic [63:0] value;
    for (int attempt = 0; attempt < 20; attempt++) begin
      tag_len = random.below(4);
      form = random.below(10);
      tag = random_tag(random, tag_len);
      wtype = random.below(8);
      count = random.range(1, 8);
      value = random_value(random);
      case (form)
        0, 1, 2, 3, 4, 5: op = op_field(tag, tag_len, 3'(wtype), value);
        6: op = op_header(tag, tag_len, value);
        default: op = op_chunk(random.next(), count, tag, tag_len);
      endcase
      if (!narrow || op_length(op) <= LANE_BYTES) return op;
    end
    return op_chunk(random.next(), 1);
  endfunction

  function automatic op_t random_raw_op(ser_random random, logic [2:0] kind, int tag_len);
    int wtype;
    logic [23:0] tag;
    wtype = random.below(8);
    tag = 24'(random.next());
    return make_op(kind, 3'(wtype), tag_len, tag, random.next());
  endfunction

  // An op of exactly the given length (1 to 8 bytes), of a random form
  function automatic op_t sized_op(ser_random random, int length);
    op_t op;
    int tag_len;
    logic [23:0] tag;
    for (int attempt = 0; attempt < 8; attempt++) begin
      op = random_data_op(random, 1);
      if (op_length(op) == length) return op;
    end
    tag_len = random.range(0, length - 1 < 3 ? length - 1 : 3);
    tag = random_tag(random, tag_len);
    return op_chunk(random.next(), length - tag_len, tag, tag_len);
  endfunction

  // Ops that emit exactly the given number of bytes, with no-ops mixed in
  task automatic add_bytes(ser_message message, ser_random random, int count, int nop_percent = 10);
    int length;
    while (count > 0) begin
      if (random.chance(nop_percent)) message.add(op_scramble(op_nop(), noise));
      length = random.range(1, count < 8 ? count : 8);
      message.add(op_scramble(sized_op(random, length), noise));
      count -= length;
    end
  endtask

  // Eight-byte ops that fill every lane
  task automatic add_full_ops(ser_message message, ser_random random, int count);
    logic [63:0] value;
    op_t op;
    for (int i = 0; i < count; i++) begin
      value = random.next();
      case (random.below(5))
        0: op = op_field(random_tag(random, 1), 1, WTYPE_VARINT, {17'd0, 1'b1, value[45:0]});
        1: op = op_field(24'd0, 0, WTYPE_FIXED64, value);
        2: op = op_field(random_tag(random, 2), 2, WTYPE_SINT64,
                         value[63] ? -{18'd0, 1'b1, value[44:0]} : {18'd0, 1'b1, value[44:0]});
        3: op = op_field(random_tag(random, 3), 3, WTYPE_SINT32, {value[63:32], 4'b0001, value[27:0]});
        default: op = op_chunk(value, 8);
      endcase
      if (op_length(op) != 8) op = op_chunk(value, 8);
      message.add(op_scramble(op, noise));
    end
  endtask

  // A random message with nesting, errors and the whole range of lengths
  function automatic ser_message random_message(ser_random random, int nest_percent, int error_percent,
                                                bit narrow);
    ser_message message;
    int ops;
    int depth;
    int pick;
    int tag_len;
    int kind;
    message = new();
    pick = random.below(100);
    if (pick < 5) ops = 0;
    else if (pick < 40) ops = random.range(1, 8);
    else if (pick < 85) ops = random.range(9, 60);
    else if (pick < 97) ops = random.range(61, 400);
    else ops = random.range(500, 1100);
    depth = 0;
    for (int i = 0; i < ops; i++) begin
      pick = random.below(100);
      if (pick < nest_percent && depth < NEST_DEPTH) begin
        tag_len = random.below(4);
        message.add(op_scramble(op_open(random_tag(random, tag_len), tag_len), noise));
        depth += 1;
      end else if (pick < 2 * nest_percent && depth > 0) begin
        message.add(op_scramble(op_close(), noise));
        depth--;
      end else if (pick >= 97) begin
        kind = random.range(6, 7);
        tag_len = random.below(4);
        message.add(op_scramble(random_raw_op(random, 3'(kind), tag_len), noise));
      end else if (pick >= 93) begin
        message.add(op_scramble(op_nop(), noise));
      end else begin
        message.add(op_scramble(random_data_op(random, narrow), noise));
      end
      if (random.chance(3)) message.align();
    end

    // Close the nest, or leave an error
    if (random.chance(error_percent)) begin
      case (random.below(3))
        0: repeat (depth + 1) message.add(op_close());
        1: repeat (NEST_DEPTH + 1 - depth) message.add(op_open(random_tag(random, 1), 1));
        default: if (depth == 0) message.add(op_open(random_tag(random, 1), 1));
      endcase
    end else begin
      repeat (depth) message.add(op_scramble(op_close(), noise));
    end
    message.build();
    return message;
  endfunction

  // Runs

  task automatic run_encodings();
    ser_message message;
    op_t cases[$];
    logic [63:0] value;
    logic [23:0] tag;
    int count;
    int beats;

    // Fields of every encoding at every varint length
    for (int wtype = 0; wtype < 8; wtype++) begin
      for (int width = 0; width <= 64; width++) begin
        value = (width == 64) ? '1 : ((64'd1 << width) - 1);
        cases.push_back(op_field(random_tag(rng, width % 4), width % 4, 3'(wtype), value));
        if (width > 0 && width < 64) begin
          value = 64'd1 << width;
          cases.push_back(op_field(random_tag(rng, (width + 1) % 4), (width + 1) % 4, 3'(wtype), value));
        end
        tag = random_tag(rng, (width + 2) % 4);
        cases.push_back(op_field(tag, (width + 2) % 4, 3'(wtype), rng.next()));
      end
    end

    // Signed values around zero and the limits
    for (int delta = -3; delta <= 3; delta++) begin
      cases.push_back(op_field(24'h10, 1, WTYPE_SINT32, {rng.next()} << 32 | 64'(32'(delta))));
      cases.push_back(op_field(24'h10, 1, WTYPE_SINT32, {rng.next()} << 32 | 64'(32'h8000_0000 + 32'(delta))));
      cases.push_back(op_field(24'h18, 1, WTYPE_SINT64, 64'(delta)));
      cases.push_back(op_field(24'h18, 1, WTYPE_SINT64, 64'h8000_0000_0000_0000 + 64'(delta)));
      cases.push_back(op_field(24'h08, 1, WTYPE_VARINT, 64'(delta)));
    end

    // Headers, chunks, opens and reserved kinds with every tag length
    for (int tag_len = 0; tag_len < 4; tag_len++) begin
      for (int width = 0; width <= 64; width += 7) begin
        tag = random_tag(rng, tag_len);
        cases.push_back(op_header(tag, tag_len, random_value(rng) >> (64 - width)));
      end
      for (int length = 1; length <= 8; length++) begin
        tag = random_tag(rng, tag_len);
        cases.push_back(op_chunk(rng.next(), length, tag, tag_len));
      end
      cases.push_back(random_raw_op(rng, 3'd6, tag_len));
      cases.push_back(random_raw_op(rng, 3'd7, tag_len));
      cases.push_back(random_raw_op(rng, KIND_NOP, tag_len));
    end
    $display("%s: %0d single-op cases, each in every lane", test_name, cases.size());

    // Place each case in lanes 0 to 3 of one beat, with an open and close around some
    count = 0;
    message = new();
    foreach (cases[i]) begin
      for (int lane = 0; lane < OPS_PER_BEAT; lane++) begin
        for (int j = 0; j < lane; j++) message.add(op_scramble(random_data_op(rng, 0), noise));
        message.add(op_scramble(cases[i], noise));
        message.align();
      end
      if (rng.chance(25)) begin
        send(message);
        message = new();
        count += 1;
      end
    end
    send(message);

    // Open and close with every tag length, alone and around fields
    for (int tag_len = 0; tag_len < 4; tag_len++) begin
      message = new();
      message.add(op_scramble(op_open(random_tag(rng, tag_len), tag_len), noise));
      message.add(op_scramble(op_close(), noise));
      message.add(op_scramble(op_open(random_tag(rng, tag_len), tag_len), noise));
      for (int i = 0; i < 6; i++) message.add(op_scramble(random_data_op(rng, 0), noise));
      message.add(op_scramble(op_close(), noise));
      send(message);
    end

    // Packed repeated fields
    for (int wtype = 0; wtype < 5; wtype++) begin
      message = new();
      message.add(op_field(24'h08, 1, WTYPE_VARINT, 1));
      message.add(op_open(short_tag_code(4, 2), 1));
      for (int i = 0; i < 3 + 5 * wtype; i++) begin
        tag = 24'(rng.next());
        message.add(op_scramble(op_field(tag, 0, 3'(wtype), random_value(rng)), noise));
      end
      message.add(op_close());
      send(message);
    end

    // A five-byte tag sent as a chunk ahead of a tagless field
    message = new();
    message.add(op_chunk(64'(tag_code(1 << 28, 0)), 5));
    message.add(op_field(24'd0, 0, WTYPE_VARINT, 150));
    message.add(op_chunk(64'(tag_code((1 << 29) - 1, 2)), 5));
    message.add(op_header(24'd0, 0, 3));
    message.add(op_chunk(64'h63_6261, 3));
    send(message);

    // Beats whose lanes all need splits
    for (int i = 0; i < 40; i++) begin
      message = new();
      beats = rng.range(1, 6);
      for (int j = 0; j < 4 * beats; j++) begin
        if (rng.chance(70)) begin
          tag = random_tag(rng, 3);
          message.add(op_scramble(op_field(tag, 3, WTYPE_VARINT, 64'hffff_ffff_ffff_fff0 | 64'(rng.below(16))), noise));
        end else begin
          message.add(op_scramble(random_data_op(rng, 0), noise));
        end
      end
      send(message);
    end

    set_traffic(10, 3, 90, 4);
    $display("%s: %0d messages queued", test_name, send_queue.size());
    wait_drained("encodings");
  endtask

  // Fillers of chunks up to 8 bytes, each chunk its own op
  task automatic add_filler(ser_message message, int count);
    int length;
    while (count > 0) begin
      length = count < 8 ? count : 8;
      message.add(op_chunk(rng.next(), length));
      count -= length;
    end
  endtask

  task automatic run_nesting();
    ser_message message;
    int tag_len;

    // Patches across rows 127 to 128 and 255 to 0 when the first message starts at row 0
    message = new();
    add_filler(message, 2048);
    send(message);
    for (int i = 0; i < 2; i++) begin
      message = new();
      add_filler(message, 2047);
      message.add(op_open(24'd0, 0));
      add_filler(message, 20);
      message.add(op_close());
      send(message);
      message = new();
      add_filler(message, 2016);
      send(message);
    end

    // An open at every byte position, closed in the same beat, the next and several later
    for (int row = 0; row < 2; row++) begin
      for (int position = 0; position < OUT_BYTES; position++) begin
        for (int distance = 0; distance < 3; distance++) begin
          message = new();
          tag_len = (position + distance) % 4;
          if (tag_len > position) tag_len = position;
          add_filler(message, row * OUT_BYTES + position - tag_len);
          if (distance == 0 && message.ops.size() % 4 > 1) message.align();
          message.add(op_open(random_tag(rng, tag_len), tag_len));
          if (distance == 0) begin
            message.add(op_field(24'h08, 1, WTYPE_VARINT, 64'(rng.below(300))));
          end else if (distance == 1) begin
            message.align();
            message.add(op_field(24'h08, 1, WTYPE_VARINT, 64'(rng.below(300))));
          end else begin
            repeat (rng.range(2, 6)) add_full_ops(message, rng, 4);
          end
          message.add(op_close());
          add_bytes(message, rng, rng.range(0, 40));
          send(message);
        end
      end
    end
    $display("%s: %0d messages with an open at every byte position", test_name, send_queue.size());
    wait_drained("positions");

    // Depth 8 with closes in one beat, and a close then open at depth 8
    message = new();
    for (int i = 0; i < NEST_DEPTH; i++) begin
      message.add(op_open(random_tag(rng, 1 + i % 3), 1 + i % 3));
      add_bytes(message, rng, i * 5);
    end
    message.align();
    repeat (NEST_DEPTH) message.add(op_close());
    send(message);
    message = new();
    for (int i = 0; i < NEST_DEPTH; i++) message.add(op_open(random_tag(rng, 1), 1));
    add_bytes(message, rng, 10);
    message.add(op_close());
    message.add(op_open(random_tag(rng, 2), 2));
    add_bytes(message, rng, 300);
    repeat (NEST_DEPTH) message.add(op_close());
    send(message);
    message = new();
    for (int round = 0; round < 12; round++) begin
      message.add(op_open(random_tag(rng, 1), 1));
      add_bytes(message, rng, rng.range(0, 20));
      message.add(op_close());
    end
    send(message);

    // Errors, each followed by a well-formed message
    for (int kind = 0; kind < 4; kind++) begin
      for (int depth = 0; depth <= NEST_DEPTH; depth += 4) begin
        message = new();
        add_bytes(message, rng, rng.range(0, 40));
        for (int i = 0; i < depth; i++) begin
          message.add(op_open(random_tag(rng, 1), 1));
          add_bytes(message, rng, rng.range(0, 12));
        end
        case (kind)
          0: repeat (depth + 1) message.add(op_close());
          1: repeat (NEST_DEPTH + 1 - depth) message.add(op_open(random_tag(rng, 2), 2));
          2: if (depth == 0) message.add(op_open(random_tag(rng, 1), 1));
          default: begin
            repeat (NEST_DEPTH + 1 - depth) message.add(op_open(random_tag(rng, 1), 1));
            add_bytes(message, rng, 50);
            repeat (NEST_DEPTH + 2) message.add(op_close());
          end
        endcase
        add_bytes(message, rng, rng.range(1, 60));
        message.add(op_open(random_tag(rng, 1), 1));
        add_bytes(message, rng, 5);
        message.add(op_close());
        send(message);
        message = random_message(rng, 10, 0, 0);
        send(message);
      end
    end

    // Long nests that give the largest lengths
    message = new();
    message.add(op_open(24'd0, 0));
    add_filler(message, MSG_MAX_BYTES - 2);
    message.add(op_close());
    send(message);
    message = new();
    message.add(op_open(random_tag(rng, 3), 3));
    message.add(op_open(random_tag(rng, 3), 3));
    add_bytes(message, rng, 3000);
    message.add(op_close());
    add_bytes(message, rng, 1000);
    message.add(op_close());
    send(message);

    // Closes faster than the patch queue drains
    for (int i = 0; i < 20; i++) begin
      message = new();
      repeat (rng.range(1, 60)) begin
        message.add(op_open(random_tag(rng, 1), 1));
        if (rng.chance(50)) message.add(op_field(24'h08, 1, WTYPE_VARINT, 64'(rng.below(200))));
        message.add(op_close());
      end
      send(message);
    end

    set_traffic(5, 2, 95, 3);
    wait_drained("nesting");
  endtask

  task automatic run_lengths();
    ser_message message;

    // Every length from 0 to 96, twice, each followed at once by the next
    for (int round = 0; round < 2; round++) begin
      for (int length = 0; length <= 96; length++) begin
        message = new();
        add_bytes(message, rng, length, round * 20);
        if (length == 0 && round == 1) repeat (9) message.add(op_nop());
        send(message);
      end
    end
    set_traffic(0, 1, 100, 1);
    wait_drained("lengths 0 to 96");

    // The limit and one byte past it
    message = new();
    add_bytes(message, rng, MSG_MAX_BYTES);
    send(message);
    message = new();
    add_bytes(message, rng, MSG_MAX_BYTES + 1);
    send(message);
    message = new();
    add_bytes(message, rng, 1);
    send(message);
    message = new();
    add_full_ops(message, rng, MSG_MAX_BYTES / 8);
    send(message);
    message = new();
    add_full_ops(message, rng, MSG_MAX_BYTES / 8 + 40);
    send(message);
    message = new();
    send(message);

    // A ten-byte varint across the cut, with ops after it
    message = new();
    add_filler(message, MSG_MAX_BYTES - 5);
    message.add(op_field(24'h08, 1, WTYPE_VARINT, '1));
    add_bytes(message, rng, 100);
    send(message);

    // A cut across an open nest, and an open across the cut
    message = new();
    add_bytes(message, rng, 100);
    message.add(op_open(random_tag(rng, 1), 1));
    add_bytes(message, rng, 50);
    message.add(op_open(random_tag(rng, 2), 2));
    add_bytes(message, rng, 4000);
    message.add(op_close());
    message.add(op_close());
    add_bytes(message, rng, 20);
    send(message);
    message = new();
    add_filler(message, MSG_MAX_BYTES - 1);
    message.add(op_open(24'd0, 0));
    message.add(op_close());
    send(message);
    message = new();
    add_filler(message, MSG_MAX_BYTES - 2);
    message.add(op_open(24'd0, 0));
    message.add(op_close());
    send(message);

    // A close just before the cut is still written
    message = new();
    add_filler(message, 3990);
    message.add(op_open(24'h0a, 1));
    add_filler(message, 96);
    message.add(op_close());
    add_filler(message, 64);
    send(message);
    for (int length = 97; length < 400; length += 37) begin
      message = new();
      add_bytes(message, rng, length);
      send(message);
    end
    wait_drained("lengths at the limit");
  endtask

  task automatic run_backpressure();
    int settings[5][4] = '{'{50, 1, 50, 1}, '{0, 1, 20, 1}, '{80, 4, 100, 1}, '{30, 8, 40, 30},
                           '{5, 2, 70, 2}};
    for (int phase = 0; phase < 5; phase++) begin
      set_traffic(settings[phase][0], settings[phase][1], settings[phase][2], settings[phase][3]);
      for (int i = 0; i < 60; i++) begin
        if (rng.chance(30)) send(random_message(rng, 8, 10, 0));
        else begin
          send(random_message(rng, 0, 0, 0));
        end
      end
      wait_drained($sformatf("phase %0d (gap %0d%%, ready %0d%%)", phase, settings[phase][0],
                             settings[phase][2]));
    end
  endtask

  task automatic run_reset();
    int assert_ps;
    int release_ps;
    for (int round = 0; round < 12; round++) begin
      for (int i = 0; i < 12; i++) send(random_message(rng, 8, 10, 0));
      set_traffic(round % 3 == 0 ? 0 : 20, 2, round % 4 == 1 ? 30 : 90, 6);
      wait_cycles(rng.range(5, 200));

      // Assert and release between edges; the driver offers a beat in the first cycle after
      assert_ps = period_ps * rng.range(30, 80) / 100;
      release_ps = period_ps * rng.range(30, 80) / 100;
      #(assert_ps * 1ps);
      rst_n = 1'b0;
      set_traffic(0, 1, 100, 1);
      wait_cycles(rng.range(1, 4));
      #(release_ps * 1ps);
      rst_n = 1'b1;
      $display("%s: reset %0d released at cycle %0d", test_name, round, cycle);
      wait_cycles(rng.range(0, 3));
    end
    for (int i = 0; i < 30; i++) send(random_message(rng, 8, 10, 0));
    set_traffic(10, 2, 80, 3);
    wait_drained("after the resets");
  endtask

  task automatic run_rate(int length, int count, string figure);
    ser_message message;
    real rate;
    measure_on = 1;
    measure_done = 0;
    measure_bytes = 0;
    measure_last_message = messages_queued + count - 1;
    for (int i = 0; i < count; i++) begin
      message = new();
      add_full_ops(message, rng, length / 8);
      send(message);
    end
    set_traffic(0, 1, 100, 1);
    wait_drained($sformatf("%0d messages of %0d bytes", count, length));
    rate = real'(measure_bytes) / real'(measure_last - measure_first + 1);
    $display("%s: %0d bytes from cycle %0d to %0d", test_name, measure_bytes, measure_first, measure_last);
    $display("FIGURE %s %0.2f", figure, rate);
    measure_on = 0;
  endtask

  task automatic run_random();
    int nest_percent;
    bit narrow;
    for (int phase = 0; phase < 4; phase++) begin
      case (phase)
        0: set_traffic(0, 1, 100, 1);
        1: set_traffic(30, 3, 60, 5);
        2: set_traffic(10, 1, 90, 1);
        default: set_traffic(50, 10, 30, 20);
      endcase
      for (int i = 0; i < 50; i++) begin
        nest_percent = rng.range(0, 15);
        narrow = rng.chance(50);
        send(random_message(rng, nest_percent, 15, narrow));
      end
      wait_drained($sformatf("random phase %0d", phase));
    end
  endtask

  // Open with a one-byte tag
  function automatic op_t small_open();
    return op_open(random_tag(rng, 1), 1);
  endfunction

  // Op of exactly 1 to 13 bytes
  function automatic op_t exact_op(int length);
    int tag_len;
    logic [23:0] tag;
    logic [63:0] value;
    tag_len = length > 3 ? 3 : length - 1;
    tag = random_tag(rng, tag_len);
    value = rng.next();
    if (length - tag_len <= 8) return op_chunk(value, length - tag_len, tag, tag_len);
    if (length - tag_len == 9) value = (value >> 8) | (64'd1 << 56);
    else value[63] = 1'b1;
    return op_field(tag, tag_len, WTYPE_VARINT, value);
  endfunction

  task automatic run_limits();
    ser_message message;
    ser_message stream;
    int depth;
    int row_leads[3] = '{2, 0, 1};
    int row_nests[3] = '{4, 8, 8};
    int row_tags[3] = '{2, 2, 1};

    // Fill the engine to 32 messages with out_ready low
    // A new message is refused only once 32 are held and none is still open, so the beats taken
    // here form one unbroken run, whichever message turns out to be the 32nd.
    for (int count = 28; count <= 40; count++) begin
      set_traffic(0, 1, 0, 1);
      intake_on = 1;
      intake_count = 0;
      for (int i = 0; i < count; i++) begin
        message = new();
        add_full_ops(message, rng, 4);
        send(message);
      end
      message = new();
      add_full_ops(message, rng, 96);
      send(message);
      wait_cycles(count + 150);
      intake_on = 0;
      $display("%s: %0d short messages and a long one, %0d beats taken in cycles %0d to %0d with out_ready low",
               test_name, count, intake_count, intake_first, intake_last);
      if (intake_last - intake_first + 1 != intake_count)
        fail("intake", $sformatf("%0d beats taken over %0d cycles with in_valid high and room for them",
                       intake_count, intake_last - intake_first + 1));
      set_traffic(0, 1, 100, 1);
      wait_drained($sformatf("32-message limit after %0d short messages", count));
    end

    // Close three nests in each of three slices
    // The lengths wait on the line still being filled, so nothing leaves the patch queue and a
    // slice of three closes must already count toward its hold.
    for (int shape = 0; shape < OPS_PER_BEAT; shape++) begin
      for (int tag_len = 0; tag_len < 2; tag_len++) begin
        message = new();
        depth = shape == 0 ? NEST_DEPTH - 1 : NEST_DEPTH;
        repeat (depth) message.add(op_open(random_tag(rng, tag_len), tag_len));
        message.align();
        for (int round = 0; round < 3; round++) begin
          for (int lane = 0; lane < OPS_PER_BEAT; lane++) begin
            if (lane == shape) message.add(op_open(24'd0, 0));
            else message.add(op_close());
          end
          depth -= 2;
        end
        repeat (depth) message.add(op_close());
        add_bytes(message, rng, rng.range(1, 80));
        send(message);
      end
    end
    set_traffic(0, 1, 100, 1);
    wait_drained("three closes a slice");

    // Hold the write port with patches while full rows arrive
    // Four or eight lengths become writable at once, so the staging ring fills with lines that
    // wait for their commit while the next slice is held.
    for (int tag_len = 0; tag_len < 4; tag_len++) begin
      for (int nests = 4; nests <= NEST_DEPTH; nests += 4) begin
        for (int lead = 0; lead < 3; lead++) begin
          message = new();
          add_full_ops(message, rng, 5 * lead);
          message.align();
          repeat (nests) message.add(op_open(random_tag(rng, tag_len), tag_len));
          repeat (nests) message.add(op_close());
          add_full_ops(message, rng, 4 * 16);
          send(message);
        end
      end
    end

    // End the reserved bytes on a row boundary
    // Messages of 17 rows move the full ring through each of its four lines.
    for (int shape = 0; shape < 3; shape++) begin
      repeat (STAGING_LINES) begin
        message = new();
        add_full_ops(message, rng, row_leads[shape]);
        message.align();
        repeat (row_nests[shape]) message.add(op_open(random_tag(rng, row_tags[shape]), row_tags[shape]));
        repeat (row_nests[shape]) message.add(op_close());
        add_full_ops(message, rng, 4 * 16);
        send(message);
      end
    end
    set_traffic(0, 1, 100, 1);
    wait_drained("patches against line commits");

    // Meet the 32-byte pass limit from both sides
    message = new();
    for (int first = 8; first <= MAX_OP_BYTES; first++) begin
      for (int second = 8; second <= MAX_OP_BYTES; second++) begin
        for (int third = 8; third <= MAX_OP_BYTES; third++) begin
          message.add(exact_op(first));
          message.add(exact_op(second));
          message.add(exact_op(third));
          message.add(exact_op(rng.range(1, MAX_OP_BYTES)));
          if (message.ops.size() == 4 * 64) begin
            send(message);
            message = new();
          end
        end
      end
    end
    send(message);
    set_traffic(10, 2, 90, 2);
    wait_drained("pass limit");

    // Raise nesting errors in each lane, with more events after them
    for (int lane = 0; lane < OPS_PER_BEAT; lane++) begin
      message = new();
      for (int j = 0; j < lane; j++) message.add(exact_op(rng.range(1, LANE_BYTES)));
      message.add(op_close());
      for (int j = lane + 1; j < OPS_PER_BEAT; j++) begin
        if (j % 2 == 0) message.add(small_open());
        else message.add(op_close());
      end
      message.add(small_open());
      add_bytes(message, rng, rng.range(1, 40));
      message.add(op_close());
      send(message);
      message = new();
      repeat (NEST_DEPTH) message.add(small_open());
      message.align();
      for (int j = 0; j < lane; j++) message.add(exact_op(rng.range(1, LANE_BYTES)));
      message.add(small_open());
      for (int j = lane + 1; j < OPS_PER_BEAT; j++) begin
        if (j % 2 == 0) message.add(op_close());
        else message.add(small_open());
      end
      repeat (NEST_DEPTH) message.add(op_close());
      send(message);
      send(random_message(rng, 10, 0, 0));
    end
    set_traffic(0, 1, 100, 1);
    wait_drained("nesting errors inside a slice");

    // Send an empty message with nothing after it
    message = new();
    send(message);
    wait_drained("an empty message alone");

    // Drain a plain message while the next one closes nests
    // Only a length in the row being read may stop the drain, so the plain message leaves at one
    // beat a cycle.
    for (int round = 0; round < 3; round++) begin
      set_traffic(0, 1, 0, 1);
      stream = new();
      add_full_ops(stream, rng, 4 * 64);
      steady_list.push_back(stream);
      send(stream);
      message = new();
      for (int i = 0; i < 60; i++) begin
        message.add(small_open());
        add_full_ops(message, rng, 1 + round);
        message.add(op_close());
        add_full_ops(message, rng, 1);
      end
      send(message);
      wait_cycles(64 + 4 * round);
      set_traffic(0, 1, 100, 1);
      wait_drained($sformatf("plain message ahead of nests, round %0d", round));
    end
  endtask

  // Main

  initial begin
    // Hold reset for a few edges, then run the selected test
    wait_cycles(1);
    $display("%s: seed %0d, period %0d ps, LANE_BYTES %0d", test_name, seed, period_ps, LANE_BYTES);
    wait_cycles(4);
    #((period_ps / 2) * 1ps);
    rst_n = 1'b1;
    case (test_name)
      "encodings": run_encodings();
      "nesting": run_nesting();
      "lengths": run_lengths();
      "backpressure": run_backpressure();
      "reset": run_reset();
      "rate128": begin
        run_rate(128, 150, "rate128_bytes_per_cycle");
        run_rate(32, 300, "rate32_bytes_per_cycle");
      end
      "workload": begin
        cycle_limit = 20000;
        run_rate(MSG_MAX_BYTES, 12, "egress_bytes_per_cycle");
      end
      "random": run_random();
      "limits": run_limits();
      default: fail("setup", $sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
