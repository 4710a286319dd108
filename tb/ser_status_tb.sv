// STATUS and CTRL crossing testbench

module ser_status_tb;

  import ser_pkg::*;
  import ser_ahb_pkg::*;
  import ser_model_pkg::ser_random;

  // Lag bound of a STATUS read and of the core's enables, in hclk periods
  parameter int LAG_PERIODS = 12;

  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam int HCLK_PS = 2000;
  localparam int MESSAGES = 40;
  localparam int STEADY_READS = 16;
  localparam int SETTLE_READS = 600;
  localparam int FILL_CYCLES = 4000;
  localparam int PRINT_LIMIT = 200;
  localparam int CYCLE_LIMIT = 400000;

  // Cluster ports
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
  logic [QUEUES*SLICE_COUNT_BITS-1:0] egr_bytes;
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
  logic [SCAN_CHAINS-1:0] scan_out;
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
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      ('0),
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

  // Run settings
  string test;
  int seed;
  int rounds;
  real period_ns;
  int lag_periods;
  realtime lag;
  realtime keep;
  ser_random random;

  // Results
  int failures;
  int status_failures;
  int enable_failures;
  int cycle;
  int status_reads;
  int enable_samples;
  int reset_reads;
  realtime largest_lag;
  realtime largest_enable_lag;

  // Core status at every clk edge: {in reset, engine lent, pending, in effect}
  typedef struct {
    realtime at;
    logic [12:0] word;
  } core_sample_t;
  core_sample_t history[$];

  // CTRL enables as written, each held from the end of its write's data phase
  typedef struct {
    realtime from;
    logic [3:0] value;
  } ctrl_entry_t;
  ctrl_entry_t ctrl_history[$];
  logic [3:0] ctrl_value;
  realtime enable_since[QUEUES];

  // Ends of the resets
  realtime fabric_ready;
  realtime core_ready;
  bit core_was_reset;
  bit enables_armed;

  // Streams
  int to_send[QUEUES];
  int accepted[QUEUES];
  int delivered[QUEUES];
  bit ready_level[QUEUES];

  // Bus
  ahb_transfer_t results[int];
  bit wanted[int];
  bit polling;
  logic [31:0] last_status;
  int steady_reads;

  function automatic void note(string text);
    $display("[%s %0.1f ns] %s", test, $realtime / 1ns, text);
  endfunction

  function automatic void fail(string text);
    failures++;
    if (failures <= PRINT_LIMIT) $display("FAIL at %0.3f ns: %s", $realtime / 1ns, text);
    if (failures == PRINT_LIMIT) $display("FAIL lines stop here, later failures are only counted");
  endfunction

  function automatic void fail_status(string text);
    status_failures++;
    fail(text);
  endfunction

  function automatic void fail_enable(string text);
    enable_failures++;
    fail(text);
  endfunction

  function automatic real periods(realtime span);
    return span / (HCLK_PS * 1ps);
  endfunction

  function automatic logic [31:0] status_word(logic [3:0] lent, logic [3:0] pending,
                                              logic [3:0] active);
    return {20'd0, lent, pending, active};
  endfunction

  task automatic finish_run();
    while (ahb.fault_text.size() > 0) fail({"bus: ", ahb.fault_text.pop_front()});
    $display("largest STATUS lag %0.2f hclk periods, largest enable lag %0.2f hclk periods",
             periods(largest_lag), periods(largest_enable_lag));
    if (failures == 0)
      $display("ser_status_tb PASS: %0d STATUS reads, %0d enable samples, seed %0d, clk %0.3f ns",
               status_reads, enable_samples, seed, period_ns);
    else begin
      $display("%s", $sformatf({"ser_status_tb FAIL: %0d failures (%0d STATUS reads, ",
                                "%0d enable samples, %0d other), seed %0d, clk %0.3f ns"},
                               failures, status_failures, enable_failures,
                               failures - status_failures - enable_failures, seed, period_ns));
      $error("ser_status_tb failed");
    end
    $finish;
  endtask

  // CTRL history
  function automatic logic [3:0] ctrl_at(realtime at);
    logic [3:0] value;
    value = ctrl_history[0].value;
    foreach (ctrl_history[i]) if (ctrl_history[i].from <= at) value = ctrl_history[i].value;
    return value;
  endfunction

  function automatic void record_ctrl(logic [3:0] value, realtime at);
    for (int q = 0; q < QUEUES; q++) if (value[q] && !ctrl_value[q]) enable_since[q] = at;
    ctrl_value = value;
    ctrl_history.push_back('{from: at, value: value});
    while (ctrl_history.size() > 1 && ctrl_history[1].from < at - keep)
      void'(ctrl_history.pop_front());
  endfunction

  // Checks of one STATUS read
  function automatic void check_status(ahb_transfer_t item);
    logic [31:0] value;
    logic [3:0] enables;
    realtime start;
    int first;
    int last;
    int match;
    string states;

    value = item.rdata;
    start = item.start_time;
    status_reads++;
    if (value === last_status) steady_reads++;
    else steady_reads = 1;
    last_status = value;
    if ($isunknown(value)) begin
      fail_status($sformatf("STATUS reads 0x%08x, with unknown bits", value));
      return;
    end
    if (value[12]) reset_reads++;

    // Each queue in effect or pending, never both
    enables = ctrl_at(start);
    for (int q = 0; q < QUEUES; q++) begin
      if (value[q] && value[4+q])
        fail_status($sformatf("STATUS reads 0x%08x: queue %0d is both in effect and pending",
                              value, q));
      else if (!value[q] && !value[4+q] && !value[12] && enables[q] &&
               start - enable_since[q] > lag && start - fabric_ready > lag &&
               start - core_ready > lag)
        fail_status($sformatf({"STATUS reads 0x%08x: queue %0d is neither in effect nor pending, ",
                               "with its CTRL enable at 1 for %0.1f hclk periods"},
                              value, q, periods(start - enable_since[q])));
    end

    // A state the core had within the lag bound
    first = -1;
    last = -1;
    match = -1;
    foreach (history[i]) begin
      if (history[i].at < start - lag) continue;
      if (first < 0) first = i;
      last = i;
      if (value === {19'd0, history[i].word}) match = i;
      if (history[i].at >= item.end_time) break;
    end
    if (match < 0) begin
      // STATUS may read 0 after hresetn until its first sample arrives
      if (value == 0 && start - fabric_ready <= lag) return;
      states = "";
      for (int i = first; i >= 0 && i <= last; i++)
        if (i == first || history[i].word !== history[i-1].word)
          states = {states, $sformatf(" 0x%04x", history[i].word)};
      fail_status($sformatf({"STATUS reads 0x%08x in a data phase from %0.3f ns, a state the core ",
                             "did not have in the %0d hclk periods before; the core had%s"},
                            value, start / 1ns, lag_periods, states));
      return;
    end
    if (match != last && start - history[match].at > largest_lag)
      largest_lag = start - history[match].at;
  endfunction

  function automatic void check_transfer(ahb_transfer_t item);
    logic [11:0] word;
    if (!(item.sel && item.trans[1])) return;
    word = {item.addr[11:2], 2'b00};
    if (item.resp !== 1'b0)
      fail($sformatf("%s of 0x%03x got an ERROR response", item.write ? "write" : "read", word));
    else if (item.write && word == ADDR_CTRL) record_ctrl(item.wdata[3:0], item.end_time);
    else if (!item.write && word == ADDR_STATUS) check_status(item);
    if (wanted.exists(item.tag)) begin
      results[item.tag] = item;
      wanted.delete(item.tag);
    end
  endfunction

  // Enables taken by the core against the values CTRL held within the lag bound
  function automatic void check_enables();
    logic [3:0] enables;
    realtime held_until;
    realtime age;
    bit held;
    enables = dut.u_regs.queue_enable;
    enable_samples++;
    held = 1'b0;
    foreach (ctrl_history[i]) begin
      held_until = i + 1 < ctrl_history.size() ? ctrl_history[i+1].from : $realtime;
      if (ctrl_history[i].from > $realtime || held_until < $realtime - lag) continue;
      if (ctrl_history[i].value === enables) begin
        held = 1'b1;
        age = $realtime - held_until;
      end
    end
    if (!held)
      fail_enable($sformatf({"the core takes queue enables 0x%x, which CTRL did not hold in the ",
                             "last %0d hclk periods (CTRL 0x%x)"},
                            enables, lag_periods, ctrl_value));
    else if (age > largest_enable_lag) largest_enable_lag = age;
  endfunction

  // Bus access, waited for
  task automatic access(input logic write, input logic [11:0] addr, input logic [31:0] data,
                        output ahb_transfer_t result);
    int tag;
    tag = ahb.issue(1'b1, addr, TRANS_NONSEQ, write, SIZE_WORD, data);
    wanted[tag] = 1'b1;
    while (!results.exists(tag)) @(posedge clk);
    result = results[tag];
    results.delete(tag);
  endtask

  task automatic write_ctrl(input logic [3:0] value);
    ahb_transfer_t result;
    access(1'b1, ADDR_CTRL, {28'd0, value}, result);
  endtask

  function automatic void post_ctrl(logic [3:0] value);
    void'(ahb.issue(1'b1, ADDR_CTRL, TRANS_NONSEQ, 1'b1, SIZE_WORD, {28'd0, value}));
  endfunction

  function automatic void post_status();
    void'(ahb.issue(1'b1, ADDR_STATUS, TRANS_NONSEQ, 1'b0, SIZE_WORD, 32'd0));
  endfunction

  // Read STATUS one access at a time until it shows a value
  task automatic wait_status(input logic [31:0] want, input string what);
    ahb_transfer_t result;
    for (int i = 0; i < SETTLE_READS; i++) begin
      access(1'b0, ADDR_STATUS, 32'd0, result);
      if (result.rdata === want) begin
        note($sformatf("STATUS 0x%08x, %s", want, what));
        return;
      end
    end
    fail($sformatf("STATUS never read 0x%08x (%s) in %0d reads, last 0x%08x", want, what,
                   SETTLE_READS, result.rdata));
  endtask

  // Wait for the back-to-back reads to show a value on a number of reads in a row
  task automatic wait_polled(input logic [31:0] want, input int count, input string what);
    int first;
    first = status_reads;
    while (!(last_status === want && steady_reads >= count)) begin
      if (status_reads - first > SETTLE_READS) begin
        fail($sformatf("STATUS did not settle to 0x%08x (%s) in %0d reads, last 0x%08x", want,
                       what, SETTLE_READS, last_status));
        return;
      end
      @(posedge hclk);
    end
    note($sformatf("STATUS 0x%08x on %0d reads in a row, %s", want, count, what));
  endtask

  task automatic start_polling();
    polling = 1'b1;
  endtask

  // Let the bus run dry, then give the last transfers their checks
  task automatic wait_idle();
    while (!ahb.idle()) @(posedge clk);
    repeat (2) @(posedge clk);
  endtask

  task automatic stop_polling();
    polling = 1'b0;
    wait_idle();
  endtask

  // Wait for every filled queue to take its messages
  task automatic wait_accepted(input logic [3:0] fill);
    bit done;
    for (int wait_cycles = 0; wait_cycles < FILL_CYCLES; wait_cycles++) begin
      done = 1'b1;
      for (int q = 0; q < QUEUES; q++) if (fill[q] && accepted[q] < MESSAGES) done = 1'b0;
      if (done) return;
      @(posedge clk);
    end
    for (int q = 0; q < QUEUES; q++)
      if (fill[q] && accepted[q] < MESSAGES)
        fail($sformatf("queue %0d took %0d of %0d messages", q, accepted[q], MESSAGES));
  endtask

  // Stall the ports of the queues in fill and send each queue its messages
  task automatic fill_queues(input logic [3:0] fill);
    for (int q = 0; q < QUEUES; q++)
      if (fill[q]) begin
        ready_level[q] = 1'b0;
        accepted[q] = 0;
        delivered[q] = 0;
        to_send[q] = MESSAGES;
      end
    wait_accepted(fill);
  endtask

  // Release the stalled ports one by one, a few clk cycles apart
  task automatic release_ports(input logic [3:0] fill);
    int order[$];
    for (int q = 0; q < QUEUES; q++) if (fill[q]) order.push_back(q);
    order.shuffle();
    foreach (order[i]) begin
      repeat (random.below(12)) @(posedge clk);
      ready_level[order[i]] = 1'b1;
    end
  endtask

  task automatic open_ports();
    for (int q = 0; q < QUEUES; q++) begin
      ready_level[q] = 1'b1;
      to_send[q] = 0;
    end
  endtask

  // Lend engines of disabled queues, re-enable those queues and drain the borrowers
  task automatic run_loan(input logic [3:0] off, input logic [3:0] fill, input logic [3:0] lent,
                          input string what);
    note($sformatf("re-enable, %s: CTRL 0x%x", what, off));

    // Disable
    write_ctrl(off);
    wait_status(status_word(4'd0, 4'd0, off), "queues disabled");

    // Fill stalled queues until their home engines are full and engines are lent
    if (fill != 0) begin
      fill_queues(fill);
      wait_status(status_word(lent, 4'd0, off), "engines lent");
    end

    // Re-enable under back-to-back reads
    start_polling();
    repeat (random.below(4)) @(negedge hclk);
    post_ctrl(4'hf);
    if (fill != 0) begin
      wait_polled(status_word(lent, lent, 4'hf & ~lent), 1, "re-enable pending");
      repeat (random.below(8)) @(posedge clk);
      release_ports(fill);
    end
    wait_polled(status_word(4'd0, 4'd0, 4'hf), STEADY_READS, "every queue in effect");
    stop_polling();

    // Account for the messages
    for (int q = 0; q < QUEUES; q++)
      if (fill[q] && delivered[q] != MESSAGES)
        fail($sformatf("port %0d sent %0d of %0d messages", q, delivered[q], MESSAGES));
  endtask

  task automatic run_reenable();
    for (int round = 1; round <= rounds; round++) begin
      note($sformatf("re-enable round %0d of %0d", round, rounds));
      run_loan(4'hd, 4'b0001, 4'b0010, "engine 1 lent to queue 0");
      run_loan(4'hb, 4'b0001, 4'b0100, "engine 2 lent to queue 0");
      run_loan(4'h7, 4'b0100, 4'b1000, "engine 3 lent to queue 2");
      run_loan(4'h9, 4'b1001, 4'b0110, "engines 1 and 2 lent to queues 0 and 3");
      run_loan(4'h5, 4'b0101, 4'b1010, "engines 1 and 3 lent to queues 0 and 2");
      run_loan(4'hd, 4'b0000, 4'b0000, "queue 1 without a loan");
      run_loan(4'h6, 4'b0000, 4'b0000, "queues 0 and 3 without a loan");
      run_loan(4'h0, 4'b0000, 4'b0000, "every queue without a loan");
    end
  endtask

  // Queue CTRL writes with a gap of 1 to 6 hclk cycles, filled with STATUS reads
  function automatic void post_toggles(logic [3:0] first, logic [3:0] second, int count);
    for (int i = 0; i < count; i++) begin
      post_ctrl(i % 2 == 0 ? first : second);
      repeat (random.below(6)) post_status();
    end
  endfunction

  task automatic run_ctrl();
    logic [3:0] pairs[5][2];
    pairs = '{'{4'h5, 4'ha}, '{4'h3, 4'hc}, '{4'hf, 4'h0}, '{4'h6, 4'h9}, '{4'h1, 4'he}};
    for (int round = 1; round <= rounds; round++) begin
      note($sformatf("CTRL crossing round %0d of %0d", round, rounds));
      foreach (pairs[i]) begin
        note($sformatf("CTRL 0x%x and 0x%x back to back", pairs[i][0], pairs[i][1]));
        post_toggles(pairs[i][0], pairs[i][1], 12);
        wait_idle();
      end
      note("CTRL random values");
      for (int i = 0; i < 32; i++) begin
        post_ctrl(4'(random.below(16)));
        repeat (random.below(6)) post_status();
      end
      wait_idle();
      start_polling();
      post_ctrl(4'hf);
      wait_polled(status_word(4'd0, 4'd0, 4'hf), STEADY_READS, "every queue in effect");
      stop_polling();
    end
  endtask

  // Pulse the core reset: assert it at any time, release it just after a clk edge
  task automatic pulse_core_reset(input int length);
    #(random.range(50, 900) * 1ps);
    rst_n = 1'b0;
    note($sformatf("core reset for %0d clk cycles", length));
    repeat (length) @(posedge clk);
    #(300 * 1ps);
    rst_n = 1'b1;
  endtask

  // Core reset under back-to-back reads
  task automatic run_core_reset();
    string cases[4];
    int reads_before;
    cases = '{"with a re-enable pending", "while port 0 drains", "at rest",
              "with queues 1 and 3 disabled"};
    for (int round = 1; round <= rounds; round++) begin
      for (int variant = 0; variant < 4; variant++) begin
        note($sformatf("core reset round %0d of %0d, %s", round, rounds, cases[variant]));
        if (variant < 2) begin
          write_ctrl(4'hd);
          wait_status(status_word(4'd0, 4'd0, 4'hd), "queue 1 disabled");
          fill_queues(4'b0001);
          wait_status(status_word(4'b0010, 4'd0, 4'hd), "engine 1 lent");
          write_ctrl(4'hf);
        end else write_ctrl(variant == 2 ? 4'hf : 4'h5);
        reads_before = reset_reads;
        start_polling();
        repeat (random.below(10)) @(posedge clk);
        if (variant == 1) begin
          ready_level[0] = 1'b1;
          repeat (random.below(40)) @(posedge clk);
        end
        pulse_core_reset(random.range(30, 48));
        open_ports();
        wait_polled(status_word(4'd0, 4'd0, variant == 3 ? 4'h5 : 4'hf), STEADY_READS,
                    "core out of reset");
        stop_polling();
        if (reset_reads == reads_before)
          fail_status("no STATUS read showed the core reset (bit 12)");
        else note($sformatf("%0d STATUS reads showed the core reset", reset_reads - reads_before));
      end
    end
    write_ctrl(4'hf);
  endtask

  // Clocks
  initial begin
    int high_ps;
    int low_ps;
    period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ps = int'(period_ns * 500.0);
    low_ps = int'(period_ns * 1000.0) - high_ps;
    clk = 1'b0;
    #(250 * 1ps);
    forever begin
      clk = 1'b1;
      #(high_ps * 1ps);
      clk = 1'b0;
      #(low_ps * 1ps);
    end
  end

  initial begin
    hclk = 1'b0;
    #(613 * 1ps);
    forever begin
      hclk = 1'b1;
      #((HCLK_PS / 2) * 1ps);
      hclk = 1'b0;
      #((HCLK_PS / 2) * 1ps);
    end
  end

  // Core samples, transfer checks, enable checks and streams, at every clk edge
  always @(posedge clk) begin
    core_sample_t entry;
    cycle++;

    // Sample the core's status
    entry.at = $realtime;
    entry.word = {!dut.u_regs.core_rst_n, dut.u_regs.engine_lent, dut.u_regs.queue_pending,
                  dut.u_regs.queue_active};
    history.push_back(entry);
    while (history[0].at < entry.at - keep) void'(history.pop_front());
    if (dut.u_regs.core_rst_n !== 1'b1) core_was_reset = 1'b1;
    else if (core_was_reset) begin
      core_ready = entry.at;
      core_was_reset = 1'b0;
    end

    // Check the transfers that have ended
    while (ahb.completed.size() > 0) check_transfer(ahb.completed.pop_front());
    if (enables_armed) check_enables();

    // Offer empty one-beat messages and sink the egress beats
    for (int q = 0; q < QUEUES; q++) begin
      if (ing_valid[q] === 1'b1 && ing_ready[q] === 1'b1) begin
        accepted[q]++;
        to_send[q]--;
      end
      ing_valid[q] <= to_send[q] > 0;
      if (egr_valid[q] === 1'b1 && egr_ready[q] === 1'b1) begin
        delivered[q]++;
        if (egr_last[q] !== 1'b1 || egr_error[q] !== 1'b0 ||
            egr_bytes[SLICE_COUNT_BITS*q +: SLICE_COUNT_BITS] !== '0 ||
            egr_data[OUT_BITS*q +: OUT_BITS] !== '0)
          fail($sformatf("port %0d sends a beat other than an empty message's single beat", q));
      end
      egr_ready[q] <= ready_level[q];
    end

    if (cycle == CYCLE_LIMIT) begin
      fail($sformatf("watchdog: still running after %0d clk cycles", cycle));
      finish_run();
    end
  end

  // Bus faults, and the back-to-back STATUS reads
  always @(negedge hclk) begin
    while (ahb.fault_text.size() > 0) fail({"bus: ", ahb.fault_text.pop_front()});
    if (polling && ahb.requests.size() == 0) post_status();
  end

  initial begin
    rst_n = 1'b1;
    hresetn = 1'b1;
    ing_valid = '0;
    ing_last = '1;
    ing_data = '0;
    egr_ready = '0;
    ahb_judge = 1'b0;
    failures = 0;
    status_failures = 0;
    enable_failures = 0;
    cycle = 0;
    status_reads = 0;
    enable_samples = 0;
    reset_reads = 0;
    largest_lag = 0;
    largest_enable_lag = 0;
    enables_armed = 1'b0;
    core_was_reset = 1'b0;
    polling = 1'b0;
    last_status = 'x;
    steady_reads = 0;
    for (int q = 0; q < QUEUES; q++) begin
      to_send[q] = 0;
      accepted[q] = 0;
      delivered[q] = 0;
      ready_level[q] = 1'b1;
    end

    if (!$value$plusargs("test=%s", test)) test = "all";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rounds = 4;
    void'($value$plusargs("rounds=%d", rounds));
    lag_periods = LAG_PERIODS;
    void'($value$plusargs("lag_periods=%d", lag_periods));
    lag = lag_periods * HCLK_PS * 1ps;
    keep = lag + 8 * HCLK_PS * 1ps;
    random = new(longint'(seed) + 5000);

    // Refuse a run whose time resolution would round the clocks away
    #(1ps);
    if ($realtime == 0) begin
      $display("ser_status_tb FAIL: the time resolution is coarser than 1 ps");
      $error("ser_status_tb failed");
      $finish;
    end
    note($sformatf("seed %0d, clk %0.3f ns, hclk %0.3f ns, lag bound %0d hclk periods", seed,
                   period_ns, HCLK_PS / 1000.0, lag_periods));

    // Assert both resets with a real falling edge, then release each in step with its clock
    #(1500 * 1ps);
    ahb_judge = 1'b1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (8) @(posedge hclk);
    #(700 * 1ps);
    hresetn = 1'b1;
    ctrl_value = 4'hf;
    ctrl_history.push_back('{from: $realtime, value: 4'hf});
    for (int q = 0; q < QUEUES; q++) enable_since[q] = $realtime;
    // The register block leaves reset two hclk edges later, through its synchronizer
    fabric_ready = $realtime + 2 * HCLK_PS * 1ps;
    repeat (4) @(posedge clk);
    #(300 * 1ps);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    enables_armed = 1'b1;
    note("out of reset");

    if (test inside {"all", "reenable"}) run_reenable();
    if (test inside {"all", "ctrl"}) run_ctrl();
    if (test inside {"all", "core_reset"}) run_core_reset();
    if (!(test inside {"all", "reenable", "ctrl", "core_reset"})) fail({"unknown test ", test});
    repeat (20) @(posedge clk);
    stop_polling();
    finish_run();
  end

endmodule
