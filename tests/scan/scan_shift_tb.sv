// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"
  `include "scan_flops.svh"

  // Stimulus layout in shift cycles
  localparam int FILL = 64;
  localparam int WALK_SPAN = 8;
  localparam int WALK = 2 * (WALK_SPAN * (WALK_SPAN + 3) / 2);
  localparam int TOTAL = FILL + WALK + MAX_LENGTH + 16;
  localparam int CODE_BITS = $clog2(MAX_FLOPS);
  localparam int LOADS = 2 * CODE_BITS + 1;
  localparam int MISMATCHES_SHOWN = 4;
  localparam real PERIOD_NS = 10.0;
  localparam real FABRIC_OFFSET_NS = 3.0;

  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAIN_COUNT-1:0] scan_in = '0;
  wire  [CHAIN_COUNT-1:0] scan_out;

  wire bs_valid;
  wire bs_first;
  wire bs_last;
  wire [63:0] bs_data;
  wire frame_sync;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;

  mezz_enc dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .pix_valid  (1'b0),
    .pix_sof    (1'b0),
    .pix_data   (10'd0),
    .bs_valid   (bs_valid),
    .bs_first   (bs_first),
    .bs_last    (bs_last),
    .bs_data    (bs_data),
    .frame_sync (frame_sync),
    .hsel       (1'b0),
    .haddr      (12'd0),
    .htrans     (2'd0),
    .hwrite     (1'b0),
    .hsize      (3'd2),
    .hwdata     (32'd0),
    .hready     (1'b1),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Clocks
  always #(PERIOD_NS / 2) core_clk = ~core_clk;
  initial begin
    #(FABRIC_OFFSET_NS);
    forever #(PERIOD_NS / 2) hclk = ~hclk;
  end

  // Stimulus: 0011 repeated, a walking one, a walking zero, then 0011 again
  bit stimulus [TOTAL];

  function automatic void fill_stimulus();
    int position = FILL;
    for (int cycle = 0; cycle < TOTAL; cycle++) stimulus[cycle] = (cycle % 4) >= 2;
    for (int polarity = 1; polarity >= 0; polarity--) begin
      for (int span = 1; span <= WALK_SPAN; span++) begin
        stimulus[position++] = polarity;
        for (int gap = 0; gap < span; gap++) stimulus[position++] = !polarity;
      end
    end
  endfunction

  // Captured scan outputs, one entry a cycle after each rising edge
  logic captured [CHAIN_COUNT][TOTAL + 1];

  task automatic shift_domain(input bit fabric);
    for (int chain = 0; chain < CHAIN_COUNT; chain++)
      if (CHAIN_FABRIC[chain] == fabric) scan_in[chain] = stimulus[0];
    for (int cycle = 1; cycle <= TOTAL; cycle++) begin
      if (fabric) @(negedge hclk);
      else @(negedge core_clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (CHAIN_FABRIC[chain] != fabric) continue;
        captured[chain][cycle] = scan_out[chain];
        if (cycle < TOTAL) scan_in[chain] = stimulus[cycle];
      end
      if (cycle % 250 == 0) $display("shifted %0d of %0d cycles on %s", cycle, TOTAL, fabric ? "hclk" : "core_clk");
    end
  endtask

  // Position code: bit k of the position in load k, its complement in load CODE_BITS + k, and 0 in the last load
  // The last load sets an inverted flop apart, which would otherwise read as the code of another position.
  function automatic logic code_bit(int load, int position);
    if (load < CODE_BITS) return position[load];
    if (load < 2 * CODE_BITS) return !position[load - CODE_BITS];
    return 1'b0;
  endfunction

  function automatic logic [LOADS-1:0] position_code(int position);
    logic [LOADS-1:0] code;
    for (int load = 0; load < LOADS; load++) code[load] = code_bit(load, position);
    return code;
  endfunction

  // Stored flop states, one bit a load
  logic [LOADS-1:0] seen [CHAIN_COUNT][MAX_FLOPS];

  // Load the position code into every chain of a domain and read back each flop
  // Every scan flop stores the inverse of SI, so a bit that comes to rest at an
  // even position is shifted in inverted.
  task automatic load_domain(input bit fabric);
    int shift = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++)
      if (CHAIN_FABRIC[chain] == fabric && FLOP_COUNT[chain] > shift) shift = FLOP_COUNT[chain];
    for (int load = 0; load < LOADS; load++) begin
      for (int cycle = 1; cycle <= shift; cycle++) begin
        int position = shift - cycle;
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
          if (CHAIN_FABRIC[chain] != fabric) continue;
          scan_in[chain] = (position < FLOP_COUNT[chain]) ? code_bit(load, position) ^ (position % 2 == 0) : 1'b0;
        end
        if (fabric) @(negedge hclk);
        else @(negedge core_clk);
      end
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (CHAIN_FABRIC[chain] != fabric) continue;
        for (int position = 0; position < FLOP_COUNT[chain]; position++)
          seen[chain][position][load] = flop_state[chain][position];
      end
      if ((load + 1) % 5 == 0 || load == LOADS - 1)
        $display("loaded and read %0d of %0d position codes on %s", load + 1, LOADS, fabric ? "hclk" : "core_clk");
    end
  endtask

  // Shift both clock domains side by side
  initial begin
    fill_stimulus();
    $display("shifting %0d cycles into %0d chains, longest listed %0d", TOTAL, CHAIN_COUNT, MAX_LENGTH);
    fork
      begin
        shift_domain(1'b0);
        load_domain(1'b0);
      end
      begin
        shift_domain(1'b1);
        load_domain(1'b1);
      end
    join
    judge();
    $finish;
  end

  // Watchdog
  initial begin
    #((TOTAL + LOADS * MAX_FLOPS + 100) * PERIOD_NS);
    $error("watchdog: shift did not finish");
    $finish;
  end

  // Find the delay and polarity at which the output follows the input
  function automatic int found_length(int chain, output bit inverted);
    for (int delay = 1; delay <= TOTAL - FILL - WALK; delay++) begin
      for (int flip = 0; flip < 2; flip++) begin
        bit match = 1;
        for (int cycle = delay; cycle <= TOTAL && match; cycle++)
          if (captured[chain][cycle] !== (stimulus[cycle - delay] ^ flip[0])) match = 0;
        if (match) begin
          inverted = flip[0];
          return delay;
        end
      end
    end
    inverted = 0;
    return -1;
  endfunction

  // Describe what a flop held over the loads
  function automatic string decode(logic [LOADS-1:0] value);
    int unknown = 0;
    logic [CODE_BITS-1:0] low = value[CODE_BITS-1:0];
    logic [CODE_BITS-1:0] high = value[2*CODE_BITS-1:CODE_BITS];
    for (int load = 0; load < LOADS; load++) if ($isunknown(value[load])) unknown++;
    if (unknown > 0) return $sformatf("is unknown in %0d of %0d loads", unknown, LOADS);
    if (high != ~low) return $sformatf("holds %b, which is no position code", value);
    if (value[LOADS-1]) return $sformatf("holds the inverted code of position %0d", ~low);
    return $sformatf("holds the code of position %0d", low);
  endfunction

  // Compare every flop with the code of its listed position
  function automatic int judge_order();
    int failed = 0;
    int total_checked = 0;
    int total_mismatched = 0;
    string shown [$];
    $display("flop states after %0d loads of the position code", LOADS);
    $display("chain     clock  flops  checked  unknown  mismatched  result");
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      int checked = 0;
      int unknown = 0;
      int mismatched = 0;
      string clock = CHAIN_FABRIC[chain] ? "hclk" : "core_clk";
      string result;
      for (int position = 0; position < FLOP_COUNT[chain]; position++) begin
        logic [LOADS-1:0] value = seen[chain][position];
        checked++;
        if (value === position_code(position)) continue;
        mismatched++;
        if ($isunknown(value)) unknown++;
        if (mismatched <= MISMATCHES_SHOWN)
          shown.push_back($sformatf("  chain %0d position %0d %s %s", chain, position, flop_name(chain, position),
                                    decode(value)));
      end
      if (mismatched == 0 && checked == CHAIN_LENGTH[chain]) begin
        result = "pass";
      end
      else begin
        result = (mismatched > 0) ? "FAIL" : $sformatf("FAIL, length listed as %0d", CHAIN_LENGTH[chain]);
        failed++;
      end
      $display("%5d  %8s  %5d  %7d  %7d  %10d  %s", chain, clock, FLOP_COUNT[chain], checked, unknown, mismatched,
               result);
      total_checked += checked;
      total_mismatched += mismatched;
    end
    $display("%0d flops checked in %0d chains, %0d mismatched", total_checked, CHAIN_COUNT, total_mismatched);
    if (shown.size() > 0) begin
      $display("first mismatches (at most %0d a chain):", MISMATCHES_SHOWN);
      foreach (shown[line]) $display("%s", shown[line]);
    end
    return failed;
  endfunction

  // Compare every chain with its listed length
  task automatic judge();
    int failed = 0;
    int order_failed;
    $display("chain     clock  listed  found  inverted  unknown  wrong  filling  result");
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      int length = CHAIN_LENGTH[chain];
      bit expect_inverted = length % 2;
      bit inverted;
      int found = found_length(chain, inverted);
      int unknown = 0;
      int wrong = 0;
      int first_bad = -1;
      int filling = 0;
      string clock = CHAIN_FABRIC[chain] ? "hclk" : "core_clk";
      string polarity = (found < 0) ? "-" : (inverted ? "yes" : "no");
      string result;

      // Count unknown outputs while the chain fills, which shows it started from X
      for (int cycle = 1; cycle < length && cycle <= TOTAL; cycle++)
        if ($isunknown(captured[chain][cycle])) filling++;

      for (int cycle = length; cycle <= TOTAL; cycle++) begin
        logic expected = stimulus[cycle - length] ^ expect_inverted;
        if ($isunknown(captured[chain][cycle])) unknown++;
        else if (captured[chain][cycle] !== expected) wrong++;
        if (captured[chain][cycle] !== expected && first_bad < 0) first_bad = cycle;
      end
      if (found == length && inverted == expect_inverted && unknown == 0 && wrong == 0) begin
        result = "pass";
      end
      else begin
        result = (first_bad >= 0) ? $sformatf("FAIL from cycle %0d", first_bad) : "FAIL";
        failed++;
      end
      $display("%5d  %8s  %6d  %5d  %8s  %7d  %5d  %7d  %s", chain, clock, length, found, polarity, unknown, wrong,
               filling, result);
    end
    order_failed = judge_order();
    if (failed == 0 && order_failed == 0) begin
      $display("SCAN PASS: %0d chains", CHAIN_COUNT);
    end
    else begin
      $error("SCAN FAIL: %0d of %0d chains in length or polarity, %0d in flop order", failed, CHAIN_COUNT,
             order_failed);
    end
  endtask

endmodule
