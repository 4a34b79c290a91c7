// Cost lanes against release 1.1

`timescale 1ns/1ps

module lane_tb;

  localparam int NUM_CAND = 3;
  localparam int HISTORY = 64;
  localparam int REPORT_LIMIT = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int offset = 5;
  int cycles = 2000000;
  int seed = 1;

  always #0.5 clk = !clk;

  // Coefficient stream and lane set
  logic               zz_valid = 1'b0;
  logic signed [13:0] zz_coef = '0;
  logic        [5:0]  zz_pos = '0;
  logic        [6:0]  zz_block = '0;
  logic               zz_bank = 1'b0;
  logic               zz_frame_first = 1'b0;
  logic      [511:0]  luma_w = {64{8'd16}};
  logic      [511:0]  chroma_w = {64{8'd16}};
  logic       [47:0]  scale = {8'd48, 8'd32, 8'd24, 8'd16, 8'd12, 8'd8};

  // Outputs of both versions
  logic [NUM_CAND-1:0] new_valid;
  logic [3:0]          new_mb [NUM_CAND];
  logic [NUM_CAND-1:0] new_bank;
  logic [41:0]         new_entry [NUM_CAND];
  logic [NUM_CAND-1:0] old_valid;
  logic [3:0]          old_mb [NUM_CAND];
  logic [NUM_CAND-1:0] old_bank;
  logic [41:0]         old_entry [NUM_CAND];

  for (genvar k = 0; k < NUM_CAND; k++) begin : g_lane
    enc_cost_lane #(.INDEX(k)) u_new (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(1'b0),
      .zz_valid(zz_valid),
      .zz_coef(zz_coef),
      .zz_pos(zz_pos),
      .zz_block(zz_block),
      .zz_bank(zz_bank),
      .zz_frame_first(zz_frame_first),
      .lane_luma_w(luma_w),
      .lane_chroma_w(chroma_w),
      .lane_scale(scale),
      .cost_valid(new_valid[k]),
      .cost_mb(new_mb[k]),
      .cost_bank(new_bank[k]),
      .cost_entry(new_entry[k])
    );

    release_enc_cost_lane #(.INDEX(k)) u_old (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(1'b0),
      .zz_valid(zz_valid),
      .zz_coef(zz_coef),
      .zz_pos(zz_pos),
      .zz_block(zz_block),
      .zz_bank(zz_bank),
      .zz_frame_first(zz_frame_first),
      .lane_luma_w(luma_w),
      .lane_chroma_w(chroma_w),
      .lane_scale(scale),
      .cost_valid(old_valid[k]),
      .cost_mb(old_mb[k]),
      .cost_bank(old_bank[k]),
      .cost_entry(old_entry[k])
    );
  end

  // Draw a coefficient
  // A quarter of the macroblocks take coefficients of 1024, which leave a residual of -2048 at a weight of 1
  // and a scale of 255, so that the distortion saturates.
  logic heavy = 1'b0;

  function automatic logic signed [13:0] draw_coef(logic heavy_block);
    int choice;
    choice = $urandom_range(99);
    if (heavy_block) begin
      return (choice < 50) ? 14'sd1024 : -14'sd1024;
    end else if (choice < 60) begin
      return 14'($signed($urandom_range(80)) - 40);
    end else if (choice < 90) begin
      return 14'($signed($urandom_range(1200)) - 600);
    end else if (choice < 95) begin
      return 14'($signed($urandom_range(8192)) - 4096);
    end else begin
      return (choice < 97) ? 14'sd4096 : -14'sd4096;
    end
  endfunction

  // Draw a lane set
  task automatic draw_set(logic heavy_set);
    for (int i = 0; i < 64; i++) begin
      luma_w[8 * i +: 8] <= heavy_set ? 8'd1 : 8'($urandom_range(255));
      chroma_w[8 * i +: 8] <= heavy_set ? 8'd1 : 8'($urandom_range(255));
    end
    if ($urandom_range(7) == 0) begin
      luma_w[7:0] <= 8'd0;
      chroma_w[15:8] <= 8'd0;
    end
    for (int k = 0; k < 6; k++) begin
      case ($urandom_range(5))
        0: scale[8 * k +: 8] <= 8'd0;
        1: scale[8 * k +: 8] <= 8'd255;
        default: scale[8 * k +: 8] <= 8'($urandom_range(255));
      endcase
    end
    if (heavy_set) begin
      scale[15:8] <= 8'd255;
    end
  endtask

  // Stream coefficients in block order with gaps, frame starts and resets
  int cycle = 0;
  int gap_percent = 0;
  int reset_left = 5;
  int idle_left = 0;
  int idle_bursts = 0;
  int resets = 0;
  int set_loads = 0;
  int loads_near_end = 0;
  int last_mb_end = -1000;
  int frames = 0;
  logic [5:0] position = '0;
  logic [6:0] block = '0;
  logic bank = 1'b0;
  logic frame_start = 1'b1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    zz_frame_first <= 1'b0;

    // Change the gap rate from time to time
    if ($urandom_range(3999) == 0) begin
      gap_percent <= ($urandom_range(2) == 0) ? 0 : $urandom_range(60);
    end

    if (reset_left > 0) begin
      reset_left <= reset_left - 1;
      zz_valid <= 1'b0;
      rst_n <= (reset_left == 1);
    end else if ($urandom_range(49999) == 0) begin
      reset_left <= 4 + $urandom_range(4);
      resets <= resets + 1;
      rst_n <= 1'b0;
      zz_valid <= 1'b0;
      block <= '0;
      position <= '0;
      frame_start <= 1'b1;
    end else if (idle_left > 0) begin
      idle_left <= idle_left - 1;
      zz_valid <= 1'b0;
    end else if ($urandom_range(99) < gap_percent) begin
      zz_valid <= 1'b0;
    end else begin
      zz_valid <= 1'b1;
      zz_coef <= draw_coef(heavy);
      zz_pos <= position;
      zz_block <= block;
      zz_bank <= bank;
      zz_frame_first <= frame_start;
      frame_start <= 1'b0;
      if (frame_start) begin
        frames <= frames + 1;
      end

      // Load a new set with the frame's first coefficient, as the register sets do
      if (frame_start && $urandom_range(1) == 0) begin
        draw_set(heavy);
        set_loads <= set_loads + 1;
        if (cycle - last_mb_end < 20) begin
          loads_near_end <= loads_near_end + 1;
        end
      end

      // Idle the lane now and then around a macroblock's last coefficient
      // A coefficient alone in the lane stops there when the clock gate misses its stage's valid flag.
      if (block[2:0] == 3'd7 && position >= 6'd62 && $urandom_range(3) == 0) begin
        idle_left <= 1 + $urandom_range(23);
        idle_bursts <= idle_bursts + 1;
      end

      // Step through the slice, and sometimes start a new frame inside it
      position <= position + 6'd1;
      if (position == 6'd63) begin
        block <= block + 7'd1;
        if (block[2:0] == 3'd7) begin
          last_mb_end <= cycle;
          heavy <= ($urandom_range(3) == 0);
          if (block == 7'd127) begin
            bank <= !bank;
            frame_start <= ($urandom_range(1) == 0);
          end else if ($urandom_range(5) == 0) begin
            block <= '0;
            frame_start <= 1'b1;
          end
        end
      end
    end
  end

  // Change the set at a random cycle now and then
  // Both versions read the set at the same edge, so even a change inside a macroblock must give equal entries.
  always @(posedge clk) begin
    if ($urandom_range(19999) == 0) begin
      draw_set(1'b0);
    end
  end

  // Compare each entry with release 1.1's, offset cycles later
  logic [NUM_CAND-1:0] old_valid_history [HISTORY];
  logic [3:0]          old_mb_history [HISTORY][NUM_CAND];
  logic [NUM_CAND-1:0] old_bank_history [HISTORY];
  logic [41:0]         old_entry_history [HISTORY][NUM_CAND];
  logic                reset_history [HISTORY];
  int errors = 0;
  int compared = 0;
  int saturated = 0;
  int scale_zero = 0;

  initial begin
    for (int i = 0; i < HISTORY; i++) begin
      old_valid_history[i] = '0;
      reset_history[i] = 1'b1;
    end
  end

  always @(posedge clk) begin
    int slot;
    logic flushed;
    logic expect_valid;
    slot = (cycle - offset) % HISTORY;
    old_valid_history[cycle % HISTORY] <= old_valid;
    old_mb_history[cycle % HISTORY] <= old_mb;
    old_bank_history[cycle % HISTORY] <= old_bank;
    old_entry_history[cycle % HISTORY] <= old_entry;
    reset_history[cycle % HISTORY] <= !rst_n;

    if (cycle > offset) begin
      // A reset at any edge between the two outputs removes the entry from the new lane
      flushed = 1'b0;
      for (int back = 1; back <= offset; back++) begin
        flushed = flushed | reset_history[(cycle - back) % HISTORY];
      end

      for (int k = 0; k < NUM_CAND; k++) begin
        expect_valid = old_valid_history[slot][k] && !flushed;
        if (new_valid[k] !== expect_valid) begin
          errors = errors + 1;
          if (errors < REPORT_LIMIT) begin
            $display("FAIL cycle %0d lane %0d: cost_valid %b, expected %b", cycle, k, new_valid[k], expect_valid);
          end
        end else if (expect_valid) begin
          compared = compared + 1;
          if (new_entry[k][41:16] == 26'h3FFFFFF) begin
            saturated = saturated + 1;
          end
          if (new_mb[k] !== old_mb_history[slot][k] || new_bank[k] !== old_bank_history[slot][k]
              || new_entry[k] !== old_entry_history[slot][k]) begin
            errors = errors + 1;
            if (errors < REPORT_LIMIT) begin
              $display("FAIL cycle %0d lane %0d: mb %0d bank %b entry %h, expected mb %0d bank %b entry %h", cycle, k,
                       new_mb[k], new_bank[k], new_entry[k], old_mb_history[slot][k], old_bank_history[slot][k],
                       old_entry_history[slot][k]);
            end
          end
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && zz_valid && zz_pos == 6'd0 && scale[7:0] == 8'd0) begin
      scale_zero <= scale_zero + 1;
    end
  end

  // Run, report progress and give the verdict
  initial begin
    void'($value$plusargs("offset=%d", offset));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("lane test: %0d cycles, seed %0d, expected offset %0d cycles", cycles, seed, offset);
    for (int part = 1; part <= 4; part++) begin
      repeat (cycles / 4) @(posedge clk);
      $display("after %0d cycles: %0d entries compared, %0d errors", cycle, compared, errors);
    end
    $display("frames %0d, set loads %0d (%0d within 20 cycles of a macroblock end), random set changes included",
             frames, set_loads, loads_near_end);
    $display("resets %0d, saturated entries %0d, blocks at scale 0 in lane 0: %0d", resets, saturated, scale_zero);
    $display("idle bursts around macroblock ends %0d", idle_bursts);
    if (compared < 100 || saturated == 0 || resets == 0 || loads_near_end == 0 || idle_bursts == 0) begin
      $display("FAIL the stimulus missed a case it must reach");
      errors = errors + 1;
    end
    if (errors == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL %0d errors", errors);
      $fatal(1, "lane test failed");
    end
  end

endmodule
