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

  logic [11:0]               trial;
  logic [11:0]               probe;
  logic [1:0][NUM_CAND-1:0][11:0] lambda;

  logic [1:0][NUM_CAND-1:0][24:0] product;
  logic [1:0][NUM_CAND-1:0][25:0] product_distortion;
  logic [1:0][NUM_CAND-1:0][15:0] product_length;
  logic                      product_valid;
  logic                      product_last;

  logic [1:0][NUM_CAND-1:0][40:0] cost;
  logic [1:0][NUM_CAND-1:0][15:0] cost_length;
  logic                      cost_stage_valid;
  logic                      cost_stage_last;

  logic [1:0][NUM_CAND-1:0][NUM_CAND-1:0] beats;
  logic [1:0][2:0]           pick;
  logic [1:0][15:0]          pick_length;
  logic [1:0][2:0]           choice;
  logic [1:0][15:0]          choice_length;
  logic                      choice_valid;
  logic                      choice_last;

  logic signed [18:0]        remaining;
  logic signed [18:0]        remaining_next;
  logic [41:0]               step_choices;
  logic [47:0]               step_choices_next;
  logic                      fits;
  logic                      any_fit;
  logic                      keep;
  logic signed [18:0]        kept_remaining;
  logic                      finishing;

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

  // Schedule 8 reads of every step, 12 cycles a step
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
      if (read_slot == 4'd11) begin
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
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_last <= 1'b0;
      capture_valid <= 1'b0;
      capture_last <= 1'b0;
    end else begin
      fetch_valid <= read_ce;
      fetch_last <= read_last;
      capture_valid <= fetch_valid;
      capture_last <= fetch_last;
    end
  end

  always_ff @(posedge search_clk) begin
    capture_even <= cost0_rdata[WIDTH-1:0];
    capture_odd <= cost1_rdata[WIDTH-1:0];
  end

  // Copy the trial code to every multiplier
  // One copy per multiplier keeps the trial's fanout out of the multiply and shift stages. The copy costs the step one cycle.
  always_ff @(posedge search_clk) begin
    for (int m = 0; m < 2; m++) begin
      for (int k = 0; k < NUM_CAND; k++) begin
        lambda[m][k] <= trial;
      end
    end
  end

  // Multiply lengths by the mantissa
  always_ff @(posedge search_clk) begin
    for (int k = 0; k < NUM_CAND; k++) begin
      product[0][k] <= {1'b1, lambda[0][k][7:0]} * capture_even[42*k +: 16];
      product[1][k] <= {1'b1, lambda[1][k][7:0]} * capture_odd[42*k +: 16];
      product_distortion[0][k] <= capture_even[42*k+16 +: 26];
      product_distortion[1][k] <= capture_odd[42*k+16 +: 26];
      product_length[0][k] <= capture_even[42*k +: 16];
      product_length[1][k] <= capture_odd[42*k +: 16];
    end
  end

  // Shift by the exponent and add the distortion
  always_ff @(posedge search_clk) begin
    for (int m = 0; m < 2; m++) begin
      for (int k = 0; k < NUM_CAND; k++) begin
        cost[m][k] <= {7'd0, product_distortion[m][k], 8'd0} + (41'(product[m][k]) << lambda[m][k][11:8]);
        cost_length[m][k] <= product_length[m][k];
      end
    end
  end

  always_ff @(posedge search_clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_last <= 1'b0;
      cost_stage_valid <= 1'b0;
      cost_stage_last <= 1'b0;
      choice_valid <= 1'b0;
      choice_last <= 1'b0;
    end else begin
      product_valid <= capture_valid;
      product_last <= capture_last;
      cost_stage_valid <= product_valid;
      cost_stage_last <= product_last;
      choice_valid <= cost_stage_valid;
      choice_last <= cost_stage_last;
    end
  end

  // Pick the least cost, then the shorter length, then the lower candidate
  // Every pair of candidates is compared at once, so the pick takes one cycle at any NUM_CAND.
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      for (int a = 0; a < NUM_CAND; a++) begin
        beats[m][a][a] = 1'b1;
        for (int b = a + 1; b < NUM_CAND; b++) begin
          beats[m][a][b] = {cost[m][a], cost_length[m][a]} <= {cost[m][b], cost_length[m][b]};
          beats[m][b][a] = !beats[m][a][b];
        end
      end
      pick[m] = 3'd0;
      pick_length[m] = 16'd0;
      for (int k = 0; k < NUM_CAND; k++) begin
        if (&beats[m][k]) begin
          pick[m] = pick[m] | 3'(k);
          pick_length[m] = pick_length[m] | cost_length[m][k];
        end
      end
    end
  end

  always_ff @(posedge search_clk) begin
    choice <= pick;
    choice_length <= pick_length;
  end

  // Sum the lengths against the capacity
  assign remaining_next = remaining - 19'(choice_length[0]) - 19'(choice_length[1]);
  assign step_choices_next = {choice[1], choice[0], step_choices};
  assign fits = !remaining_next[18];
  assign keep = fits || (probe[0] && !any_fit);

  always_ff @(posedge search_clk) begin
    if (choice_valid) begin
      step_choices <= step_choices_next[47:6];
    end
  end

  // Decide the step and set the next trial
  always_ff @(posedge search_clk) begin
    if (!rst_n) begin
      trial <= 12'h800;
      probe <= 12'h800;
      any_fit <= 1'b0;
      finishing <= 1'b0;
    end else if (start) begin
      trial <= 12'h800;
      probe <= 12'h800;
      any_fit <= 1'b0;
      finishing <= 1'b0;
    end else begin
      finishing <= 1'b0;
      if (choice_valid && choice_last) begin
        trial <= (fits ? (trial & ~probe) : trial) | (probe >> 1);
        probe <= probe >> 1;
        any_fit <= any_fit || fits;
        finishing <= probe[0];
      end
    end
  end

  always_ff @(posedge search_clk) begin
    if (start) begin
      remaining <= 19'(budget_capacity);
    end else if (choice_valid) begin
      remaining <= choice_last ? 19'(capacity) : remaining_next;
    end
  end

  always_ff @(posedge search_clk) begin
    if (choice_valid && choice_last && keep) begin
      result_code <= trial;
      result_choices <= step_choices_next;
      kept_remaining <= remaining_next;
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
