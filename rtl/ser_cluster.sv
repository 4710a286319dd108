// Serializer cluster

module ser_cluster
  import ser_pkg::*;
(
  // Core clock and reset
  input  logic                        clk,
  input  logic                        rst_n,

  // Fabric clock and reset
  input  logic                        hclk,
  input  logic                        hresetn,

  // Ingress queues
  input  logic [QUEUES-1:0]           ing_valid,
  output logic [QUEUES-1:0]           ing_ready,
  input  logic [QUEUES-1:0]           ing_last,
  input  logic [QUEUES*IN_BITS-1:0]   ing_data,

  // Egress ports
  output logic [QUEUES-1:0]           egr_valid,
  input  logic [QUEUES-1:0]           egr_ready,
  output logic [QUEUES-1:0]           egr_last,
  output logic [QUEUES-1:0]           egr_error,
  output logic [QUEUES*SLICE_COUNT_BITS-1:0] egr_bytes,
  output logic [QUEUES*OUT_BITS-1:0]  egr_data,

  // AHB-Lite slave
  input  logic                        ahb_sel,
  input  logic [11:0]                 ahb_addr,
  input  logic [1:0]                  ahb_trans,
  input  logic                        ahb_write,
  input  logic [2:0]                  ahb_size,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]                  ahb_burst,
  input  logic [3:0]                  ahb_prot,
  input  logic                        ahb_mastlock,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]                 ahb_wdata,
  input  logic                        ahb_ready,
  output logic                        ahb_readyout,
  output logic [31:0]                 ahb_rdata,
  output logic                        ahb_resp,

  // Scan
  input  logic                        scan_en,
  input  logic                        test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0]      scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0]      scan_out
);

  localparam int QUEUE_BITS = $clog2(QUEUES);

  // Resets
  logic                         core_rst_n;
  logic                         bus_rst_n;
  logic [ENGINES-1:0]           engine_rst_n;

  // Dispatch to engines
  logic [ENGINES-1:0]           in_valid;
  logic [ENGINES-1:0]           in_ready;
  logic [ENGINES-1:0]           in_last;
  logic [ENGINES*IN_BITS-1:0]   in_data;

  // Engines to order
  logic [ENGINES-1:0]           out_valid;
  logic [ENGINES-1:0]           out_ready;
  logic [ENGINES-1:0]           out_last;
  logic [ENGINES-1:0]           out_error;
  logic [ENGINES*SLICE_COUNT_BITS-1:0] out_bytes;
  logic [ENGINES*OUT_BITS-1:0]  out_data;

  // Events and scan
  logic [ENGINES-1:0]           evt_message;
  logic [ENGINES-1:0]           evt_error;
  logic [ENGINES-1:0]           evt_split;
  logic [QUEUES-1:0]            egress_done;
  logic [ENGINES*ENGINE_SCAN_CHAINS-1:0] engine_scan_out;

  // Dispatch to order
  logic [ENGINES-1:0]           assign_valid;
  logic [ENGINES*QUEUE_BITS-1:0] assign_queue;
  logic [ENGINES-1:0]           release_engine;

  // Queue enables and status
  logic [QUEUES-1:0]            queue_enable;
  logic [QUEUES-1:0]            queue_active;
  logic [QUEUES-1:0]            queue_pending;
  logic [ENGINES-1:0]           engine_lent;

  // Synchronize the resets
  ser_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  ser_reset_sync u_bus_reset_sync (
    .clk       (hclk),
    .rst_in_n  (hresetn),
    .test_mode (test_mode),
    .rst_out_n (bus_rst_n)
  );

  // Give each engine its own copy of the core reset
  always_ff @(posedge clk) begin
    engine_rst_n <= {ENGINES{core_rst_n}};
  end

  // Dispatch
  ser_dispatch u_dispatch (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .ing_valid      (ing_valid),
    .ing_ready      (ing_ready),
    .ing_last       (ing_last),
    .ing_data       (ing_data),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_last        (in_last),
    .in_data        (in_data),
    .assign_valid   (assign_valid),
    .assign_queue   (assign_queue),
    .release_engine (release_engine),
    .queue_enable   (queue_enable),
    .queue_active   (queue_active),
    .queue_pending  (queue_pending),
    .engine_lent    (engine_lent)
  );

  // Engines
  ser_engine u_engine_nw (
    .clk         (clk),
    .rst_n       (engine_rst_n[0]),
    .in_valid    (in_valid[0]),
    .in_ready    (in_ready[0]),
    .in_last     (in_last[0]),
    .in_data     (in_data[0*IN_BITS +: IN_BITS]),
    .out_valid   (out_valid[0]),
    .out_ready   (out_ready[0]),
    .out_last    (out_last[0]),
    .out_error   (out_error[0]),
    .out_bytes   (out_bytes[0*SLICE_COUNT_BITS +: SLICE_COUNT_BITS]),
    .out_data    (out_data[0*OUT_BITS +: OUT_BITS]),
    .evt_message (evt_message[0]),
    .evt_error   (evt_error[0]),
    .evt_split   (evt_split[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[SPINE_SCAN_CHAINS + 0*ENGINE_SCAN_CHAINS +: ENGINE_SCAN_CHAINS]),
    .scan_out    (engine_scan_out[0*ENGINE_SCAN_CHAINS +: ENGINE_SCAN_CHAINS])
  );

  ser_engine u_engine_sw (
    .clk         (clk),
    .rst_n       (engine_rst_n[1]),
    .in_valid    (in_valid[1]),
    .in_ready    (in_ready[1]),
    .in_last     (in_last[1]),
    .in_data     (in_data[1*IN_BITS +: IN_BITS]),
    .out_valid   (out_valid[1]),
    .out_ready   (out_ready[1]),
    .out_last    (out_last[1]),
    .out_error   (out_error[1]),
    .out_bytes   (out_bytes[1*SLICE_COUNT_BITS +: SLICE_COUNT_BITS]),
    .out_data    (out_data[1*OUT_BITS +: OUT_BITS]),
    .evt_message (evt_message[1]),
    .evt_error   (evt_error[1]),
    .evt_split   (evt_split[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[SPINE_SCAN_CHAINS + 1*ENGINE_SCAN_CHAINS +: ENGINE_SCAN_CHAINS]),
    .scan_out    (engine_scan_out[1*ENGINE_SCAN_CHAINS +: ENGINE_SCAN_CHAINS])
  );

  ser_engine u_engine_ne (
    .clk         (clk),
    .rst_n       (engine_rst_n[2]),
    .in_valid    (in_valid[2]),
    .in_ready    (in_ready[2]),
    .in_last     (in_last[2]),
    .in_data     (in_data[2*IN_BITS +: IN_BITS]),
    .out_valid   (out_valid[2]),
    .out_ready   (out_ready[2]),
    .out_last    (out_last[2]),
    .out_error   (out_error[2]),
    .out_bytes   (out_bytes[2*SLICE_COUNT_BITS +: SLICE_COUNT_BITS]),
    .out_data    (out_data[2*OUT_BITS +: OUT_BITS]),
    .evt_message (evt_message[2]),
    .evt_error   (evt_error[2]),
    .evt_split   (evt_split[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[SPINE_SCAN_CHAINS + 2*ENGINE_SCAN_CHAINS +: ENGINE_SCAN_CHAINS]),
    .scan_out    (engine_scan_out[2*ENGINE_SCAN_CHAINS +: ENGINE_SCAN_CHAINS])
  );

  ser_engine u_engine_se (
    .clk         (clk),
    .rst_n       (engine_rst_n[3]),
    .in_valid    (in_valid[3]),
    .in_ready    (in_ready[3]),
    .in_last     (in_last[3]),
    .in_data     (in_data[3*IN_BITS +: IN_BITS]),
    .out_valid   (out_valid[3]),
    .out_ready   (out_ready[3]),
    .out_last    (out_last[3]),
    .out_error   (out_error[3]),
    .out_bytes   (out_bytes[3*SLICE_COUNT_BITS +: SLICE_COUNT_BITS]),
    .out_data    (out_data[3*OUT_BITS +: OUT_BITS]),
    .evt_message (evt_message[3]),
    .evt_error   (evt_error[3]),
    .evt_split   (evt_split[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[SPINE_SCAN_CHAINS + 3*ENGINE_SCAN_CHAINS +: ENGINE_SCAN_CHAINS]),
    .scan_out    (engine_scan_out[3*ENGINE_SCAN_CHAINS +: ENGINE_SCAN_CHAINS])
  );

  // Order and egress
  ser_order u_order (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_last       (out_last),
    .out_error      (out_error),
    .out_bytes      (out_bytes),
    .out_data       (out_data),
    .assign_valid   (assign_valid),
    .assign_queue   (assign_queue),
    .release_engine (release_engine),
    .egr_valid      (egr_valid),
    .egr_ready      (egr_ready),
    .egr_last       (egr_last),
    .egr_error      (egr_error),
    .egr_bytes      (egr_bytes),
    .egr_data       (egr_data)
  );

  // Count last beats sent on each port
  assign egress_done = egr_valid & egr_ready & egr_last;

  // Registers
  ser_regs u_regs (
    .hclk          (hclk),
    .bus_rst_n     (bus_rst_n),
    .ahb_sel       (ahb_sel),
    .ahb_addr      (ahb_addr),
    .ahb_trans     (ahb_trans),
    .ahb_write     (ahb_write),
    .ahb_size      (ahb_size),
    .ahb_wdata     (ahb_wdata),
    .ahb_ready     (ahb_ready),
    .ahb_readyout  (ahb_readyout),
    .ahb_rdata     (ahb_rdata),
    .ahb_resp      (ahb_resp),
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .queue_enable  (queue_enable),
    .queue_active  (queue_active),
    .queue_pending (queue_pending),
    .engine_lent   (engine_lent),
    .evt_message   (evt_message),
    .evt_error     (evt_error),
    .evt_split     (evt_split),
    .egress_done   (egress_done)
  );

  // Tie the spine chains, which are stitched after synthesis, and pass the engine chains
  assign scan_out = {engine_scan_out, {SPINE_SCAN_CHAINS{1'b0}}};

endmodule
