// Count synchronizer test

`timescale 1ps/1ps

module count_sync_tb;

  localparam int WIDTH = 16;
  localparam int VALUES = 1 << WIDTH;
  localparam int CORE_PERIOD = 1000;
  localparam int FABRIC_PERIOD = 2500;
  localparam longint BOUND = longint'(5 * FABRIC_PERIOD + CORE_PERIOD);
  localparam longint LOOKBACK = 4 * BOUND;

  // A bit that changes this close before an hclk edge is taken as old or new at random
  localparam longint WINDOW = 25;

  // Launch and wire delay of each Gray bit, drawn again at every change
  localparam int DELAY_MIN = 40;
  localparam int DELAY_MAX = 340;

  // Keep increments at least eight core cycles apart, as slice ends are thousands apart in the block
  // The filter needs two equal samples in a row, so with gaps of five cycles or fewer it passes over values.
  localparam int INCREMENTS = 20000;
  localparam int GAP_MIN = 8;
  localparam int GAP_MAX = 64;
  localparam int RESET_REPEATS = 1000;
  localparam int RANDOM_RESETS = 10000;
  localparam int SETTLE_MIN = 16;
  localparam int SETTLE_MAX = 40;
  localparam int SWEEP_GAP = 16; // longer than the bound, so that every value reaches the output
  localparam int REPORT_LIMIT = 8;

  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic [WIDTH-1:0] source = '0;
  logic [WIDTH-1:0] source_gray = '0;
  logic [WIDTH-1:0] arrived = '0;
  logic [WIDTH-1:0] arrived_before = '0;
  longint arrival_time [WIDTH];
  logic [WIDTH-1:0] gray = '0;
  logic [WIDTH-1:0] count;
  bit checking = 1'b0;

  enc_count_sync #(.WIDTH(WIDTH)) dut (
    .clk(hclk),
    .gray(gray),
    .count(count)
  );

  function automatic longint now();
    return longint'($time);
  endfunction

  function automatic logic [WIDTH-1:0] to_gray(logic [WIDTH-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [WIDTH-1:0] to_binary(logic [WIDTH-1:0] code);
    logic [WIDTH-1:0] value;
    value[WIDTH-1] = code[WIDTH-1];
    for (int n = WIDTH - 2; n >= 0; n--) value[n] = value[n + 1] ^ code[n];
    return value;
  endfunction

  //--------------------------------------------------------------------------
  // Source count and its history
  //--------------------------------------------------------------------------

  logic [WIDTH-1:0] history_value [$];
  longint history_start [$];
  bit latest_shown = 1'b1;
  longint latency_max = 0;

  function automatic void record(logic [WIDTH-1:0] value);
    history_value.push_back(value);
    history_start.push_back(now());
    latest_shown = 1'b0;
    while (history_start.size() > 1 && history_start[1] < now() - LOOKBACK) begin
      void'(history_value.pop_front());
      void'(history_start.pop_front());
    end
  endfunction

  // Whether the count held a value at some time from first to last
  function automatic bit held_within(logic [WIDTH-1:0] value, longint first, longint last);
    for (int index = history_value.size() - 1; index >= 0; index--) begin
      if (index < history_value.size() - 1 && history_start[index + 1] <= first) return 1'b0;
      if (history_value[index] == value && history_start[index] <= last) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic string window_values(longint first, longint last);
    string text = "";
    for (int index = 0; index < history_value.size(); index++) begin
      if (history_start[index] > last) break;
      if (index < history_value.size() - 1 && history_start[index + 1] <= first) continue;
      text = {text, $sformatf(" %04h", history_value[index])};
    end
    return text;
  endfunction

  //--------------------------------------------------------------------------
  // Crossing with a delay per bit and a metastable first stage
  //--------------------------------------------------------------------------

  int changes = 0;
  longint metastable_bits = 0;
  longint torn_samples = 0;

  function automatic void arrive(int index, logic value);
    arrived_before[index] = arrived[index];
    arrived[index] = value;
    arrival_time[index] = now();
  endfunction

  // Change the source count, each Gray bit reaching the synchronizer after its own delay
  task automatic launch(logic [WIDTH-1:0] value, bit skewed);
    logic [WIDTH-1:0] code = to_gray(value);
    logic [WIDTH-1:0] changed = code ^ source_gray;
    if (changed == '0) return;
    source = value;
    source_gray = code;
    changes++;
    record(value);
    for (int n = 0; n < WIDTH; n++) begin
      if (!changed[n]) continue;
      if (!skewed) begin
        arrive(n, code[n]);
        continue;
      end
      fork
        automatic int index = n;
        automatic logic level = code[n];
        automatic int delay = $urandom_range(DELAY_MIN, DELAY_MAX);
        begin
          #(delay);
          arrive(index, level);
        end
      join_none
    end
  endtask

  // Give the first stage its value for this edge
  function automatic void take_inputs();
    for (int n = 0; n < WIDTH; n++) begin
      if (arrived[n] != arrived_before[n] && now() - arrival_time[n] < WINDOW) begin
        gray[n] = ($urandom_range(0, 1) != 0) ? arrived[n] : arrived_before[n];
        metastable_bits++;
      end
      else begin
        gray[n] = arrived[n];
      end
    end
    if (checking && !held_within(to_binary(gray), now() - BOUND, now())) torn_samples++;
  endfunction

  //--------------------------------------------------------------------------
  // Clocks
  //--------------------------------------------------------------------------

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  // Drift hclk against core_clk, with a period of its own and a phase jump at the start of each segment
  int fabric_period = FABRIC_PERIOD + 3;
  int phase_jump = 0;
  longint fabric_edges = 0;

  initial begin
    forever begin
      #(fabric_period - fabric_period / 2 + phase_jump);
      phase_jump = 0;
      take_inputs();
      hclk = 1'b1;
      fabric_edges++;
      #(fabric_period / 2);
      hclk = 1'b0;
    end
  end

  initial begin
    forever begin
      repeat ($urandom_range(200, 2000)) @(posedge hclk);
      fabric_period = FABRIC_PERIOD - 7 + int'($urandom_range(0, 14));
      phase_jump = int'($urandom_range(0, CORE_PERIOD - 1));
    end
  end

  //--------------------------------------------------------------------------
  // Output check at every hclk edge
  //--------------------------------------------------------------------------

  bit stepping = 1'b0;
  bit sweeping = 1'b0;
  bit sweep_seen [VALUES];
  logic [WIDTH-1:0] shown = '0;
  longint edges_checked = 0;
  int failures = 0;
  int torn_outputs = 0;
  int stale_outputs = 0;
  int late_outputs = 0;
  int wrong_steps = 0;
  int output_changes = 0;
  longint edge_time;

  string phase_name;
  int phase_number = 0;
  int start_changes;
  longint start_edges;
  longint start_torn;
  int start_failures;

  // Print the first few failures of each phase
  function automatic void fail(string text);
    failures++;
    if (failures - start_failures <= REPORT_LIMIT) $display("FAIL %s", text);
    if (failures - start_failures == REPORT_LIMIT) $display("further failures of this phase are counted only");
  endfunction

  function automatic void check_output(longint at);
    logic [WIDTH-1:0] latest = history_value[history_value.size() - 1];
    longint changed_at = history_start[history_start.size() - 1];
    edges_checked++;

    // A value the source held within the bound, and the source's own value once the bound has passed
    if (!held_within(count, at - BOUND, at)) begin
      if (held_within(count, at - LOOKBACK, at)) begin
        stale_outputs++;
        fail($sformatf("value %04h held only before the bound, at %0t ps, held within the bound:%s", count, at, window_values(at - BOUND, at)));
      end
      else begin
        torn_outputs++;
        fail($sformatf("torn value %04h at %0t ps, held within the bound:%s", count, at, window_values(at - BOUND, at)));
      end
    end
    else if (changed_at < at - BOUND && count != latest) begin
      late_outputs++;
      fail($sformatf("value %04h at %0t ps, the source has held %04h since %0t ps", count, at, latest, changed_at));
    end
    if (count == latest && !latest_shown) begin
      latest_shown = 1'b1;
      if (at - changed_at > latency_max) latency_max = at - changed_at;
    end

    // Steps of one while the source only counts up
    if (count != shown) begin
      if (stepping && count != shown + 1'b1) begin
        wrong_steps++;
        fail($sformatf("step from %04h to %04h at %0t ps", shown, count, at));
      end
      shown = count;
      output_changes++;
      if (sweeping) sweep_seen[count] = 1'b1;
    end
  endfunction

  always @(posedge hclk) begin
    edge_time = now();
    #1;
    if (checking) check_output(edge_time);
  end

  //--------------------------------------------------------------------------
  // Stimulus
  //--------------------------------------------------------------------------

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic increment();
    @(posedge core_clk);
    launch(source + 1'b1, 1'b1);
  endtask

  task automatic clear();
    @(posedge core_clk);
    launch('0, 1'b1);
  endtask

  // Set the count at once, half an hclk cycle from any edge, to reach high counts without tearing
  task automatic load(logic [WIDTH-1:0] value);
    @(negedge hclk);
    launch(value, 1'b0);
  endtask

  // Clear the count at value, alone or one core cycle after the increment to value
  task automatic reset_at(logic [WIDTH-1:0] value, bit increment_first);
    load(increment_first ? value - 1'b1 : value);
    wait_core($urandom_range(SETTLE_MIN, SETTLE_MAX));
    if (increment_first) increment();
    clear();
    wait_core($urandom_range(SETTLE_MIN, SETTLE_MAX));
  endtask

  //--------------------------------------------------------------------------
  // Phases
  //--------------------------------------------------------------------------

  task automatic start_phase(string name);
    phase_number++;
    phase_name = name;
    start_changes = changes;
    start_edges = edges_checked;
    start_torn = torn_samples;
    start_failures = failures;
    $display("phase %0d %s: started at %0t ps", phase_number, name, now());
  endtask

  task automatic end_phase();
    $display("phase %0d %s: %0d source changes, %0d hclk edges checked, %0d torn first-stage samples, %0d failures",
             phase_number, phase_name, changes - start_changes, edges_checked - start_edges, torn_samples - start_torn,
             failures - start_failures);
  endtask

  int reset_counts [5] = '{2, 5, 10, 21, 'h5555};

  initial begin
    logic [WIDTH-1:0] value;
    int missing;

    // Start from a settled count of 0
    foreach (arrival_time[n]) arrival_time[n] = 0;
    record('0);
    wait_core(40);
    checking = 1'b1;
    shown = count;

    start_phase("increments at random gaps");
    load(WIDTH'($urandom));
    wait_core(SETTLE_MAX);
    stepping = 1'b1;
    for (int step = 0; step < INCREMENTS; step++) begin
      increment();
      wait_core($urandom_range(GAP_MIN, GAP_MAX) - 1);
    end
    wait_core(SETTLE_MAX);
    stepping = 1'b0;
    end_phase();

    start_phase("resets at counts 2, 5, 10, 21 and 0x5555, alone and after an increment");
    repeat (RESET_REPEATS) begin
      foreach (reset_counts[index]) begin
        reset_at(WIDTH'(reset_counts[index]), 1'b0);
        reset_at(WIDTH'(reset_counts[index]), 1'b1);
      end
    end
    end_phase();

    start_phase("resets at random counts with two or more Gray bits set");
    repeat (RANDOM_RESETS) begin
      do value = WIDTH'($urandom); while ($countones(to_gray(value)) < 2 || value == '0);
      reset_at(value, 1'($urandom_range(0, 1)));
    end
    end_phase();

    start_phase("sweep of all 65,536 values and the wrap");
    clear();
    wait_core(SETTLE_MAX);
    foreach (sweep_seen[index]) sweep_seen[index] = 1'b0;
    sweep_seen[count] = 1'b1;
    sweeping = 1'b1;
    stepping = 1'b1;
    for (int step = 0; step < VALUES; step++) begin
      increment();
      wait_core(SWEEP_GAP - 1);
    end
    wait_core(SETTLE_MAX);
    sweeping = 1'b0;
    stepping = 1'b0;
    missing = 0;
    foreach (sweep_seen[index]) if (!sweep_seen[index]) missing++;
    if (missing != 0) fail($sformatf("the sweep never showed %0d values", missing));
    if (source != '0 || count != '0) fail($sformatf("after the wrap the source is %04h and the output %04h", source, count));
    end_phase();

    // Summary
    $display("hclk edges %0d, checked %0d, source changes %0d, output changes %0d", fabric_edges, edges_checked, changes,
             output_changes);
    $display("first-stage bits taken at random %0d, torn first-stage samples %0d", metastable_bits, torn_samples);
    $display("values at the output not held within the bound %0d (torn %0d, held only before the bound %0d), late %0d, wrong steps %0d",
             torn_outputs + stale_outputs, torn_outputs, stale_outputs, late_outputs, wrong_steps);
    $display("longest delay from a change to the output %0d ps, bound %0d ps", latency_max, BOUND);
    if (torn_samples == 0) fail("no torn sample reached the first stage, so the filter was not exercised");
    if (failures == 0) begin
      $display("COUNT_SYNC PASS");
      $finish;
    end
    else begin
      $display("COUNT_SYNC FAIL: %0d failures", failures);
      $fatal(1);
    end
  end

endmodule
