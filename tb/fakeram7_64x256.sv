// Cost table memory model

`timescale 1ns/1ps

module fakeram7_64x256 (
  output reg [255:0] rd_out,
  input      [5:0]   addr_in,
  input              we_in,
  input      [255:0] wd_in,
  input              clk,
  input              ce_in
);

  localparam int DEPTH = 64;
  localparam int SEARCH_READS = 12;

  // Reads of one search come in bursts within this many cycles of each other
  localparam int SEARCH_GAP = 32;

  reg [255:0]  mem [0:DEPTH-1];
  int          reads [DEPTH];
  longint      cycle = 0;
  longint      last_read = -1000;
  int unsigned epoch = 0;

  initial
    for (int a = 0; a < DEPTH; a++) reads[a] = 0;

  always @(posedge clk) begin
    cycle++;

    // Forget the hazard history after each core reset
    if (mezz_enc_tb_pkg::hazard_epoch != epoch) begin
      epoch = mezz_enc_tb_pkg::hazard_epoch;
      for (int a = 0; a < DEPTH; a++) reads[a] = 0;
    end

    if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end
    else if (ce_in !== 1'b1 || ^{we_in, addr_in} === 1'bx) begin
      if (epoch != 0)
        $error("%m: ce_in=%b we_in=%b addr_in=%h unknown at %0t", ce_in, we_in, addr_in, $time);
      for (int a = 0; a < DEPTH; a++) mem[a] <= 'x;
      rd_out <= 'x;
    end
    else if (we_in) begin
      // A write between two reads of one search changes the table under it
      if (epoch != 0 && reads[addr_in] >= 1 && reads[addr_in] < SEARCH_READS && cycle - last_read <= SEARCH_GAP)
        $error("%m: cost word %0d written after %0d of the %0d reads of a search, at %0t",
               addr_in, reads[addr_in], SEARCH_READS, $time);
      reads[addr_in] = 0;
      mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end
    else begin
      reads[addr_in]++;
      last_read = cycle;
      rd_out <= mem[addr_in];
    end
  end

endmodule
