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
  logic                read_valid;
  logic          [2:0] read_v;
  logic          [5:0] read_position;
  logic          [6:0] read_block;
  logic                read_bank;
  logic                read_first;
  logic signed  [14:0] folded [4];
  logic         [10:0] magnitude [4];
  logic          [3:1] fold_negative;
  logic                fold_valid;
  logic          [5:0] fold_position;
  logic          [6:0] fold_block;
  logic                fold_bank;
  logic                fold_first;
  logic signed  [20:0] low_product [4];
  logic signed  [19:0] high_product [4];
  logic          [3:1] half_negative;
  logic                half_valid;
  logic          [5:0] half_position;
  logic          [6:0] half_block;
  logic                half_bank;
  logic                half_first;
  logic signed  [25:0] product [4];
  logic          [3:1] product_negative;
  logic                product_valid;
  logic          [5:0] product_position;
  logic          [6:0] product_block;
  logic                product_bank;
  logic                product_first;
  logic signed  [26:0] pair_sum [2];
  logic                pair_short;
  logic                pair_valid;
  logic          [5:0] pair_position;
  logic          [6:0] pair_block;
  logic                pair_bank;
  logic                pair_first;
  logic signed  [27:0] total;

  // Gate the clock while no block is in flight
  enc_clock_gate u_gate (
    .clk(clk),
    .enable(!rst_n | block_start | active | read_valid | fold_valid | half_valid | product_valid | pair_valid
            | zz_valid),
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

  // Register the column read
  // The 16-to-1 buffer multiplexer and the fold adder do not fit into one cycle together.
  always_ff @(posedge gated_clk) begin
    for (int y = 0; y < 8; y++) begin
      column[y] <= read_data[14 * y +: 14];
    end
    read_v <= frequency_v;
    read_position <= position;
    read_block <= block;
    read_bank <= bank;
    read_first <= frame_first & (position == 6'd0);
  end

  // Fold the column into its even or odd half
  // Only y = 1 to 3 carry a sign, because the constant of y = 0 is positive at every frequency.
  always_ff @(posedge gated_clk) begin
    for (int y = 0; y < 4; y++) begin
      if (read_v[0]) begin
        folded[y] <= 15'(column[y]) - 15'(column[7 - y]);
      end else begin
        folded[y] <= 15'(column[y]) + 15'(column[7 - y]);
      end
      if (BASIS[read_v][y] < 0) begin
        magnitude[y] <= 11'(-BASIS[read_v][y]);
      end else begin
        magnitude[y] <= 11'(BASIS[read_v][y]);
      end
    end
    for (int y = 1; y < 4; y++) begin
      fold_negative[y] <= (BASIS[read_v][y] < 0);
    end
    fold_position <= read_position;
    fold_block <= read_block;
    fold_bank <= read_bank;
    fold_first <= read_first;
  end

  // Form the partial products of the low six and high five magnitude bits
  always_ff @(posedge gated_clk) begin
    for (int y = 0; y < 4; y++) begin
      low_product[y] <= 21'(folded[y]) * 21'($signed({1'b0, magnitude[y][5:0]}));
      high_product[y] <= 20'(folded[y]) * 20'($signed({1'b0, magnitude[y][10:6]}));
    end
    half_negative <= fold_negative;
    half_position <= fold_position;
    half_block <= fold_block;
    half_bank <= fold_bank;
    half_first <= fold_first;
  end

  // Add the partial products
  always_ff @(posedge gated_clk) begin
    for (int y = 0; y < 4; y++) begin
      product[y] <= (26'(high_product[y]) <<< 6) + 26'(low_product[y]);
    end
    product_negative <= half_negative;
    product_position <= half_position;
    product_block <= half_block;
    product_bank <= half_bank;
    product_first <= half_first;
  end

  // Add the products in pairs with their signs
  // A negative product enters inverted, one short of its negation, and the carry-in adds the one.
  // When both products of the second pair are negative, the final sum adds the second one.
  always_ff @(posedge gated_clk) begin
    pair_sum[0] <= 27'(product[0]) + (27'(product[1]) ^ {27{product_negative[1]}}) + 27'(product_negative[1]);
    pair_sum[1] <= (27'(product[2]) ^ {27{product_negative[2]}}) + (27'(product[3]) ^ {27{product_negative[3]}})
                   + 27'(product_negative[2] | product_negative[3]);
    pair_short <= product_negative[2] & product_negative[3];
    pair_position <= product_position;
    pair_block <= product_block;
    pair_bank <= product_bank;
    pair_first <= product_first;
  end

  // Round and send the coefficient
  assign total = 28'(pair_sum[0]) + 28'(pair_sum[1]) + 28'sd8192 + 28'($signed({1'b0, pair_short}));

  always_ff @(posedge gated_clk) begin
    zz_coef <= 14'(total >>> 14);
    zz_pos <= pair_position;
    zz_block <= pair_block;
    zz_bank <= pair_bank;
    zz_frame_first <= pair_first;
  end

  // Track valids
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      fold_valid <= 1'b0;
      half_valid <= 1'b0;
      product_valid <= 1'b0;
      pair_valid <= 1'b0;
      zz_valid <= 1'b0;
    end else begin
      read_valid <= active;
      fold_valid <= read_valid;
      half_valid <= fold_valid;
      product_valid <= half_valid;
      pair_valid <= product_valid;
      zz_valid <= pair_valid;
    end
  end

endmodule
