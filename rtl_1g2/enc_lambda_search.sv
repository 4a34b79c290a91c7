// Lambda search

module enc_lambda_search #(
  parameter int NUM_CAND = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     cost_valid,
  input  logic [3:0]               cost_mb,
  input  logic                     cost_bank,
  input  logic [NUM_CAND*42-1:0]   cost_entries,

  input  logic [11:0]              pass2_budget,
  input  logic [15:0]              slice_number,
  input  logic                     slice_first,

  output logic                     cost0_ce,
  output logic                     cost1_ce,
  output logic                     cost_we,
  output logic [5:0]               cost_addr,
  output logic [255:0]             cost_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0]             cost0_rdata,
  input  logic [255:0]             cost1_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                     search_done,
  output logic                     result_bank,
  output logic [11:0]              result_code,
  output logic [47:0]              result_choices,
  output logic [17:0]              result_total,
  output logic                     result_truncated,
  output logic [15:0]              result_slice_number,
  output logic                     result_slice_first
);

  localparam int WIDTH = NUM_CAND * 42;
  localparam int PAIRS = NUM_CAND * (NUM_CAND - 1) / 2;

  logic                      start;
  logic                      busy;
  logic                      search_clk;
  logic [11:0]               payload_words;
  logic [17:0]               budget_capacity;
  logic [17:0]               capacity;

  logic                      reading;
  logic [3:0]                read_slot;
  logic [3:0]                read_group;
  logic                      read_ce;
  logic [2:0]                read_pair;
  logic                      read_last;

  logic                      fetch_valid;
  logic                      fetch_last;
  logic [WIDTH-1:0]          capture_even;
  logic [WIDTH-1:0]          capture_odd;
  logic                      capture_valid;
  logic                      capture_last;
  logic [1:0][NUM_CAND-1:0][15:0] entry_length;
  logic [1:0][NUM_CAND-1:0][25:0] entry_distortion;

  logic [11:0]               trial;
  logic [11:0]               trial_next;
  logic [11:0]               probe;
  logic [1:0][NUM_CAND-1:0][11:0] lambda;

  logic [1:0][NUM_CAND-1:0][49:0] product_rows;
  logic [1:0][NUM_CAND-1:0][39:0] partial_sum;
  logic [1:0][NUM_CAND-1:0][39:0] partial_carry;
  logic [1:0][NUM_CAND-1:0][25:0] partial_distortion;
  logic [1:0][NUM_CAND-1:0][15:0] partial_length;
  logic                      partial_valid;
  logic                      partial_last;

  logic [1:0][NUM_CAND-1:0][81:0] cost_rows;
  logic [1:0][NUM_CAND-1:0][21:0] low_total;
  logic [1:0][NUM_CAND-1:0][20:0] split_low;
  logic [1:0][NUM_CAND-1:0]       split_low_carry;
  logic [1:0][NUM_CAND-1:0][19:0] split_high_sum;
  logic [1:0][NUM_CAND-1:0][19:0] split_high_carry;
  logic [1:0][NUM_CAND-1:0][15:0] split_length;
  logic                      split_valid;
  logic                      split_last;

  logic [1:0][NUM_CAND-1:0][19:0] cost_high;
  logic [1:0][NUM_CAND-1:0][15:0] cost_length;
  logic [1:0][PAIRS-1:0]     lower_less;
  logic [1:0][PAIRS-1:0]     lower_equal;
  logic [1:0][PAIRS-1:0]     length_order;
  logic                      cost_stage_valid;
  logic                      cost_stage_last;

  logic [1:0][PAIRS-1:0]     ordered;
  logic [1:0][NUM_CAND-1:0]  wins;
  logic [1:0][NUM_CAND-1:0]  winner;
  logic [1:0][NUM_CAND-1:0][15:0] winner_length;
  logic                      winner_valid;
  logic                      winner_last;

  logic [1:0][2:0]           pick;
  logic [1:0][15:0]          pick_length;
  logic [1:0][2:0]           choice;
  logic [16:0]               pair_length;
  logic                      pair_valid;
  logic                      pair_last;

  logic signed [18:0]        remaining;
  logic signed [18:0]        remaining_next;
  logic [47:0]               step_choices;
  logic                      decide;
  logic                      fits;
  logic                      any_fit;
  logic                      keep;
  logic                      decided;
  logic                      kept;
  logic [11:0]               evaluated;
  logic signed [18:0]        kept_remaining;
  logic                      finishing;

  // Number the candidate pairs a < b
  function automatic int pair_index(input int a, input int b);
    return a * NUM_CAND - a * (a + 1) / 2 + b - a - 1;
  endfunction

  // Add three rows into a sum row and a carry row
  // The carry out of the top bit is dropped. It is always 0, because every row is positive and the rows add up to less than 2^41.
  function automatic logic [81:0] carry_save(input logic [40:0] first, input logic [40:0] second, input logic [40:0] third);
    logic [40:0] sum;
    logic [40:0] carry;
    sum = first ^ second ^ third;
    carry = {(first[39:0] & second[39:0]) | (first[39:0] & third[39:0]) | (second[39:0] & third[39:0]), 1'b0};
    return {carry, sum};
  endfunction

  // Reduce the nine rows of (256 + mantissa) * length to a sum row and a carry row
  // The product is below 2^25, so both rows fit in 25 bits.
  function automatic logic [49:0] product_carry_save(input logic [15:0] length, input logic [7:0] mantissa);
    logic [8:0][40:0] rows;
    logic [81:0] first;
    logic [81:0] second;
    logic [81:0] third;
    logic [81:0] fourth;
    logic [81:0] fifth;
    logic [81:0] sixth;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [81:0] seventh;
    /* verilator lint_on UNUSEDSIGNAL */
    for (int i = 0; i < 8; i++) begin
      rows[i] = mantissa[i] ? 41'(length) << i : 41'd0;
    end
    rows[8] = 41'(length) << 8;
    first = carry_save(rows[0], rows[1], rows[2]);
    second = carry_save(rows[3], rows[4], rows[5]);
    third = carry_save(rows[6], rows[7], rows[8]);
    fourth = carry_save(first[40:0], first[81:41], second[40:0]);
    fifth = carry_save(second[81:41], third[40:0], third[81:41]);
    sixth = carry_save(fourth[40:0], fourth[81:41], fifth[40:0]);
    seventh = carry_save(sixth[40:0], sixth[81:41], fifth[81:41]);
    return {seventh[65:41], seventh[24:0]};
  endfunction

  assign start = cost_valid && (cost_mb == 4'd15) && !busy;

  // Gate the search clock
  enc_clock_gate u_clock_gate (
    .clk(clk),
    .enable(busy || start || search_done || !rst_n),
    .test_enable(scan_en),
    .gated_clk(search_clk)
  );

  // Write cost words and issue search reads
  // The lanes hold their entries for the cost_valid cycle, so the write goes to the pins without a register.
  assign cost_we = cost_valid;
  assign cost0_ce = (cost_valid && !cost_mb[0]) || (!cost_valid && read_ce);
  assign cost1_ce = (cost_valid && cost_mb[0]) || (!cost_valid && read_ce);
  assign cost_addr = cost_valid ? {2'd0, cost_bank, cost_mb[3:1]} : {2'd0, result_bank, read_pair};
  assign cost_wdata = 256'(cost_entries);

  // Derive the capacity from the budget
  assign payload_words = pass2_budget - 12'd2;
  assign budget_capacity = {payload_words, 6'd0};

  // Latch the slice at the start
  always_ff @(posedge search_clk) begin
    if (start) begin
      result_bank <= cost_bank;
      result_slice_number <= slice_number;
      result_slice_first <= slice_first;
      capacity <= budget_capacity;
    end
  end

  always_ff @(posedge search_clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (finishing) begin
      busy <= 1'b0;
    end
  end

  // Schedule 8 reads of every step, 13 cycles a step
  // A step's first pair reaches the partial products in the cycle after the previous step's decision, so 13 is the shortest step.
  always_ff @(posedge search_clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_slot <= 4'd0;
      read_group <= 4'd0;
      read_ce <= 1'b0;
      read_pair <= 3'd0;
      read_last <= 1'b0;
    end else if (start) begin
      reading <= 1'b1;
      read_slot <= 4'd1;
      read_group <= 4'd0;
      read_ce <= 1'b1;
      read_pair <= 3'd0;
      read_last <= 1'b0;
    end else begin
      read_ce <= reading && (read_slot < 4'd8);
      read_pair <= read_slot[2:0];
      read_last <= read_slot == 4'd7;
      if (read_slot == 4'd12) begin
        read_slot <= 4'd0;
        read_group <= read_group + 4'd1;
      end else begin
        read_slot <= read_slot + 4'd1;
      end
      if ((read_group == 4'd11) && (read_slot == 4'd7)) begin
        reading <= 1'b0;
      end
    end
  end

  // Capture the two cost words of a pair of macroblocks
  always_ff @(posedge search_clk) begin
    capture_even <= cost0_rdata[WIDTH-1:0];
    capture_odd <= cost1_rdata[WIDTH-1:0];
  end

  always_comb begin
    for (int k = 0; k < NUM_CAND; k++) begin
      entry_length[0][k] = capture_even[42*k +: 16];
      entry_length[1][k] = capture_odd[42*k +: 16];
      entry_distortion[0][k] = capture_even[42*k+16 +: 26];
      entry_distortion[1][k] = capture_odd[42*k+16 +: 26];
    end
  end

  // Advance the stage flags
  always_ff @(posedge search_clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_last <= 1'b0;
      capture_valid <= 1'b0;
      capture_last <= 1'b0;
      partial_valid <= 1'b0;
      partial_last <= 1'b0;
      split_valid <= 1'b0;
      split_last <= 1'b0;
      cost_stage_valid <= 1'b0;
      cost_stage_last <= 1'b0;
      winner_valid <= 1'b0;
      winner_last <= 1'b0;
      pair_valid <= 1'b0;
      pair_last <= 1'b0;
    end else begin
      fetch_valid <= read_ce;
      fetch_last <= read_last;
      capture_valid <= fetch_valid;
      capture_last <= fetch_last;
      partial_valid <= capture_valid;
      partial_last <= capture_last;
      split_valid <= partial_valid;
      split_last <= partial_last;
      cost_stage_valid <= split_valid;
      cost_stage_last <= split_last;
      winner_valid <= cost_stage_valid;
      winner_last <= cost_stage_last;
      pair_valid <= winner_valid;
      pair_last <= winner_last;
    end
  end

  // Form the products in carry-save form and shift them by the exponent
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      for (int k = 0; k < NUM_CAND; k++) begin
        product_rows[m][k] = product_carry_save(entry_length[m][k], lambda[m][k][7:0]);
      end
    end
  end

  always_ff @(posedge search_clk) begin
    for (int m = 0; m < 2; m++) begin
      for (int k = 0; k < NUM_CAND; k++) begin
        partial_sum[m][k] <= 40'(product_rows[m][k][24:0]) << lambda[m][k][11:8];
        partial_carry[m][k] <= 40'(product_rows[m][k][49:25]) << lambda[m][k][11:8];
        partial_distortion[m][k] <= entry_distortion[m][k];
        partial_length[m][k] <= entry_length[m][k];
      end
    end
  end

  // Add the distortion and resolve the lower 21 bits of the cost
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      for (int k = 0; k < NUM_CAND; k++) begin
        cost_rows[m][k] = carry_save(41'(partial_sum[m][k]), 41'(partial_carry[m][k]), {7'd0, partial_distortion[m][k], 8'd0});
        low_total[m][k] = 22'(cost_rows[m][k][20:0]) + 22'(cost_rows[m][k][61:41]);
      end
    end
  end

  always_ff @(posedge search_clk) begin
    for (int m = 0; m < 2; m++) begin
      for (int k = 0; k < NUM_CAND; k++) begin
        split_low[m][k] <= low_total[m][k][20:0];
        split_low_carry[m][k] <= low_total[m][k][21];
        split_high_sum[m][k] <= cost_rows[m][k][40:21];
        split_high_carry[m][k] <= cost_rows[m][k][81:62];
        split_length[m][k] <= partial_length[m][k];
      end
    end
  end

  // Resolve the upper 20 bits and compare the lower bits and lengths
  always_ff @(posedge search_clk) begin
    for (int m = 0; m < 2; m++) begin
      for (int k = 0; k < NUM_CAND; k++) begin
        cost_high[m][k] <= split_high_sum[m][k] + split_high_carry[m][k] + 20'(split_low_carry[m][k]);
        cost_length[m][k] <= split_length[m][k];
      end
      for (int a = 0; a < NUM_CAND; a++) begin
        for (int b = a + 1; b < NUM_CAND; b++) begin
          lower_less[m][pair_index(a, b)] <= split_low[m][a] < split_low[m][b];
          lower_equal[m][pair_index(a, b)] <= split_low[m][a] == split_low[m][b];
          length_order[m][pair_index(a, b)] <= split_length[m][a] <= split_length[m][b];
        end
      end
    end
  end

  // Compare the upper bits and find the winner of every macroblock
  // Candidate a beats b on a lower cost, then a shorter or equal length, so the lower candidate wins a full tie.
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      for (int a = 0; a < NUM_CAND; a++) begin
        for (int b = a + 1; b < NUM_CAND; b++) begin
          ordered[m][pair_index(a, b)] = (cost_high[m][a] < cost_high[m][b])
                                      || ((cost_high[m][a] == cost_high[m][b])
                                          && (lower_less[m][pair_index(a, b)]
                                              || (lower_equal[m][pair_index(a, b)] && length_order[m][pair_index(a, b)])));
        end
      end
      for (int k = 0; k < NUM_CAND; k++) begin
        wins[m][k] = 1'b1;
        for (int j = 0; j < NUM_CAND; j++) begin
          if (j > k) begin
            wins[m][k] = wins[m][k] && ordered[m][pair_index(k, j)];
          end else if (j < k) begin
            wins[m][k] = wins[m][k] && !ordered[m][pair_index(j, k)];
          end
        end
      end
    end
  end

  always_ff @(posedge search_clk) begin
    winner <= wins;
    winner_length <= cost_length;
  end

  // Pick the winners' lengths and sum the pair
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      pick[m] = 3'd0;
      pick_length[m] = 16'd0;
      for (int k = 0; k < NUM_CAND; k++) begin
        if (winner[m][k]) begin
          pick[m] = pick[m] | 3'(k);
          pick_length[m] = pick_length[m] | winner_length[m][k];
        end
      end
    end
  end

  always_ff @(posedge search_clk) begin
    choice <= pick;
    pair_length <= 17'(pick_length[0]) + 17'(pick_length[1]);
  end

  // Count the remaining capacity of the step
  assign remaining_next = remaining - 19'(pair_length);

  always_ff @(posedge search_clk) begin
    if (pair_valid) begin
      remaining <= remaining_next;
    end else begin
      remaining <= 19'(capacity);
    end
  end

  always_ff @(posedge search_clk) begin
    if (pair_valid) begin
      step_choices <= {choice[1], choice[0], step_choices[47:6]};
    end
  end

  // Decide the step on its last pair
  assign decide = pair_valid && pair_last;
  assign fits = !remaining_next[18];
  assign keep = fits || (probe[0] && !any_fit);
  assign trial_next = (fits ? (trial & ~probe) : trial) | (probe >> 1);

  always_ff @(posedge search_clk) begin
    if (!rst_n) begin
      trial <= 12'h800;
      probe <= 12'h800;
      any_fit <= 1'b0;
      decided <= 1'b0;
      finishing <= 1'b0;
    end else if (start) begin
      trial <= 12'h800;
      probe <= 12'h800;
      any_fit <= 1'b0;
      decided <= 1'b0;
      finishing <= 1'b0;
    end else begin
      decided <= decide;
      finishing <= decided && (probe == 12'd0);
      if (decide) begin
        trial <= trial_next;
        probe <= probe >> 1;
        any_fit <= any_fit || fits;
      end
    end
  end

  // Load the next code into every multiplier's copy
  // The copies take the decision directly rather than a cycle after trial, which keeps one cycle out of every step.
  // They take the first code in every idle cycle instead of at the start, so the decision is their only late input.
  always_ff @(posedge search_clk) begin
    for (int m = 0; m < 2; m++) begin
      for (int k = 0; k < NUM_CAND; k++) begin
        if (decide) begin
          lambda[m][k] <= trial_next;
        end else if (!busy) begin
          lambda[m][k] <= 12'h800;
        end
      end
    end
  end

  // Keep the fitting evaluation a cycle after the decision
  // The results load from registers, so that the decision drives only the next code.
  always_ff @(posedge search_clk) begin
    if (decide) begin
      kept <= keep;
      evaluated <= trial;
    end
  end

  always_ff @(posedge search_clk) begin
    if (decided && kept) begin
      result_code <= evaluated;
      result_choices <= step_choices;
      kept_remaining <= remaining;
    end
  end

  // Report the kept evaluation
  always_ff @(posedge search_clk) begin
    if (finishing) begin
      result_total <= 18'(19'(capacity) - kept_remaining);
      result_truncated <= !any_fit;
    end
  end

  always_ff @(posedge search_clk) begin
    if (!rst_n) begin
      search_done <= 1'b0;
    end else begin
      search_done <= finishing;
    end
  end

endmodule
