// Reset synchronizer

module ser_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic capture;
  logic settled;
  logic test_mode_n;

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
  // The selector is drawn from cells, as an AND-OR with no consensus term, so
  // that test_mode at 0 cuts every arc from the pin to the output; synthesis
  // drew a multiplexer with a consensus term that kept one.
  INVx1_ASAP7_75t_R u_test_mode_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_in_n),
    .B1 (test_mode_n),
    .B2 (settled),
    .Y  (rst_out_n)
  );

endmodule
