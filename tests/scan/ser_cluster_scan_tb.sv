// Cluster scan shift
`timescale 1ns / 1ps

module ser_cluster_scan_tb;

  logic          clk;
  logic [20:0]   scan_in;
  logic [20:0]   scan_out;
  logic [3:0]    ing_ready;
  logic [3:0]    egr_valid;
  logic [3:0]    egr_last;
  logic [3:0]    egr_error;
  logic [23:0]   egr_bytes;
  logic [1023:0] egr_data;
  logic          ahb_readyout;
  logic [31:0]   ahb_rdata;
  logic          ahb_resp;

  scan_flush #(.CHAINS(21)) u_flush (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Shift both clock domains from one 10 ns clock, since no chain mixes them
  ser_cluster dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .hclk         (clk),
    .hresetn      (1'b1),
    .ing_valid    (4'b0),
    .ing_ready    (ing_ready),
    .ing_last     (4'b0),
    .ing_data     (1536'b0),
    .egr_valid    (egr_valid),
    .egr_ready    (4'b0),
    .egr_last     (egr_last),
    .egr_error    (egr_error),
    .egr_bytes    (egr_bytes),
    .egr_data     (egr_data),
    .ahb_sel      (1'b0),
    .ahb_addr     (12'b0),
    .ahb_trans    (2'b0),
    .ahb_write    (1'b0),
    .ahb_size     (3'd2),
    .ahb_burst    (3'b0),
    .ahb_prot     (4'b0),
    .ahb_mastlock (1'b0),
    .ahb_wdata    (32'b0),
    .ahb_ready    (1'b1),
    .ahb_readyout (ahb_readyout),
    .ahb_rdata    (ahb_rdata),
    .ahb_resp     (ahb_resp),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

endmodule
