// Coefficient quantizer

module enc_quant (
  input  logic               clk,
  input  logic signed [13:0] coef,
  input  logic        [7:0]  weight,
  input  logic        [7:0]  scale,
  output logic        [13:0] level,
  output logic               negative,
  output logic signed [11:0] residual
);

  // Build the reciprocal table
  // Entry 0 repeats entry 1, because a weight or scale of 0 acts as 1.
  function automatic logic [255:0][15:0] reciprocal_table();
    logic [255:0][15:0] table_value;
    for (int x = 0; x < 256; x++) begin
      int divisor;
      divisor = (x == 0) ? 1 : x;
      table_value[x] = 16'((32768 + divisor / 2) / divisor);
    end
    return table_value;
  endfunction

  localparam logic [255:0][15:0] RECIPROCAL = reciprocal_table();

  logic        [15:0] weight_recip;
  logic        [15:0] scale_recip;
  logic        [13:0] magnitude;
  logic               negative_1;
  logic        [16:0] product;
  logic        [13:0] magnitude_2;
  logic               negative_2;
  logic        [12:0] multiplier;
  logic        [25:0] scaled;
  logic               negative_3;

  // Look up reciprocals and take the magnitude
  always_ff @(posedge clk) begin
    weight_recip <= RECIPROCAL[weight];
    scale_recip <= RECIPROCAL[scale];
    magnitude <= coef[13] ? 14'(-coef) : 14'(coef);
    negative_1 <= coef[13];
  end

  // Multiply the reciprocals and keep p >> 14
  always_ff @(posedge clk) begin
    product <= 17'((32'(weight_recip) * 32'(scale_recip)) >> 14);
    magnitude_2 <= magnitude;
    negative_2 <= negative_1;
  end

  // Cap the multiplier at 4096 and scale the magnitude
  assign multiplier = (product[16:12] != 5'd0) ? 13'd4096 : product[12:0];

  always_ff @(posedge clk) begin
    scaled <= 26'(magnitude_2) * 26'(multiplier);
    negative_3 <= negative_2;
  end

  // Round to the level
  // The residual t - (q << 12) is the low 12 bits of t read as signed.
  always_ff @(posedge clk) begin
    level <= scaled[25:12] + 14'(scaled[11]);
    negative <= negative_3;
    residual <= scaled[11:0];
  end

endmodule
