// AHB-Lite register block

module ser_regs
  import ser_pkg::*;
(
  // Fabric clock and AHB-Lite slave
  input  logic                hclk,
  input  logic                bus_rst_n,
  input  logic                ahb_sel,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]         ahb_addr,
  input  logic [1:0]          ahb_trans,
  input  logic                ahb_write,
  input  logic [2:0]          ahb_size,
  input  logic [31:0]         ahb_wdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                ahb_ready,
  output logic                ahb_readyout,
  output logic [31:0]         ahb_rdata,
  output logic                ahb_resp,

  // Core clock
  input  logic                clk,
  input  logic                core_rst_n,
  input  logic                scan_en,

  // Queue enables and status, on clk
  output logic [QUEUES-1:0]   queue_enable,
  input  logic [QUEUES-1:0]   queue_active,
  input  logic [QUEUES-1:0]   queue_pending,
  input  logic [ENGINES-1:0]  engine_lent,

  // Events, on clk
  input  logic [ENGINES-1:0]  evt_message,
  input  logic [ENGINES-1:0]  evt_error,
  input  logic [ENGINES-1:0]  evt_split,
  input  logic [QUEUES-1:0]   egress_done
);

  localparam logic [31:0] ID_VALUE = 32'h5345_5201;
  localparam int COUNTERS = 3 * ENGINES + QUEUES;
  localparam int STATUS_BITS = QUEUES + QUEUES + ENGINES + 1;

  // Address phase, sampled without reset
  logic        phase_valid;
  logic        phase_write;
  logic [11:2] phase_addr;
  logic [2:0]  phase_size;

  // Data phase
  logic        in_reset;
  logic        mapped;
  logic        phase_error;
  logic        error_second;
  logic        perform;
  logic [31:0] read_value;

  // Registers and crossings
  logic [QUEUES-1:0]        queue_enable_bits;
  logic [QUEUES-1:0]        enable_sync;
  logic [QUEUES-1:0]        enable_sample;
  logic [STATUS_BITS-1:0]   status_core;
  logic [STATUS_BITS-1:0]   status_snapshot;
  logic [STATUS_BITS-1:0]   status_bus;
  logic                     status_request;
  logic                     status_request_sync;
  logic                     status_acknowledge;
  logic                     status_acknowledge_sync;
  logic                     status_acknowledge_seen;
  logic                     status_capture;
  logic                     status_owned;
  logic                     status_fresh;
  logic [COUNTERS*32-1:0]   count_value;
  logic [4:0]               word;
  logic [3:0]               counter_index;

  // Sample the address phase whenever the bus is ready, in reset too
  always_ff @(posedge hclk) begin
    if (ahb_ready) begin
      phase_valid <= ahb_sel & ahb_trans[1];
      phase_write <= ahb_write;
      phase_addr <= ahb_addr[11:2];
      phase_size <= ahb_size;
    end
  end

  // Decode the word address
  assign word = phase_addr[6:2];
  assign counter_index = 4'(word - 5'd4);
  always_comb begin
    mapped = 1'b0;
    if (phase_addr[11:7] == 5'd0) begin
      mapped = (word <= 5'd2) || (word >= 5'd4 && word <= 5'd19);
    end
  end

  assign in_reset = !bus_rst_n;
  assign phase_error = !mapped || phase_size != 3'd2;

  // Hold an access in reset, then answer OKAY at once or ERROR in two cycles
  assign ahb_readyout = !(phase_valid && (in_reset || (phase_error && !error_second)));
  assign ahb_resp = phase_valid && !in_reset && phase_error;
  assign perform = phase_valid && !in_reset && !phase_error;

  always_ff @(posedge hclk) begin
    if (in_reset) begin
      error_second <= 1'b0;
    end else begin
      error_second <= phase_valid && phase_error && !error_second;
    end
  end

  // Write CTRL
  always_ff @(posedge hclk) begin
    if (in_reset) begin
      queue_enable_bits <= '1;
    end else if (perform && phase_write && word == 5'd1) begin
      queue_enable_bits <= ahb_wdata[QUEUES-1:0];
    end
  end

  // Read data
  always_comb begin
    read_value = '0;
    case (word)
      5'd0: read_value = ID_VALUE;
      5'd1: read_value[QUEUES-1:0] = queue_enable_bits;
      5'd2: read_value[STATUS_BITS-1:0] = status_bus;
      default: begin
        if (word >= 5'd4 && word <= 5'd19) begin
          read_value = count_value[counter_index * 32 +: 32];
        end
      end
    endcase
  end

  assign ahb_rdata = (perform && !phase_write) ? read_value : 32'd0;

  // Cross the enables to the core
  ser_sync #(
    .WIDTH (QUEUES)
  ) u_enable_sync (
    .clk (clk),
    .d   (queue_enable_bits),
    .q   (enable_sync)
  );

  // Take the enables as one word
  // A bit of a CTRL write can settle one clk cycle after the others, so the
  // core takes the enables only when two samples in a row agree. Writes are an
  // hclk period apart, which is more than two clk periods, so such a pair is a
  // word that CTRL held.
  always_ff @(posedge clk) begin
    enable_sample <= enable_sync;
    if (enable_sync == enable_sample) begin
      queue_enable <= enable_sync;
    end
  end

  // Register the status of the core
  always_ff @(posedge clk) begin
    status_core <= {!core_rst_n, engine_lent, queue_pending, queue_active};
  end

  // Snapshot the status on each request, in core reset too
  ser_sync u_status_request_sync (
    .clk (clk),
    .d   (status_request),
    .q   (status_request_sync)
  );

  assign status_capture = status_request_sync != status_acknowledge;

  always_ff @(posedge clk) begin
    status_acknowledge <= status_request_sync;
    if (status_capture) begin
      status_snapshot <= status_core;
    end
  end

  // Copy each snapshot, which is stable until the next request, then request again
  ser_sync u_status_acknowledge_sync (
    .clk (hclk),
    .d   (status_acknowledge),
    .q   (status_acknowledge_sync)
  );

  assign status_owned = status_acknowledge_sync == status_request;
  assign status_fresh = status_owned & (status_acknowledge_sync != status_acknowledge_seen);

  always_ff @(posedge hclk) begin
    if (in_reset) begin
      status_request <= 1'b0;
      status_bus <= '0;
    end else begin
      if (status_owned) begin
        status_request <= !status_request;
      end
      if (status_fresh) begin
        status_bus <= status_snapshot;
      end
    end
    status_acknowledge_seen <= status_acknowledge_sync;
  end

  // Counters
  ser_counters #(
    .COUNTERS (COUNTERS)
  ) u_counters (
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .event_pulse ({egress_done, evt_split, evt_error, evt_message}),
    .hclk        (hclk),
    .bus_rst_n   (bus_rst_n),
    .count_value (count_value)
  );

endmodule
