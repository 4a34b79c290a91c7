// Second pass coder

module enc_pass2 #(
  parameter int NUM_CAND = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         start,
  input  logic         bank,
  input  logic [47:0]  choices,
  input  logic [511:0] pass2_luma_w,
  input  logic [511:0] pass2_chroma_w,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0]  pass2_scale,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         read_start_a,
  output logic         read_start_b,
  input  logic         pair_valid_a,
  input  logic [27:0]  pair_a,
  input  logic         pair_valid_b,
  input  logic [27:0]  pair_b,

  output logic         frag_valid,
  output logic [71:0]  frag_data,
  output logic [6:0]   frag_length,
  output logic         frag_last
);

  // Quantizer cycles from coefficient to level
  localparam int QUANT_CYCLES = 6;

  logic               busy;
  logic               pass2_clk;
  logic               read_from_b;

  logic               input_valid;
  logic [27:0]        input_pair;
  logic [11:0]        input_index;
  logic [31:0]        input_select;
  logic [3:0]         input_mb;
  logic [4:0]         input_position;
  logic               input_chroma;
  logic [2:0]         input_choice;
  logic [7:0]         input_scale;
  logic [7:0]         luma_weight_even;
  logic [7:0]         luma_weight_odd;
  logic [7:0]         chroma_weight_even;
  logic [7:0]         chroma_weight_odd;

  logic signed [13:0] quant_coef_even;
  logic signed [13:0] quant_coef_odd;
  logic [7:0]         quant_weight_even;
  logic [7:0]         quant_weight_odd;
  logic [7:0]         quant_scale;
  logic [13:0]        level_even;
  logic [13:0]        level_odd;
  logic               negative_even;
  logic               negative_odd;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [11:0] residual_even;
  logic signed [11:0] residual_odd;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [QUANT_CYCLES:0]      side_valid;
  logic [QUANT_CYCLES:0]      side_last;
  logic [QUANT_CYCLES:0][4:0] side_position;
  logic [1:0]         quant_component;

  logic signed [11:0] dc_level;
  logic [1:0]         dc_component;
  logic signed [11:0] predictor_y;
  logic signed [11:0] predictor_cb;
  logic signed [11:0] predictor_cr;
  logic signed [11:0] dc_predictor;
  logic signed [12:0] dc_difference;
  logic [12:0]        dc_code;
  logic [QUANT_CYCLES-4:0][12:0] dc_code_held;

  logic               block_start;
  logic               even_nonzero;
  logic               odd_nonzero;
  logic [5:0]         run_even;
  logic [5:0]         run_odd;

  logic               symbol_valid;
  logic               symbol_last;
  logic               symbol_dc;
  logic               symbol_end;
  logic               symbol_even;
  logic               symbol_odd;
  logic [13:0]        symbol_level_even;
  logic [13:0]        symbol_level_odd;
  logic               symbol_negative_even;
  logic               symbol_negative_odd;
  logic [6:0]         symbol_run_even;
  logic [6:0]         symbol_run_odd;
  logic [12:0]        symbol_dc_code;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [41:0]        pair_code_even;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [5:0]         pair_length_even;
  logic [41:0]        pair_code_odd;
  logic [5:0]         pair_length_odd;
  logic [3:0]         dc_magnitude;

  logic               slot_valid;
  logic               slot_last;
  logic [38:0]        slot_code_even;
  logic [5:0]         slot_length_even;
  logic [41:0]        slot_code_odd;
  logic [5:0]         slot_length_odd;

  // Gate the pass-2 clock
  enc_clock_gate u_clock_gate (
    .clk(clk),
    .enable(busy || start || frag_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk(pass2_clk)
  );

  always_ff @(posedge pass2_clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (slot_valid && slot_last) begin
      busy <= 1'b0;
    end
  end

  // Start the read of the slice's bank
  always_ff @(posedge pass2_clk) begin
    if (!rst_n) begin
      read_start_a <= 1'b0;
      read_start_b <= 1'b0;
    end else begin
      read_start_a <= start && !bank;
      read_start_b <= start && bank;
    end
  end

  always_ff @(posedge pass2_clk) begin
    if (start) begin
      read_from_b <= bank;
    end
  end

  // Take two coefficients a cycle
  always_ff @(posedge pass2_clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_index <= 12'hfff;
      input_select <= 32'h8000_0000;
    end else if (start) begin
      input_valid <= 1'b0;
      input_index <= 12'hfff;
      input_select <= 32'h8000_0000;
    end else begin
      input_valid <= read_from_b ? pair_valid_b : pair_valid_a;
      if (read_from_b ? pair_valid_b : pair_valid_a) begin
        input_index <= input_index + 12'd1;
        input_select <= {input_select[30:0], input_select[31]};
      end
    end
  end

  always_ff @(posedge pass2_clk) begin
    input_pair <= read_from_b ? pair_b : pair_a;
  end

  // Look up the weights and the macroblock's scale
  assign input_mb = input_index[11:8];
  assign input_position = input_index[4:0];
  assign input_chroma = input_index[6];
  assign input_choice = choices[3*input_mb +: 3];

  always_comb begin
    input_scale = 8'd0;
    for (int k = 0; k < NUM_CAND; k++) begin
      if (input_choice == 3'(k)) begin
        input_scale = pass2_scale[8*k +: 8];
      end
    end
  end

  // Select the weights with the one-hot position
  // The ring always holds the one-hot code of input_index[4:0]. An AND-OR tree on it is shallower than a multiplexer decoded from the index.
  always_comb begin
    luma_weight_even = 8'd0;
    luma_weight_odd = 8'd0;
    chroma_weight_even = 8'd0;
    chroma_weight_odd = 8'd0;
    for (int p = 0; p < 32; p++) begin
      luma_weight_even = luma_weight_even | ({8{input_select[p]}} & pass2_luma_w[16*p +: 8]);
      luma_weight_odd = luma_weight_odd | ({8{input_select[p]}} & pass2_luma_w[16*p+8 +: 8]);
      chroma_weight_even = chroma_weight_even | ({8{input_select[p]}} & pass2_chroma_w[16*p +: 8]);
      chroma_weight_odd = chroma_weight_odd | ({8{input_select[p]}} & pass2_chroma_w[16*p+8 +: 8]);
    end
  end

  always_ff @(posedge pass2_clk) begin
    quant_coef_even <= input_pair[13:0];
    quant_coef_odd <= input_pair[27:14];
    quant_weight_even <= input_chroma ? chroma_weight_even : luma_weight_even;
    quant_weight_odd <= input_chroma ? chroma_weight_odd : luma_weight_odd;
    quant_scale <= input_scale;
    quant_component <= input_chroma ? (input_index[5] ? 2'd2 : 2'd1) : 2'd0;
  end

  // Requantize
  enc_quant u_quant_even (
    .clk(pass2_clk),
    .coef(quant_coef_even),
    .weight(quant_weight_even),
    .scale(quant_scale),
    .level(level_even),
    .negative(negative_even),
    .residual(residual_even)
  );

  enc_quant u_quant_odd (
    .clk(pass2_clk),
    .coef(quant_coef_odd),
    .weight(quant_weight_odd),
    .scale(quant_scale),
    .level(level_odd),
    .negative(negative_odd),
    .residual(residual_odd)
  );

  // Carry the position beside the quantizers
  always_ff @(posedge pass2_clk) begin
    if (!rst_n) begin
      side_valid <= '0;
      side_last <= '0;
    end else begin
      side_valid <= {side_valid[QUANT_CYCLES-1:0], input_valid};
      side_last <= {side_last[QUANT_CYCLES-1:0], input_valid && (input_index == 12'hfff)};
    end
  end

  always_ff @(posedge pass2_clk) begin
    side_position <= {side_position[QUANT_CYCLES-1:0], input_position};
  end

  // Predict the DC level per component
  // The predictor is selected a cycle before the subtraction. It is settled by then, because a component's next DC coefficient comes at least 32 cycles after its last one.
  always_ff @(posedge pass2_clk) begin
    dc_level <= 12'(15'(quant_coef_even + 15'sd4) >>> 3);
    dc_component <= quant_component;
    case (quant_component)
      2'd1: dc_predictor <= predictor_cb;
      2'd2: dc_predictor <= predictor_cr;
      default: dc_predictor <= predictor_y;
    endcase
  end

  always_ff @(posedge pass2_clk) begin
    if (!rst_n || start) begin
      predictor_y <= 12'sd0;
      predictor_cb <= 12'sd0;
      predictor_cr <= 12'sd0;
    end else if (side_valid[1] && (side_position[1] == 5'd0)) begin
      case (dc_component)
        2'd1: predictor_cb <= dc_level;
        2'd2: predictor_cr <= dc_level;
        default: predictor_y <= dc_level;
      endcase
    end
  end

  always_ff @(posedge pass2_clk) begin
    dc_difference <= 13'(dc_level) - 13'(dc_predictor);
  end

  // Map the difference to v + 1 of se(d)
  always_ff @(posedge pass2_clk) begin
    if (dc_difference > 13'sd0) begin
      dc_code <= {dc_difference[11:0], 1'b0};
    end else begin
      dc_code <= {12'(-dc_difference), 1'b1};
    end
  end

  // Hold the code until the levels arrive
  always_ff @(posedge pass2_clk) begin
    dc_code_held <= {dc_code_held[QUANT_CYCLES-5:0], dc_code};
  end

  // Count the zero run through each pair
  assign block_start = side_position[QUANT_CYCLES] == 5'd0;
  assign even_nonzero = !block_start && (level_even != 14'd0);
  assign odd_nonzero = level_odd != 14'd0;
  assign run_odd = (block_start || even_nonzero) ? 6'd0 : run_even + 6'd1;

  always_ff @(posedge pass2_clk) begin
    if (side_valid[QUANT_CYCLES]) begin
      run_even <= odd_nonzero ? 6'd0 : run_odd + 6'd1;
    end
  end

  always_ff @(posedge pass2_clk) begin
    if (!rst_n) begin
      symbol_valid <= 1'b0;
      symbol_last <= 1'b0;
    end else begin
      symbol_valid <= side_valid[QUANT_CYCLES];
      symbol_last <= side_last[QUANT_CYCLES];
    end
  end

  always_ff @(posedge pass2_clk) begin
    symbol_dc <= side_valid[QUANT_CYCLES] && block_start;
    symbol_end <= side_valid[QUANT_CYCLES] && (side_position[QUANT_CYCLES] == 5'd31);
    symbol_even <= side_valid[QUANT_CYCLES] && even_nonzero;
    symbol_odd <= side_valid[QUANT_CYCLES] && odd_nonzero;
    symbol_level_even <= level_even;
    symbol_level_odd <= level_odd;
    symbol_negative_even <= negative_even;
    symbol_negative_odd <= negative_odd;
    symbol_run_even <= 7'(run_even) + 7'd2;
    symbol_run_odd <= 7'(run_odd) + 7'd2;
    symbol_dc_code <= dc_code_held[QUANT_CYCLES-4];
  end

  // Build the codes of both positions
  assign {pair_code_even, pair_length_even} = pair_code(symbol_run_even, symbol_level_even, symbol_negative_even);
  assign {pair_code_odd, pair_length_odd} = pair_code(symbol_run_odd, symbol_level_odd, symbol_negative_odd);
  assign dc_magnitude = floor_log2(14'(symbol_dc_code));

  always_ff @(posedge pass2_clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      slot_last <= 1'b0;
    end else begin
      slot_valid <= symbol_valid;
      slot_last <= symbol_last;
    end
  end

  always_ff @(posedge pass2_clk) begin
    if (symbol_dc) begin
      slot_code_even <= 39'(symbol_dc_code);
      slot_length_even <= {1'b0, dc_magnitude, 1'b1};
    end else if (symbol_even) begin
      slot_code_even <= pair_code_even[38:0];
      slot_length_even <= pair_length_even;
    end else begin
      slot_code_even <= 39'd0;
      slot_length_even <= 6'd0;
    end
  end

  always_ff @(posedge pass2_clk) begin
    case ({symbol_odd, symbol_end})
      2'b11: begin
        slot_code_odd <= {pair_code_odd[40:0], 1'b1};
        slot_length_odd <= pair_length_odd + 6'd1;
      end
      2'b10: begin
        slot_code_odd <= pair_code_odd;
        slot_length_odd <= pair_length_odd;
      end
      2'b01: begin
        slot_code_odd <= 42'd1;
        slot_length_odd <= 6'd1;
      end
      default: begin
        slot_code_odd <= 42'd0;
        slot_length_odd <= 6'd0;
      end
    endcase
  end

  // Join the two codes into one fragment
  // The longest fragment is 71 bits: a pair after a run of 61 and a pair after no run, both at level 8192, then the end of block.
  always_ff @(posedge pass2_clk) begin
    if (!rst_n) begin
      frag_valid <= 1'b0;
      frag_last <= 1'b0;
    end else begin
      frag_valid <= slot_valid;
      frag_last <= slot_valid && slot_last;
    end
  end

  always_ff @(posedge pass2_clk) begin
    frag_data <= (72'(slot_code_even) << slot_length_odd) | 72'(slot_code_odd);
    frag_length <= 7'(slot_length_even) + 7'(slot_length_odd);
  end

  function automatic logic [3:0] floor_log2(input logic [13:0] value);
    floor_log2 = 4'd0;
    for (int i = 1; i < 14; i++) begin
      if (value[i]) begin
        floor_log2 = 4'(i);
      end
    end
  endfunction

  // Code ue(run + 1), ue(level - 1) and the sign as one value
  function automatic logic [47:0] pair_code(input logic [6:0] run_plus_two, input logic [13:0] level, input logic negative);
    logic [3:0] run_bits;
    logic [3:0] level_bits;
    logic [41:0] code;
    logic [5:0] length;
    run_bits = floor_log2(14'(run_plus_two));
    level_bits = floor_log2(level);
    code = (42'(run_plus_two) << (5'(level_bits) * 5'd2 + 5'd2)) | (42'(level) << 1) | 42'(negative);
    length = 6'(run_bits) * 6'd2 + 6'(level_bits) * 6'd2 + 6'd3;
    return {code, length};
  endfunction

endmodule
