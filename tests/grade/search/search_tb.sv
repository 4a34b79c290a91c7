// Lambda search against release 1.1

module search_tb;

  localparam int NUM_CAND = 3;
  localparam int WIDTH = NUM_CAND * 42;
  localparam int LENGTH_MAX = 15816;
  localparam int REPORT_LIMIT = 10;

  typedef struct packed {
    logic        bank;
    logic [11:0] code;
    logic [47:0] choices;
    logic [17:0] total;
    logic        truncated;
    logic [15:0] slice_number;
    logic        slice_first;
  } search_result_t;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             cost_valid = 1'b0;
  logic [3:0]       cost_mb = 4'd0;
  logic             cost_bank = 1'b0;
  logic [WIDTH-1:0] cost_entries = '0;
  logic [11:0]      pass2_budget = 12'd512;
  logic [15:0]      slice_number = 16'd0;
  logic             slice_first = 1'b0;

  // Unit 0 is release 1.1, unit 1 the search under test
  logic [1:0]        cost0_ce;
  logic [1:0]        cost1_ce;
  logic [1:0]        cost_we;
  logic [5:0]        cost_addr [2];
  logic [255:0]      cost_wdata [2];
  logic [255:0]      cost0_rdata [2];
  logic [255:0]      cost1_rdata [2];
  logic [1:0]        search_done;
  logic [1:0]        result_bank;
  logic [11:0]       result_code [2];
  logic [47:0]       result_choices [2];
  logic [17:0]       result_total [2];
  logic [1:0]        result_truncated;
  logic [15:0]       result_slice_number [2];
  logic [1:0]        result_slice_first;

  int               offset = 14;
  int               slices = 600;
  int               seed = 1;
  longint           cycle = 0;
  longint           delay;
  int               errors = 0;
  int               compared = 0;
  int               truncated = 0;
  int               resets = 0;
  int               ties = 0;
  int               done_count = 0;
  logic             holding = 1'b0;
  search_result_t   held;
  search_result_t   expected [$];
  longint           expected_cycle [$];

  always #0.5 clk = !clk;

  // Instantiate both searches, each with its own two memories
  enc_lambda_search_release #(.NUM_CAND(NUM_CAND)) u_release (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .cost_valid(cost_valid),
    .cost_mb(cost_mb),
    .cost_bank(cost_bank),
    .cost_entries(cost_entries),
    .pass2_budget(pass2_budget),
    .slice_number(slice_number),
    .slice_first(slice_first),
    .cost0_ce(cost0_ce[0]),
    .cost1_ce(cost1_ce[0]),
    .cost_we(cost_we[0]),
    .cost_addr(cost_addr[0]),
    .cost_wdata(cost_wdata[0]),
    .cost0_rdata(cost0_rdata[0]),
    .cost1_rdata(cost1_rdata[0]),
    .search_done(search_done[0]),
    .result_bank(result_bank[0]),
    .result_code(result_code[0]),
    .result_choices(result_choices[0]),
    .result_total(result_total[0]),
    .result_truncated(result_truncated[0]),
    .result_slice_number(result_slice_number[0]),
    .result_slice_first(result_slice_first[0])
  );

  enc_lambda_search #(.NUM_CAND(NUM_CAND)) u_grade (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .cost_valid(cost_valid),
    .cost_mb(cost_mb),
    .cost_bank(cost_bank),
    .cost_entries(cost_entries),
    .pass2_budget(pass2_budget),
    .slice_number(slice_number),
    .slice_first(slice_first),
    .cost0_ce(cost0_ce[1]),
    .cost1_ce(cost1_ce[1]),
    .cost_we(cost_we[1]),
    .cost_addr(cost_addr[1]),
    .cost_wdata(cost_wdata[1]),
    .cost0_rdata(cost0_rdata[1]),
    .cost1_rdata(cost1_rdata[1]),
    .search_done(search_done[1]),
    .result_bank(result_bank[1]),
    .result_code(result_code[1]),
    .result_choices(result_choices[1]),
    .result_total(result_total[1]),
    .result_truncated(result_truncated[1]),
    .result_slice_number(result_slice_number[1]),
    .result_slice_first(result_slice_first[1])
  );

  for (genvar unit = 0; unit < 2; unit++) begin : g_memory
    cost_memory u_even (
      .clk(clk),
      .ce(cost0_ce[unit]),
      .we(cost_we[unit]),
      .addr(cost_addr[unit]),
      .wdata(cost_wdata[unit]),
      .rdata(cost0_rdata[unit])
    );

    cost_memory u_odd (
      .clk(clk),
      .ce(cost1_ce[unit]),
      .we(cost_we[unit]),
      .addr(cost_addr[unit]),
      .wdata(cost_wdata[unit]),
      .rdata(cost1_rdata[unit])
    );
  end

  function automatic search_result_t result_of(input int unit);
    return '{result_bank[unit], result_code[unit], result_choices[unit], result_total[unit],
             result_truncated[unit], result_slice_number[unit], result_slice_first[unit]};
  endfunction

  function automatic void error(input string text);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("FAIL cycle %0d: %s", cycle, text);
    end
  endfunction

  function automatic string show(input search_result_t result);
    return $sformatf("bank %0d code %03h choices %012h total %0d truncated %0d slice %0d first %0d",
                     result.bank, result.code, result.choices, result.total, result.truncated,
                     result.slice_number, result.slice_first);
  endfunction

  // Compare the results of the search under test with release 1.1's, offset cycles later
  always @(posedge clk) begin
    if (!rst_n) begin
      expected.delete();
      expected_cycle.delete();
      holding = 1'b0;
    end else begin
      if (search_done[0]) begin
        expected.push_back(result_of(0));
        expected_cycle.push_back(cycle);
      end
      if (search_done[1]) begin
        done_count++;
        if (expected.size() == 0) begin
          error($sformatf("search done with no release 1.1 result: %s", show(result_of(1))));
        end else begin
          held = expected.pop_front();
          delay = cycle - expected_cycle.pop_front();
          if (delay != longint'(offset)) begin
            error($sformatf("search done %0d cycles after release 1.1's, expected %0d", delay, offset));
          end
          if (result_of(1) != held) begin
            error($sformatf("result %s, release 1.1 gave %s", show(result_of(1)), show(held)));
          end
          holding = result_of(1) == held;
          compared++;
          truncated += int'(held.truncated);
        end
      end else if (holding && result_of(1) != held) begin
        error($sformatf("result changed to %s before the next search", show(result_of(1))));
        holding = 1'b0;
      end
      if (cost_valid && cost_mb == 4'd15) begin
        holding = 1'b0;
      end
    end
    cycle++;
  end

  // Make the cost entries of one macroblock
  function automatic logic [WIDTH-1:0] make_entries(input int mode, input int macroblock);
    logic [WIDTH-1:0] entries = '0;
    int length [NUM_CAND];
    int distortion [NUM_CAND];
    int base = $urandom_range(0, LENGTH_MAX);
    int step = $urandom_range(0, 1 << 16);
    int tie_span = $urandom_range(1, 40);
    for (int k = 0; k < NUM_CAND; k++) begin
      case (mode)
        0: begin
          length[k] = base * (NUM_CAND - k) / NUM_CAND + $urandom_range(0, 200);
          distortion[k] = step * (k + 1) * (k + 1) + $urandom_range(0, 5000);
        end
        1: begin
          length[k] = $urandom_range(0, LENGTH_MAX);
          distortion[k] = $urandom_range(0, (1 << 26) - 1);
        end
        2: begin
          length[k] = base;
          distortion[k] = step;
        end
        3: begin
          // Tie at the first code, 0x800, where J = (D + 256 L) << 8
          length[k] = (base % 8000) + tie_span * k;
          distortion[k] = step + 256 * tie_span * (NUM_CAND - 1 - k);
        end
        4: begin
          length[k] = macroblock[0] ? 0 : base >> k;
          distortion[k] = macroblock[0] ? step * k : 0;
        end
        default: begin
          length[k] = LENGTH_MAX - $urandom_range(0, 64) * k;
          distortion[k] = (1 << 26) - 1 - $urandom_range(0, 3);
        end
      endcase
      if (length[k] > LENGTH_MAX) begin
        length[k] = LENGTH_MAX;
      end
      if (distortion[k] > (1 << 26) - 1) begin
        distortion[k] = (1 << 26) - 1;
      end
      entries[42*k +: 42] = {26'(distortion[k]), 16'(length[k])};
    end
    return entries;
  endfunction

  // Send one slice's cost words and wait for both searches
  task automatic send_slice(input int index);
    logic [WIDTH-1:0] words [16];
    int mode = $urandom_range(0, 5);
    int middle = 0;
    int budget;
    int waited = 0;
    int done_before = done_count;
    for (int m = 0; m < 16; m++) begin
      words[m] = make_entries(mode, m);
      middle += int'(words[m][42 +: 16]);
    end
    ties += int'(mode == 2 || mode == 3);

    // Set a budget near the middle candidate's total, or at a limit
    case ($urandom_range(0, 9))
      0: budget = 8;
      1: budget = 2048;
      default: budget = middle / 64 + 2 + $urandom_range(0, 50) - 10;
    endcase
    if (budget < 8) begin
      budget = 8;
    end
    if (budget > 2048) begin
      budget = 2048;
    end

    @(negedge clk);
    pass2_budget = 12'(budget);
    slice_number = 16'(index);
    slice_first = 1'($urandom_range(0, 1));
    cost_bank = 1'($urandom_range(0, 1));
    for (int m = 0; m < 16; m++) begin
      repeat ($urandom_range(0, 2)) begin
        cost_valid = 1'b0;
        @(negedge clk);
      end
      cost_valid = 1'b1;
      cost_mb = 4'(m);
      cost_entries = words[m];
      @(negedge clk);
    end
    cost_valid = 1'b0;
    cost_entries = 'x;

    // Reset some searches in flight, before release 1.1 can finish
    if ($urandom_range(0, 11) == 0) begin
      repeat ($urandom_range(0, 138)) @(negedge clk);
      rst_n = 1'b0;
      repeat ($urandom_range(1, 4)) @(negedge clk);
      rst_n = 1'b1;
      resets++;
      repeat (300) @(negedge clk);
      if (done_count != done_before || expected.size() != 0) begin
        error("a search reset in flight still finished");
      end
    end else begin
      while (done_count == done_before && waited < 400) begin
        @(negedge clk);
        waited++;
      end
      if (done_count == done_before) begin
        error($sformatf("slice %0d: no search done within 400 cycles", index));
      end
      repeat ($urandom_range(0, 20)) @(negedge clk);
    end
  endtask

  initial begin
    void'($value$plusargs("offset=%d", offset));
    void'($value$plusargs("slices=%d", slices));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("comparing %0d slices with an offset of %0d cycles, seed %0d", slices, offset, seed);

    // Leave reset
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int index = 0; index < slices; index++) begin
      send_slice(index);
      if ((index + 1) % 100 == 0) begin
        $display("slice %0d of %0d sent, %0d compared, %0d errors", index + 1, slices, compared, errors);
      end
    end

    if (expected.size() != 0) begin
      error($sformatf("%0d release 1.1 results never matched", expected.size()));
    end
    if (compared + resets != slices) begin
      error($sformatf("%0d slices compared and %0d reset, of %0d", compared, resets, slices));
    end
    $display("compared %0d slices, %0d truncated, %0d with ties, %0d reset in flight",
             compared, truncated, ties, resets);
    if (errors == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL %0d errors", errors);
      $fatal(1, "search test failed");
    end
  end

endmodule
