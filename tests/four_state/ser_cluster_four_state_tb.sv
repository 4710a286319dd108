// Cluster reset from an unknown state
`timescale 1ns / 1ps

module ser_cluster_four_state_tb;

  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 64;

  logic          clk = 1'b0;
  logic          hclk = 1'b0;
  logic          rst_n = 1'b0;
  logic          hresetn = 1'b0;
  logic [3:0]    ing_ready;
  logic [3:0]    egr_valid;
  logic [3:0]    egr_last;
  logic [3:0]    egr_error;
  logic [23:0]   egr_bytes;
  logic [1023:0] egr_data;
  logic          ahb_readyout;
  logic [31:0]   ahb_rdata;
  logic          ahb_resp;
  logic [20:0]   scan_out;
  logic          probe_clock = 1'b0;
  logic          probe_register;
  logic          probe_flop;
  bit            start_known;
  bit            core_done;
  bit            bus_done;
  int            unknown_at [string];

  // Hold the inputs idle, with HREADY high from power-on as the interconnect drives it
  ser_cluster dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .ing_valid    (4'b0),
    .ing_ready    (ing_ready),
    .ing_last     (4'b0),
    .ing_data     (1536'b0),
    .egr_valid    (egr_valid),
    .egr_ready    (4'hf),
    .egr_last     (egr_last),
    .egr_error    (egr_error),
    .egr_bytes    (egr_bytes),
    .egr_data     (egr_data),
    .ahb_sel      (1'b0),
    .ahb_addr     (12'b0),
    .ahb_trans    (2'b0),
    .ahb_write    (1'b0),
    .ahb_size     (3'd2),
    .ahb_burst    (3'b0),
    .ahb_prot     (4'b0),
    .ahb_mastlock (1'b0),
    .ahb_wdata    (32'b0),
    .ahb_ready    (1'b1),
    .ahb_readyout (ahb_readyout),
    .ahb_rdata    (ahb_rdata),
    .ahb_resp     (ahb_resp),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (21'b0),
    .scan_out     (scan_out)
  );

  always #0.47 clk = ~clk;
  always #1.0 hclk = ~hclk;

  // Probe that registers and the kit's flops start unknown
  always_ff @(posedge probe_clock) begin
    probe_register <= 1'b1;
  end

  DFFHQNx1_ASAP7_75t_R u_probe (
    .CLK (probe_clock),
    .D   (1'b0),
    .QN  (probe_flop)
  );

  initial begin
    #0.1;
    start_known = !$isunknown(probe_register) || !$isunknown(probe_flop);
    if (start_known) begin
      $display("four_state: registers start known (%b %b), so the run proves nothing", probe_register, probe_flop);
    end
  end

  // Note the first cycle at which a control output is unknown
  task automatic watch(string name, logic [23:0] value, int cycle);
    if ($isunknown(value) && !unknown_at.exists(name)) begin
      unknown_at[name] = cycle;
      $display("four_state: %s is %b in cycle %0d after reset", name, value, cycle);
    end
  endtask

  // Release the core reset and watch the stream ports
  initial begin
    $display("four_state: ser_cluster, rst_n held for %0d clk cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    $display("four_state: rst_n released, %0d idle clk cycles", IDLE_CYCLES);
    for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
      @(negedge clk);
      watch("ing_ready", ing_ready, cycle);
      watch("egr_valid", egr_valid, cycle);
      watch("egr_last", egr_last, cycle);
      watch("egr_error", egr_error, cycle);
      watch("egr_bytes", egr_bytes, cycle);
    end
    core_done = 1'b1;
  end

  // Release the bus reset and watch the slave's response
  initial begin
    $display("four_state: hresetn held for %0d hclk cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(negedge hclk);
    hresetn = 1'b1;
    $display("four_state: hresetn released, %0d idle hclk cycles", IDLE_CYCLES / 2);
    for (int cycle = 0; cycle < IDLE_CYCLES / 2; cycle++) begin
      @(negedge hclk);
      watch("ahb_readyout", ahb_readyout, cycle);
      watch("ahb_resp", ahb_resp, cycle);
    end
    bus_done = 1'b1;
  end

  initial begin
    wait (core_done && bus_done);
    if (unknown_at.size() == 0 && !start_known) begin
      $display("FOUR STATE PASS ser_cluster: no control output unknown after reset");
    end else begin
      $error("FOUR STATE FAIL ser_cluster: %0d of 7 control outputs unknown after reset%s", unknown_at.size(),
             start_known ? ", registers started known" : "");
    end
    $finish;
  end

endmodule
