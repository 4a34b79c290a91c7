// Row transform

module enc_dct_row (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               sample_valid,
  input  logic signed  [9:0] sample_data,
  input  logic         [5:0] sample_position,
  input  logic         [6:0] sample_block,
  input  logic               sample_bank,
  input  logic               sample_frame_first,
  output logic               write_enable,
  output logic               write_buffer,
  output logic         [2:0] write_row,
  output logic         [2:0] write_column,
  output logic signed [13:0] write_value,
  output logic               block_start,
  output logic               block_buffer,
  output logic         [6:0] block_index,
  output logic               block_bank,
  output logic               block_frame_first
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

  logic                     gated_clk;
  logic                     load;
  logic signed        [9:0] history [7];
  logic signed        [9:0] row [8];
  logic signed       [10:0] even [4];
  logic signed       [10:0] odd [4];
  logic               [2:0] row_index;
  logic                     active;
  logic               [2:0] column;
  logic signed       [10:0] selected [4];
  logic signed       [11:0] operand [4];
  logic              [10:0] magnitude [4];
  logic                     operand_valid;
  logic               [2:0] operand_row;
  logic               [2:0] operand_column;
  logic signed       [16:0] low_product [4];
  logic signed       [15:0] high_product [4];
  logic                     half_valid;
  logic               [2:0] half_row;
  logic               [2:0] half_column;
  logic signed       [23:0] pair_sum [2];
  logic                     pair_valid;
  logic               [2:0] pair_row;
  logic               [2:0] pair_column;
  logic signed       [13:0] rounded;
  logic                     buffer_select;

  // Gate the clock while no row is in flight
  enc_clock_gate u_gate (
    .clk(clk),
    .enable(!rst_n | sample_valid | active | operand_valid | half_valid | pair_valid | write_enable | block_start),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // Collect the row
  assign load = sample_valid & (sample_position[2:0] == 3'd7);

  always_ff @(posedge gated_clk) begin
    if (sample_valid) begin
      history[0] <= sample_data;
      for (int x = 1; x < 7; x++) begin
        history[x] <= history[x - 1];
      end
    end
  end

  // Fold the row into even and odd halves
  always_comb begin
    row[7] = sample_data;
    for (int x = 0; x < 7; x++) begin
      row[x] = history[6 - x];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (load) begin
      for (int x = 0; x < 4; x++) begin
        even[x] <= 11'(row[x]) + 11'(row[7 - x]);
        odd[x] <= 11'(row[x]) - 11'(row[7 - x]);
      end
      row_index <= sample_position[5:3];
    end
  end

  // Hold the block tags from the last row
  always_ff @(posedge gated_clk) begin
    if (load && sample_position[5:3] == 3'd7) begin
      block_index <= sample_block;
      block_bank <= sample_bank;
      block_frame_first <= sample_frame_first;
    end
  end

  // Step through the eight outputs of a row
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (load) begin
      active <= 1'b1;
    end else if (active) begin
      active <= (column != 3'd7);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (load) begin
      column <= 3'd0;
    end else if (active) begin
      column <= column + 3'd1;
    end
  end

  // Select the operand and its constant
  // The operand carries the sign of its constant, and the multipliers take magnitudes only.
  always_comb begin
    for (int x = 0; x < 4; x++) begin
      selected[x] = column[0] ? odd[x] : even[x];
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int x = 0; x < 4; x++) begin
      if (BASIS[column][x] < 0) begin
        operand[x] <= -12'(selected[x]);
        magnitude[x] <= 11'(-BASIS[column][x]);
      end else begin
        operand[x] <= 12'(selected[x]);
        magnitude[x] <= 11'(BASIS[column][x]);
      end
    end
    operand_row <= row_index;
    operand_column <= column;
  end

  // Form the partial products of the low six and high five magnitude bits
  always_ff @(posedge gated_clk) begin
    for (int x = 0; x < 4; x++) begin
      low_product[x] <= 17'(operand[x]) * 17'($signed({1'b0, magnitude[x][5:0]}));
      high_product[x] <= 16'(operand[x]) * 16'($signed({1'b0, magnitude[x][10:6]}));
    end
    half_row <= operand_row;
    half_column <= operand_column;
  end

  // Add the partial products in pairs of columns
  always_ff @(posedge gated_clk) begin
    pair_sum[0] <= (24'(high_product[0]) <<< 6) + 24'(low_product[0])
                   + (24'(high_product[1]) <<< 6) + 24'(low_product[1]);
    pair_sum[1] <= (24'(high_product[2]) <<< 6) + 24'(low_product[2])
                   + (24'(high_product[3]) <<< 6) + 24'(low_product[3]);
    pair_row <= half_row;
    pair_column <= half_column;
  end

  // Round and register the output
  assign rounded = 14'((pair_sum[0] + pair_sum[1] + 24'sd512) >>> 10);

  always_ff @(posedge gated_clk) begin
    write_value <= rounded;
    write_row <= pair_row;
    write_column <= pair_column;
    write_buffer <= buffer_select;
  end

  // Track valids and the write buffer
  // The buffer flips after the last output of a block, so a block cut short keeps its buffer.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      half_valid <= 1'b0;
      pair_valid <= 1'b0;
      write_enable <= 1'b0;
      block_start <= 1'b0;
      buffer_select <= 1'b0;
    end else begin
      operand_valid <= active;
      half_valid <= operand_valid;
      pair_valid <= half_valid;
      write_enable <= pair_valid;
      block_start <= pair_valid & (pair_row == 3'd7) & (pair_column == 3'd0);
      if (pair_valid && pair_row == 3'd7 && pair_column == 3'd7) begin
        buffer_select <= ~buffer_select;
      end
    end
  end

  assign block_buffer = write_buffer;

endmodule
