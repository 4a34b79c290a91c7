// Coefficient bank memory model

`timescale 1ns/1ps

module fakeram7_256x256 (
  output reg [255:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [255:0] wd_in,
  input              clk,
  input              ce_in
);

  localparam int DEPTH = 256;

  // Word states for the overwrite check
  localparam bit [1:0] FREE = 2'd0;
  localparam bit [1:0] PARTIAL = 2'd1;
  localparam bit [1:0] OWED = 2'd2;

  reg [255:0]  mem [0:DEPTH-1];
  bit [1:0]    state [DEPTH];
  int unsigned epoch = 0;

  initial
    for (int a = 0; a < DEPTH; a++) state[a] = FREE;

  always @(posedge clk) begin
    // Forget the hazard history after each core reset
    if (mezz_enc_tb_pkg::hazard_epoch != epoch) begin
      epoch = mezz_enc_tb_pkg::hazard_epoch;
      for (int a = 0; a < DEPTH; a++) state[a] = FREE;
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
      // A completed slice's word must be read by pass 2 before the bank is written again
      if (epoch != 0 && state[addr_in] == OWED)
        $error("%m: word %0d of a completed slice written again before pass 2 read it, at %0t", addr_in, $time);
      state[addr_in] = PARTIAL;

      // Address 255 is the last word of a slice, so the words written since belong to a completed slice
      if (addr_in == 8'(DEPTH - 1))
        for (int a = 0; a < DEPTH; a++)
          if (state[a] == PARTIAL) state[a] = OWED;

      mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end
    else begin
      state[addr_in] = FREE;
      rd_out <= mem[addr_in];
    end
  end

endmodule
