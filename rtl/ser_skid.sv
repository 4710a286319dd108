// Two-entry skid buffer

module ser_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Sender side
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  input  logic             accept_pushed,
  input  logic             accept_idle,

  // Receiver side
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_pop
);

  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             ready_flop;
  logic             write_pointer;
  logic             read_pointer;
  logic [WIDTH-1:0] entry [2];
  logic             push;

  assign push = in_valid & in_ready;

  // Count entries after this edge
  always_comb begin
    count_next = count;
    if (push && !out_pop) begin
      count_next = count + 2'd1;
    end else if (!push && out_pop) begin
      count_next = count - 2'd1;
    end
    if (!rst_n) begin
      count_next = 2'd0;
    end
  end

  // Raise ready only while an entry stays free after this edge
  // The sender's valid and the receiver's pop both arrive late in the cycle,
  // so they only choose between terms that are known earlier.
  always_ff @(posedge clk) begin
    count <= count_next;
    if (push) begin
      ready_flop <= accept_pushed & (out_pop | (count == 2'd0) | !rst_n);
    end else begin
      ready_flop <= accept_idle & (out_pop | (count != 2'd2) | !rst_n);
    end
  end

  // Gate ready with the synchronized reset, which falls before the next edge
  assign in_ready = ready_flop & rst_n;

  // Advance the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (out_pop) begin
        read_pointer <= !read_pointer;
      end
    end
  end

  // Store the entries behind clock gates
  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic load;
    logic entry_clk;

    assign load = (push & (write_pointer == 1'(i))) | !rst_n;

    ser_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [WIDTH-1:0] value;

    always_ff @(posedge entry_clk) begin
      value <= in_data;
    end

    assign entry[i] = value;
  end

  assign out_valid = (count != 2'd0);
  assign out_data = entry[read_pointer];

endmodule
