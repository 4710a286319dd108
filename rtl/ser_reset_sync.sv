// Reset synchronizer

module ser_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic capture;
  logic settled;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      capture <= 1'b0;
      settled <= 1'b0;
    end else begin
      capture <= 1'b1;
      settled <= capture;
    end
  end

  // Hand the reset to the pin in test mode so that scan controls it
  assign rst_out_n = test_mode ? rst_in_n : settled;

endmodule
