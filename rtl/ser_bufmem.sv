// Message buffer

module ser_bufmem
  import ser_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // Length patches
  input  logic                             patch_valid,
  input  logic [ROW_BITS-1:0]              patch_row,
  input  logic [$clog2(OUT_BYTES)-1:0]     patch_position,
  input  logic [15:0]                      patch_bytes,

  // Line commits
  input  logic                             commit_valid,
  output logic                             commit_ready,
  input  logic [ROW_BITS-1:0]              commit_row,
  input  logic [OUT_BITS-1:0]              commit_data,
  input  logic [OUT_BYTES-1:0]             commit_mask,

  // Drain reads
  input  logic                             read_valid,
  input  logic [ROW_BITS-1:0]              read_row,
  output logic [OUT_BITS-1:0]              read_data
);

  localparam int PAIRS = SRAM_COUNT / 2;
  localparam int PAIR_BYTES = SRAM_BITS / 8;
  localparam int POSITION_BITS = $clog2(OUT_BYTES);

  logic [ROW_BITS-1:0]       pair_row [PAIRS];
  logic [OUT_BITS-1:0]       write_data;
  logic [OUT_BYTES-1:0]      write_mask;

  logic [SRAM_ADDR_BITS-1:0] write_address_q [PAIRS];
  logic [PAIRS-1:0]          write_upper_q;
  logic [PAIRS-1:0]          write_active_q;
  logic [OUT_BITS-1:0]       write_data_q;
  logic [OUT_BYTES-1:0]      write_mask_q;

  logic [SRAM_ADDR_BITS-1:0] read_address_q;
  logic                      read_lower_q;
  logic                      read_upper_q;
  logic                      read_select_q;
  logic [SRAM_BITS-1:0]      sram_data [SRAM_COUNT];

  // Choose the write, patch first
  assign commit_ready = ~patch_valid;

  always_comb begin
    logic [POSITION_BITS-1:0] next_position;

    next_position = patch_position + 1'b1;
    for (int k = 0; k < PAIRS; k++) begin
      pair_row[k] = patch_valid ? patch_row : commit_row;
    end

    // The second length byte of a patch at position 31 is byte 0 of the next row.
    if (patch_valid && patch_position == POSITION_BITS'(OUT_BYTES - 1)) begin
      pair_row[0] = patch_row + 1'b1;
    end

    write_data = commit_data;
    write_mask = commit_valid ? commit_mask : '0;
    if (patch_valid) begin
      write_data = '0;
      write_mask = '0;
      for (int j = 0; j < OUT_BYTES; j++) begin
        if (j == int'(patch_position)) begin
          write_data[8*j +: 8] = patch_bytes[7:0];
          write_mask[j] = 1'b1;
        end
        if (j == int'(next_position)) begin
          write_data[8*j +: 8] = patch_bytes[15:8];
          write_mask[j] = 1'b1;
        end
      end
    end
  end

  // Register the write at the macro pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_active_q <= '0;
    end else begin
      for (int k = 0; k < PAIRS; k++) begin
        write_active_q[k] <= |write_mask[PAIR_BYTES*k +: PAIR_BYTES];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < PAIRS; k++) begin
      write_address_q[k] <= pair_row[k][SRAM_ADDR_BITS-1:0];
      write_upper_q[k] <= pair_row[k][ROW_BITS-1];
    end
    write_data_q <= write_data;
    write_mask_q <= write_mask;
  end

  // Register the read at the macro pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_lower_q <= 1'b0;
      read_upper_q <= 1'b0;
    end else begin
      read_lower_q <= read_valid & ~read_row[ROW_BITS-1];
      read_upper_q <= read_valid & read_row[ROW_BITS-1];
    end
  end

  always_ff @(posedge clk) begin
    read_address_q <= read_row[SRAM_ADDR_BITS-1:0];
    if (read_lower_q | read_upper_q) begin
      read_select_q <= read_upper_q;
    end
  end

  // Buffer SRAMs, pair k is SRAM k and SRAM 4+k
  for (genvar s = 0; s < SRAM_COUNT; s++) begin : g_sram
    localparam int PAIR = s % PAIRS;
    localparam bit UPPER = s >= PAIRS;

    logic [SRAM_BITS-1:0] bit_mask;

    for (genvar b = 0; b < PAIR_BYTES; b++) begin : g_mask
      assign bit_mask[8*b +: 8] = {8{write_mask_q[PAIR_BYTES*PAIR + b]}};
    end

    ser_sram_128x64 u_sram (
      .clk           (clk),
      .read_enable   (UPPER ? read_upper_q : read_lower_q),
      .read_address  (read_address_q),
      .read_data     (sram_data[s]),
      .write_enable  (write_active_q[PAIR] & (write_upper_q[PAIR] == UPPER)),
      .write_address (write_address_q[PAIR]),
      .write_data    (write_data_q[SRAM_BITS*PAIR +: SRAM_BITS]),
      .write_mask    (bit_mask)
    );
  end

  // Select the buffer that was read
  for (genvar k = 0; k < PAIRS; k++) begin : g_read
    assign read_data[SRAM_BITS*k +: SRAM_BITS] = read_select_q ? sram_data[PAIRS + k] : sram_data[k];
  end

endmodule
