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
  logic        [23:0] recip_high;
  logic        [23:0] recip_low;
  logic        [13:0] magnitude_2;
  logic               negative_2;
  logic        [16:0] product;
  logic        [12:0] multiplier;
  logic        [13:0] magnitude_3;
  logic               negative_3;
  logic        [19:0] scaled_high;
  logic        [20:0] scaled_low;
  logic               negative_4;
  logic        [25:0] scaled;
  logic               negative_5;

  // Look up reciprocals and take the magnitude
  always_ff @(posedge clk) begin
    weight_recip <= RECIPROCAL[weight];
    scale_recip <= RECIPROCAL[scale];
    magnitude <= coef[13] ? 14'(-coef) : 14'(coef);
    negative_1 <= coef[13];
  end

  // Form the reciprocal product in two halves of the scale's reciprocal
  always_ff @(posedge clk) begin
    recip_high <= 24'(weight_recip) * 24'(scale_recip[15:8]);
    recip_low <= 24'(weight_recip) * 24'(scale_recip[7:0]);
    magnitude_2 <= magnitude;
    negative_2 <= negative_1;
  end

  // Add the halves, keep p >> 14 and cap the multiplier at 4096
  assign product = 17'(({8'd0, recip_high, 8'd0} + {16'd0, recip_low}) >> 14);

  always_ff @(posedge clk) begin
    multiplier <= (product[16:12] != 5'd0) ? 13'd4096 : product[12:0];
    magnitude_3 <= magnitude_2;
    negative_3 <= negative_2;
  end

  // Scale the magnitude in two halves of the multiplier
  always_ff @(posedge clk) begin
    scaled_high <= 20'(magnitude_3) * 20'(multiplier[12:7]);
    scaled_low <= 21'(magnitude_3) * 21'(multiplier[6:0]);
    negative_4 <= negative_3;
  end

  always_ff @(posedge clk) begin
    scaled <= 26'({scaled_high, 7'd0}) + 26'(scaled_low);
    negative_5 <= negative_4;
  end

  // Round to the level
  // The residual t - (q << 12) is the low 12 bits of t read as signed.
  always_ff @(posedge clk) begin
    level <= scaled[25:12] + 14'(scaled[11]);
    negative <= negative_5;
    residual <= scaled[11:0];
  end

endmodule
