// Transform chain against release 1.1

`timescale 1ns/1ps

module dct_tb;

  localparam int CYCLES = 160000;
  localparam int HISTORY = 32;
  localparam int REPORT_LIMIT = 8;
  localparam int PROGRESS_STEP = 40000;

  // Traffic that a passing run must have seen
  localparam int MIN_COEFFICIENTS = 60000;
  localparam int MIN_SLICES = 3;
  localparam int MIN_DROPS = 1;
  localparam int MIN_RESETS = 2;

  typedef struct packed {
    logic        frame_sync;
    logic        sof_accepted;
    logic        slice_dropped;
    logic        slice_done;
    logic [15:0] slice_number;
    logic        slice_first;
    logic        sample_valid;
  } event_t;

  typedef struct packed {
    logic [9:0]  data;
    logic [5:0]  position;
    logic [6:0]  block;
    logic        bank;
    logic        frame_first;
  } sample_t;

  typedef struct packed {
    logic        valid;
    logic [13:0] coef;
    logic [5:0]  position;
    logic [6:0]  block;
    logic        bank;
    logic        frame_first;
  } coef_t;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       pix_valid = 1'b0;
  logic       pix_sof = 1'b0;
  logic [9:0] pix_data = '0;
  int         offset = 3;
  int         seed = 1;

  always #0.5 clk = !clk;

  // Both chains
  event_t  new_event;
  event_t  release_event;
  sample_t new_sample;
  sample_t release_sample;
  coef_t   new_coef;
  coef_t   release_coef;

  dct_chain u_new (
    .clk(clk),
    .rst_n(rst_n),
    .pix_valid(pix_valid),
    .pix_sof(pix_sof),
    .pix_data(pix_data),
    .frame_sync(new_event.frame_sync),
    .sof_accepted(new_event.sof_accepted),
    .slice_dropped(new_event.slice_dropped),
    .slice_done(new_event.slice_done),
    .slice_number(new_event.slice_number),
    .slice_first(new_event.slice_first),
    .sample_valid(new_event.sample_valid),
    .sample_data(new_sample.data),
    .sample_position(new_sample.position),
    .sample_block(new_sample.block),
    .sample_bank(new_sample.bank),
    .sample_frame_first(new_sample.frame_first),
    .zz_valid(new_coef.valid),
    .zz_coef(new_coef.coef),
    .zz_pos(new_coef.position),
    .zz_block(new_coef.block),
    .zz_bank(new_coef.bank),
    .zz_frame_first(new_coef.frame_first)
  );

  dct_chain_release u_release (
    .clk(clk),
    .rst_n(rst_n),
    .pix_valid(pix_valid),
    .pix_sof(pix_sof),
    .pix_data(pix_data),
    .frame_sync(release_event.frame_sync),
    .sof_accepted(release_event.sof_accepted),
    .slice_dropped(release_event.slice_dropped),
    .slice_done(release_event.slice_done),
    .slice_number(release_event.slice_number),
    .slice_first(release_event.slice_first),
    .sample_valid(release_event.sample_valid),
    .sample_data(release_sample.data),
    .sample_position(release_sample.position),
    .sample_block(release_sample.block),
    .sample_bank(release_sample.bank),
    .sample_frame_first(release_sample.frame_first),
    .zz_valid(release_coef.valid),
    .zz_coef(release_coef.coef),
    .zz_pos(release_coef.position),
    .zz_block(release_coef.block),
    .zz_bank(release_coef.bank),
    .zz_frame_first(release_coef.frame_first)
  );

  localparam int BASIS [8][8] = '{
    '{1448, 1448, 1448, 1448, 1448, 1448, 1448, 1448},
    '{2009, 1703, 1138, 400, -400, -1138, -1703, -2009},
    '{1892, 784, -784, -1892, -1892, -784, 784, 1892},
    '{1703, -400, -2009, -1138, 1138, 2009, 400, -1703},
    '{1448, -1448, -1448, 1448, 1448, -1448, -1448, 1448},
    '{1138, -2009, 400, 1703, -1703, -400, 2009, -1138},
    '{784, -1892, 1892, -784, -784, 1892, -1892, 784},
    '{400, -1138, 1703, -2009, 2009, -1703, 1138, -400}
  };

  // Blocks whose column sum lands on a rounding boundary
  // Sums of even frequencies are even, so only odd frequencies get a block that lands one below a boundary.
  localparam int BOUNDARY_BLOCKS = 12;
  localparam int BOUNDARY_TRIES = 200000;
  int boundary [BOUNDARY_BLOCKS][64];

  // Find the rounding boundary blocks
  // A column sum that is one off changes a coefficient only at a boundary, so random blocks rarely show it.
  task automatic find_boundary_blocks();
    int samples [64];
    int row_out [8][8];
    int tries;
    int sum;
    int remainder;
    int frequency;
    int target;
    logic found;
    for (int entry = 0; entry < BOUNDARY_BLOCKS; entry++) begin
      frequency = (entry < 8) ? entry : 2 * (entry - 8) + 1;
      target = (entry < 8) ? 0 : 16383;
      tries = 0;
      found = 1'b0;
      while (!found) begin
        tries++;
        if (tries > BOUNDARY_TRIES) begin
          $display("FAIL: no rounding boundary block for v = %0d after %0d tries", frequency, BOUNDARY_TRIES);
          $fatal(1, "boundary search failed");
        end
        for (int i = 0; i < 64; i++) begin
          samples[i] = $urandom_range(1023);
        end
        for (int y = 0; y < 8; y++) begin
          for (int u = 0; u < 8; u++) begin
            sum = 512;
            for (int x = 0; x < 8; x++) begin
              sum += BASIS[u][x] * (samples[8 * y + x] - 512);
            end
            row_out[y][u] = sum >>> 10;
          end
        end
        for (int u = 0; u < 8; u++) begin
          sum = 8192;
          for (int y = 0; y < 8; y++) begin
            sum += BASIS[frequency][y] * row_out[y][u];
          end
          remainder = sum & 16383;
          found |= (remainder == target);
        end
      end
      boundary[entry] = samples;
    end
    $display("found %0d rounding boundary blocks", BOUNDARY_BLOCKS);
  endtask

  // Pick a sample of a test pattern
  // Flat, checkerboard and stripe blocks drive the transform to its largest coefficients.
  // Pattern 8 sends one of the rounding boundary blocks.
  function automatic logic [9:0] pattern_sample(int pattern, int choice, int index);
    int x;
    int y;
    x = index % 8;
    y = (index / 8) % 8;
    case (pattern)
      0: return 10'($urandom);
      1: return 10'd1023;
      2: return 10'd0;
      3: return ((x + y) % 2 == 1) ? 10'd1023 : 10'd0;
      4: return ((x + y) % 2 == 0) ? 10'd1023 : 10'd0;
      5: return (x % 2 == 1) ? 10'd1023 : 10'd0;
      6: return (y % 2 == 1) ? 10'd0 : 10'd1023;
      7: return 10'(512 + $signed(6'($urandom)));
      default: return 10'(boundary[choice][index % 64]);
    endcase
  endfunction

  // Stimulus and comparison state
  coef_t release_history [HISTORY];
  logic  reset_history [HISTORY];
  int    cycle = 0;
  int    errors = 0;
  int    compared = 0;
  int    slices = 0;
  int    drops = 0;
  int    resets = 0;
  int    frames = 0;
  int    largest = 0;
  int    reset_left = 6;
  int    sof_wait = 0;
  int    gap_percent = 0;
  int    pattern = 0;
  int    choice = 0;
  int    frame_sample = 0;
  logic  sof_due = 1'b1;

  task automatic report(string what);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("FAIL at cycle %0d: %s", cycle, what);
    end
  endtask

  // Compare the input side in the same cycle
  task automatic check_input_side();
    if (new_event !== release_event) begin
      report($sformatf("events %h, release 1.1 %h", new_event, release_event));
    end else if (new_event.sample_valid && new_sample !== release_sample) begin
      report($sformatf("sample %h, release 1.1 %h", new_sample, release_sample));
    end
  endtask

  // Compare coefficients against release 1.1 delayed by the offset
  // A reset within the offset removes what release 1.1 had already sent, so nothing may come out then.
  task automatic check_coefficients();
    coef_t expected;
    logic  reset_near;
    release_history[cycle % HISTORY] = release_coef;
    reset_history[cycle % HISTORY] = !rst_n;
    if (cycle < offset) begin
      return;
    end
    reset_near = 1'b0;
    for (int k = 0; k < offset; k++) begin
      reset_near |= reset_history[(cycle - k) % HISTORY];
    end
    expected = release_history[(cycle - offset) % HISTORY];
    if (reset_near) begin
      expected.valid = 1'b0;
    end
    if (new_coef.valid !== expected.valid) begin
      report($sformatf("zz_valid %b, expected %b", new_coef.valid, expected.valid));
    end else if (expected.valid) begin
      compared++;
      if (new_coef !== expected) begin
        report($sformatf("coefficient %h, expected %h", new_coef, expected));
      end
      if ($signed(new_coef.coef) > largest) begin
        largest = $signed(new_coef.coef);
      end
      if (-$signed(new_coef.coef) > largest) begin
        largest = -$signed(new_coef.coef);
      end
    end
  endtask

  // Count the traffic seen
  task automatic count_events();
    if (release_event.slice_done) begin
      slices++;
    end
    if (release_event.slice_dropped) begin
      drops++;
    end
    if (release_event.frame_sync) begin
      frames++;
    end
  endtask

  // Drive the next cycle
  // Resets last 1 to 6 cycles, and samples after a reset are sent without pix_sof for a while.
  // Two resets and a pix_sof inside a slice are forced, so that every seed has them.
  task automatic drive();
    if (reset_left == 0 && (cycle == CYCLES / 4 || cycle == CYCLES / 2 || $urandom_range(39999) == 0)) begin
      reset_left = 1 + $urandom_range(5);
      resets++;
    end
    if (reset_left > 0) begin
      reset_left--;
      rst_n = 1'b0;
      sof_due = 1'b1;
      sof_wait = $urandom_range(200);
    end else begin
      rst_n = 1'b1;
    end

    if (cycle % 5000 == 0) begin
      case ($urandom_range(2))
        0: gap_percent = 0;
        1: gap_percent = 10;
        default: gap_percent = 50;
      endcase
    end

    pix_valid = ($urandom_range(99) >= gap_percent);
    pix_sof = 1'($urandom);
    pix_data = 10'($urandom);
    if (!pix_valid) begin
      return;
    end
    if (sof_wait > 0) begin
      sof_wait--;
      pix_sof = 1'b0;
      return;
    end
    pix_sof = sof_due || (cycle > 3 * CYCLES / 8 && drops == 0) || ($urandom_range(29999) == 0);
    if (pix_sof) begin
      sof_due = 1'b0;
      frame_sample = 0;
    end
    if (frame_sample % 64 == 0) begin
      pattern = $urandom_range(8);
      choice = $urandom_range(BOUNDARY_BLOCKS - 1);
    end
    pix_data = pattern_sample(pattern, choice, frame_sample);
    frame_sample++;
  endtask

  initial begin
    if ($value$plusargs("dct_offset=%d", offset)) begin
      $display("comparing with an offset of %0d cycles", offset);
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (offset < 0 || offset >= HISTORY) begin
      $fatal(1, "FAIL: offset %0d outside 0 to %0d", offset, HISTORY - 1);
    end
    $display("comparing the transform chain with release 1.1, coefficients %0d cycles later, seed %0d", offset, seed);
    find_boundary_blocks();

    for (cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      check_input_side();
      check_coefficients();
      count_events();
      drive();
      if (cycle % PROGRESS_STEP == 0 && cycle > 0) begin
        $display("cycle %0d: %0d coefficients compared, %0d slices, %0d dropped, %0d resets, %0d differences",
                 cycle, compared, slices, drops, resets, errors);
      end
    end

    $display("%0d coefficients compared (largest magnitude %0d), %0d frames, %0d slices, %0d dropped, %0d resets",
             compared, largest, frames, slices, drops, resets);
    if (errors > 0) begin
      $display("FAIL: %0d differences", errors);
      $fatal(1, "transform chain differs from release 1.1");
    end
    if (compared < MIN_COEFFICIENTS || slices < MIN_SLICES || drops < MIN_DROPS || resets < MIN_RESETS) begin
      $display("FAIL: too little traffic to judge");
      $fatal(1, "transform chain test saw too little traffic");
    end
    $display("PASS");
    $finish;
  end

endmodule
