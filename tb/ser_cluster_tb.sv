// Cluster testbench

module ser_cluster_tb;

  import ser_pkg::*;
  import ser_model_pkg::*;
  import ser_ahb_pkg::*;

  localparam int CAPACITY = ENGINE_MESSAGES;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_MSG_COUNT = 12'h010;
  localparam logic [11:0] ADDR_ERR_COUNT = 12'h020;
  localparam logic [11:0] ADDR_SPLIT_COUNT = 12'h030;
  localparam logic [11:0] ADDR_EGR_COUNT = 12'h040;
  localparam logic [31:0] ID_VALUE = 32'h5345_5201;

  // Counter words as indices of 32-bit registers
  localparam int MSG_SLOT = int'(ADDR_MSG_COUNT) / 4;
  localparam int ERR_SLOT = int'(ADDR_ERR_COUNT) / 4;
  localparam int SPLIT_SLOT = int'(ADDR_SPLIT_COUNT) / 4;
  localparam int EGR_SLOT = int'(ADDR_EGR_COUNT) / 4;

  // Egress ready modes
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  // Lag of a counter or STATUS read, in hclk periods
  localparam int SNAPSHOT_PERIODS = 12;

  // Re-enable sweep: steps, and the clk cycle at which queue 1 starts to offer. Each pair of
  // steps moves the CTRL write by one hclk period and the offer by one clk cycle in between.
  localparam int SWEEP_STEPS = 12;
  localparam int SWEEP_RELEASE_CYCLES = 12;

  // Ports of the cluster
  logic clk;
  logic rst_n;
  logic hclk;
  logic hresetn;
  logic [QUEUES-1:0] ing_valid;
  logic [QUEUES-1:0] ing_ready;
  logic [QUEUES-1:0] ing_last;
  logic [QUEUES*IN_BITS-1:0] ing_data;
  logic [QUEUES-1:0] egr_valid;
  logic [QUEUES-1:0] egr_ready;
  logic [QUEUES-1:0] egr_last;
  logic [QUEUES-1:0] egr_error;
  logic [QUEUES*6-1:0] egr_bytes;
  logic [QUEUES*OUT_BITS-1:0] egr_data;
  logic ahb_sel;
  logic [11:0] ahb_addr;
  logic [1:0] ahb_trans;
  logic ahb_write;
  logic [2:0] ahb_size;
  logic [31:0] ahb_wdata;
  logic ahb_ready;
  logic ahb_readyout;
  logic [31:0] ahb_rdata;
  logic ahb_resp;
  logic scan_en;
  logic test_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  bit judge;
  bit ahb_judge;

  ser_cluster dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .ing_valid    (ing_valid),
    .ing_ready    (ing_ready),
    .ing_last     (ing_last),
    .ing_data     (ing_data),
    .egr_valid    (egr_valid),
    .egr_ready    (egr_ready),
    .egr_last     (egr_last),
    .egr_error    (egr_error),
    .egr_bytes    (egr_bytes),
    .egr_data     (egr_data),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (ahb_size),
    .ahb_burst    (3'd0),
    .ahb_prot     (4'b0011),
    .ahb_mastlock (1'b0),
    .ahb_wdata    (ahb_wdata),
    .ahb_ready    (ahb_ready),
    .ahb_readyout (ahb_readyout),
    .ahb_rdata    (ahb_rdata),
    .ahb_resp     (ahb_resp),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  ser_ahb_master ahb (
    .hclk     (hclk),
    .hresetn  (hresetn),
    .judge    (ahb_judge),
    .sel      (ahb_sel),
    .addr     (ahb_addr),
    .trans    (ahb_trans),
    .write    (ahb_write),
    .size     (ahb_size),
    .wdata    (ahb_wdata),
    .ready    (ahb_ready),
    .readyout (ahb_readyout),
    .rdata    (ahb_rdata),
    .resp     (ahb_resp)
  );

  // Clocks
  real period_ns;
  int clk_high_ps;
  int clk_low_ps;
  localparam realtime ONE_PS = 1ps;

  // Reporting
  string run_name;
  int failures;
  int cycle;
  int cycle_limit;

  // Random sources: message contents, run decisions, the data that nothing reads, and the
  // ingress gaps and egress ready, drawn every cycle so that no draw depends on the design
  ser_random traffic;
  ser_random timing;
  ser_random noise;
  ser_random gaps;
  ser_random readiness;
  int gap_roll[QUEUES];
  int ready_roll[QUEUES];
  int seed;

  // Sources
  ser_message pending[QUEUES][$];
  ser_message sending[QUEUES];
  int sending_beat[QUEUES];
  bit offer_hold[QUEUES];
  int gap_percent[QUEUES];
  int flight_limit[QUEUES];
  bit forbid[QUEUES];
  int accepted[QUEUES];
  bit took[QUEUES];
  bit aborted[QUEUES];
  realtime accept_time[QUEUES][$];
  int unforbid_queue;
  int unforbid_port;
  int unforbid_count;

  // Sinks
  ser_message expected[QUEUES][$];
  int egress_beat[QUEUES];
  int ready_mode[QUEUES];
  int ready_percent[QUEUES];
  bit hold_check[QUEUES];
  logic [OUT_BITS-1:0] held_data[QUEUES];
  logic [5:0] held_bytes[QUEUES];
  logic held_last[QUEUES];
  logic held_error[QUEUES];
  int delivered[QUEUES];

  // Counts since the last core reset, as the counters should show them
  int egr_count[QUEUES];
  int error_count[QUEUES];
  int split_count[QUEUES];
  realtime count_time[QUEUES][$];
  int count_value[QUEUES][$];

  // Rate windows
  bit window_open;
  int window_beats[QUEUES];
  int window_cycles;
  int first_beat_cycle[QUEUES];
  int last_end_cycle[QUEUES];
  longint bytes_total[QUEUES];
  longint bytes_at_end[QUEUES];

  // Core reset as its synchronizer sees it
  bit core_low_seen;
  int core_edges_after_release;
  bit core_in_reset;
  realtime core_fall[$];
  realtime core_release[$];

  // Fabric reset
  bit fabric_low_seen;
  int hclk_edges_after_release;
  realtime fabric_fall[$];
  realtime fabric_release[$];

  // Registers
  logic [31:0] ctrl_model;
  ahb_transfer_t results[int];
  logic [31:0] last_counter[64];
  realtime last_counter_time[64];
  bit counter_read[64];
  int engine_shift[QUEUES];
  bit use_shift;
  bit poll_on;
  bit ctrl_changed;
  event checked;

  // Checks, stimulus and runs
  class cluster_bench;

    function real now_ns();
      return $realtime / ONE_PS / 1000.0;
    endfunction

    function void fail(string text);
      failures++;
      if (failures <= 12) $display("BENCH FAIL at %0.3f ns, cycle %0d: %s", now_ns(), cycle, text);
    endfunction

    function void note(string text);
      $display("[%s] cycle %0d, %0.1f ns: %s", run_name, cycle, now_ns(), text);
    endfunction

    task finish_run();
      // Give the bus faults their say first
      while (ahb.fault_text.size() > 0) fail(ahb.fault_text.pop_front());
      if (failures == 0) begin
        $display("FIGURE cycles %0d", cycle);
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d mismatches in run %s", failures, run_name);
        $error("cluster bench run %s failed", run_name);
      end
      $finish;
    endtask

    // Messages
    function logic [63:0] value_of_width(int bits);
      logic [63:0] value;
      value = traffic.next();
      if (bits <= 0) return 64'd0;
      if (bits < 64) value = (value & ((64'd1 << bits) - 1)) | (64'd1 << (bits - 1));
      return value;
    endfunction

    // One tag of 1 to 3 bytes, or none
    function void random_tag(output logic [23:0] tag, output int tag_len);
      int number;
      tag_len = traffic.range(0, 3);
      case (tag_len)
        1: number = traffic.range(1, 15);
        2: number = traffic.range(16, 2047);
        3: number = traffic.range(2048, 262143);
        default: number = 0;
      endcase
      tag = 24'd0;
      if (tag_len != 0) tag = short_tag_code(longint'(number), traffic.range(0, 5));
    endfunction

    function op_t random_field();
      logic [23:0] tag;
      int tag_len;
      logic [2:0] wtype;
      logic [63:0] value;
      random_tag(tag, tag_len);
      wtype = 3'(traffic.below(8));
      value = value_of_width(traffic.range(0, 64));
      if (traffic.chance(15)) value = ~value;
      return op_field(tag, tag_len, wtype, value);
    endfunction

    // Ops of 8 bytes (a one-byte tag and a seven-byte varint), 32 bytes a beat
    function op_t eight_byte_field();
      logic [63:0] value;
      value = (traffic.next() & 64'h0001_ffff_ffff_ffff) | 64'h0000_0400_0000_0000;
      return op_field(short_tag_code(longint'(traffic.range(1, 15)), 0), 1, WTYPE_VARINT, value);
    endfunction

    function ser_message stream_message(int bytes);
      ser_message message;
      message = new();
      for (int i = 0; i < bytes / 8; i++) message.add(eight_byte_field());
      message.build();
      return message;
    endfunction

    // Add a bytes field of the given length: a header and chunks of 1 to 8 bytes
    function int add_bytes_field(ser_message message, int length);
      logic [23:0] tag;
      int tag_len;
      int rest;
      int count;
      int emitted;
      random_tag(tag, tag_len);
      message.add(op_scramble(op_header(tag, tag_len, 64'(length)), traffic));
      emitted = op_length(message.ops[$]);
      rest = length;
      while (rest > 0) begin
        count = traffic.range(1, rest < 8 ? rest : 8);
        message.add(op_scramble(op_chunk(traffic.next(), count), traffic));
        rest -= count;
        emitted += count;
      end
      return emitted;
    endfunction

    // Random message of about target bytes. Fault: 0 none, 1 ninth open, 2 close on an empty
    // stack, 3 end with open messages.
    function ser_message random_message(int target, int nest_percent, int fault);
      ser_message message;
      op_t op;
      int length;
      int depth;
      int pick;
      int fault_at;
      bit fault_done;
      longint number;
      logic [23:0] tag;
      logic [2:0] wtype;
      logic [2:0] kind;
      logic [63:0] value;
      message = new();
      length = 0;
      depth = 0;
      fault_at = traffic.below(target + 1);
      fault_done = 1'b0;
      while (length < target || (fault != 0 && !fault_done)) begin
        pick = traffic.below(100);

        // Insert the fault once its place is reached
        if (fault != 0 && !fault_done && length >= fault_at) begin
          fault_done = 1'b1;
          if (fault == 1) begin
            while (depth < NEST_DEPTH + 1) begin
              message.add(op_open(short_tag_code(longint'(traffic.range(1, 15)), 2), 1));
              length += 3;
              depth++;
              if (traffic.chance(50)) begin
                message.add(op_scramble(random_field(), traffic));
                length += op_length(message.ops[$]);
              end
            end
          end else if (fault == 2) begin
            while (depth > 0) begin
              message.add(op_close());
              depth--;
            end
            message.add(op_scramble(op_close(), traffic));
          end
          continue;
        end

        if (pick < 45) begin
          op = random_field();
          if (traffic.chance(50)) op = op_scramble(op, traffic);
          message.add(op);
          length += op_length(op);
        end else if (pick < 55) begin
          length += add_bytes_field(message, traffic.range(0, 40));
        end else if (pick < 55 + nest_percent / 2 && depth < NEST_DEPTH) begin
          tag = short_tag_code(longint'(traffic.range(1, 2047)), 2);
          message.add(op_scramble(op_open(tag, traffic.range(0, 2)), traffic));
          length += op_length(message.ops[$]);
          depth++;
        end else if (pick < 55 + nest_percent && depth > 0) begin
          message.add(op_scramble(op_close(), traffic));
          depth--;
        end else if (pick < 85 && depth < NEST_DEPTH) begin
          // Packed repeated field
          message.add(op_open(short_tag_code(longint'(traffic.range(1, 15)), 2), 1));
          length += 3;
          for (int i = traffic.range(1, 9); i > 0; i--) begin
            wtype = 3'(traffic.range(0, 4));
            value = value_of_width(traffic.range(1, 64));
            message.add(op_scramble(op_field(24'd0, 0, wtype, value), traffic));
            length += op_length(message.ops[$]);
          end
          message.add(op_close());
        end else if (pick < 90) begin
          // Tag of four or five bytes sent as a chunk
          number = longint'(traffic.range(262144, 536870911));
          message.add(op_chunk(64'(tag_code(number, 0)), tag_length(number)));
          message.add(op_field(24'd0, 0, WTYPE_VARINT, value_of_width(traffic.range(1, 64))));
          length += op_length(message.ops[$-1]) + op_length(message.ops[$]);
        end else if (pick < 95) begin
          kind = 3'd0;
          if (traffic.chance(50)) kind = 3'(traffic.range(6, 7));
          message.add(op_scramble(make_op(kind, 3'd0, 0, 24'd0, 64'd0), traffic));
        end else begin
          message.add(op_scramble(random_field(), traffic));
          length += op_length(message.ops[$]);
        end
      end

      // Close what is open unless the message is meant to end with open entries
      if (fault != 3) begin
        while (depth > 0) begin
          message.add(op_close());
          depth--;
        end
      end else if (depth == 0) begin
        message.add(op_open(short_tag_code(longint'(traffic.range(1, 15)), 2), 1));
      end
      message.build();
      return message;
    endfunction

    // A percentage that is 0 with the given chance, else drawn from low to high. Random calls
    // stay out of ?: arms because one simulator evaluates both arms.
    function int share(int zero_percent, int low, int high);
      if (timing.chance(zero_percent)) return 0;
      return timing.range(low, high);
    endfunction

    // Queue count random messages of low to high bytes without faults
    function void load(int q, int count, int low, int high, int nest_percent);
      for (int i = 0; i < count; i++)
        pending[q].push_back(random_message(traffic.range(low, high), nest_percent, 0));
    endfunction

    function ser_message empty_message();
      ser_message message;
      message = new();
      message.build();
      return message;
    endfunction

    // Add chunks of 1 to 8 bytes that emit the given number of bytes
    function void add_chunks(ser_message message, int bytes);
      int count;
      while (bytes > 0) begin
        count = traffic.range(1, bytes < 8 ? bytes : 8);
        message.add(op_scramble(op_chunk(traffic.next(), count), traffic));
        bytes -= count;
      end
    endfunction

    // Add eight-byte fields up to a byte count, with a chunk for the rest
    function void add_fill(ser_message message, int bytes);
      for (int i = 0; i < bytes / 8; i++) message.add(eight_byte_field());
      if (bytes % 8 != 0) message.add(op_chunk(traffic.next(), bytes % 8));
    endfunction

    function op_t small_open();
      return op_open(short_tag_code(longint'(traffic.range(1, 15)), 2), 1);
    endfunction

    // Op of exactly 1 to 13 bytes
    function op_t sized_op(int length);
      logic [23:0] tag;
      int tag_len;
      logic [63:0] value;
      tag_len = length > 3 ? 3 : length - 1;
      tag = short_tag_code(longint'(traffic.range(2048, 262143)), 0);
      if (length - tag_len <= 8) return op_chunk(traffic.next(), length - tag_len, tag, tag_len);
      value = traffic.next();
      if (length - tag_len == 9) value = (value >> 8) | (64'd1 << 56);
      else value[63] = 1'b1;
      return op_field(tag, tag_len, WTYPE_VARINT, value);
    endfunction

    // Beats of 8- to 13-byte ops in lanes 0 to 2, which meet the 32-byte pass limit from both sides
    function void pass_limit_messages(ref ser_message list[$]);
      ser_message message;
      message = new();
      for (int first = 8; first <= MAX_OP_BYTES; first++) begin
        for (int second = 8; second <= MAX_OP_BYTES; second++) begin
          for (int third = 8; third <= MAX_OP_BYTES; third++) begin
            message.add(sized_op(first));
            message.add(sized_op(second));
            message.add(sized_op(third));
            message.add(sized_op(traffic.range(1, MAX_OP_BYTES)));
            if (message.ops.size() == 4 * 64) begin
              message.build();
              list.push_back(message);
              message = new();
            end
          end
        end
      end
      message.build();
      list.push_back(message);
    endfunction

    // Messages at the limits of the message rules, spread over the queues by the caller
    function void corner_messages(ref ser_message list[$]);
      ser_message message;
      logic [39:0] long_tag;
      logic [23:0] tag;

      // Empty, and every length from 1 to 96 bytes
      list.push_back(empty_message());
      for (int length = 1; length <= 96; length++) begin
        message = new();
        add_chunks(message, length);
        message.build();
        list.push_back(message);
      end

      // An open at every row position, closed in its beat, the next beat or beats later
      for (int position = 0; position < 32; position++) begin
        for (int distance = 0; distance < 3; distance++) begin
          message = new();
          add_chunks(message, position);
          message.align();
          message.add(small_open());
          message.add(eight_byte_field());
          if (distance > 0) message.align();
          if (distance > 1) add_fill(message, 96 + position);
          message.add(op_close());
          message.add(random_field());
          message.build();
          list.push_back(message);
        end
      end

      // Depth 8, a ninth open, and a close then an open at depth 8
      for (int variant = 0; variant < 3; variant++) begin
        message = new();
        for (int level = 0; level < NEST_DEPTH + (variant == 1 ? 1 : 0); level++) begin
          message.add(small_open());
          message.add(random_field());
        end
        if (variant == 2) begin
          message.add(op_close());
          message.add(small_open());
          message.add(random_field());
        end
        for (int level = 0; level < NEST_DEPTH + (variant == 1 ? 1 : 0); level++)
          message.add(op_close());
        message.build();
        list.push_back(message);
      end

      // A close on an empty stack, and an end with open messages
      message = new();
      message.add(random_field());
      message.add(op_close());
      message.add(small_open());
      message.add(random_field());
      message.add(op_close());
      message.build();
      list.push_back(message);
      message = new();
      message.add(small_open());
      message.add(small_open());
      message.add(random_field());
      message.add(op_close());
      message.build();
      list.push_back(message);

      // Closes in quick succession, enough to fill the patch queue
      message = new();
      for (int i = 0; i < 24; i++) begin
        message.add(small_open());
        message.add(op_close());
      end
      for (int round = 0; round < 3; round++) begin
        for (int level = 0; level < NEST_DEPTH; level++) message.add(small_open());
        for (int level = 0; level < NEST_DEPTH; level++) message.add(op_close());
      end
      message.build();
      list.push_back(message);

      // Every lane wider than LANE_BYTES, and a tag of five bytes sent as a chunk
      message = new();
      for (int i = 0; i < 16; i++) begin
        tag = short_tag_code(longint'(traffic.range(2048, 262143)), 0);
        message.add(op_field(tag, 3, WTYPE_VARINT, ~value_of_width(traffic.range(1, 20))));
      end
      long_tag = tag_code(longint'(300000000), 2);
      message.add(op_chunk(64'(long_tag), tag_length(longint'(300000000))));
      message.add(op_header(24'd0, 0, 64'd3));
      message.add(op_chunk(traffic.next(), 3));
      message.build();
      list.push_back(message);

      // 4096 bytes with a close at the limit, 4097 bytes, and cuts across open messages
      message = new();
      message.add(small_open());
      add_fill(message, 4093);
      message.add(op_close());
      message.build();
      list.push_back(message);
      message = new();
      add_fill(message, 4097);
      message.build();
      list.push_back(message);
      for (int start = 4080; start <= 4096; start += 2) begin
        message = new();
        message.add(small_open());
        add_fill(message, start - 3);
        message.add(small_open());
        add_fill(message, 20);
        message.add(op_close());
        message.add(op_close());
        message.add(random_field());
        message.build();
        list.push_back(message);
      end
    endfunction

    // Message for a run that mixes everything: lengths 0 to 4400 and every fault
    function ser_message mixed_message(int error_percent, int long_percent);
      int target;
      int fault;
      int pick;
      pick = traffic.below(100);
      if (pick < 5) return empty_message();
      if (traffic.chance(long_percent)) target = traffic.range(1500, 4400);
      else if (pick < 60) target = traffic.range(1, 120);
      else target = traffic.range(120, 700);
      fault = 0;
      if (traffic.chance(error_percent)) fault = traffic.range(1, 3);
      return random_message(target, 30, fault);
    endfunction

    // Streams, every clk edge
    function string beat_text(logic [OUT_BITS-1:0] data, logic [5:0] count, logic last,
                              logic error);
      out_beat_t beat;
      beat.data = data;
      beat.count = count;
      beat.last = last;
      beat.error = error;
      return $sformatf("bytes=%0d last=%b error=%b data=%s", count, last, error,
                       hex_bytes(beat_bytes(beat)));
    endfunction

    function void check_ingress(int q);
      took[q] = 1'b0;
      if (!judge) return;
      if (ing_ready[q] !== 1'b0 && ing_ready[q] !== 1'b1) begin
        fail($sformatf("ing_ready[%0d] is unknown", q));
        return;
      end
      if (core_in_reset && ing_ready[q] !== 1'b0)
        fail($sformatf("ing_ready[%0d] is high while the core is in reset", q));
      if (!(ing_valid[q] && ing_ready[q])) return;

      // Take the beat
      took[q] = 1'b1;
      if (forbid[q])
        fail($sformatf("queue %0d accepted a beat while it is disabled or pending", q));
      if (sending_beat[q] == 0) begin
        accepted[q]++;
        accept_time[q].push_back($realtime);
        expected[q].push_back(sending[q]);
      end
      sending_beat[q]++;
      if (sending_beat[q] == sending[q].in_beats.size()) begin
        sending[q] = null;
        sending_beat[q] = 0;
      end
    endfunction

    function void check_egress(int q);
      logic valid;
      logic [OUT_BITS-1:0] data;
      logic [5:0] count;
      logic last;
      logic error;
      out_beat_t want;
      ser_message message;
      int first;
      int taken;
      valid = egr_valid[q];
      data = egr_data[OUT_BITS*q +: OUT_BITS];
      count = egr_bytes[6*q +: 6];
      last = egr_last[q];
      error = egr_error[q];
      if (!judge) return;

      if (valid !== 1'b0 && valid !== 1'b1) begin
        fail($sformatf("egr_valid[%0d] is unknown", q));
        return;
      end
      if (core_in_reset) begin
        if (valid !== 1'b0) fail($sformatf("egr_valid[%0d] is high while the core is in reset", q));
        hold_check[q] = 1'b0;
        return;
      end

      // A beat on offer stays until taken
      if (hold_check[q]) begin
        if (valid !== 1'b1)
          fail($sformatf("egr_valid[%0d] fell before its beat was taken", q));
        else if (data !== held_data[q] || count !== held_bytes[q] || last !== held_last[q] ||
                 error !== held_error[q])
          fail($sformatf("port %0d changed its beat while egr_ready was low: was %s, now %s", q,
                         beat_text(held_data[q], held_bytes[q], held_last[q], held_error[q]),
                         beat_text(data, count, last, error)));
      end
      hold_check[q] = 1'b0;
      if (valid !== 1'b1) return;

      // Compare the beat with the model
      if (expected[q].size() == 0) begin
        fail($sformatf("port %0d sends a beat but queue %0d has no message outstanding: %s", q, q,
                       beat_text(data, count, last, error)));
        return;
      end
      message = expected[q][0];
      want = message.out_beats[egress_beat[q]];
      if (data !== want.data || count !== want.count || last !== want.last ||
          error !== want.error) begin
        first = 0;
        while (first < OUT_BYTES && data[8*first +: 8] === want.data[8*first +: 8]) first++;
        fail($sformatf("port %0d, message %0d (%s), beat %0d of %0d, first wrong byte %0d", q,
                       delivered[q], message.summary(), egress_beat[q], message.out_beats.size(),
                       first));
        if (failures <= 12) begin
          $display("    expected %s", beat_text(want.data, want.count, want.last, want.error));
          $display("    received %s", beat_text(data, count, last, error));
        end
      end

      if (!egr_ready[q]) begin
        hold_check[q] = 1'b1;
        held_data[q] = data;
        held_bytes[q] = count;
        held_last[q] = last;
        held_error[q] = error;
        return;
      end

      // A full row leaves as a non-last beat only once a later byte exists, and the last beat
      // only after the message's last ingress beat
      taken = (sending[q] == message) ? sending_beat[q] : message.in_beats.size();
      if (taken < message.in_beats.size() &&
          (want.last || taken == 0 ||
           message.beat_end[taken - 1] <= OUT_BYTES * (egress_beat[q] + 1)))
        fail($sformatf("port %0d sends beat %0d of message %0d after %0d of its %0d ingress beats",
                       q, egress_beat[q], delivered[q], taken, message.in_beats.size()));

      // Account for the transfer
      if (first_beat_cycle[q] < 0) first_beat_cycle[q] = cycle;
      bytes_total[q] += longint'(want.count);
      if (window_open) window_beats[q]++;
      egress_beat[q]++;
      if (egress_beat[q] == message.out_beats.size()) begin
        void'(expected[q].pop_front());
        egress_beat[q] = 0;
        delivered[q]++;
        last_end_cycle[q] = cycle;
        bytes_at_end[q] = bytes_total[q];
        egr_count[q]++;
        if (message.error) error_count[q]++;
        split_count[q] += message.splits;
        count_time[q].push_back($realtime);
        count_value[q].push_back(egr_count[q]);
        while (count_time[q].size() > 64) begin
          void'(count_time[q].pop_front());
          void'(count_value[q].pop_front());
        end
      end
    endfunction

    // Next beat offered by a source
    function void next_offer(int q, output logic valid, output logic last,
                             output logic [IN_BITS-1:0] data);
      bit room;
      valid = 1'b0;
      last = 1'(noise.below(2));
      for (int i = 0; i < IN_BITS / 64; i++) data[64*i +: 64] = noise.next();
      room = flight_limit[q] == 0 || expected[q].size() < flight_limit[q];
      if (sending[q] == null && pending[q].size() > 0 && !offer_hold[q] && room) begin
        sending[q] = pending[q].pop_front();
        sending_beat[q] = 0;
      end
      if (sending[q] == null) return;
      if (gap_roll[q] < gap_percent[q]) return;
      valid = 1'b1;
      last = sending_beat[q] == sending[q].in_beats.size() - 1;
      data = sending[q].in_beats[sending_beat[q]];
    endfunction

    function string direction(logic write);
      return write ? "write" : "read";
    endfunction

    function string response(logic resp);
      return resp === 1'b1 ? "ERROR" : "OKAY";
    endfunction

    function bit mapped(logic [11:0] addr);
      logic [11:0] word;
      word = {addr[11:2], 2'b00};
      return word inside {ADDR_ID, ADDR_CTRL, ADDR_STATUS} ||
             (word >= ADDR_MSG_COUNT && word < ADDR_EGR_COUNT + 12'h010);
    endfunction

    function bit is_counter(logic [11:0] addr);
      return addr >= ADDR_MSG_COUNT && addr < ADDR_EGR_COUNT + 12'h010;
    endfunction

    function string register_name(logic [11:0] addr);
      logic [11:0] word;
      word = {addr[11:2], 2'b00};
      if (word == ADDR_ID) return "ID";
      if (word == ADDR_CTRL) return "CTRL";
      if (word == ADDR_STATUS) return "STATUS";
      if (word >= ADDR_MSG_COUNT && word < ADDR_ERR_COUNT)
        return $sformatf("MSG_COUNT[%0d]", (word - ADDR_MSG_COUNT) / 4);
      if (word >= ADDR_ERR_COUNT && word < ADDR_SPLIT_COUNT)
        return $sformatf("ERR_COUNT[%0d]", (word - ADDR_ERR_COUNT) / 4);
      if (word >= ADDR_SPLIT_COUNT && word < ADDR_EGR_COUNT)
        return $sformatf("SPLIT_COUNT[%0d]", (word - ADDR_SPLIT_COUNT) / 4);
      if (word >= ADDR_EGR_COUNT && word < ADDR_EGR_COUNT + 12'h010)
        return $sformatf("EGR_COUNT[%0d]", (int'(word) - EGR_SLOT * 4) / 4);
      return $sformatf("0x%03x", addr);
    endfunction

    // A reset fall or release between two times, with the lag of a snapshot on either side
    function bit reset_near(realtime from, realtime to);
      realtime margin;
      margin = (SNAPSHOT_PERIODS + 4) * 2000 * ONE_PS;
      foreach (core_fall[i]) begin
        if (core_fall[i] >= from - margin && core_fall[i] <= to + margin) return 1'b1;
        if (core_release[i] == 0 || (core_release[i] >= from - margin && core_release[i] <= to))
          return 1'b1;
      end
      foreach (fabric_fall[i]) begin
        if (fabric_fall[i] >= from - margin && fabric_fall[i] <= to + margin) return 1'b1;
        if (fabric_release[i] == 0 ||
            (fabric_release[i] >= from - margin && fabric_release[i] <= to))
          return 1'b1;
      end
      return 1'b0;
    endfunction

    // Core in reset at some time in [from, to], or all of it
    function bit core_reset_touches(realtime from, realtime to);
      foreach (core_fall[i])
        if (core_fall[i] <= to && (core_release[i] == 0 || core_release[i] >= from)) return 1'b1;
      return 1'b0;
    endfunction

    function bit fabric_reset_touches(realtime from, realtime to);
      foreach (fabric_fall[i])
        if (fabric_fall[i] <= to && (fabric_release[i] == 0 || fabric_release[i] >= from))
          return 1'b1;
      return 1'b0;
    endfunction

    function bit core_reset_covers(realtime from, realtime to);
      foreach (core_fall[i])
        if (core_fall[i] <= from && (core_release[i] == 0 || core_release[i] >= to)) return 1'b1;
      return 1'b0;
    endfunction

    // EGR_COUNT may show any count that the port had in the window, the last snapshot taken before
    // a core reset in the window, and 0 shortly after hresetn
    function bit egress_count_fits(int q, logic [31:0] value, realtime start,
                                   realtime finish);
      realtime from;
      int held;
      realtime lag;
      lag = SNAPSHOT_PERIODS * 2000 * ONE_PS;
      from = start - lag - 2 * period_ns * 1000 * ONE_PS;

      held = 0;
      for (int i = 0; i < count_time[q].size(); i++) begin
        if (count_time[q][i] <= from) held = count_value[q][i];
        else if (count_time[q][i] <= finish && count_value[q][i] == int'(value)) return 1'b1;
      end
      if (held == int'(value)) return 1'b1;

      foreach (core_fall[i]) begin
        if (core_fall[i] <= finish && (core_release[i] == 0 || core_release[i] >= from - lag)) begin
          held = 0;
          for (int j = 0; j < count_time[q].size(); j++) begin
            if (count_time[q][j] < core_fall[i] - lag) held = count_value[q][j];
            else if (count_time[q][j] < core_fall[i] && count_value[q][j] == int'(value))
              return 1'b1;
          end
          if (held == int'(value)) return 1'b1;
        end
      end

      foreach (fabric_release[i])
        if (value == 0 && fabric_release[i] != 0 &&
            start <= fabric_release[i] + lag + 4000 * ONE_PS)
          return 1'b1;
      return 1'b0;
    endfunction

    function void check_read(ahb_transfer_t item);
      logic [11:0] word;
      int index;
      realtime lag;
      word = {item.addr[11:2], 2'b00};
      lag = SNAPSHOT_PERIODS * 2000 * ONE_PS;

      if (word == ADDR_ID && item.rdata !== ID_VALUE)
        fail($sformatf("ID reads 0x%08x, expected 0x%08x", item.rdata, ID_VALUE));
      if (word == ADDR_CTRL && item.rdata !== ctrl_model)
        fail($sformatf("CTRL reads 0x%08x, expected 0x%08x", item.rdata, ctrl_model));
      if (word == ADDR_STATUS) begin
        if (item.rdata[31:13] !== '0)
          fail($sformatf("STATUS reads 0x%08x, bits 31:13 set", item.rdata));
        if (core_reset_covers(item.start_time - lag, item.start_time) && item.rdata[12] !== 1'b1)
          fail($sformatf("STATUS reads 0x%08x while the core is in reset", item.rdata));
        if (!core_reset_touches(item.start_time - lag, item.end_time) && item.rdata[12] !== 1'b0)
          fail($sformatf("STATUS reads 0x%08x with the core out of reset", item.rdata));

        // Check that no enabled queue has its engine lent or its enable pending
        for (int q = 0; q < QUEUES; q++) begin
          if (item.rdata[q] === 1'b1 && item.rdata[8 + q] === 1'b1)
            fail($sformatf("STATUS reads 0x%08x: queue %0d is enabled while engine %0d is lent",
                           item.rdata, q, q));
          if (item.rdata[q] === 1'b1 && item.rdata[4 + q] === 1'b1)
            fail($sformatf("STATUS reads 0x%08x: queue %0d is enabled and pending at once",
                           item.rdata, q));
        end

        // With every queue enabled since reset nothing can be lent or pending
        if (!ctrl_changed && !core_reset_touches(item.start_time - lag, item.end_time) &&
            !fabric_reset_touches(item.start_time - lag, item.end_time) &&
            item.rdata[11:0] !== 12'h00f)
          fail($sformatf("STATUS reads 0x%08x with every queue enabled since reset", item.rdata));
      end
      if (!is_counter(word)) return;

      // Counters: within the lag, and never decreasing between reads
      index = int'(word) / 4;
      if (word >= ADDR_EGR_COUNT) begin
        if (!egress_count_fits((int'(word) - EGR_SLOT * 4) / 4, item.rdata, item.start_time,
                               item.end_time))
          fail($sformatf("%s reads %0d, which the port did not show within %0d hclk periods",
                         register_name(word), item.rdata, SNAPSHOT_PERIODS));
      end
      if (counter_read[index] && item.rdata < last_counter[index] &&
          !reset_near(last_counter_time[index], item.end_time))
        fail($sformatf("%s decreased from %0d to %0d", register_name(word), last_counter[index],
                       item.rdata));
      counter_read[index] = 1'b1;
      last_counter[index] = item.rdata;
      last_counter_time[index] = item.start_time;
    endfunction

    // Check a finished transfer in bus order
    function void check_transfer(ahb_transfer_t item);
      bit access;
      bit error_expected;
      access = item.sel && item.trans[1];
      if (!access) begin
        if (item.resp !== 1'b0 || item.waits != 0)
          fail($sformatf("%s transfer (sel=%b trans=%0d) got resp=%b after %0d waits",
                         register_name(item.addr), item.sel, item.trans, item.resp, item.waits));
        return;
      end
      error_expected = !mapped(item.addr) || item.size != SIZE_WORD;
      if (item.resp !== error_expected) begin
        fail($sformatf("%s %s (size %0d) got %s, expected %s", direction(item.write),
                       register_name(item.addr), item.size, response(item.resp),
                       response(error_expected)));
        return;
      end
      if (!item.held) begin
        if (!error_expected && item.waits != 0)
          fail($sformatf("%s %s took %0d wait states", direction(item.write),
                         register_name(item.addr), item.waits));
        if (error_expected && item.waits != 1)
          fail($sformatf("ERROR response to %s took %0d cycles, expected 2",
                         register_name(item.addr), item.waits + 1));
      end
      if (error_expected) return;
      if (item.write) begin
        if ({item.addr[11:2], 2'b00} == ADDR_CTRL) begin
          ctrl_model = {28'd0, item.wdata[3:0]};
          if (item.wdata[3:0] != 4'hf) ctrl_changed = 1'b1;
        end
      end else begin
        check_read(item);
      end
    endfunction

    task bus(input logic sel, input logic [11:0] addr, input logic [1:0] trans,
             input logic write, input logic [2:0] size, input logic [31:0] wdata,
             output ahb_transfer_t result);
      int tag;
      tag = ahb.issue(sel, addr, trans, write, size, wdata);
      while (!results.exists(tag)) @(checked);
      result = results[tag];
      results.delete(tag);
    endtask

    task reg_read(input logic [11:0] addr, output logic [31:0] data);
      ahb_transfer_t result;
      bus(1'b1, addr, TRANS_NONSEQ, 1'b0, SIZE_WORD, 32'(noise.next()), result);
      data = result.rdata;
    endtask

    task reg_write(input logic [11:0] addr, input logic [31:0] data);
      ahb_transfer_t result;
      bus(1'b1, addr, TRANS_NONSEQ, 1'b1, SIZE_WORD, data, result);
    endtask

    // Issue several transfers back to back and wait for the last
    task bus_burst(input ahb_transfer_t list[$], output ahb_transfer_t out[$]);
      int tags[$];
      foreach (list[i])
        tags.push_back(ahb.issue(list[i].sel, list[i].addr, list[i].trans, list[i].write,
                                 list[i].size, list[i].wdata));
      out.delete();
      foreach (tags[i]) begin
        while (!results.exists(tags[i])) @(checked);
        out.push_back(results[tags[i]]);
        results.delete(tags[i]);
      end
    endtask

    function ahb_transfer_t transfer(logic sel, logic [11:0] addr, logic [1:0] trans,
                                     logic write, logic [2:0] size, logic [31:0] wdata);
      ahb_transfer_t item;
      item = '{default: '0};
      item.sel = sel;
      item.addr = addr;
      item.trans = trans;
      item.write = write;
      item.size = size;
      item.wdata = wdata;
      return item;
    endfunction

    // Read STATUS until it shows the value under the mask
    task wait_status(input logic [31:0] want, input logic [31:0] mask, input string what);
      logic [31:0] value;
      for (int i = 0; i < 200; i++) begin
        reg_read(ADDR_STATUS, value);
        if ((value & mask) == (want & mask)) return;
      end
      fail($sformatf("STATUS never showed %s: reads 0x%08x, expected 0x%08x under mask 0x%08x",
                     what, value, want, mask));
    endtask

    task expect_status(input logic [31:0] want, input logic [31:0] mask,
                       input string what);
      logic [31:0] value;
      reg_read(ADDR_STATUS, value);
      if ((value & mask) != (want & mask))
        fail($sformatf("STATUS reads 0x%08x, expected 0x%08x under mask 0x%08x (%s)", value, want,
                       mask, what));
    endtask

    task write_ctrl(input logic [3:0] enables);
      reg_write(ADDR_CTRL, {28'd0, enables});
    endtask

    task read_status(output ahb_transfer_t result);
      bus(1'b1, ADDR_STATUS, TRANS_NONSEQ, 1'b0, SIZE_WORD, 32'(noise.next()), result);
    endtask

    // Read STATUS until it shows the value under the mask, and fail once the lag has run out
    task expect_status_within(input logic [31:0] want, input logic [31:0] mask,
                              input string what);
      ahb_transfer_t result;
      realtime deadline;
      deadline = $realtime + SNAPSHOT_PERIODS * 2000 * ONE_PS;
      do begin
        read_status(result);
        if ((result.rdata & mask) == (want & mask)) return;
      end while (result.start_time <= deadline);
      fail($sformatf("STATUS reads 0x%08x after %0d hclk periods, expected 0x%08x in 0x%08x (%s)",
                     result.rdata, SNAPSHOT_PERIODS, want, mask, what));
    endtask

    // Read STATUS for as long as a rate window is open and compare every read
    task hold_status(input logic [31:0] want, input logic [31:0] mask, input string what);
      ahb_transfer_t result;
      int reads;
      reads = 0;
      @(negedge clk);
      #(1 * 1ps);
      while (window_open) begin
        read_status(result);
        reads++;
        if ((result.rdata & mask) != (want & mask))
          fail($sformatf("STATUS reads 0x%08x, expected 0x%08x under mask 0x%08x (%s)",
                         result.rdata, want, mask, what));
      end
      note($sformatf("STATUS held 0x%08x over %0d reads", want & mask, reads));
    endtask

    // Time at which port q sent its message number count since the core reset, or 0 before that
    function realtime count_reached(int q, int count);
      foreach (count_time[q][i]) if (count_value[q][i] == count) return count_time[q][i];
      return 0;
    endfunction

    // Messages that queue q accepted up to a time
    function int accepted_by(int q, realtime limit);
      int total;
      total = 0;
      foreach (accept_time[q][i]) if (accept_time[q][i] <= limit) total++;
      return total;
    endfunction

    // Set CTRL and wait until the core shows it, with nothing pending or lent
    task settle_ctrl(input logic [3:0] enables);
      write_ctrl(enables);
      wait_status({20'd0, 4'd0, 4'd0, enables}, 32'h0000_1fff,
                  $sformatf("queue enables 0x%0x in effect", enables));
    endtask

    // Read every counter once
    task read_counters(output logic [31:0] values[64]);
      for (int i = 4; i < 20; i++) reg_read(12'(4 * i), values[i]);
    endtask

    task check_counters(input bit home);
      logic [31:0] values[64];
      int sums[3];
      int want[3];
      repeat (SNAPSHOT_PERIODS + 8) @(posedge hclk);
      read_counters(values);
      sums = '{0, 0, 0};
      want = '{0, 0, 0};
      for (int q = 0; q < QUEUES; q++) begin
        if (values[EGR_SLOT + q] != egr_count[q])
          fail($sformatf("EGR_COUNT[%0d] reads %0d, port %0d sent %0d messages", q,
                         values[EGR_SLOT + q], q, egr_count[q]));
        sums[0] += values[MSG_SLOT + q];
        sums[1] += values[ERR_SLOT + q];
        sums[2] += values[SPLIT_SLOT + q];
        want[0] += egr_count[q];
        want[1] += error_count[q];
        want[2] += split_count[q];
        if (use_shift && values[MSG_SLOT + q] != egr_count[q] + engine_shift[q])
          fail($sformatf("MSG_COUNT[%0d] reads %0d, engine %0d finished %0d messages", q,
                         values[MSG_SLOT + q], q, egr_count[q] + engine_shift[q]));
        if (!home) continue;
        if (values[MSG_SLOT + q] != egr_count[q])
          fail($sformatf("MSG_COUNT[%0d] reads %0d, engine %0d finished %0d messages", q,
                         values[MSG_SLOT + q], q, egr_count[q]));
        if (values[ERR_SLOT + q] != error_count[q])
          fail($sformatf("ERR_COUNT[%0d] reads %0d, engine %0d finished %0d messages with error", q,
                         values[ERR_SLOT + q], q, error_count[q]));
        if (values[SPLIT_SLOT + q] != split_count[q])
          fail($sformatf("SPLIT_COUNT[%0d] reads %0d, the model gives %0d split cycles", q,
                         values[SPLIT_SLOT + q], split_count[q]));
      end
      if (sums[0] != want[0])
        fail($sformatf("MSG_COUNT sums to %0d, expected %0d", sums[0], want[0]));
      if (sums[1] != want[1])
        fail($sformatf("ERR_COUNT sums to %0d, expected %0d", sums[1], want[1]));
      if (sums[2] != want[2])
        fail($sformatf("SPLIT_COUNT sums to %0d, the model gives %0d", sums[2], want[2]));
      note($sformatf("counters agree: %0d messages, %0d with error, %0d split cycles", want[0],
                     want[1], want[2]));
    endtask

    task poll_registers(input logic [11:0] list[$]);
      ahb_transfer_t burst[$];
      ahb_transfer_t out[$];
      while (poll_on) begin
        burst.delete();
        foreach (list[i])
          burst.push_back(transfer(1'b1, list[i], TRANS_NONSEQ, 1'b0, SIZE_WORD, 0));
        bus_burst(burst, out);
      end
    endtask

    // Run helpers
    task cycles(input int count);
      repeat (count) @(negedge clk);
    endtask

    function int outstanding(int q);
      return pending[q].size() + (sending[q] != null ? 1 : 0) + expected[q].size();
    endfunction

    // Wait until the given queues have delivered everything
    task drain(input logic [QUEUES-1:0] which, input int limit);
      int waited;
      bit busy;
      waited = 0;
      busy = 1'b1;
      while (busy && waited < limit) begin
        busy = 1'b0;
        for (int q = 0; q < QUEUES; q++) if (which[q] && outstanding(q) > 0) busy = 1'b1;
        if (busy) cycles(1);
        waited++;
      end
      if (busy) begin
        for (int q = 0; q < QUEUES; q++)
          if (which[q] && outstanding(q) > 0)
            fail($sformatf("queue %0d has %0d messages to send and %0d to deliver after %0d cycles",
                           q, pending[q].size() + (sending[q] != null ? 1 : 0), expected[q].size(),
                           limit));
        finish_run();
      end
    endtask

    task wait_accepted(input int q, input int count, input int limit, input string what);
      for (int i = 0; i < limit && accepted[q] < count; i++) cycles(1);
      if (accepted[q] < count)
        fail($sformatf("queue %0d accepted %0d messages, expected %0d (%s)", q, accepted[q], count,
                       what));
    endtask

    function void expect_accepted(int q, int low, int high, string what);
      if (accepted[q] < low || accepted[q] > high)
        fail($sformatf("queue %0d accepted %0d messages, expected %0d to %0d (%s)", q, accepted[q],
                       low, high, what));
    endfunction

    function void clear_rates();
      for (int q = 0; q < QUEUES; q++) begin
        first_beat_cycle[q] = -1;
        last_end_cycle[q] = -1;
        bytes_total[q] = 0;
        bytes_at_end[q] = 0;
      end
    endfunction

    // Bytes per cycle summed over the ports, each from its first beat to its last full message
    function real port_rates(string name);
      real sum;
      real rate;
      sum = 0.0;
      for (int q = 0; q < QUEUES; q++) begin
        if (first_beat_cycle[q] < 0 || last_end_cycle[q] < first_beat_cycle[q]) continue;
        rate = real'(bytes_at_end[q]) / real'(last_end_cycle[q] - first_beat_cycle[q] + 1);
        note($sformatf("%s port %0d: %0d bytes in cycles %0d to %0d, %0.3f bytes per cycle", name,
                       q, bytes_at_end[q], first_beat_cycle[q], last_end_cycle[q], rate));
        sum += rate;
      end
      return sum;
    endfunction

    task open_window(input int length);
      for (int q = 0; q < QUEUES; q++) window_beats[q] = 0;
      window_cycles = 0;
      @(negedge clk);
      window_open = 1'b1;
      cycles(length);
      window_open = 1'b0;
    endtask

    task wait_beats(input int q, input int beats, input int limit);
      longint start;
      start = bytes_total[q];
      for (int i = 0; i < limit && bytes_total[q] - start < 32 * beats; i++) cycles(1);
    endtask

    // Assert rst_n between two edges, hold it for some cycles and release it between edges
    task core_reset(input int hold, input int fall_percent, input int rise_percent);
      @(posedge clk);
      #(period_ns * 10.0 * fall_percent * 1ps);
      rst_n = 1'b0;
      repeat (hold) @(posedge clk);
      #(period_ns * 10.0 * rise_percent * 1ps);
      rst_n = 1'b1;
    endtask

    task fabric_reset(input int hold, input int fall_ps, input int rise_ps);
      @(posedge hclk);
      #(fall_ps * 1ps);
      hresetn = 1'b0;
      repeat (hold) @(posedge hclk);
      #(rise_ps * 1ps);
      hresetn = 1'b1;
    endtask

    // All four queues at once with uneven loads, then two queues that use engine 3 in turn
    task run_queues();
      note("uneven loads on the four queues");
      for (int i = 0; i < 48; i++)
        if (i % 7 == 0) pending[0].push_back(empty_message());
        else pending[0].push_back(random_message(traffic.range(1, 64), 20, 0));
      load(1, 5, 1500, 3500, 20);
      load(2, 16, 100, 500, 60);
      load(3, 24, 32, 256, 0);
      for (int q = 0; q < QUEUES; q++) flight_limit[q] = CAPACITY - 4;
      offer_hold[3] = 1'b1;
      cycles(150);
      offer_hold[3] = 1'b0;
      drain(4'hf, 20000);
      note($sformatf("delivered %0d, %0d, %0d and %0d messages", delivered[0], delivered[1],
                     delivered[2], delivered[3]));
      check_counters(1'b1);

      // Queue 3 disabled lends engine 3, first to queue 0 and then to queue 1
      note("queue 3 disabled, queues 0 and 1 borrow engine 3 in turn");
      for (int q = 0; q < QUEUES; q++) flight_limit[q] = 0;
      settle_ctrl(4'h7);
      forbid[3] = 1'b1;
      load(3, 4, 1, 100, 0);
      accepted = '{0, 0, 0, 0};
      ready_mode[0] = READY_LOW;
      load(0, CAPACITY + 8, 1, 32, 0);
      wait_accepted(0, CAPACITY + 8, 40 * CAPACITY, "queue 0 fills engine 0 and borrows engine 3");
      cycles(20);
      expect_status(32'h0000_0807, 32'h0000_1fff, "engine 3 lent to queue 0");

      ready_mode[1] = READY_LOW;
      load(1, CAPACITY + 8, 1, 32, 0);
      cycles(20 * CAPACITY);
      expect_accepted(1, CAPACITY, CAPACITY + 3, "engine 3 still holds queue 0's messages");

      note("port 0 released, queue 1 moves on to engine 3");
      ready_mode[0] = READY_HIGH;
      wait_accepted(1, CAPACITY + 8, 40 * CAPACITY, "queue 1 borrows engine 3 once it is free");
      ready_mode[1] = READY_HIGH;
      drain(4'h3, 20000);
      engine_shift = '{-8, -8, 0, 16};
      use_shift = 1'b1;
      check_counters(1'b0);
      use_shift = 1'b0;

      note("queue 3 enabled again");
      forbid[3] = 1'b0;
      settle_ctrl(4'hf);
      drain(4'hf, 20000);

      // Send an empty message last on every queue
      note("an empty message last on every queue");
      for (int q = 0; q < QUEUES; q++) pending[q].push_back(empty_message());
      drain(4'hf, 200);
    endtask

    // Lending of disabled queues' engines, competition for them and the pending re-enable
    task run_lending();
      logic [31:0] counts_before[64];
      logic [31:0] counts_after[64];
      int lent_count;
      int winner[2];
      note("queues 2 and 3 disabled, queues 0 and 1 compete for their engines");
      settle_ctrl(4'h3);
      forbid[2] = 1'b1;
      forbid[3] = 1'b1;
      for (int q = 2; q < 4; q++)
        load(q, 6, 1, 200, 20);
      ready_mode[0] = READY_LOW;
      ready_mode[1] = READY_LOW;
      offer_hold[0] = 1'b1;
      offer_hold[1] = 1'b1;
      for (int i = 0; i < 2 * CAPACITY + 8; i++) begin
        pending[0].push_back(random_message(traffic.range(1, 32), 0, 0));
        pending[1].push_back(random_message(traffic.range(1, 32), 0, 0));
      end
      cycles(1);
      offer_hold[0] = 1'b0;
      offer_hold[1] = 1'b0;
      cycles(12 * CAPACITY);
      expect_accepted(0, 2 * CAPACITY, 2 * CAPACITY + 3, "engine 0 and one lent engine");
      expect_accepted(1, 2 * CAPACITY, 2 * CAPACITY + 3, "engine 1 and one lent engine");
      expect_status(32'h0000_0c03, 32'h0000_1fff, "engines 2 and 3 lent");

      note("queue 2 enabled while engine 2 is lent: the enable stays pending");
      write_ctrl(4'h7);
      wait_status(32'h0000_0c43, 32'h0000_1fff, "the re-enable of queue 2 pending");
      cycles(300);
      expect_status(32'h0000_0c43, 32'h0000_1fff, "the re-enable of queue 2 still pending");

      note("queue 2 disabled again: the pending enable is cancelled");
      write_ctrl(4'h3);
      wait_status(32'h0000_0c03, 32'h0000_1fff, "the pending enable cancelled");
      ready_mode[0] = READY_HIGH;
      ready_mode[1] = READY_HIGH;
      drain(4'h3, 20000);
      cycles(100);
      expect_status(32'h0000_0003, 32'h0000_1fff, "nothing lent, queue 2 still disabled");

      note("queue 2 enabled with engine 2 idle: the enable takes effect");
      forbid[2] = 1'b0;
      settle_ctrl(4'h7);
      drain(4'h4, 20000);

      note("no engine is lent while its queue's enable is pending");
      settle_ctrl(4'h3);
      forbid[2] = 1'b1;
      accepted = '{0, 0, 0, 0};
      ready_mode[0] = READY_LOW;
      load(0, CAPACITY + 5, 1, 32, 0);
      wait_accepted(0, CAPACITY + 5, 40 * CAPACITY, "queue 0 fills engine 0 and borrows engine 2");
      cycles(20);
      expect_status(32'h0000_0403, 32'h0000_1fff, "engine 2 lent to queue 0");
      write_ctrl(4'h7);
      wait_status(32'h0000_0443, 32'h0000_1fff, "the re-enable of queue 2 pending");
      load(0, CAPACITY + 8, 1, 32, 0);
      cycles(12 * CAPACITY);
      expect_accepted(0, 2 * CAPACITY + 5, 2 * CAPACITY + 8,
                      "engine 3 and not engine 2 takes the rest");
      expect_status(32'h0000_0c43, 32'h0000_1fff, "engines 2 and 3 lent, queue 2 pending");
      forbid[2] = 1'b0;
      ready_mode[0] = READY_HIGH;
      drain(4'h7, 20000);
      wait_status(32'h0000_0007, 32'h0000_1fff, "the re-enable of queue 2 in effect");

      note("queue 1 disabled in mid-message finishes that message");
      forbid[3] = 1'b0;
      settle_ctrl(4'hf);
      gap_percent[1] = 60;
      pending[1].push_back(random_message(3000, 20, 0));
      for (int i = 0; i < 2000 && sending_beat[1] < 5; i++) cycles(1);
      offer_hold[1] = 1'b1;
      load(1, 3, 1, 300, 20);
      write_ctrl(4'hd);
      for (int i = 0; i < 4000 && sending[1] != null; i++) cycles(1);
      if (sending[1] != null)
        fail($sformatf("queue 1 stopped at beat %0d of its message after the disable",
                       sending_beat[1]));
      wait_status(32'h0000_000d, 32'h0000_1fff, "queue 1 disabled");
      forbid[1] = 1'b1;
      offer_hold[1] = 1'b0;
      cycles(300);
      forbid[1] = 1'b0;
      settle_ctrl(4'hf);
      gap_percent[1] = 0;
      drain(4'hf, 20000);
      check_counters(1'b0);

      // Queues 0 and 1 fill their home engines in the same cycle and then both want engine 2.
      // The bench tells the winner by the extra messages that engine 2 finished (5 from queue 0,
      // 10 from queue 1), and the next round must go to the other queue.
      note("two rounds in which queues 0 and 1 want engine 2 in the same cycle");
      settle_ctrl(4'h3);
      for (int round = 0; round < 2; round++) begin
        read_counters(counts_before);
        ready_mode[0] = READY_LOW;
        ready_mode[1] = READY_LOW;
        offer_hold[0] = 1'b1;
        offer_hold[1] = 1'b1;
        load(0, CAPACITY + 5, 1, 32, 0);
        load(1, CAPACITY + 10, 1, 32, 0);
        cycles(1);
        offer_hold[0] = 1'b0;
        offer_hold[1] = 1'b0;
        cycles(8 * CAPACITY);
        ready_mode[0] = READY_HIGH;
        ready_mode[1] = READY_HIGH;
        drain(4'h3, 20000);
        repeat (SNAPSHOT_PERIODS + 8) @(posedge hclk);
        read_counters(counts_after);
        lent_count = counts_after[MSG_SLOT + 2] -
                     counts_before[MSG_SLOT + 2];
        winner[round] = lent_count == 5 ? 0 : lent_count == 10 ? 1 : -1;
        note($sformatf("round %0d: engine 2 finished %0d messages, granted to queue %0d", round,
                       lent_count, winner[round]));
        if (winner[round] < 0)
          fail($sformatf("engine 2 finished %0d messages, expected 5 or 10", lent_count));
      end
      if (winner[0] == winner[1])
        fail($sformatf("queue %0d won engine 2 twice in a row", winner[0]));
      settle_ctrl(4'hf);

      // Lend each engine alone to each other queue
      // Equal loans to one queue would hide a release counted against the wrong engine.
      for (int q = 0; q < QUEUES; q++) begin
        for (int lender = 0; lender < QUEUES; lender++) begin
          if (lender == q) continue;
          note($sformatf("queue %0d fills its engine and borrows engine %0d alone", q, lender));
          settle_ctrl(4'hf & ~4'(1 << lender));
          forbid[lender] = 1'b1;
          accepted = '{0, 0, 0, 0};
          ready_mode[q] = READY_LOW;
          load(q, CAPACITY + 8, 1, 32, 0);
          wait_accepted(q, CAPACITY + 8, 40 * CAPACITY, "home engine full and eight in the lent one");
          cycles(20);
          expect_status({20'd0, 4'(1 << lender), 4'd0, 4'hf & ~4'(1 << lender)}, 32'h0000_1fff,
                        "one engine lent");
          ready_mode[q] = READY_HIGH;
          drain(4'(1 << q), 20000);
          wait_status({20'd0, 4'd0, 4'd0, 4'hf & ~4'(1 << lender)}, 32'h0000_1fff,
                      "the lent engine returned");
          forbid[lender] = 1'b0;
        end
      end

      // Lend three engines to one queue, the last one in part
      for (int q = 0; q < QUEUES; q++) begin
        note($sformatf("queue %0d alone, its port held until three engines are lent", q));
        settle_ctrl(4'(1 << q));
        for (int other = 0; other < QUEUES; other++) forbid[other] = other != q;
        accepted = '{0, 0, 0, 0};
        ready_mode[q] = READY_LOW;
        load(q, 3 * CAPACITY + 8, 1, 32, 0);
        wait_accepted(q, 3 * CAPACITY + 8, 60 * CAPACITY, "home engine and three lent engines");
        cycles(20);
        expect_status({20'd0, 4'(~(1 << q)), 4'd0, 4'(1 << q)}, 32'h0000_1fff,
                      "three engines lent to one queue");
        ready_mode[q] = READY_HIGH;
        drain(4'(1 << q), 20000);
        wait_status({20'd0, 4'd0, 4'd0, 4'(1 << q)}, 32'h0000_1fff, "every lent engine returned");
        for (int other = 0; other < QUEUES; other++) forbid[other] = 1'b0;
      end
      settle_ctrl(4'hf);

      // Fill every home engine with its port held
      // Each takes exactly 32 messages once every loan has been returned.
      note("every port held, each queue fills its own engine");
      accepted = '{0, 0, 0, 0};
      for (int q = 0; q < QUEUES; q++) begin
        ready_mode[q] = READY_LOW;
        load(q, CAPACITY + 4, 1, 32, 0);
      end
      cycles(20 * CAPACITY);
      for (int q = 0; q < QUEUES; q++)
        expect_accepted(q, CAPACITY, CAPACITY + 3, "home engine only, after the loans");
      for (int q = 0; q < QUEUES; q++) ready_mode[q] = READY_HIGH;
      drain(4'hf, 20000);
      check_counters(1'b0);

      reenable_behind_full_engine();
      reenable_against_loan();
      settle_ctrl(4'hf);
      check_counters(1'b0);
    endtask

    // One port held low while the others stream, then a port that never recovers
    task run_stall();
      note("all queues stream 4096-byte messages");
      for (int i = 0; i < 18; i++)
        for (int q = 0; q < QUEUES; q++) pending[q].push_back(stream_message(4096));
      for (int q = 1; q < QUEUES; q++) wait_beats(q, 100, 2000);

      note("egress port 0 held low for 2000 cycles");
      ready_mode[0] = READY_LOW;
      open_window(2000);
      ready_mode[0] = READY_HIGH;
      for (int q = 1; q < QUEUES; q++) begin
        note($sformatf("port %0d: %0d beats in %0d cycles, %0.2f bytes per cycle", q,
                       window_beats[q], window_cycles, 32.0 * window_beats[q] / window_cycles));
        if (window_beats[q] != window_cycles)
          fail($sformatf("port %0d sent %0d beats in the %0d cycles that port 0 was stalled", q,
                         window_beats[q], window_cycles));
      end
      if (window_beats[0] != 0) fail("port 0 sent beats while egr_ready[0] was low");
      drain(4'hf, 20000);
      check_counters(1'b1);

      note("port 0 never recovers, queues 2 and 3 disabled so their engines are lendable");
      settle_ctrl(4'h3);
      forbid[2] = 1'b1;
      forbid[3] = 1'b1;
      pending[2].push_back(random_message(100, 20, 0));
      accepted = '{0, 0, 0, 0};
      ready_mode[0] = READY_LOW;
      load(0, 3 * CAPACITY + 8, 1, 64, 0);
      for (int i = 0; i < 8; i++) pending[1].push_back(stream_message(4096));
      wait_beats(1, 50, 2000);
      open_window(800);
      note($sformatf("port 1: %0d beats in %0d cycles while port 0 is stalled", window_beats[1],
                     window_cycles));
      if (window_beats[1] != window_cycles)
        fail($sformatf("port 1 sent %0d beats in %0d cycles while port 0 was stalled",
                       window_beats[1], window_cycles));
      expect_accepted(0, 3 * CAPACITY, 3 * CAPACITY + 3, "engines 0, 2 and 3 full");
      expect_status(32'h0000_0c03, 32'h0000_1fff, "engines 2 and 3 lent to the stalled queue");
      drain(4'h2, 20000);
      expect_accepted(0, 3 * CAPACITY, 3 * CAPACITY + 3, "queue 0 still stopped");
      note($sformatf("queue 0 stays stopped with %0d messages held", expected[0].size()));

      reenable_behind_stalled_port();
    endtask

    // Queue 0 re-enabled while engine 0 holds queue 2's messages and queue 2 keeps engine 2 full
    task reenable_behind_full_engine();
      logic [31:0] counts_before[64];
      logic [31:0] counts_after[64];
      int delivered_before[QUEUES];
      ahb_transfer_t result;
      logic [31:0] value;
      realtime lag;
      realtime left_at;
      int target;
      int loans;
      bit done;

      // Read the counters before the fill, since an engine counts a message once it leaves for
      // the egress skid buffer and so runs up to three messages ahead of a held port
      note("queue 0 disabled, queue 2 fills engine 2 and puts six messages in engine 0");
      settle_ctrl(4'he);
      forbid[0] = 1'b1;
      read_counters(counts_before);
      delivered_before = delivered;
      accepted = '{0, 0, 0, 0};
      ready_mode[2] = READY_LOW;
      for (int i = 0; i < CAPACITY + 6; i++) pending[2].push_back(stream_message(32));
      wait_accepted(2, CAPACITY + 6, 40 * CAPACITY, "engine 2 full and six in engine 0");
      cycles(20);
      expect_status(32'h0000_010e, 32'h0000_1fff, "engine 0 lent to queue 2");

      // Lift the check on queue 0 at the egress edge of engine 0's last message, which comes
      // before the enable can take effect
      target = egr_count[2] + CAPACITY + 6;
      unforbid_queue = 0;
      unforbid_port = 2;
      unforbid_count = target;

      // Offer queue 2 again only once the core has seen the write, because engine 0 may still
      // take loans before that
      note("queue 0 enabled again while queue 2 keeps offering and port 2 is ready half the time");
      for (int i = 0; i < 4; i++) pending[0].push_back(stream_message(96));
      write_ctrl(4'hf);
      expect_status_within(32'h0000_011e, 32'h0000_1fff, "the re-enable of queue 0 pending");
      for (int i = 0; i < 120; i++) pending[2].push_back(stream_message(32));
      ready_mode[2] = READY_RANDOM;
      ready_percent[2] = 50;

      // Compare STATUS with the time at which engine 0's last message of queue 2 left port 2
      lag = SNAPSHOT_PERIODS * 2000 * ONE_PS;
      left_at = 0;
      done = 1'b0;
      for (int i = 0; i < 1000 && !done; i++) begin
        read_status(result);
        value = result.rdata & 32'h0000_1fff;
        if (left_at == 0) left_at = count_reached(2, target);
        if (left_at == 0 || result.end_time < left_at) begin
          if (value != 32'h0000_011e)
            fail($sformatf("STATUS reads 0x%08x while engine 0 holds queue 2's messages",
                           result.rdata));
        end else if (result.start_time > left_at + lag) begin
          if (value != 32'h0000_000f)
            fail($sformatf("STATUS reads 0x%08x %0d hclk periods after engine 0 emptied",
                           result.rdata, SNAPSHOT_PERIODS));
          done = 1'b1;
        end
      end
      if (left_at == 0) fail("engine 0's messages of queue 2 never left port 2");
      note($sformatf("engine 0 emptied at %0.1f ns, queue 2 had %0d messages still to deliver",
                     left_at / ONE_PS / 1000.0, outstanding(2)));

      ready_mode[2] = READY_HIGH;
      drain(4'h5, 20000);
      unforbid_port = -1;
      forbid[0] = 1'b0;
      repeat (SNAPSHOT_PERIODS + 8) @(posedge hclk);
      read_counters(counts_after);
      loans = int'(counts_after[MSG_SLOT] - counts_before[MSG_SLOT]) -
              (delivered[0] - delivered_before[0]);
      note($sformatf("engine 0 finished %0d messages of queue 2", loans));
      if (loans != 6)
        fail($sformatf("engine 0 finished %0d messages of queue 2, expected the 6 it held",
                       loans));
      if (counts_after[MSG_SLOT + 2] - counts_before[MSG_SLOT + 2] !=
          32'(delivered[2] - delivered_before[2] - 6))
        fail($sformatf("MSG_COUNT[2] rose by %0d, queue 2 delivered %0d messages and 6 in engine 0",
                       counts_after[MSG_SLOT + 2] - counts_before[MSG_SLOT + 2],
                       delivered[2] - delivered_before[2]));
    endtask

    // Queue 0 re-enabled around the cycle in which queue 1 borrows engine 0, with port 1 held
    // low. The core sees the write before the loan in the first steps and after it in the last.
    task reenable_against_loan();
      logic [31:0] counts_before[64];
      logic [31:0] counts_after[64];
      logic [11:0] poll_list[$];
      int delivered_before[QUEUES];
      ahb_transfer_t result;
      ahb_transfer_t write;
      logic [31:0] value;
      realtime seen_by;
      int early;
      int loans;
      int outcomes[2];
      real rate;
      bit enabled;
      string outcome;

      poll_list = '{ADDR_STATUS};
      outcomes = '{0, 0};
      for (int step = 0; step < SWEEP_STEPS; step++) begin
        note($sformatf("step %0d: queue 1 fills engine 1 with port 1 held low", step));
        settle_ctrl(4'hf);
        read_counters(counts_before);
        delivered_before = delivered;
        accepted = '{0, 0, 0, 0};
        for (int q = 0; q < QUEUES; q++) accept_time[q].delete();
        ready_mode[1] = READY_LOW;
        for (int i = 0; i < CAPACITY; i++) pending[1].push_back(stream_message(32));
        wait_accepted(1, CAPACITY, 40 * CAPACITY, "engine 1 full");
        settle_ctrl(4'he);
        forbid[0] = 1'b1;
        offer_hold[0] = 1'b1;
        offer_hold[1] = 1'b1;
        for (int i = 0; i < 4; i++) pending[0].push_back(stream_message(512));
        for (int i = 0; i < 24; i++) pending[1].push_back(stream_message(32));
        clear_rates();

        // Offer queue 1 at a fixed clk edge and write CTRL later at each step
        @(posedge hclk);
        fork
          begin
            repeat (step / 2) @(posedge hclk);
            bus(1'b1, ADDR_CTRL, TRANS_NONSEQ, 1'b1, SIZE_WORD, 32'h0000_000f, write);
          end
          begin
            repeat (SWEEP_RELEASE_CYCLES - step % 2) @(negedge clk);
            offer_hold[1] = 1'b0;
          end
        join

        // Bound the loans by the messages that queue 1 had accepted before the core saw the write
        seen_by = write.end_time + 6 * period_ns * 1000 * ONE_PS;
        while ($realtime <= seen_by) @(posedge clk);
        early = accepted_by(1, seen_by) - CAPACITY;
        repeat (SNAPSHOT_PERIODS) @(posedge hclk);
        read_status(result);
        value = result.rdata & 32'h0000_1fff;
        enabled = value == 32'h0000_000f;
        outcome = "enable in effect";
        if (!enabled) outcome = "enable pending behind the loan";
        if (value == 32'h0000_000f) outcomes[0]++;
        else if (value == 32'h0000_011e) outcomes[1]++;
        else
          fail($sformatf("STATUS reads 0x%08x %0d hclk periods after the re-enable",
                         result.rdata, SNAPSHOT_PERIODS));
        note($sformatf("step %0d: write ended at %0.1f ns, %s, %0d messages past engine 1",
                       step, write.end_time / ONE_PS / 1000.0, outcome, early));

        // Send on queue 0 with port 1 stalled, which a pending queue must refuse
        note("port 1 stays low while queue 0 offers four 512-byte messages");
        forbid[0] = !enabled;
        offer_hold[0] = 1'b0;
        poll_on = 1'b1;
        fork
          poll_registers(poll_list);
        join_none
        if (enabled) begin
          for (int i = 0; i < 600 && outstanding(0) > 0; i++) cycles(1);
          if (outstanding(0) > 0)
            fail($sformatf("queue 0 has %0d messages outstanding with only port 1 stalled",
                           outstanding(0)));
          rate = real'(bytes_at_end[0]) / real'(last_end_cycle[0] - first_beat_cycle[0] + 1);
          note($sformatf("port 0: %0d bytes at %0.3f bytes per cycle", bytes_at_end[0], rate));
          if (rate < 32.0 - 0.001)
            fail($sformatf("port 0 sends %0.3f bytes per cycle while port 1 is stalled", rate));
        end else begin
          cycles(300);
          if (accepted[0] != 0)
            fail($sformatf("pending queue 0 accepted %0d messages", accepted[0]));
        end
        poll_on = 1'b0;
        while (!ahb.idle()) @(negedge hclk);
        if (!enabled)
          expect_status(32'h0000_011e, 32'h0000_1fff, "queue 0 pending behind the loan");

        // Release port 1 so that the next step starts empty
        forbid[0] = 1'b0;
        ready_mode[1] = READY_HIGH;
        drain(4'h3, 20000);
        repeat (SNAPSHOT_PERIODS + 8) @(posedge hclk);
        read_counters(counts_after);
        loans = (delivered[1] - delivered_before[1]) -
                int'(counts_after[MSG_SLOT + 1] - counts_before[MSG_SLOT + 1]);
        note($sformatf("step %0d: engine 0 finished %0d messages of queue 1", step, loans));
        if (int'(counts_after[MSG_SLOT] - counts_before[MSG_SLOT]) !=
            delivered[0] - delivered_before[0] + loans)
          fail($sformatf("MSG_COUNT[0] rose by %0d, expected %0d of queue 0 and %0d of queue 1",
                         counts_after[MSG_SLOT] - counts_before[MSG_SLOT],
                         delivered[0] - delivered_before[0], loans));
        if (enabled && loans != 0)
          fail($sformatf("engine 0 took %0d messages of queue 1 although the re-enable took effect",
                         loans));
        if (!enabled && (loans < 1 || loans > early))
          fail($sformatf("engine 0 took %0d messages of queue 1, expected 1 to %0d",
                         loans, early));
      end

      // Check that the sweep crossed the cycle of the loan
      note($sformatf("%0d steps with the enable in effect, %0d with it pending", outcomes[0],
                     outcomes[1]));
      if (outcomes[0] == 0 || outcomes[1] == 0)
        fail("the sweep of the CTRL write did not cross the cycle of the loan");
    endtask

    // Queue 1 re-enabled while engine 1 holds messages of port 0, which never recovers
    task reenable_behind_stalled_port();
      note("rst_n clears the messages of the earlier stall");
      for (int q = 0; q < QUEUES; q++) offer_hold[q] = 1'b1;
      core_reset(4, 50, 50);
      cycles(10);
      for (int q = 0; q < QUEUES; q++) begin
        pending[q].delete();
        forbid[q] = 1'b0;
        offer_hold[q] = 1'b0;
      end

      note("queue 1 disabled, port 0 held for good, queue 0 fills engine 0 and borrows engine 1");
      settle_ctrl(4'hd);
      forbid[1] = 1'b1;
      accepted = '{0, 0, 0, 0};
      ready_mode[0] = READY_LOW;
      load(1, 4, 1, 64, 0);
      load(0, CAPACITY + 8, 1, 32, 0);
      wait_accepted(0, CAPACITY + 8, 40 * CAPACITY, "engine 0 full and eight in engine 1");
      cycles(20);
      expect_status(32'h0000_020d, 32'h0000_1fff, "engine 1 lent to queue 0");

      note("queue 1 enabled again, queues 2 and 3 stream 4096-byte messages");
      write_ctrl(4'hf);
      expect_status_within(32'h0000_022d, 32'h0000_1fff, "the re-enable of queue 1 pending");
      for (int i = 0; i < 8; i++) begin
        pending[2].push_back(stream_message(4096));
        pending[3].push_back(stream_message(4096));
      end
      wait_beats(2, 50, 2000);
      wait_beats(3, 50, 2000);
      fork
        open_window(800);
        hold_status(32'h0000_022d, 32'h0000_1fff, "queue 1 pending, engine 1 lent");
      join
      for (int q = 2; q < QUEUES; q++) begin
        note($sformatf("port %0d: %0d beats in %0d cycles with the re-enable of queue 1 pending", q,
                       window_beats[q], window_cycles));
        if (window_beats[q] != window_cycles)
          fail($sformatf("port %0d sent %0d beats in %0d cycles while queue 1 was pending", q,
                         window_beats[q], window_cycles));
      end

      note("queue 1 disabled again: the pending enable is cancelled");
      write_ctrl(4'hd);
      expect_status_within(32'h0000_020d, 32'h0000_1fff, "the pending enable of queue 1 cancelled");
      drain(4'hc, 20000);
      expect_status(32'h0000_020d, 32'h0000_1fff, "queue 1 disabled, engine 1 still lent");
      if (accepted[1] != 0) fail($sformatf("queue 1 accepted %0d messages", accepted[1]));
      expect_accepted(0, CAPACITY + 8, CAPACITY + 8, "queue 0 stopped behind port 0");
      note($sformatf("queue 0 stays stopped with %0d messages held", expected[0].size()));
    endtask

    // Random gaps on every queue and random egr_ready on every port
    task run_backpressure();
      note("random ingress gaps and egress ready on all ports");
      for (int q = 0; q < QUEUES; q++) begin
        flight_limit[q] = CAPACITY - 4;
        for (int i = 0; i < 30; i++) pending[q].push_back(mixed_message(10, 5));
        ready_mode[q] = READY_RANDOM;
      end
      for (int step = 0; step < 40 && outstanding(0) + outstanding(1) + outstanding(2) +
           outstanding(3) > 0; step++) begin
        for (int q = 0; q < QUEUES; q++) begin
          gap_percent[q] = share(30, 5, 80);
          ready_percent[q] = share(15, 10, 100);
        end
        cycles(timing.range(50, 300));
      end
      for (int q = 0; q < QUEUES; q++) begin
        gap_percent[q] = 0;
        ready_mode[q] = READY_HIGH;
      end
      drain(4'hf, 20000);
      check_counters(1'b1);
    endtask

    // rst_n alone in mid-traffic
    task run_core_reset();
      logic [11:0] poll_list[$];
      logic [31:0] value;
      int hold;
      int fall;
      int rise;
      poll_list = '{ADDR_STATUS, ADDR_CTRL, ADDR_EGR_COUNT, ADDR_EGR_COUNT + 12'h4,
                    ADDR_MSG_COUNT, ADDR_ID, ADDR_EGR_COUNT + 12'h8, ADDR_EGR_COUNT + 12'hc};
      for (int q = 0; q < QUEUES; q++) flight_limit[q] = CAPACITY - 4;

      for (int trial = 0; trial < 5; trial++) begin
        note($sformatf("trial %0d: traffic on all queues", trial));
        if (trial == 1) begin
          settle_ctrl(4'h7);
          forbid[3] = 1'b1;
        end
        for (int q = 0; q < QUEUES; q++) begin
          for (int i = 0; i < 12; i++) pending[q].push_back(mixed_message(10, 15));
          ready_mode[q] = trial == 2 ? READY_RANDOM : READY_HIGH;
          ready_percent[q] = 50;
        end
        cycles(timing.range(150, 400));

        // Reset in mid-traffic with the registers polled around it
        poll_on = 1'b1;
        fork
          poll_registers(poll_list);
        join_none
        cycles(timing.range(0, 10));
        note($sformatf("trial %0d: rst_n asserted with %0d, %0d, %0d and %0d messages in flight",
                       trial, expected[0].size(), expected[1].size(), expected[2].size(),
                       expected[3].size()));
        if (trial % 2 == 1) for (int q = 0; q < QUEUES; q++) offer_hold[q] = 1'b1;
        hold = 60;
        if (trial != 3) hold = timing.range(2, 12);
        fall = timing.range(3, 95);
        rise = timing.range(3, 95);
        core_reset(hold, fall, rise);

        // Offer the first beats in the first cycle after the synchronizer releases, which the
        // sources drive at the second edge after rst_n rises
        if (trial % 2 == 1) begin
          @(posedge clk);
          #(1 * 1ps);
          for (int q = 0; q < QUEUES; q++) offer_hold[q] = 1'b0;
        end
        cycles(60);
        poll_on = 1'b0;
        while (!ahb.idle()) @(negedge hclk);

        reg_read(ADDR_CTRL, value);
        for (int q = 0; q < QUEUES; q++) ready_mode[q] = READY_HIGH;
        drain(trial == 1 ? 4'h7 : 4'hf, 20000);
        check_counters(1'b1);
        if (trial == 1) begin
          forbid[3] = 1'b0;
          settle_ctrl(4'hf);
          drain(4'hf, 20000);
        end
      end
    endtask

    // hresetn alone in mid-traffic
    task run_fabric_reset();
      ahb_transfer_t burst[$];
      ahb_transfer_t out[$];
      ahb_transfer_t result;
      int tag;
      logic [31:0] value;
      int fall;
      int rise;
      for (int q = 0; q < QUEUES; q++) flight_limit[q] = CAPACITY - 4;
      for (int i = 0; i < 40; i++)
        for (int q = 0; q < 3; q++) pending[q].push_back(mixed_message(10, 5));
      ready_mode[2] = READY_RANDOM;
      ready_percent[2] = 70;

      note("queue 3 disabled, hresetn returns CTRL to 0xF");
      settle_ctrl(4'h7);
      forbid[3] = 1'b1;
      for (int i = 0; i < 6; i++) pending[3].push_back(mixed_message(10, 5));
      cycles(100);
      fork
        fall = timing.range(30, 1900);
        rise = timing.range(30, 1900);
        fabric_reset(6, fall, rise);
        begin
          wait (hresetn == 1'b0);
          forbid[3] = 1'b0;
        end
      join
      @(posedge hclk);
      #(300 * 1ps);
      reg_read(ADDR_CTRL, value);
      for (int i = 0; i < 20; i++) reg_read(ADDR_EGR_COUNT + 12'(4 * (i % 4)), value);
      wait_status(32'h0000_000f, 32'h0000_1fff, "queue 3 enabled after hresetn");

      note("an access during hresetn is held and performed after it");
      fork
        fall = timing.range(30, 1900);
        rise = timing.range(30, 1900);
        fabric_reset(10, fall, rise);
        begin
          wait (hresetn == 1'b0);
          repeat (2) @(posedge hclk);
          #(500 * 1ps);
          burst = '{transfer(1'b1, ADDR_CTRL, TRANS_NONSEQ, 1'b1, SIZE_WORD, 32'h0000_000b),
                    transfer(1'b1, ADDR_CTRL, TRANS_NONSEQ, 1'b0, SIZE_WORD, 0),
                    transfer(1'b1, ADDR_ID, TRANS_NONSEQ, 1'b0, SIZE_WORD, 0),
                    transfer(1'b1, ADDR_EGR_COUNT, TRANS_NONSEQ, 1'b0, SIZE_WORD, 0)};
          bus_burst(burst, out);
          if (!out[0].held) fail("the write issued during hresetn was not held");
        end
      join
      settle_ctrl(4'hf);

      note("hresetn asserted while an address phase is on the bus");
      @(negedge hclk);
      tag = ahb.issue(1'b1, ADDR_CTRL, TRANS_NONSEQ, 1'b1, SIZE_WORD, 32'h0000_000e);
      fork
        begin
          @(posedge hclk);
          #(timing.range(100, 1900) * 1ps);
          hresetn = 1'b0;
          repeat (5) @(posedge hclk);
          #(timing.range(100, 1900) * 1ps);
          hresetn = 1'b1;
        end
        begin
          while (!results.exists(tag)) @(checked);
          result = results[tag];
          results.delete(tag);
          if (!result.held) fail("the write sampled during hresetn was not held");
        end
      join
      reg_read(ADDR_CTRL, value);
      settle_ctrl(4'hf);

      // Access in each of the first cycles after the release
      for (int offset = 0; offset < 4; offset++) begin
        note($sformatf("access %0d cycles after hresetn is released", offset));
        fall = timing.range(30, 1900);
        rise = timing.range(30, 1900);
        fabric_reset(3 + offset, fall, rise);
        repeat (offset) @(posedge hclk);
        #(300 * 1ps);
        burst = '{transfer(1'b1, ADDR_CTRL, TRANS_NONSEQ, 1'b1, SIZE_WORD, 32'h0000_000e),
                  transfer(1'b1, ADDR_CTRL, TRANS_NONSEQ, 1'b0, SIZE_WORD, 0),
                  transfer(1'b1, ADDR_ID, TRANS_NONSEQ, 1'b0, SIZE_WORD, 0),
                  transfer(1'b1, ADDR_EGR_COUNT + 12'h4, TRANS_NONSEQ, 1'b0, SIZE_WORD, 0),
                  transfer(1'b1, ADDR_CTRL, TRANS_NONSEQ, 1'b1, SIZE_WORD, 32'h0000_000f),
                  transfer(1'b1, ADDR_STATUS, TRANS_NONSEQ, 1'b0, SIZE_WORD, 0)};
        bus_burst(burst, out);
        cycles(timing.range(20, 200));
      end

      ready_mode[2] = READY_HIGH;
      drain(4'hf, 30000);
      check_counters(1'b1);
    endtask

    // Every register, the ERROR responses and the counters against the traffic
    task run_registers();
      ahb_transfer_t burst[$];
      ahb_transfer_t out[$];
      logic [31:0] value;
      logic [31:0] values[64];
      logic [11:0] poll_list[$];
      logic [31:0] ctrl_values[$];
      logic [11:0] unmapped[$];
      ctrl_values = '{32'h0, 32'h5, 32'ha, 32'hffff_fff3, 32'h1234_5670, 32'h6, 32'h9, 32'hf};
      unmapped = '{12'h00c, 12'h050, 12'h05c, 12'h080, 12'h100, 12'h7fc, 12'hffc};

      note("reset values");
      reg_read(ADDR_ID, value);
      reg_read(ADDR_CTRL, value);
      wait_status(32'h0000_000f, 32'hffff_ffff, "0x0000000F after reset");
      read_counters(values);
      for (int i = 4; i < 20; i++)
        if (values[i] != 0)
          fail($sformatf("%s reads %0d after reset", register_name(12'(4 * i)), values[i]));

      note("CTRL writes, each read back at once");
      foreach (ctrl_values[i]) begin
        value = ctrl_values[i];
        burst = '{transfer(1'b1, ADDR_CTRL, TRANS_NONSEQ, 1'b1, SIZE_WORD, value),
                  transfer(1'b1, ADDR_CTRL, TRANS_NONSEQ, 1'b0, SIZE_WORD, 0),
                  transfer(1'b1, ADDR_STATUS, TRANS_NONSEQ, 1'b0, SIZE_WORD, 0)};
        bus_burst(burst, out);
        wait_status({28'd0, value[3:0]}, 32'hffff_ffff, $sformatf("enables 0x%0x", value[3:0]));
      end

      note("writes to read-only registers are ignored");
      for (int i = 0; i < 20; i++) begin
        if (i == 1 || i == 3) continue;
        reg_write(12'(4 * i), 32'hffff_ffff);
      end
      reg_read(ADDR_ID, value);
      wait_status(32'h0000_000f, 32'hffff_ffff, "unchanged");
      read_counters(values);
      for (int i = 4; i < 20; i++)
        if (values[i] != 0)
          fail($sformatf("%s reads %0d after a write", register_name(12'(4 * i)), values[i]));

      note("ERROR responses to unmapped addresses and to sizes other than word");
      foreach (unmapped[i]) begin
        value = 32'(unmapped[i]);
        burst = '{transfer(1'b1, value[11:0], TRANS_NONSEQ, 1'b0, SIZE_WORD, 0),
                  transfer(1'b1, value[11:0], TRANS_NONSEQ, 1'b1, SIZE_WORD, 32'h0),
                  transfer(1'b1, ADDR_CTRL, TRANS_NONSEQ, 1'b0, SIZE_WORD, 0)};
        bus_burst(burst, out);
      end
      for (int size = 0; size < 8; size++) begin
        if (size == 2) continue;
        burst = '{transfer(1'b1, ADDR_CTRL, TRANS_NONSEQ, 1'b1, 3'(size), 32'h0),
                  transfer(1'b1, ADDR_CTRL, TRANS_NONSEQ, 1'b0, 3'(size), 0),
                  transfer(1'b1, ADDR_ID, TRANS_NONSEQ, 1'b0, 3'(size), 0),
                  transfer(1'b1, ADDR_CTRL, TRANS_NONSEQ, 1'b0, SIZE_WORD, 0)};
        bus_burst(burst, out);
      end
      burst = '{transfer(1'b1, ADDR_ID, TRANS_NONSEQ, 1'b0, SIZE_WORD, 0),
                transfer(1'b1, 12'h060, TRANS_NONSEQ, 1'b1, SIZE_WORD, 0),
                transfer(1'b1, ADDR_CTRL, TRANS_NONSEQ, 1'b1, SIZE_WORD, 32'hb),
                transfer(1'b1, 12'h064, TRANS_NONSEQ, 1'b0, SIZE_WORD, 0),
                transfer(1'b1, ADDR_CTRL, TRANS_NONSEQ, 1'b0, SIZE_WORD, 0),
                transfer(1'b1, ADDR_CTRL, TRANS_NONSEQ, 1'b1, SIZE_WORD, 32'hf)};
      bus_burst(burst, out);

      note("IDLE, BUSY and unselected transfers have no effect");
      burst = '{transfer(1'b1, ADDR_CTRL, TRANS_IDLE, 1'b1, SIZE_WORD, 32'h0),
                transfer(1'b1, ADDR_CTRL, TRANS_BUSY, 1'b1, SIZE_WORD, 32'h0),
                transfer(1'b0, ADDR_CTRL, TRANS_NONSEQ, 1'b1, SIZE_WORD, 32'h0),
                transfer(1'b0, 12'h0f0, TRANS_NONSEQ, 1'b0, SIZE_WORD, 0),
                transfer(1'b1, 12'h0f0, TRANS_IDLE, 1'b0, SIZE_WORD, 0),
                transfer(1'b1, ADDR_CTRL, TRANS_NONSEQ, 1'b0, SIZE_WORD, 0),
                transfer(1'b1, ADDR_ID, TRANS_SEQ, 1'b0, SIZE_WORD, 0),
                transfer(1'b1, ADDR_CTRL, TRANS_SEQ, 1'b1, SIZE_WORD, 32'h7),
                transfer(1'b1, ADDR_CTRL, TRANS_SEQ, 1'b0, SIZE_WORD, 0),
                transfer(1'b1, ADDR_CTRL, TRANS_SEQ, 1'b1, SIZE_WORD, 32'hf)};
      bus_burst(burst, out);
      wait_status(32'h0000_000f, 32'hffff_ffff, "all queues enabled");

      note("counters against traffic with split fields and errors");
      poll_list.delete();
      for (int i = 4; i < 20; i++) poll_list.push_back(12'(4 * i));
      for (int q = 0; q < QUEUES; q++) begin
        flight_limit[q] = CAPACITY - 4;
        for (int i = 0; i < 24; i++) pending[q].push_back(mixed_message(25, 8));
      end
      poll_on = 1'b1;
      fork
        poll_registers(poll_list);
      join_none
      drain(4'hf, 30000);
      poll_on = 1'b0;
      while (!ahb.idle()) @(negedge hclk);
      check_counters(1'b1);
    endtask

    // Back-to-back messages of 8-byte ops take one cycle a beat, so the cluster sends
    // 4 x length / beats bytes per cycle, as the specification's throughput table gives
    task run_rate128();
      int lengths[$];
      int length;
      int beats;
      real rate;
      real want;
      lengths = '{128, 32, 8, 16, 40, 64, 96};
      foreach (lengths[k]) begin
        length = lengths[k];
        beats = (length + OUT_BYTES - 1) / OUT_BYTES;
        want = 4.0 * length / beats;
        note($sformatf("back-to-back %0d-byte messages on all queues", length));
        clear_rates();
        for (int i = 0; i < 120 / beats; i++)
          for (int q = 0; q < QUEUES; q++) pending[q].push_back(stream_message(length));
        drain(4'hf, 20000);
        rate = port_rates($sformatf("%0d-byte", length));
        if (length == 128) $display("FIGURE rate128_bytes_per_cycle %0.3f", rate);
        if (length == 32) $display("FIGURE rate32_bytes_per_cycle %0.3f", rate);
        if (rate < want - 0.001)
          fail($sformatf("%0d-byte messages leave at %0.3f bytes per cycle, the table gives %0.1f",
                         length, rate, want));
      end
      check_counters(1'b1);
    endtask

    // Sustained workload: 4096-byte messages of 8-byte ops, egr_ready high
    task run_workload();
      real rate;
      logic [11:0] poll_list[$];
      note("4096-byte messages of 8-byte fields on all four queues");
      clear_rates();
      for (int i = 0; i < 6; i++)
        for (int q = 0; q < QUEUES; q++) pending[q].push_back(stream_message(4096));
      poll_list = '{ADDR_EGR_COUNT, ADDR_MSG_COUNT + 12'h4, ADDR_STATUS, ADDR_SPLIT_COUNT + 12'h8,
                    ADDR_EGR_COUNT + 12'hc};
      poll_on = 1'b1;
      fork
        poll_registers(poll_list);
      join_none
      drain(4'hf, 20000);
      poll_on = 1'b0;
      while (!ahb.idle()) @(negedge hclk);
      rate = port_rates("workload");
      $display("FIGURE egress_bytes_per_cycle %0.3f", rate);
      if (rate < 128.0)
        fail($sformatf("sustained egress is %0.3f bytes per cycle, 128 required", rate));
      check_counters(1'b1);
    endtask

    // Random mix of everything on all queues, with queues disabled and enabled on the way
    task run_random();
      logic [3:0] enables;
      ser_message corners[$];
      note("messages at the limits of the message rules, and beats at the limit of a pass on every queue");
      corner_messages(corners);
      foreach (corners[i]) pending[i % QUEUES].push_back(corners[i]);
      for (int q = 0; q < QUEUES; q++) begin
        corners.delete();
        pass_limit_messages(corners);
        foreach (corners[i]) pending[q].push_back(corners[i]);
      end
      for (int q = 0; q < QUEUES; q++) begin
        gap_percent[q] = 20;
        ready_mode[q] = READY_RANDOM;
        ready_percent[q] = 70;
      end
      drain(4'hf, 30000);

      note("random mix of op kinds, nesting, errors and lengths on all queues");
      for (int q = 0; q < QUEUES; q++)
        for (int i = 0; i < 36; i++) pending[q].push_back(mixed_message(20, 8));
      enables = 4'hf;
      for (int step = 0; step < 30 && outstanding(0) + outstanding(1) + outstanding(2) +
           outstanding(3) > 0; step++) begin
        for (int q = 0; q < QUEUES; q++) begin
          gap_percent[q] = share(40, 5, 70);
          ready_percent[q] = share(10, 20, 100);
        end
        if (timing.chance(30)) begin
          enables = 4'(timing.below(16));
          note($sformatf("queue enables 0x%0x", enables));
          write_ctrl(enables);
        end
        cycles(timing.range(100, 300));
      end
      for (int q = 0; q < QUEUES; q++) begin
        gap_percent[q] = 0;
        ready_mode[q] = READY_HIGH;
      end
      write_ctrl(4'hf);
      drain(4'hf, 30000);
      wait_status(32'h0000_000f, 32'h0000_1fff, "all queues enabled");
      check_counters(1'b0);
    endtask

  endclass

  cluster_bench bench = new();

  initial begin
    period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_high_ps = int'(period_ns * 500.0);
    clk_low_ps = int'(period_ns * 1000.0) - clk_high_ps;
    clk = 1'b0;
    #(250 * 1ps);
    forever begin
      clk = 1'b1;
      #(clk_high_ps * 1ps);
      clk = 1'b0;
      #(clk_low_ps * 1ps);
    end
  end

  // Start hclk at an unrelated phase. Its period shares no factor with that of clk, so its
  // edges sweep across those of clk.
  initial begin
    hclk = 1'b0;
    #(613 * 1ps);
    forever begin
      hclk = 1'b1;
      #(1000 * 1ps);
      hclk = 1'b0;
      #(1000 * 1ps);
    end
  end

  // Report bus faults as they arrive
  always @(negedge hclk) begin
    while (ahb.fault_text.size() > 0) bench.fail(ahb.fault_text.pop_front());
    if (failures > 12) bench.finish_run();
  end

  // Core reset
  always @(negedge rst_n) begin
    if (judge) begin
      core_low_seen = 1'b1;
      core_fall.push_back($realtime);
      core_release.push_back(0);

      // Drop every message in flight and start each source over on a new message
      for (int q = 0; q < QUEUES; q++) begin
        expected[q].delete();
        egress_beat[q] = 0;
        hold_check[q] = 1'b0;
        if (sending[q] != null) pending[q].push_front(sending[q]);
        sending[q] = null;
        sending_beat[q] = 0;
        aborted[q] = 1'b1;
        egr_count[q] = 0;
        error_count[q] = 0;
        split_count[q] = 0;
        count_time[q].push_back($realtime);
        count_value[q].push_back(0);
      end
    end
  end

  always @(negedge hresetn) begin
    if (ahb_judge) begin
      fabric_low_seen = 1'b1;
      fabric_fall.push_back($realtime);
      fabric_release.push_back(0);
      ctrl_model = 32'h0000_000f;
    end
  end

  always @(posedge hclk) begin
    if (fabric_low_seen || !hresetn) hclk_edges_after_release = 0;
    else if (hclk_edges_after_release < 3) begin
      hclk_edges_after_release++;
      if (hclk_edges_after_release == 2 && fabric_release.size() > 0)
        fabric_release[$] = $realtime;
    end
    fabric_low_seen = 1'b0;
  end

  always @(posedge clk) begin
    logic valid;
    logic last;
    logic [IN_BITS-1:0] data;
    cycle++;

    // Follow the core reset synchronizer: in reset while low and for two edges after
    if (core_low_seen || !rst_n) core_edges_after_release = 0;
    else if (core_edges_after_release < 3) begin
      core_edges_after_release++;
      if (core_edges_after_release == 2 && core_release.size() > 0) core_release[$] = $realtime;
    end
    core_in_reset = core_edges_after_release <= 2;
    core_low_seen = 1'b0;

    if (window_open) window_cycles++;
    for (int q = 0; q < QUEUES; q++) begin
      bench.check_ingress(q);
      bench.check_egress(q);
    end

    // Lift the ingress check of a queue once the named port has sent the given count
    if (unforbid_port >= 0 && egr_count[unforbid_port] >= unforbid_count) begin
      forbid[unforbid_queue] = 1'b0;
      unforbid_port = -1;
    end

    // Drive the sources, which hold an offered beat until it is taken
    for (int q = 0; q < QUEUES; q++) begin
      gap_roll[q] = gaps.below(100);
      ready_roll[q] = readiness.below(100);
      if (!ing_valid[q] || took[q] || aborted[q]) begin
        aborted[q] = 1'b0;
        bench.next_offer(q, valid, last, data);
        ing_valid[q] <= valid;
        ing_last[q] <= last;
        ing_data[IN_BITS*q +: IN_BITS] <= data;
      end
      case (ready_mode[q])
        READY_HIGH: egr_ready[q] <= 1'b1;
        READY_LOW: egr_ready[q] <= 1'b0;
        default: egr_ready[q] <= ready_roll[q] < ready_percent[q];
      endcase
    end

    if (cycle == cycle_limit) begin
      bench.fail($sformatf("watchdog: run %s is still going after %0d cycles", run_name, cycle));
      bench.finish_run();
    end
    if (failures > 12) bench.finish_run();
  end

  // Check every transfer as it ends
  always @(negedge hclk) begin
    ahb_transfer_t item;
    while (ahb.completed.size() > 0) begin
      item = ahb.completed.pop_front();
      bench.check_transfer(item);
      results[item.tag] = item;
      ->checked;
    end
  end

  // Start
  initial begin
    string test;
    rst_n = 1'b1;
    hresetn = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    ing_valid = '0;
    ing_last = '0;
    ing_data = '0;
    egr_ready = '0;

    // Clear every piece of bench state, since gate-level runs fill variables at random
    judge = 1'b0;
    ahb_judge = 1'b0;
    cycle = 0;
    failures = 0;
    ctrl_model = 32'h0000_000f;
    window_open = 1'b0;
    window_cycles = 0;
    core_low_seen = 1'b0;
    core_edges_after_release = 0;
    core_in_reset = 1'b1;
    fabric_low_seen = 1'b0;
    hclk_edges_after_release = 0;
    use_shift = 1'b0;
    poll_on = 1'b0;
    unforbid_queue = 0;
    unforbid_port = -1;
    unforbid_count = 0;
    ctrl_changed = 1'b0;
    for (int q = 0; q < QUEUES; q++) begin
      sending[q] = null;
      sending_beat[q] = 0;
      offer_hold[q] = 1'b0;
      gap_percent[q] = 0;
      flight_limit[q] = 0;
      forbid[q] = 1'b0;
      accepted[q] = 0;
      took[q] = 1'b0;
      aborted[q] = 1'b0;
      egress_beat[q] = 0;
      ready_mode[q] = READY_HIGH;
      ready_percent[q] = 100;
      hold_check[q] = 1'b0;
      delivered[q] = 0;
      egr_count[q] = 0;
      error_count[q] = 0;
      split_count[q] = 0;
      window_beats[q] = 0;
      first_beat_cycle[q] = -1;
      last_end_cycle[q] = -1;
      bytes_total[q] = 0;
      bytes_at_end[q] = 0;
      engine_shift[q] = 0;
      gap_roll[q] = 0;
      ready_roll[q] = 0;
    end
    for (int i = 0; i < 64; i++) begin
      counter_read[i] = 1'b0;
      last_counter[i] = '0;
    end

    if (!$value$plusargs("test=%s", test)) test = "workload";
    run_name = test;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    traffic = new(longint'(seed));
    timing = new(longint'(seed) + 1000);
    noise = new(longint'(seed) + 2000);
    gaps = new(longint'(seed) + 3000);
    readiness = new(longint'(seed) + 4000);
    case (test)
      "stall": cycle_limit = 30000;
      "lending", "fabric_reset", "random", "backpressure": cycle_limit = 40000;
      default: cycle_limit = 25000;
    endcase
    bench.note($sformatf("seed %0d, clk period %0.3f ns, LANE_BYTES %0d", seed, period_ns,
                         LANE_BYTES));

    // Assert both resets with a real falling edge, since a start at 0 gives none
    #(1500 * 1ps);
    judge = 1'b1;
    ahb_judge = 1'b1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (8) @(posedge hclk);
    #(700 * 1ps);
    hresetn = 1'b1;
    repeat (4) @(posedge clk);
    #(300 * 1ps);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    while (!ahb.idle()) @(negedge hclk);
    bench.note("out of reset");

    case (test)
      "queues": bench.run_queues();
      "lending": bench.run_lending();
      "stall": bench.run_stall();
      "backpressure": bench.run_backpressure();
      "core_reset": bench.run_core_reset();
      "fabric_reset": bench.run_fabric_reset();
      "registers": bench.run_registers();
      "rate128": bench.run_rate128();
      "workload": bench.run_workload();
      "random": bench.run_random();
      default: bench.fail($sformatf("unknown test %s", test));
    endcase
    bench.cycles(20);
    bench.finish_run();
  end

endmodule
