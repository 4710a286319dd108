// Two-flop synchronizer with late capture

module ser_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // A bit whose input changed within WINDOW_PS before a capture edge may keep its old value for
  // that edge. Crossing paths are bounded only to one core period, so the bits of one word can
  // reach their synchronizers that far apart and land on either side of the edge.
  localparam int WINDOW_PS = 1000;
  localparam int LATE_PERCENT = 50;

  logic [WIDTH-1:0] capture;
  logic [WIDTH-1:0] seen;
  logic [WIDTH-1:0] late;
  realtime changed_at[WIDTH];
  realtime window;
  int late_percent;
  int fresh_changes;
  int late_changes;
  logic [63:0] state;

  function automatic logic [63:0] draw();
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state * 64'h2545_f491_4f6c_dd1d;
  endfunction

  // Seed from the run's seed and the instance path
  initial begin
    string path;
    int seed;
    int window_ps;
    seed = 1;
    window_ps = WINDOW_PS;
    late_percent = LATE_PERCENT;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("sync_window_ps=%d", window_ps));
    void'($value$plusargs("sync_late_percent=%d", late_percent));
    window = window_ps * 1ps;
    path = $sformatf("%m");
    state = 64'h9e37_79b9_7f4a_7c15 ^ 64'(seed);
    for (int i = 0; i < path.len(); i++) state = (state ^ 64'(path[i])) * 64'h0000_0100_0000_01b3;
    if (state == 0) state = 64'h1;
    late = '0;
    fresh_changes = 0;
    late_changes = 0;
    for (int i = 0; i < WIDTH; i++) changed_at[i] = -1.0e9 * 1ps;
  end

  // Note when each bit changes
  always @(d) begin
    for (int i = 0; i < WIDTH; i++)
      if (d[i] !== seen[i]) begin
        seen[i] = d[i];
        changed_at[i] = $realtime;
      end
  end

  // Sample, letting a fresh change slip one edge, then settle
  always @(posedge clk) begin
    logic [WIDTH-1:0] sample;
    sample = d;
    for (int i = 0; i < WIDTH; i++)
      if (d[i] !== capture[i] && !late[i] && $realtime - changed_at[i] <= window) begin
        fresh_changes++;
        if (draw() % 100 < 64'(late_percent)) begin
          sample[i] = capture[i];
          late_changes++;
        end
      end
    for (int i = 0; i < WIDTH; i++) late[i] = sample[i] !== d[i];
    capture <= sample;
    q <= capture;
  end

  final $display("%m: %0d of %0d fresh changes captured a cycle late", late_changes, fresh_changes);

endmodule
