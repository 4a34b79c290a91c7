// Reset synchronizer
//
// With ASYNC_ASSERT set, the reset asserts at once and releases on the second
// edge; the two stages are cleared by the reset itself. Without it, the reset
// enters the first stage as data, so that it reaches only the two-flop chain
// and asserts and releases on the second edge alike. The core reset takes the
// second form, since its registers reset synchronously and their clock-gate
// enables must see the reset only through a flip-flop.

module enc_reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b1
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic [1:0] stages;

  if (ASYNC_ASSERT) begin : g_async
    // Assert at once, release on the second edge
    always_ff @(posedge clk or negedge rst_in_n) begin
      if (!rst_in_n) begin
        stages <= 2'b00;
      end else begin
        stages <= {stages[0], 1'b1};
      end
    end
  end else begin : g_sync
    // Assert and release on the second edge
    always_ff @(posedge clk) begin
      stages <= {stages[0], rst_in_n};
    end
  end

  // Bypass in test mode so that scan controls the reset directly
  // The bypass is one kit cell, so that synthesis cannot add a consensus
  // term that passes rst_in_n while test_mode is 0.
  logic functional;

  assign functional = !test_mode;

  AO22x1_ASAP7_75t_R u_bypass (
    .A1(test_mode),
    .A2(rst_in_n),
    .B1(functional),
    .B2(stages[1]),
    .Y(rst_out_n)
  );

endmodule
