// Column transform in zigzag order

module enc_dct_col (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                block_start,
  input  logic                block_buffer,
  input  logic          [6:0] block_index,
  input  logic                block_bank,
  input  logic                block_frame_first,
  output logic                read_buffer,
  output logic          [2:0] read_column,
  input  logic        [111:0] read_data,
  output logic                zz_valid,
  output logic signed  [13:0] zz_coef,
  output logic          [5:0] zz_pos,
  output logic          [6:0] zz_block,
  output logic                zz_bank,
  output logic                zz_frame_first
);

  localparam logic signed [11:0] BASIS [8][8] = '{
    '{12'sd1448, 12'sd1448, 12'sd1448, 12'sd1448, 12'sd1448, 12'sd1448, 12'sd1448, 12'sd1448},
    '{12'sd2009, 12'sd1703, 12'sd1138, 12'sd400, -12'sd400, -12'sd1138, -12'sd1703, -12'sd2009},
    '{12'sd1892, 12'sd784, -12'sd784, -12'sd1892, -12'sd1892, -12'sd784, 12'sd784, 12'sd1892},
    '{12'sd1703, -12'sd400, -12'sd2009, -12'sd1138, 12'sd1138, 12'sd2009, 12'sd400, -12'sd1703},
    '{12'sd1448, -12'sd1448, -12'sd1448, 12'sd1448, 12'sd1448, -12'sd1448, -12'sd1448, 12'sd1448},
    '{12'sd1138, -12'sd2009, 12'sd400, 12'sd1703, -12'sd1703, -12'sd400, 12'sd2009, -12'sd1138},
    '{12'sd784, -12'sd1892, 12'sd1892, -12'sd784, -12'sd784, 12'sd1892, -12'sd1892, 12'sd784},
    '{12'sd400, -12'sd1138, 12'sd1703, -12'sd2009, 12'sd2009, -12'sd1703, 12'sd1138, -12'sd400}
  };

  // Build the zigzag scan as {v, u} for each position
  function automatic logic [63:0][5:0] zigzag_table();
    logic [63:0][5:0] table_value;
    int position;
    position = 0;
    for (int diagonal = 0; diagonal < 15; diagonal++) begin
      for (int k = 0; k < 8; k++) begin
        int v;
        int u;
        v = (diagonal % 2 == 0) ? 7 - k : k;
        u = diagonal - v;
        if (u >= 0 && u < 8) begin
          table_value[position] = {3'(v), 3'(u)};
          position++;
        end
      end
    end
    return table_value;
  endfunction

  localparam logic [63:0][5:0] ZIGZAG = zigzag_table();

  logic                gated_clk;
  logic                active;
  logic          [5:0] position;
  logic          [5:0] next_position;
  logic          [2:0] frequency_v;
  logic          [2:0] frequency_u;
  logic          [6:0] block;
  logic                bank;
  logic                frame_first;
  logic signed  [13:0] column [8];
  logic signed  [14:0] folded [4];
  logic                fold_valid;
  logic          [2:0] fold_v;
  logic          [5:0] fold_position;
  logic          [6:0] fold_block;
  logic                fold_bank;
  logic                fold_first;
  logic signed  [25:0] product [4];
  logic                product_valid;
  logic          [5:0] product_position;
  logic          [6:0] product_block;
  logic                product_bank;
  logic                product_first;
  logic signed  [26:0] pair_sum [2];
  logic                pair_valid;
  logic          [5:0] pair_position;
  logic          [6:0] pair_block;
  logic                pair_bank;
  logic                pair_first;

  // Gate the clock while no block is in flight
  enc_clock_gate u_gate (
    .clk(clk),
    .enable(!rst_n | block_start | active | fold_valid | product_valid | pair_valid | zz_valid),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // Walk the zigzag scan
  // A block starts as its last row is written, because position i never reads a column above i.
  assign next_position = position + 6'd1;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (block_start) begin
      active <= 1'b1;
    end else if (active) begin
      active <= (position != 6'd63);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (block_start) begin
      position <= 6'd0;
      frequency_v <= 3'd0;
      frequency_u <= 3'd0;
    end else if (active) begin
      position <= next_position;
      frequency_v <= ZIGZAG[next_position][5:3];
      frequency_u <= ZIGZAG[next_position][2:0];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (block_start) begin
      read_buffer <= block_buffer;
      block <= block_index;
      bank <= block_bank;
      frame_first <= block_frame_first;
    end
  end

  assign read_column = frequency_u;

  // Fold the column into its even or odd half
  always_comb begin
    for (int y = 0; y < 8; y++) begin
      column[y] = read_data[14 * y +: 14];
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int y = 0; y < 4; y++) begin
      if (frequency_v[0]) begin
        folded[y] <= 15'(column[y]) - 15'(column[7 - y]);
      end else begin
        folded[y] <= 15'(column[y]) + 15'(column[7 - y]);
      end
    end
    fold_v <= frequency_v;
    fold_position <= position;
    fold_block <= block;
    fold_bank <= bank;
    fold_first <= frame_first & (position == 6'd0);
  end

  // Multiply by the basis
  always_ff @(posedge gated_clk) begin
    for (int y = 0; y < 4; y++) begin
      product[y] <= 26'(folded[y]) * 26'(BASIS[fold_v][y]);
    end
    product_position <= fold_position;
    product_block <= fold_block;
    product_bank <= fold_bank;
    product_first <= fold_first;
  end

  // Add the products in pairs
  always_ff @(posedge gated_clk) begin
    pair_sum[0] <= 27'(product[0]) + 27'(product[1]);
    pair_sum[1] <= 27'(product[2]) + 27'(product[3]);
    pair_position <= product_position;
    pair_block <= product_block;
    pair_bank <= product_bank;
    pair_first <= product_first;
  end

  // Round and send the coefficient
  always_ff @(posedge gated_clk) begin
    zz_coef <= 14'((28'(pair_sum[0]) + 28'(pair_sum[1]) + 28'sd8192) >>> 14);
    zz_pos <= pair_position;
    zz_block <= pair_block;
    zz_bank <= pair_bank;
    zz_frame_first <= pair_first;
  end

  // Track valids
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      fold_valid <= 1'b0;
      product_valid <= 1'b0;
      pair_valid <= 1'b0;
      zz_valid <= 1'b0;
    end else begin
      fold_valid <= active;
      product_valid <= fold_valid;
      pair_valid <= product_valid;
      zz_valid <= pair_valid;
    end
  end

endmodule
