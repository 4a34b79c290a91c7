// Slice counter

module enc_slice_count (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bs_valid,
  input  logic        bs_last,
  output logic [15:0] count_gray
);

  logic [15:0] count;
  logic [15:0] count_next;

  assign count_next = count + 16'd1;

  // Count slice ends, keeping a Gray copy for the fabric side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 16'd0;
      count_gray <= 16'd0;
    end else if (bs_valid && bs_last) begin
      count <= count_next;
      count_gray <= count_next ^ (count_next >> 1);
    end
  end

  // Check the Gray copy
  // Both hold from the first reset on: the copy matches the count, and
  // outside a reset it changes in one bit at most.
  gray_code: assert property (@(posedge clk) disable iff (!rst_n)
    $past(!rst_n) || $past(count_gray == (count ^ (count >> 1))) |-> count_gray == (count ^ (count >> 1)));

  gray_step: assert property (@(posedge clk) disable iff (!rst_n)
    $past(rst_n) && $past(count_gray == (count ^ (count >> 1))) |-> $countones(count_gray ^ $past(count_gray)) <= 1);

endmodule
