// Engine reset from an unknown state
`timescale 1ns / 1ps

module ser_engine_four_state_tb;

  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 48;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         in_ready;
  logic         out_valid;
  logic         out_last;
  logic         out_error;
  logic [5:0]   out_bytes;
  logic [255:0] out_data;
  logic         evt_message;
  logic         evt_error;
  logic         evt_split;
  logic [3:0]   scan_out;
  logic         probe_clock = 1'b0;
  logic         probe_register;
  logic         probe_flop;
  bit           start_known;
  int           unknown_at [string];

  // Hold the inputs idle, with the receiver ready
  ser_engine dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (1'b0),
    .in_ready    (in_ready),
    .in_last     (1'b0),
    .in_data     (384'b0),
    .out_valid   (out_valid),
    .out_ready   (1'b1),
    .out_last    (out_last),
    .out_error   (out_error),
    .out_bytes   (out_bytes),
    .out_data    (out_data),
    .evt_message (evt_message),
    .evt_error   (evt_error),
    .evt_split   (evt_split),
    .scan_en     (1'b0),
    .scan_in     (4'b0),
    .scan_out    (scan_out)
  );

  always #0.47 clk = ~clk;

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
  task automatic watch(string name, logic [7:0] value, int cycle);
    if ($isunknown(value) && !unknown_at.exists(name)) begin
      unknown_at[name] = cycle;
      $display("four_state: %s is %b in cycle %0d after reset", name, value, cycle);
    end
  endtask

  initial begin
    $display("four_state: ser_engine, reset held for %0d cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    $display("four_state: reset released, %0d idle cycles", IDLE_CYCLES);

    for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
      @(negedge clk);
      watch("in_ready", in_ready, cycle);
      watch("out_valid", out_valid, cycle);
      watch("out_last", out_last, cycle);
      watch("out_error", out_error, cycle);
      watch("out_bytes", out_bytes, cycle);
      watch("evt_message", evt_message, cycle);
      watch("evt_error", evt_error, cycle);
      watch("evt_split", evt_split, cycle);
    end

    if (unknown_at.size() == 0 && !start_known) begin
      $display("FOUR STATE PASS ser_engine: no control output unknown after reset");
    end else begin
      $error("FOUR STATE FAIL ser_engine: %0d of 8 control outputs unknown after reset%s", unknown_at.size(),
             start_known ? ", registers started known" : "");
    end
    $finish;
  end

endmodule
