// Transpose buffers

module enc_dct_transpose (
  input  logic                clk,
  input  logic                scan_en,
  input  logic                write_enable,
  input  logic                write_buffer,
  input  logic          [2:0] write_row,
  input  logic          [2:0] write_column,
  input  logic signed  [13:0] write_value,
  input  logic                read_buffer,
  input  logic          [2:0] read_column,
  output logic        [111:0] read_data
);

  logic [13:0] stored [2][8][8];

  // Clock each entry only when it is written
  // A gate per entry takes the place of 14 enable muxes, and the entry's flops toggle once a block.
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar y = 0; y < 8; y++) begin : g_row
      for (genvar u = 0; u < 8; u++) begin : g_entry
        logic        entry_clk;
        logic [13:0] value;

        enc_clock_gate u_gate (
          .clk(clk),
          .enable(write_enable & (write_buffer == 1'(b)) & (write_row == 3'(y)) & (write_column == 3'(u))),
          .test_enable(scan_en),
          .gated_clk(entry_clk)
        );

        always_ff @(posedge entry_clk) begin
          value <= write_value;
        end

        assign stored[b][y][u] = value;
      end
    end
  end

  // Read one column
  always_comb begin
    for (int y = 0; y < 8; y++) begin
      read_data[14 * y +: 14] = stored[read_buffer][y][read_column];
    end
  end

endmodule
