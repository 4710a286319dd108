// Reset synchronizer

module ser_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_in_n,
  input  logic              test_mode,
  output logic [COPIES-1:0] rst_out_n
);

  logic              capture;
  logic [COPIES-1:0] settled;

  // Assert at once, release after two edges
  // Each copy of the second stage drives a load of its own, so that a copy
  // which gates ports reaches them without the core's reset tree.
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      capture <= 1'b0;
      settled <= '0;
    end else begin
      capture <= 1'b1;
      settled <= {COPIES{capture}};
    end
  end

  // Hand the reset to the pin in test mode so that scan controls it
  assign rst_out_n = test_mode ? {COPIES{rst_in_n}} : settled;

endmodule
