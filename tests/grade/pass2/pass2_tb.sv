// Pass 2, packer and banks against release 1.1

`timescale 1ns/1ps

module pass2_tb;

  localparam int NUM_CAND = 3;
  localparam int SLICES = 8;
  localparam int PAIRS = 4096;
  localparam int HISTORY = 16;
  localparam int REPORT_LIMIT = 8;

  // Cut the fourth slice with a core reset
  localparam int RESET_SLICE = 3;
  localparam int RESET_PAIR = 1500;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int pass2_offset = 2;
  int packer_offset = 0;
  int seed = 1;

  always #0.5 clk = !clk;

  // Pass-2 inputs
  logic         start = 1'b0;
  logic         bank = 1'b0;
  logic [47:0]  choices = '0;
  logic [511:0] luma_w = '0;
  logic [511:0] chroma_w = '0;
  logic [47:0]  scale = '0;
  logic         pair_valid_a = 1'b0;
  logic [27:0]  pair_a = '0;
  logic         pair_valid_b = 1'b0;
  logic [27:0]  pair_b = '0;

  // Packer inputs
  logic [11:0]  result_code = '0;
  logic [17:0]  result_total = '0;
  logic         result_truncated = 1'b0;
  logic [15:0]  result_slice_number = '0;
  logic         result_slice_first = 1'b0;
  logic [11:0]  budget = 12'd8;

  // Bank inputs
  logic               zz_valid = 1'b0;
  logic signed [13:0] zz_coef = '0;
  logic        [5:0]  zz_pos = '0;
  logic        [6:0]  zz_block = '0;
  logic               zz_bank = 1'b0;
  logic               bank_read_start = 1'b0;
  logic      [255:0]  mem0_rdata = '0;
  logic      [255:0]  mem1_rdata = '0;

  // Outputs of both versions
  logic        new_read_start_a;
  logic        new_read_start_b;
  logic        new_frag_valid;
  logic [71:0] new_frag_data;
  logic [6:0]  new_frag_length;
  logic        new_frag_last;
  logic        old_read_start_a;
  logic        old_read_start_b;
  logic        old_frag_valid;
  logic [71:0] old_frag_data;
  logic [6:0]  old_frag_length;
  logic        old_frag_last;

  logic        new_bs_valid;
  logic        new_bs_first;
  logic        new_bs_last;
  logic [63:0] new_bs_data;
  logic        new_truncated;
  logic        old_bs_valid;
  logic        old_bs_first;
  logic        old_bs_last;
  logic [63:0] old_bs_data;
  logic        old_truncated;

  logic         new_pair_valid;
  logic [27:0]  new_pair_data;
  logic         new_mem0_ce;
  logic         new_mem1_ce;
  logic         new_mem_we;
  logic [7:0]   new_mem_addr;
  logic [255:0] new_mem_wdata;
  logic         old_pair_valid;
  logic [27:0]  old_pair_data;
  logic         old_mem0_ce;
  logic         old_mem1_ce;
  logic         old_mem_we;
  logic [7:0]   old_mem_addr;
  logic [255:0] old_mem_wdata;

  enc_pass2 #(.NUM_CAND(NUM_CAND)) new_pass2 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .start(start),
    .bank(bank),
    .choices(choices),
    .pass2_luma_w(luma_w),
    .pass2_chroma_w(chroma_w),
    .pass2_scale(scale),
    .read_start_a(new_read_start_a),
    .read_start_b(new_read_start_b),
    .pair_valid_a(pair_valid_a),
    .pair_a(pair_a),
    .pair_valid_b(pair_valid_b),
    .pair_b(pair_b),
    .frag_valid(new_frag_valid),
    .frag_data(new_frag_data),
    .frag_length(new_frag_length),
    .frag_last(new_frag_last)
  );

  enc_pass2_release #(.NUM_CAND(NUM_CAND)) old_pass2 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .start(start),
    .bank(bank),
    .choices(choices),
    .pass2_luma_w(luma_w),
    .pass2_chroma_w(chroma_w),
    .pass2_scale(scale),
    .read_start_a(old_read_start_a),
    .read_start_b(old_read_start_b),
    .pair_valid_a(pair_valid_a),
    .pair_a(pair_a),
    .pair_valid_b(pair_valid_b),
    .pair_b(pair_b),
    .frag_valid(old_frag_valid),
    .frag_data(old_frag_data),
    .frag_length(old_frag_length),
    .frag_last(old_frag_last)
  );

  // Feed both packers from the new pass 2
  enc_packer new_packer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .start(start),
    .result_code(result_code),
    .result_choices(choices),
    .result_total(result_total),
    .result_truncated(result_truncated),
    .result_slice_number(result_slice_number),
    .result_slice_first(result_slice_first),
    .pass2_budget(budget),
    .frag_valid(new_frag_valid),
    .frag_data(new_frag_data),
    .frag_length(new_frag_length),
    .frag_last(new_frag_last),
    .bs_valid(new_bs_valid),
    .bs_first(new_bs_first),
    .bs_last(new_bs_last),
    .bs_data(new_bs_data),
    .slice_truncated(new_truncated)
  );

  enc_packer_release old_packer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .start(start),
    .result_code(result_code),
    .result_choices(choices),
    .result_total(result_total),
    .result_truncated(result_truncated),
    .result_slice_number(result_slice_number),
    .result_slice_first(result_slice_first),
    .pass2_budget(budget),
    .frag_valid(new_frag_valid),
    .frag_data(new_frag_data),
    .frag_length(new_frag_length),
    .frag_last(new_frag_last),
    .bs_valid(old_bs_valid),
    .bs_first(old_bs_first),
    .bs_last(old_bs_last),
    .bs_data(old_bs_data),
    .slice_truncated(old_truncated)
  );

  enc_coef_bank #(.BANK(1'b1)) new_bank (
    .clk(clk),
    .rst_n(rst_n),
    .zz_valid(zz_valid),
    .zz_coef(zz_coef),
    .zz_pos(zz_pos),
    .zz_block(zz_block),
    .zz_bank(zz_bank),
    .read_start(bank_read_start),
    .pair_valid(new_pair_valid),
    .pair_data(new_pair_data),
    .mem0_ce(new_mem0_ce),
    .mem1_ce(new_mem1_ce),
    .mem_we(new_mem_we),
    .mem_addr(new_mem_addr),
    .mem_wdata(new_mem_wdata),
    .mem0_rdata(mem0_rdata),
    .mem1_rdata(mem1_rdata)
  );

  enc_coef_bank_release #(.BANK(1'b1)) old_bank (
    .clk(clk),
    .rst_n(rst_n),
    .zz_valid(zz_valid),
    .zz_coef(zz_coef),
    .zz_pos(zz_pos),
    .zz_block(zz_block),
    .zz_bank(zz_bank),
    .read_start(bank_read_start),
    .pair_valid(old_pair_valid),
    .pair_data(old_pair_data),
    .mem0_ce(old_mem0_ce),
    .mem1_ce(old_mem1_ce),
    .mem_we(old_mem_we),
    .mem_addr(old_mem_addr),
    .mem_wdata(old_mem_wdata),
    .mem0_rdata(mem0_rdata),
    .mem1_rdata(mem1_rdata)
  );

  // Draw a coefficient with many zeros and some extremes
  function automatic logic [13:0] random_coef();
    int kind;
    kind = $urandom_range(0, 99);
    if (kind < 45) begin
      return 14'd0;
    end else if (kind < 80) begin
      return 14'($signed($urandom_range(0, 40)) - 20);
    end else if (kind < 95) begin
      return 14'($signed($urandom_range(0, 8192)) - 4096);
    end
    return kind[0] ? 14'sd4096 : -14'sd4096;
  endfunction

  function automatic logic [7:0] random_factor();
    int kind;
    kind = $urandom_range(0, 9);
    if (kind == 0) begin
      return 8'd0;
    end else if (kind == 1) begin
      return 8'd1;
    end else if (kind < 5) begin
      return 8'($urandom_range(2, 40));
    end
    return 8'($urandom_range(0, 255));
  endfunction

  // Keep a short history of the release outputs
  int cycle = 0;
  int since_reset = 0;
  int failures = 0;
  int frags_compared = 0;
  int words_compared = 0;
  int bank_compared = 0;
  int frag_ends = 0;
  int word_ends = 0;
  logic [80:0] old_frag_history [HISTORY];
  logic [67:0] old_word_history [HISTORY];

  function automatic void report(string what);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endfunction

  // Compare at the falling edge, when every registered output is settled
  always @(negedge clk) begin
    logic [80:0] old_frag;
    logic [67:0] old_word;

    frag_ends += int'(new_frag_valid && new_frag_last);
    word_ends += int'(new_bs_valid && new_bs_last);
    old_frag_history[cycle % HISTORY] = {old_frag_valid, old_frag_last, old_frag_length, old_frag_data};
    old_word_history[cycle % HISTORY] = {old_bs_valid, old_bs_first, old_bs_last, old_truncated, old_bs_data};

    // Check the read starts, which keep their timing
    if ({new_read_start_a, new_read_start_b} !== {old_read_start_a, old_read_start_b}) begin
      report($sformatf("read start %b%b, release %b%b", new_read_start_a, new_read_start_b, old_read_start_a, old_read_start_b));
    end

    // Check the fragments a fixed number of cycles later
    if (cycle >= pass2_offset && since_reset >= pass2_offset) begin
      old_frag = old_frag_history[(cycle - pass2_offset) % HISTORY];
      if (new_frag_valid !== old_frag[80]) begin
        report($sformatf("frag_valid %b, release %b", new_frag_valid, old_frag[80]));
      end else if (new_frag_valid) begin
        frags_compared++;
        if ({new_frag_last, new_frag_length, new_frag_data} !== old_frag[79:0]) begin
          report($sformatf("fragment %h/%0d/%b, release %h/%0d/%b", new_frag_data, new_frag_length, new_frag_last,
                           old_frag[71:0], old_frag[78:72], old_frag[79]));
        end
      end
    end

    // Check the words
    if (cycle >= packer_offset && since_reset >= packer_offset) begin
      old_word = old_word_history[(cycle - packer_offset) % HISTORY];
      if ({new_bs_valid, new_truncated} !== {old_word[67], old_word[64]}) begin
        report($sformatf("bs_valid %b truncated %b, release %b %b", new_bs_valid, new_truncated, old_word[67], old_word[64]));
      end else if (new_bs_valid) begin
        words_compared++;
        if ({new_bs_first, new_bs_last, new_bs_data} !== {old_word[66:65], old_word[63:0]}) begin
          report($sformatf("word %h first %b last %b, release %h %b %b", new_bs_data, new_bs_first, new_bs_last,
                           old_word[63:0], old_word[66], old_word[65]));
        end
      end
    end

    // Check the bank pins and pairs
    if ({new_mem0_ce, new_mem1_ce, new_mem_we, new_pair_valid} !== {old_mem0_ce, old_mem1_ce, old_mem_we, old_pair_valid}) begin
      report("bank strobes differ");
    end else begin
      if ((new_mem0_ce || new_mem1_ce) && (new_mem_addr !== old_mem_addr)) begin
        report($sformatf("bank address %h, release %h", new_mem_addr, old_mem_addr));
      end
      if (new_mem_we && (new_mem_wdata !== old_mem_wdata)) begin
        report("bank write data differs");
      end
      if (new_pair_valid) begin
        bank_compared++;
        if (new_pair_data !== old_pair_data) begin
          report($sformatf("bank pair %h, release %h", new_pair_data, old_pair_data));
        end
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    since_reset <= rst_n ? since_reset + 1 : 0;
  end

  // Drive the bank with random coefficients, reads and read data
  // Positions advance with each coefficient and the bank changes only between blocks, as the transform sends them.
  always @(negedge clk) begin
    if (rst_n) begin
      zz_valid <= $urandom_range(0, 3) != 0;
      zz_coef <= random_coef();
      if (zz_valid) begin
        zz_pos <= zz_pos + 6'd1;
        if (zz_pos == 6'd63) begin
          zz_block <= zz_block + 7'd1;
          zz_bank <= $urandom_range(0, 4) != 0;
        end
      end
      bank_read_start <= $urandom_range(0, 2999) == 0;
      mem0_rdata <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      mem1_rdata <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end
  end

  // Send one slice of pairs after a read start, with gaps
  task automatic send_slice(input int slice, output bit was_reset);
    logic from_b;
    int sent;
    was_reset = 1'b0;
    while (!(new_read_start_a || new_read_start_b)) begin
      @(negedge clk);
    end
    from_b = new_read_start_b;
    repeat (3) @(negedge clk);
    sent = 0;
    while (sent < PAIRS) begin
      logic valid;
      logic [27:0] pair;
      valid = $urandom_range(0, 9) != 0;
      pair = {random_coef(), random_coef()};
      if (from_b) begin
        pair_valid_b = valid;
        pair_b = pair;
        pair_valid_a = $urandom_range(0, 1);
        pair_a = 28'($urandom);
      end else begin
        pair_valid_a = valid;
        pair_a = pair;
        pair_valid_b = $urandom_range(0, 1);
        pair_b = 28'($urandom);
      end
      if (valid) begin
        sent++;
      end
      if (slice == RESET_SLICE && sent == RESET_PAIR) begin
        $display("slice %0d: core reset after %0d pairs", slice, sent);
        rst_n = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        was_reset = 1'b1;
        break;
      end
      @(negedge clk);
    end
    pair_valid_a = 1'b0;
    pair_valid_b = 1'b0;
  endtask

  initial begin
    void'($value$plusargs("pass2_offset=%d", pass2_offset));
    void'($value$plusargs("packer_offset=%d", packer_offset));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("comparing fragments %0d cycles and words %0d cycles after release 1.1, seed %0d", pass2_offset, packer_offset, seed);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    for (int slice = 0; slice < SLICES; slice++) begin
      int budget_words;
      bit was_reset;
      int waited;
      int frag_ends_before;
      int word_ends_before;

      // Draw the settings of the slice
      case (slice % 4)
        0: budget_words = 8;
        1: budget_words = 2048;
        default: budget_words = $urandom_range(8, 2048);
      endcase
      budget = 12'(budget_words);
      for (int m = 0; m < 16; m++) begin
        choices[3*m +: 3] = 3'($urandom_range(0, NUM_CAND - 1));
      end
      for (int i = 0; i < 64; i++) begin
        luma_w[8*i +: 8] = random_factor();
        chroma_w[8*i +: 8] = random_factor();
      end
      for (int k = 0; k < 6; k++) begin
        scale[8*k +: 8] = random_factor();
      end
      result_code = 12'($urandom);
      result_total = 18'($urandom_range(0, 140000));
      result_truncated = 32'(result_total) > 64 * (budget_words - 2);
      result_slice_number = 16'(slice);
      result_slice_first = slice == 0;
      bank = $urandom_range(0, 1);
      repeat ($urandom_range(2, 20)) @(negedge clk);

      // Start the slice and send its pairs
      frag_ends_before = frag_ends;
      word_ends_before = word_ends;
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      send_slice(slice, was_reset);

      // Wait for the last word and the last fragment
      waited = 0;
      if (!was_reset) begin
        while ((frag_ends == frag_ends_before || word_ends == word_ends_before) && waited < 20000) begin
          waited++;
          @(negedge clk);
        end
        if (waited >= 20000) begin
          report("slice did not end");
        end
      end
      repeat (30) @(negedge clk);
      $display("slice %0d: budget %0d words, %0d fragments and %0d words compared so far, %0d failures",
               slice, budget_words, frags_compared, words_compared, failures);
    end

    // Give the verdict
    if (frags_compared == 0 || words_compared == 0 || bank_compared == 0) begin
      report("nothing was compared");
    end
    $display("%0d fragments, %0d words and %0d bank pairs compared", frags_compared, words_compared, bank_compared);
    if (failures == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL: %0d differences", failures);
      $fatal(1, "outputs differ from release 1.1");
    end
  end

endmodule
