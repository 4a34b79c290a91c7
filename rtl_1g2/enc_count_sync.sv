// Gray count synchronizer

module enc_count_sync #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] gray,
  output logic [WIDTH-1:0] count
);

  // Sample each bit twice, and keep the previous sample
  // The flops have no reset, so that a reset of the receiving domain keeps
  // the count. A value is taken only when two samples in a row agree, because
  // a reset of the sending domain changes several bits at one edge.
  logic [WIDTH-1:0] first;
  logic [WIDTH-1:0] sample;
  logic [WIDTH-1:0] previous;
  logic [WIDTH-1:0] binary;

  always_ff @(posedge clk) begin
    first <= gray;
    sample <= first;
    previous <= sample;
  end

  for (genvar n = 0; n < WIDTH; n++) begin : g_binary
    assign binary[n] = ^sample[WIDTH-1:n];
  end

  always_ff @(posedge clk) begin
    if (sample == previous) begin
      count <= binary;
    end
  end

endmodule
