// Cost memory for the search test

module cost_memory (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic [255:0] words [64];

  // Read or write on the edge, and leave the output unknown after an idle cycle
  always_ff @(posedge clk) begin
    if (ce && we) begin
      words[addr] <= wdata;
      rdata <= words[addr];
    end else if (ce) begin
      rdata <= words[addr];
    end else begin
      rdata <= 'x;
    end
  end

endmodule
