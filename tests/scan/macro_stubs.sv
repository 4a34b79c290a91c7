// Memory stubs for the shift test

module fakeram7_256x256 (
  output [255:0] rd_out,
  input  [7:0]   addr_in,
  input          we_in,
  input  [255:0] wd_in,
  input          clk,
  input          ce_in
);

  assign rd_out = 'x;

endmodule

module fakeram7_64x256 (
  output [255:0] rd_out,
  input  [5:0]   addr_in,
  input          we_in,
  input  [255:0] wd_in,
  input          clk,
  input          ce_in
);

  assign rd_out = 'x;

endmodule
