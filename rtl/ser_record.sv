// Order record

module ser_record #(
  parameter int DEPTH = 32,
  parameter int WIDTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]        slot [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] following;
  logic [POINTER_BITS:0]   count;
  logic                    several;

  assign several = (count > 1);

  // Write the entries
  always_ff @(posedge clk) begin
    if (push) begin
      slot[write_pointer] <= push_data;
    end
  end

  // Track the slot after the head, the write pointer and the count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      following <= POINTER_BITS'(1);
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        following <= following + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (!push && pop) begin
        count <= count - 1'b1;
      end
    end
  end

  // Keep the head in a register so that the steering select comes from a flop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head <= '0;
    end else if (pop) begin
      head_valid <= several | push;
      head <= several ? slot[following] : push_data;
    end else if (!head_valid) begin
      head_valid <= push;
      head <= push_data;
    end
  end

endmodule
