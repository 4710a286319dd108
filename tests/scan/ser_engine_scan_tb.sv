// Engine scan shift
`timescale 1ns / 1ps

module ser_engine_scan_tb;

  logic         clk;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;
  logic         in_ready;
  logic         out_valid;
  logic         out_last;
  logic         out_error;
  logic [5:0]   out_bytes;
  logic [255:0] out_data;
  logic         evt_message;
  logic         evt_error;
  logic         evt_split;

  scan_flush #(.CHAINS(4)) u_flush (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  ser_engine dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .in_valid    (1'b0),
    .in_ready    (in_ready),
    .in_last     (1'b0),
    .in_data     (384'b0),
    .out_valid   (out_valid),
    .out_ready   (1'b0),
    .out_last    (out_last),
    .out_error   (out_error),
    .out_bytes   (out_bytes),
    .out_data    (out_data),
    .evt_message (evt_message),
    .evt_error   (evt_error),
    .evt_split   (evt_split),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

endmodule
