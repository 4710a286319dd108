// Scan chain flush
`timescale 1ns / 1ps

module scan_flush #(
  parameter int CHAINS = 4
) (
  output logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int                length [CHAINS];
  bit                inverts [CHAINS];
  int                cycles;
  logic [CHAINS-1:0] sent [];
  logic [CHAINS-1:0] seen [];
  int                failed;

  // Find the source, delay and polarity that explain a chain's output
  task automatic explain(int chain);
    for (int source = 0; source < CHAINS; source++) begin
      for (int delay = 1; delay + 32 <= cycles; delay++) begin
        for (int polarity = 0; polarity < 2; polarity++) begin
          bit fits = 1'b1;
          for (int n = delay; n < cycles && fits; n++) begin
            fits = seen[n][chain] === (sent[n - delay][source] ^ 1'(polarity));
          end
          if (fits) begin
            $display("scan_shift: chain %0d carries scan_in[%0d] after %0d cycles%s", chain, source, delay,
                     polarity ? ", inverted" : "");
            return;
          end
        end
      end
    end
    $display("scan_shift: chain %0d has no length that explains its output", chain);
  endtask

  initial begin
    automatic int longest = 0;

    // Take each chain's expected length and polarity
    // Every SDFH passes its scan input on to QN inverted, so a chain inverts
    // once for each of its flops.
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "scan_shift: no expected length for chain %0d", chain);
      end
      inverts[chain] = length[chain] % 2;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end

    // Draw a pattern long enough to fill and empty the longest chain
    // Each chain gets runs of 1 to 32 equal bits rather than random bits. A
    // steady input leaves every flop of an inverting chain at rest, which keeps
    // the functional logic quiet, and random bits made the cluster run about
    // four times slower.
    cycles = 2 * longest + 8;
    sent = new[cycles];
    seen = new[cycles];
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic logic bit_value = 1'($urandom);
      automatic int run = 0;
      for (int n = 0; n < cycles; n++) begin
        if (run == 0) begin
          bit_value = ~bit_value;
          run = $urandom_range(32, 1);
        end
        sent[n][chain] = bit_value;
        run--;
      end
    end

    // Shift, sampling each output just before the rising edge
    $display("scan_shift: %0d chains, %0d shift cycles of 10 ns", CHAINS, cycles);
    clk = 1'b0;
    for (int n = 0; n < cycles; n++) begin
      scan_in = sent[n];
      #4;
      seen[n] = scan_out;
      #1 clk = 1'b1;
      #5 clk = 1'b0;
      if (n % 500 == 499) begin
        $display("scan_shift: cycle %0d", n + 1);
      end
    end

    // Compare every bit that has passed through the whole chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int unknown = 0;
      automatic int wrong = 0;
      for (int n = length[chain]; n < cycles; n++) begin
        if ($isunknown(seen[n][chain])) begin
          unknown++;
        end else if (seen[n][chain] !== (sent[n - length[chain]][chain] ^ inverts[chain])) begin
          wrong++;
        end
      end
      if (unknown == 0 && wrong == 0) begin
        $display("scan_shift: chain %0d length %0d%s, %0d bits, pass", chain, length[chain],
                 inverts[chain] ? " inverting" : "", cycles - length[chain]);
      end else begin
        $display("scan_shift: chain %0d length %0d%s, %0d unknown and %0d wrong of %0d bits, FAIL", chain,
                 length[chain], inverts[chain] ? " inverting" : "", unknown, wrong, cycles - length[chain]);
        explain(chain);
        failed++;
      end
    end

    if (failed == 0) begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end else begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
