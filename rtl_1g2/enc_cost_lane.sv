// Cost lane of one candidate

module enc_cost_lane #(
  parameter int INDEX = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               zz_valid,
  input  logic signed [13:0] zz_coef,
  input  logic         [5:0] zz_pos,
  input  logic         [6:0] zz_block,
  input  logic               zz_bank,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic               zz_frame_first,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic       [511:0] lane_luma_w,
  input  logic       [511:0] lane_chroma_w,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        [47:0] lane_scale,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic               cost_valid,
  output logic         [3:0] cost_mb,
  output logic               cost_bank,
  output logic        [41:0] cost_entry
);

  localparam logic [1:0] LUMA = 2'd0;
  localparam logic [1:0] BLUE = 2'd1;
  localparam logic [1:0] RED = 2'd2;

  logic                gated_clk;

  logic                input_valid;
  logic signed  [13:0] input_coef;
  logic          [5:0] input_pos;
  logic          [6:0] input_block;
  logic                input_bank;

  logic                read_valid;
  logic signed  [13:0] read_coef;
  logic          [7:0] read_weight;
  logic          [7:0] read_scale;
  logic                read_dc;
  logic                read_slice_start;
  logic          [1:0] read_component;
  logic                read_mb_start;
  logic                read_block_end;
  logic                read_mb_end;

  logic          [7:0] candidate_scale;
  logic          [7:0] read_square_scale;
  logic         [11:0] scale_square_high;
  logic         [11:0] scale_square_low;
  logic         [15:0] end_square;

  logic                level_valid [2:7];
  logic                level_dc [2:7];
  logic                level_mb_start [2:7];
  logic                level_block_end [2:7];
  logic                level_mb_end [2:7];

  logic signed  [11:0] dc_level;
  logic                dc_slice_start;
  logic          [1:0] dc_component;
  logic signed  [11:0] predictor [3];
  logic signed  [11:0] prediction;
  logic signed  [12:0] dc_difference;
  logic         [12:0] dc_code;
  logic          [4:0] dc_length;

  logic         [13:0] level;
  logic signed  [11:0] residual;
  logic          [5:0] run;
  logic          [6:0] run_code;
  logic          [3:0] level_bits;
  logic          [2:0] run_bits;
  logic          [5:0] pair_length;

  logic                element_valid;
  logic                element_mb_start;
  logic                element_mb_end;
  logic          [5:0] element_length;
  logic         [22:0] error_square;

  logic                sum_valid;
  logic         [15:0] length_sum;
  logic         [30:0] error_sum;

  logic         [30:0] error_total;
  logic         [32:0] error_triple;
  logic         [32:0] multiple_low;
  logic         [32:0] multiple_high;
  logic         [15:0] square_digits;
  logic         [15:0] scaled_length;
  logic         [34:0] partial;
  logic         [35:0] scaled;
  logic                scale_valid [1:7];

  // Gate the clock while no coefficient is in flight
  enc_clock_gate u_gate (
    .clk(clk),
    .enable(!rst_n | zz_valid | input_valid | read_valid
            | level_valid[2] | level_valid[3] | level_valid[4] | level_valid[5] | level_valid[6] | level_valid[7]
            | element_valid | sum_valid
            | scale_valid[1] | scale_valid[2] | scale_valid[3] | scale_valid[4] | scale_valid[5] | scale_valid[6]
            | scale_valid[7] | cost_valid),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // Register the coefficient
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= zz_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    input_coef <= zz_coef;
    input_pos <= zz_pos;
    input_block <= zz_block;
    input_bank <= zz_bank;
  end

  // Read the weight and scale and decode the position
  // This is the only stage that reads the lane set, which may change at the next edge.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= input_valid;
    end
  end

  assign candidate_scale = lane_scale[8 * INDEX +: 8];

  always_ff @(posedge gated_clk) begin
    read_coef <= input_coef;
    if (input_block[1]) begin
      read_weight <= lane_chroma_w[8 * input_pos +: 8];
    end else begin
      read_weight <= lane_luma_w[8 * input_pos +: 8];
    end
    read_scale <= candidate_scale;
    read_square_scale <= (candidate_scale == 8'd0) ? 8'd1 : candidate_scale;
    read_dc <= (input_pos == 6'd0);
    read_slice_start <= (input_block == 7'd0);
    read_mb_start <= (input_block[2:0] == 3'd0) & (input_pos == 6'd0);
    read_block_end <= (input_pos == 6'd63);
    read_mb_end <= (input_block[2:0] == 3'd7) & (input_pos == 6'd63);
    if (!input_block[1]) begin
      read_component <= LUMA;
    end else if (!input_block[0]) begin
      read_component <= BLUE;
    end else begin
      read_component <= RED;
    end
  end

  // Hold the macroblock, bank and scale square until the entry leaves
  // One register is enough because macroblock ends are at least 512 coefficients apart.
  always_ff @(posedge gated_clk) begin
    if (input_valid && input_block[2:0] == 3'd7 && input_pos == 6'd63) begin
      cost_mb <= input_block[6:3];
      cost_bank <= input_bank;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (read_valid && read_mb_end) begin
      scale_square_high <= 12'(read_square_scale) * 12'(read_square_scale[7:4]);
      scale_square_low <= 12'(read_square_scale) * 12'(read_square_scale[3:0]);
    end
  end

  assign end_square = {scale_square_high, 4'd0} + 16'(scale_square_low);

  // Quantize
  /* verilator lint_off PINCONNECTEMPTY */
  enc_quant u_quant (
    .clk(gated_clk),
    .coef(read_coef),
    .weight(read_weight),
    .scale(read_scale),
    .level(level),
    .negative(),
    .residual(residual)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Carry the position flags beside the quantizer
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      for (int stage = 2; stage <= 7; stage++) begin
        level_valid[stage] <= 1'b0;
      end
    end else begin
      level_valid[2] <= read_valid;
      for (int stage = 3; stage <= 7; stage++) begin
        level_valid[stage] <= level_valid[stage - 1];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    level_dc[2] <= read_dc;
    level_mb_start[2] <= read_mb_start;
    level_block_end[2] <= read_block_end;
    level_mb_end[2] <= read_mb_end;
    for (int stage = 3; stage <= 7; stage++) begin
      level_dc[stage] <= level_dc[stage - 1];
      level_mb_start[stage] <= level_mb_start[stage - 1];
      level_block_end[stage] <= level_block_end[stage - 1];
      level_mb_end[stage] <= level_mb_end[stage - 1];
    end
  end

  // Quantize the DC coefficient
  always_ff @(posedge gated_clk) begin
    dc_level <= 12'((15'(read_coef) + 15'sd4) >>> 3);
    dc_slice_start <= read_slice_start;
    dc_component <= read_component;
  end

  // Predict DC from the same component
  // All three predictors restart at block 0, also after a dropped slice.
  always_comb begin
    if (dc_slice_start) begin
      prediction = 12'sd0;
    end else if (dc_component == RED) begin
      prediction = predictor[2];
    end else if (dc_component == BLUE) begin
      prediction = predictor[1];
    end else begin
      prediction = predictor[0];
    end
  end

  always_ff @(posedge gated_clk) begin
    dc_difference <= 13'(dc_level) - 13'(prediction);
  end

  always_ff @(posedge gated_clk) begin
    if (level_valid[2] && level_dc[2]) begin
      for (int component = 0; component < 3; component++) begin
        if (dc_component == 2'(component)) begin
          predictor[component] <= dc_level;
        end else if (dc_slice_start) begin
          predictor[component] <= 12'sd0;
        end
      end
    end
  end

  // Map the DC difference to its code number plus one
  always_ff @(posedge gated_clk) begin
    if (dc_difference > 13'sd0) begin
      dc_code <= 13'(dc_difference) << 1;
    end else begin
      dc_code <= 13'd1 - (13'(dc_difference) << 1);
    end
  end

  // Take the DC code length
  // The length is held until the quantizer's level of the same coefficient arrives, two cycles later.
  always_ff @(posedge gated_clk) begin
    if (level_valid[4] && level_dc[4]) begin
      dc_length <= 5'd1;
      for (int bit_index = 1; bit_index < 13; bit_index++) begin
        if (dc_code[bit_index]) begin
          dc_length <= 5'(2 * bit_index + 1);
        end
      end
    end
  end

  // Take the pair length
  assign run_code = 7'(run) + 7'd2;

  always_comb begin
    level_bits = 4'd0;
    for (int bit_index = 1; bit_index < 14; bit_index++) begin
      if (level[bit_index]) begin
        level_bits = 4'(bit_index);
      end
    end
    run_bits = 3'd1;
    for (int bit_index = 2; bit_index < 7; bit_index++) begin
      if (run_code[bit_index]) begin
        run_bits = 3'(bit_index);
      end
    end
  end

  assign pair_length = 6'({level_bits, 1'b0}) + 6'({run_bits, 1'b0}) + 6'd3;

  // Count zero levels since the last pair
  always_ff @(posedge gated_clk) begin
    if (level_valid[7]) begin
      if (level_dc[7] || level != 14'd0) begin
        run <= 6'd0;
      end else begin
        run <= run + 6'd1;
      end
    end
  end

  // Form the element length and the squared residual
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      element_valid <= 1'b0;
    end else begin
      element_valid <= level_valid[7];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (level_dc[7]) begin
      element_length <= 6'(dc_length);
      error_square <= 23'd0;
    end else begin
      if (level != 14'd0) begin
        element_length <= pair_length + 6'(level_block_end[7]);
      end else begin
        element_length <= 6'(level_block_end[7]);
      end
      error_square <= 23'(residual) * 23'(residual);
    end
    element_mb_start <= level_mb_start[7];
    element_mb_end <= level_mb_end[7];
  end

  // Sum over the macroblock
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= element_valid & element_mb_end;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (element_valid) begin
      if (element_mb_start) begin
        length_sum <= 16'(element_length);
        error_sum <= 31'(error_square);
      end else begin
        length_sum <= length_sum + 16'(element_length);
        error_sum <= error_sum + 31'(error_square);
      end
    end
  end

  // Load the sums
  // The next macroblock's first element may overwrite the sums at the next edge.
  always_ff @(posedge gated_clk) begin
    if (sum_valid) begin
      error_total <= error_sum;
      scaled_length <= length_sum;
    end
  end

  // Triple the error for the digit products
  always_ff @(posedge gated_clk) begin
    error_triple <= 33'(error_total) + {1'b0, error_total, 1'b0};
  end

  // Load the scale square and keep its first digit through the tripling cycle
  always_ff @(posedge gated_clk) begin
    if (sum_valid) begin
      square_digits <= end_square;
    end else if (!scale_valid[1]) begin
      square_digits <= square_digits >> 4;
    end
  end

  // Scale the error by s * s, four bits of s * s a step
  // Each step adds the next digit's product to the running sum shifted right by four, which leaves
  // floor(E * s * s / 2^12) after the fourth step without rounding anywhere.
  always_comb begin
    case (square_digits[1:0])
      2'd0: multiple_low = 33'd0;
      2'd1: multiple_low = 33'(error_total);
      2'd2: multiple_low = {1'b0, error_total, 1'b0};
      default: multiple_low = error_triple;
    endcase
    case (square_digits[3:2])
      2'd0: multiple_high = 33'd0;
      2'd1: multiple_high = 33'(error_total);
      2'd2: multiple_high = {1'b0, error_total, 1'b0};
      default: multiple_high = error_triple;
    endcase
  end

  always_ff @(posedge gated_clk) begin
    partial <= 35'(multiple_low) + {multiple_high, 2'd0};
  end

  always_ff @(posedge gated_clk) begin
    if (scale_valid[3]) begin
      scaled <= 36'(partial);
    end else begin
      scaled <= (scaled >> 4) + 36'(partial);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      for (int step = 1; step <= 7; step++) begin
        scale_valid[step] <= 1'b0;
      end
    end else begin
      scale_valid[1] <= sum_valid;
      for (int step = 2; step <= 7; step++) begin
        scale_valid[step] <= scale_valid[step - 1];
      end
    end
  end

  // Shift, saturate and send the entry
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      cost_valid <= 1'b0;
    end else begin
      cost_valid <= scale_valid[7];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (scale_valid[7]) begin
      if (scaled[35:34] != 2'd0) begin
        cost_entry <= {26'h3FFFFFF, scaled_length};
      end else begin
        cost_entry <= {scaled[33:8], scaled_length};
      end
    end
  end

endmodule
