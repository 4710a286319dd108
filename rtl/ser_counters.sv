// Event counters and their crossing to hclk

module ser_counters #(
  parameter int COUNTERS = 16
) (
  // Core side
  input  logic                   clk,
  input  logic                   core_rst_n,
  input  logic                   scan_en,
  input  logic [COUNTERS-1:0]    event_pulse,

  // Fabric side
  input  logic                   hclk,
  input  logic                   bus_rst_n,
  output logic [COUNTERS*32-1:0] count_value
);

  // Core side
  logic [COUNTERS-1:0] event_seen;
  logic [31:0]         counter [COUNTERS];
  logic                request_sync;
  logic                acknowledge;
  logic                capture;

  // Fabric side
  logic                request;
  logic                acknowledge_sync;
  logic                acknowledge_seen;
  logic                owned;
  logic                fresh;
  logic                copy_valid;

  // Register the events
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      event_seen <= '0;
    end else begin
      event_seen <= event_pulse;
    end
  end

  // Count
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        counter[i] <= '0;
      end else if (event_seen[i]) begin
        counter[i] <= counter[i] + 1'b1;
      end
    end
  end

  // Answer a new request with a snapshot
  ser_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  assign capture = core_rst_n & (request_sync != acknowledge);

  // Force the acknowledge low in core reset, so that a request waits for the reset to end
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      acknowledge <= 1'b0;
    end else if (capture) begin
      acknowledge <= request_sync;
    end
  end

  // Hold the snapshot behind clock gates
  for (genvar i = 0; i < COUNTERS; i++) begin : g_snapshot
    logic        snapshot_clk;
    logic [31:0] snapshot;
    logic        copy_clk;
    logic [31:0] copy;

    // Leave this gate closed in core reset, so that the snapshot from before the reset stays readable
    ser_clock_gate u_snapshot_gate (
      .clk         (clk),
      .enable      (capture),
      .test_enable (scan_en),
      .gated_clk   (snapshot_clk)
    );

    always_ff @(posedge snapshot_clk) begin
      snapshot <= counter[i];
    end

    // Copy the snapshot, which is stable until the next request
    ser_clock_gate u_copy_gate (
      .clk         (hclk),
      .enable      (fresh),
      .test_enable (scan_en),
      .gated_clk   (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      copy <= snapshot;
    end

    assign count_value[i*32 +: 32] = copy_valid ? copy : 32'd0;
  end

  // Request the next snapshot as soon as the last one is in
  ser_sync u_acknowledge_sync (
    .clk (hclk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  assign owned = (acknowledge_sync == request);
  assign fresh = owned & (acknowledge_sync != acknowledge_seen);

  always_ff @(posedge hclk) begin
    if (!bus_rst_n) begin
      request <= 1'b0;
      acknowledge_seen <= acknowledge_sync;
      copy_valid <= 1'b0;
    end else begin
      if (owned) begin
        request <= !request;
      end
      acknowledge_seen <= acknowledge_sync;
      if (fresh) begin
        copy_valid <= 1'b1;
      end
    end
  end

endmodule
