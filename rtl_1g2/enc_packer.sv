// Bitstream packer

module enc_packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         start,
  input  logic [11:0]  result_code,
  input  logic [47:0]  result_choices,
  input  logic [17:0]  result_total,
  input  logic         result_truncated,
  input  logic [15:0]  result_slice_number,
  input  logic         result_slice_first,
  input  logic [11:0]  pass2_budget,

  input  logic         frag_valid,
  input  logic [71:0]  frag_data,
  input  logic [6:0]   frag_length,
  input  logic         frag_last,

  output logic         bs_valid,
  output logic         bs_first,
  output logic         bs_last,
  output logic [63:0]  bs_data,
  output logic         slice_truncated
);

  // Size the accumulator for 134 bits, the largest fill over every pattern of runs and levels up to 8192.
  // Pass 2 can send up to 71 bits in a cycle against 64 out, so the margin matters.
  localparam int ACC_WIDTH = 136;

  logic                 busy;
  logic                 packer_clk;
  logic [11:0]          word_count;
  logic [11:0]          last_word;
  logic [17:0]          capacity;
  logic [19:0]          payload_bits;
  logic [63:0]          header_first;
  logic [63:0]          header_second;

  logic [7:0]           fill;
  logic                 fill_full;
  logic [7:0]           fill_left;
  logic [6:0]           take_length;

  logic                 align_valid;
  logic                 align_last;
  logic                 align_emit;
  logic [71:0]          align_data;
  logic [7:0]           align_shift;

  logic                 place_valid;
  logic                 place_last;
  logic                 place_emit;
  logic [ACC_WIDTH-1:0] place_data;

  logic [ACC_WIDTH-1:0] acc;
  logic                 flushing;
  logic                 payload_word;

  // Gate the packer clock
  enc_clock_gate u_clock_gate (
    .clk(clk),
    .enable(busy || start || bs_valid || slice_truncated || !rst_n),
    .test_enable(scan_en),
    .gated_clk(packer_clk)
  );

  // Form the header words
  assign capacity = {pass2_budget - 12'd2, 6'd0};
  assign payload_bits = result_truncated ? 20'(capacity) : 20'(result_total);
  assign header_first = {8'he5, result_slice_first, result_truncated, 6'd0, result_slice_number, result_code, payload_bits};
  assign header_second = {4'd0, pass2_budget, result_choices};
  assign last_word = pass2_budget - 12'd1;

  // Track the fill two cycles ahead of the accumulator
  // A word leaves whenever 64 bits are held, so the fill sequence is known before the bits arrive.
  assign fill_full = fill >= 8'd64;
  assign fill_left = fill_full ? fill - 8'd64 : fill;
  assign take_length = frag_valid ? frag_length : 7'd0;

  always_ff @(posedge packer_clk) begin
    if (!rst_n || start) begin
      fill <= 8'd0;
      align_valid <= 1'b0;
      align_last <= 1'b0;
      align_emit <= 1'b0;
    end else begin
      fill <= fill_left + 8'(take_length);
      align_valid <= frag_valid;
      align_last <= frag_valid && frag_last;
      align_emit <= fill_full;
    end
  end

  always_ff @(posedge packer_clk) begin
    align_data <= frag_valid ? frag_data : 72'd0;
    align_shift <= 8'(ACC_WIDTH) - fill_left - 8'(take_length);
  end

  // Place the fragment below the bits already held
  always_ff @(posedge packer_clk) begin
    if (!rst_n || start) begin
      place_valid <= 1'b0;
      place_last <= 1'b0;
      place_emit <= 1'b0;
    end else begin
      place_valid <= align_valid;
      place_last <= align_last;
      place_emit <= align_emit;
    end
  end

  always_ff @(posedge packer_clk) begin
    place_data <= ACC_WIDTH'(align_data) << align_shift;
  end

  // Send the header, the payload and the padding
  assign payload_word = busy && (word_count > 12'd1) && (flushing || place_emit);

  always_ff @(posedge packer_clk) begin
    if (start) begin
      acc <= '0;
    end else if (payload_word) begin
      acc <= {acc[ACC_WIDTH-65:0], 64'd0} | (place_valid ? place_data : '0);
    end else if (place_valid) begin
      acc <= acc | place_data;
    end
  end

  always_ff @(posedge packer_clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      flushing <= 1'b0;
      word_count <= 12'd0;
      bs_valid <= 1'b0;
      bs_first <= 1'b0;
      bs_last <= 1'b0;
      slice_truncated <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      flushing <= 1'b0;
      word_count <= 12'd0;
      bs_valid <= 1'b0;
      bs_first <= 1'b0;
      bs_last <= 1'b0;
      slice_truncated <= result_truncated;
    end else begin
      slice_truncated <= 1'b0;
      if (place_valid && place_last) begin
        flushing <= 1'b1;
      end
      bs_valid <= 1'b0;
      bs_first <= 1'b0;
      bs_last <= 1'b0;
      if (busy && ((word_count < 12'd2) || payload_word)) begin
        bs_valid <= 1'b1;
        bs_first <= word_count == 12'd0;
        bs_last <= word_count == last_word;
        word_count <= word_count + 12'd1;
        if (word_count == last_word) begin
          busy <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge packer_clk) begin
    if (!rst_n) begin
      bs_data <= 64'd0;
    end else if (busy && (word_count == 12'd0)) begin
      bs_data <= header_first;
    end else if (busy && (word_count == 12'd1)) begin
      bs_data <= header_second;
    end else if (payload_word) begin
      bs_data <= acc[ACC_WIDTH-1 -: 64];
    end
  end

endmodule
