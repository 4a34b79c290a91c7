diff -ru a/rtl_1g2/enc_coef_bank.sv b/rtl_1g2/enc_coef_bank.sv
--- a/rtl_1g2/enc_coef_bank.sv
+++ b/rtl_1g2/enc_coef_bank.sv
@@ -5,6 +5,7 @@
 ) (
   input  logic               clk,
   input  logic               rst_n,
+  input  logic               scan_en,
 
   input  logic               zz_valid,
   input  logic signed [13:0] zz_coef,
@@ -38,16 +39,25 @@
   logic         load_second;
   logic [223:0] read_word_data;
   logic [2:0]   pair_phase;
+  logic         staging_clk;
+  logic         shift_clk;
 
   assign take = zz_valid && (zz_bank == BANK);
   assign write_now = take && (zz_pos[3:0] == 4'd15);
 
   // Collect 16 coefficients per word
   // The newest coefficient enters at the top, so position 16n+j ends in bits 14j+13:14j.
-  always_ff @(posedge clk) begin
-    if (take) begin
-      staging <= {zz_coef, staging[223:14]};
-    end
+  // The gate holds the word between takes. What reset shifts in is gone before the
+  // first write, which follows 16 takes from position 0.
+  enc_clock_gate u_staging_gate (
+    .clk(clk),
+    .enable(take | !rst_n),
+    .test_enable(scan_en),
+    .gated_clk(staging_clk)
+  );
+
+  always_ff @(posedge staging_clk) begin
+    staging <= {zz_coef, staging[223:14]};
   end
 
   assign mem_wdata = {32'd0, staging};
@@ -123,7 +133,15 @@
   end
 
   // Capture the read word and shift out two coefficients a cycle
-  always_ff @(posedge clk) begin
+  // The eighth shift empties the word, and the gate then holds the zeros until the next load.
+  enc_clock_gate u_shift_gate (
+    .clk(clk),
+    .enable(load_pending | pair_valid | !rst_n),
+    .test_enable(scan_en),
+    .gated_clk(shift_clk)
+  );
+
+  always_ff @(posedge shift_clk) begin
     if (load_pending) begin
       read_word_data <= load_second ? mem1_rdata[223:0] : mem0_rdata[223:0];
     end else begin
@@ -133,7 +151,7 @@
 
   assign pair_data = read_word_data[27:0];
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge shift_clk) begin
     if (!rst_n) begin
       pair_valid <= 1'b0;
       pair_phase <= 3'd0;
diff -ru a/rtl_1g2/enc_cost_lane.sv b/rtl_1g2/enc_cost_lane.sv
--- a/rtl_1g2/enc_cost_lane.sv
+++ b/rtl_1g2/enc_cost_lane.sv
@@ -19,6 +19,7 @@
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic        [47:0] lane_scale,
   /* verilator lint_on UNUSEDSIGNAL */
+  input  logic         [1:0] lane_set_new,
   output logic               cost_valid,
   output logic         [3:0] cost_mb,
   output logic               cost_bank,
@@ -30,6 +31,9 @@
   localparam logic [1:0] RED = 2'd2;
 
   logic                gated_clk;
+  logic                block_clk;
+  logic                entry_clk;
+  logic                scale_clk;
 
   logic                input_valid;
   logic signed  [13:0] input_coef;
@@ -109,6 +113,36 @@
     .gated_clk(gated_clk)
   );
 
+  // Gate the once-a-block registers
+  enc_clock_gate u_block_gate (
+    .clk(clk),
+    .enable(!rst_n | (read_valid & read_mb_end) | (level_valid[2] & level_dc[2]) | (level_valid[4] & level_dc[4])),
+    .test_enable(scan_en),
+    .gated_clk(block_clk)
+  );
+
+  // Gate the entry stages between macroblock ends
+  // Sums, scaling and entry change only from the sum cycle to the entry cycle. Outside that
+  // window the digits are zero, the triple equals three times the total and the entry holds.
+  enc_clock_gate u_entry_gate (
+    .clk(clk),
+    .enable(!rst_n | sum_valid
+            | scale_valid[1] | scale_valid[2] | scale_valid[3] | scale_valid[4] | scale_valid[5] | scale_valid[6]
+            | scale_valid[7]),
+    .test_enable(scan_en),
+    .gated_clk(entry_clk)
+  );
+
+  // Gate the scale registers
+  // The lane set changes only at a load. The read stage and the reciprocal follow it in the
+  // two cycles after, and in any other cycle they would load the value that they hold.
+  enc_clock_gate u_scale_gate (
+    .clk(clk),
+    .enable(!rst_n | lane_set_new[0] | lane_set_new[1]),
+    .test_enable(scan_en),
+    .gated_clk(scale_clk)
+  );
+
   // Register the coefficient
   always_ff @(posedge gated_clk) begin
     if (!rst_n) begin
@@ -137,6 +171,11 @@
 
   assign candidate_scale = lane_scale[8 * INDEX +: 8];
 
+  always_ff @(posedge scale_clk) begin
+    read_scale <= candidate_scale;
+    read_square_scale <= (candidate_scale == 8'd0) ? 8'd1 : candidate_scale;
+  end
+
   always_ff @(posedge gated_clk) begin
     read_coef <= input_coef;
     if (input_block[1]) begin
@@ -144,8 +183,6 @@
     end else begin
       read_weight <= lane_luma_w[8 * input_pos +: 8];
     end
-    read_scale <= candidate_scale;
-    read_square_scale <= (candidate_scale == 8'd0) ? 8'd1 : candidate_scale;
     read_dc <= (input_pos == 6'd0);
     read_slice_start <= (input_block == 7'd0);
     read_mb_start <= (input_block[2:0] == 3'd0) & (input_pos == 6'd0);
@@ -169,7 +206,7 @@
     end
   end
 
-  always_ff @(posedge gated_clk) begin
+  always_ff @(posedge block_clk) begin
     if (read_valid && read_mb_end) begin
       scale_square_high <= 12'(read_square_scale) * 12'(read_square_scale[7:4]);
       scale_square_low <= 12'(read_square_scale) * 12'(read_square_scale[3:0]);
@@ -182,6 +219,7 @@
   /* verilator lint_off PINCONNECTEMPTY */
   enc_quant u_quant (
     .clk(gated_clk),
+    .scale_clk(scale_clk),
     .coef(read_coef),
     .weight(read_weight),
     .scale(read_scale),
@@ -243,7 +281,7 @@
     dc_difference <= 13'(dc_level) - 13'(prediction);
   end
 
-  always_ff @(posedge gated_clk) begin
+  always_ff @(posedge block_clk) begin
     if (level_valid[2] && level_dc[2]) begin
       for (int component = 0; component < 3; component++) begin
         if (dc_component == 2'(component)) begin
@@ -266,7 +304,7 @@
 
   // Take the DC code length
   // The length is held until the quantizer's level of the same coefficient arrives, two cycles later.
-  always_ff @(posedge gated_clk) begin
+  always_ff @(posedge block_clk) begin
     if (level_valid[4] && level_dc[4]) begin
       dc_length <= 5'd1;
       for (int bit_index = 1; bit_index < 13; bit_index++) begin
@@ -356,7 +394,7 @@
 
   // Load the sums
   // The next macroblock's first element may overwrite the sums at the next edge.
-  always_ff @(posedge gated_clk) begin
+  always_ff @(posedge entry_clk) begin
     if (sum_valid) begin
       error_total <= error_sum;
       scaled_length <= length_sum;
@@ -364,12 +402,12 @@
   end
 
   // Triple the error for the digit products
-  always_ff @(posedge gated_clk) begin
+  always_ff @(posedge entry_clk) begin
     error_triple <= 33'(error_total) + {1'b0, error_total, 1'b0};
   end
 
   // Load the scale square and keep its first digit through the tripling cycle
-  always_ff @(posedge gated_clk) begin
+  always_ff @(posedge entry_clk) begin
     if (sum_valid) begin
       square_digits <= end_square;
     end else if (!scale_valid[1]) begin
@@ -395,11 +433,11 @@
     endcase
   end
 
-  always_ff @(posedge gated_clk) begin
+  always_ff @(posedge entry_clk) begin
     partial <= 35'(multiple_low) + {multiple_high, 2'd0};
   end
 
-  always_ff @(posedge gated_clk) begin
+  always_ff @(posedge entry_clk) begin
     if (scale_valid[3]) begin
       scaled <= 36'(partial);
     end else begin
@@ -407,7 +445,7 @@
     end
   end
 
-  always_ff @(posedge gated_clk) begin
+  always_ff @(posedge entry_clk) begin
     if (!rst_n) begin
       for (int step = 1; step <= 7; step++) begin
         scale_valid[step] <= 1'b0;
@@ -429,7 +467,7 @@
     end
   end
 
-  always_ff @(posedge gated_clk) begin
+  always_ff @(posedge entry_clk) begin
     if (scale_valid[7]) begin
       if (scaled[35:34] != 2'd0) begin
         cost_entry <= {26'h3FFFFFF, scaled_length};
diff -ru a/rtl_1g2/enc_dct_row.sv b/rtl_1g2/enc_dct_row.sv
--- a/rtl_1g2/enc_dct_row.sv
+++ b/rtl_1g2/enc_dct_row.sv
@@ -34,6 +34,7 @@
   };
 
   logic                     gated_clk;
+  logic                     row_clk;
   logic                     load;
   logic signed        [9:0] history [7];
   logic signed        [9:0] row [8];
@@ -80,6 +81,14 @@
     end
   end
 
+  // Gate the row halves and block tags
+  enc_clock_gate u_row_gate (
+    .clk(clk),
+    .enable(!rst_n | load),
+    .test_enable(scan_en),
+    .gated_clk(row_clk)
+  );
+
   // Fold the row into even and odd halves
   always_comb begin
     row[7] = sample_data;
@@ -88,18 +97,16 @@
     end
   end
 
-  always_ff @(posedge gated_clk) begin
-    if (load) begin
-      for (int x = 0; x < 4; x++) begin
-        even[x] <= 11'(row[x]) + 11'(row[7 - x]);
-        odd[x] <= 11'(row[x]) - 11'(row[7 - x]);
-      end
-      row_index <= sample_position[5:3];
+  always_ff @(posedge row_clk) begin
+    for (int x = 0; x < 4; x++) begin
+      even[x] <= 11'(row[x]) + 11'(row[7 - x]);
+      odd[x] <= 11'(row[x]) - 11'(row[7 - x]);
     end
+    row_index <= sample_position[5:3];
   end
 
   // Hold the block tags from the last row
-  always_ff @(posedge gated_clk) begin
+  always_ff @(posedge row_clk) begin
     if (load && sample_position[5:3] == 3'd7) begin
       block_index <= sample_block;
       block_bank <= sample_bank;
diff -ru a/rtl_1g2/enc_pass2.sv b/rtl_1g2/enc_pass2.sv
--- a/rtl_1g2/enc_pass2.sv
+++ b/rtl_1g2/enc_pass2.sv
@@ -34,6 +34,7 @@
 
   logic               busy;
   logic               pass2_clk;
+  logic               scale_clk;
   logic               read_from_b;
 
   logic               input_valid;
@@ -207,13 +208,27 @@
     quant_coef_odd <= input_pair[27:14];
     quant_weight_even <= input_chroma ? chroma_weight_even : luma_weight_even;
     quant_weight_odd <= input_chroma ? chroma_weight_odd : luma_weight_odd;
-    quant_scale <= input_scale;
     quant_component <= input_chroma ? (input_index[5] ? 2'd2 : 2'd1) : 2'd0;
   end
 
+  // Gate the macroblock scale
+  // The scale changes only with the macroblock, whose first pair has ring position 0, and the
+  // reciprocals follow one cycle later. At other pairs the scale registers hold what they would load.
+  enc_clock_gate u_scale_gate (
+    .clk(clk),
+    .enable(!rst_n | input_select[0] | input_select[1]),
+    .test_enable(scan_en),
+    .gated_clk(scale_clk)
+  );
+
+  always_ff @(posedge scale_clk) begin
+    quant_scale <= input_scale;
+  end
+
   // Requantize
   enc_quant u_quant_even (
     .clk(pass2_clk),
+    .scale_clk(scale_clk),
     .coef(quant_coef_even),
     .weight(quant_weight_even),
     .scale(quant_scale),
@@ -224,6 +239,7 @@
 
   enc_quant u_quant_odd (
     .clk(pass2_clk),
+    .scale_clk(scale_clk),
     .coef(quant_coef_odd),
     .weight(quant_weight_odd),
     .scale(quant_scale),
diff -ru a/rtl_1g2/enc_pix_in.sv b/rtl_1g2/enc_pix_in.sv
--- a/rtl_1g2/enc_pix_in.sv
+++ b/rtl_1g2/enc_pix_in.sv
@@ -3,9 +3,7 @@
 module enc_pix_in (
   input  logic              clk,
   input  logic              rst_n,
-  /* verilator lint_off UNUSEDSIGNAL */
   input  logic              scan_en,
-  /* verilator lint_on UNUSEDSIGNAL */
   input  logic              pix_valid,
   input  logic              pix_sof,
   input  logic        [9:0] pix_data,
@@ -37,6 +35,7 @@
   logic [12:0] count;
   logic        first;
   logic        last;
+  logic        slice_clk;
 
   // Register the pixel port
   // The valid flop is reset, so that samples at the two edges after reset release are not taken.
@@ -48,9 +47,12 @@
     end
   end
 
+  // Hold the sample while no pixel is valid, so that the transform's inputs stay still
   always_ff @(posedge clk) begin
-    input_sof <= pix_sof;
-    input_data <= pix_data;
+    if (pix_valid) begin
+      input_sof <= pix_sof;
+      input_data <= pix_data;
+    end
   end
 
   // Place the sample in its slice
@@ -61,29 +63,45 @@
   assign first = start | first_slice;
   assign last = input_valid & in_frame & ~input_sof & (sample_count == 13'h1FFF);
 
-  // Count samples and slices
+  // Count samples
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       in_frame <= 1'b0;
       sample_count <= 13'd0;
-      slice_index <= 16'd0;
       first_slice <= 1'b0;
-      bank <= 1'b0;
     end else begin
       if (start) begin
         in_frame <= 1'b1;
         sample_count <= 13'd1;
-        slice_index <= 16'd0;
       end else if (accept) begin
         sample_count <= sample_count + 13'd1;
       end
-      if (last) begin
-        slice_index <= slice_index + 16'd1;
-      end
       if (accept) begin
         first_slice <= first & ~last;
       end
+    end
+  end
+
+  // Gate the slice registers
+  // They change only at a frame start or at a slice end, which lies in the slice's last block.
+  enc_clock_gate u_slice_gate (
+    .clk(clk),
+    .enable(!rst_n | start | (input_valid & (&sample_count[12:6]))),
+    .test_enable(scan_en),
+    .gated_clk(slice_clk)
+  );
+
+  // Count slices
+  always_ff @(posedge slice_clk) begin
+    if (!rst_n) begin
+      slice_index <= 16'd0;
+      bank <= 1'b0;
+    end else begin
+      if (start) begin
+        slice_index <= 16'd0;
+      end
       if (last) begin
+        slice_index <= slice_index + 16'd1;
         bank <= ~bank;
       end
     end
@@ -95,16 +113,20 @@
       frame_sync <= 1'b0;
       slice_dropped <= 1'b0;
       slice_done <= 1'b0;
-      slice_number <= 16'd0;
-      slice_first <= 1'b0;
     end else begin
       frame_sync <= start;
       slice_dropped <= start & (sample_count != 13'd0);
       slice_done <= last;
-      if (last) begin
-        slice_number <= slice_index;
-        slice_first <= first_slice;
-      end
+    end
+  end
+
+  always_ff @(posedge slice_clk) begin
+    if (!rst_n) begin
+      slice_number <= 16'd0;
+      slice_first <= 1'b0;
+    end else if (last) begin
+      slice_number <= slice_index;
+      slice_first <= first_slice;
     end
   end
 
diff -ru a/rtl_1g2/enc_quant.sv b/rtl_1g2/enc_quant.sv
--- a/rtl_1g2/enc_quant.sv
+++ b/rtl_1g2/enc_quant.sv
@@ -2,6 +2,7 @@
 
 module enc_quant (
   input  logic               clk,
+  input  logic               scale_clk,
   input  logic signed [13:0] coef,
   input  logic        [7:0]  weight,
   input  logic        [7:0]  scale,
@@ -43,9 +44,12 @@
   logic               negative_5;
 
   // Look up reciprocals and take the magnitude
+  always_ff @(posedge scale_clk) begin
+    scale_recip <= RECIPROCAL[scale];
+  end
+
   always_ff @(posedge clk) begin
     weight_recip <= RECIPROCAL[weight];
-    scale_recip <= RECIPROCAL[scale];
     magnitude <= coef[13] ? 14'(-coef) : 14'(coef);
     negative_1 <= coef[13];
   end
diff -ru a/rtl_1g2/enc_reg_sets.sv b/rtl_1g2/enc_reg_sets.sv
--- a/rtl_1g2/enc_reg_sets.sv
+++ b/rtl_1g2/enc_reg_sets.sv
@@ -38,6 +38,7 @@
   output logic [511:0] lane_luma_w,
   output logic [511:0] lane_chroma_w,
   output logic [47:0]  lane_scale,
+  output logic [1:0]   lane_set_new,
 
   output logic [511:0] pass2_luma_w,
   output logic [511:0] pass2_chroma_w,
@@ -175,6 +176,15 @@
     end
   end
 
+  // Mark the two cycles after a lane set load
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      lane_set_new <= 2'b00;
+    end else begin
+      lane_set_new <= {lane_set_new[0], lane_load};
+    end
+  end
+
   // Pass-2 set
   // Copy the lane set in reset too, so that the pass-2 set needs no reset mux.
   // The lane set takes its reset values at the first edge of the reset, and the reset lasts at least four edges.
diff -ru a/rtl_1g2/enc_slice_count.sv b/rtl_1g2/enc_slice_count.sv
--- a/rtl_1g2/enc_slice_count.sv
+++ b/rtl_1g2/enc_slice_count.sv
@@ -3,6 +3,7 @@
 module enc_slice_count (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
   input  logic        bs_valid,
   input  logic        bs_last,
   output logic [15:0] count_gray
@@ -10,15 +11,23 @@
 
   logic [15:0] count;
   logic [15:0] count_next;
+  logic        count_clk;
 
   assign count_next = count + 16'd1;
 
   // Count slice ends, keeping a Gray copy for the fabric side
-  always_ff @(posedge clk) begin
+  enc_clock_gate u_gate (
+    .clk(clk),
+    .enable(!rst_n | (bs_valid & bs_last)),
+    .test_enable(scan_en),
+    .gated_clk(count_clk)
+  );
+
+  always_ff @(posedge count_clk) begin
     if (!rst_n) begin
       count <= 16'd0;
       count_gray <= 16'd0;
-    end else if (bs_valid && bs_last) begin
+    end else begin
       count <= count_next;
       count_gray <= count_next ^ (count_next >> 1);
     end
diff -ru a/rtl_1g2/mezz_enc.sv b/rtl_1g2/mezz_enc.sv
--- a/rtl_1g2/mezz_enc.sv
+++ b/rtl_1g2/mezz_enc.sv
@@ -197,6 +197,7 @@
   logic [511:0] lane_luma_w;
   logic [511:0] lane_chroma_w;
   logic [47:0] lane_scale;
+  logic [1:0] lane_set_new;
   logic [511:0] pass2_luma_w;
   logic [511:0] pass2_chroma_w;
   logic [47:0] pass2_scale;
@@ -230,6 +231,7 @@
     .lane_luma_w(lane_luma_w),
     .lane_chroma_w(lane_chroma_w),
     .lane_scale(lane_scale),
+    .lane_set_new(lane_set_new),
     .pass2_luma_w(pass2_luma_w),
     .pass2_chroma_w(pass2_chroma_w),
     .pass2_scale(pass2_scale),
@@ -293,6 +295,7 @@
       .lane_luma_w(lane_luma_w),
       .lane_chroma_w(lane_chroma_w),
       .lane_scale(lane_scale),
+      .lane_set_new(lane_set_new),
       .cost_valid(lane_cost_valid[k]),
       .cost_mb(lane_cost_mb[k]),
       .cost_bank(lane_cost_bank[k]),
@@ -388,6 +391,7 @@
   enc_coef_bank #(.BANK(1'b0)) u_coef_bank_a (
     .clk(core_clk),
     .rst_n(rst_n),
+    .scan_en(scan_en),
     .zz_valid(zz_valid),
     .zz_coef(zz_coef),
     .zz_pos(zz_pos),
@@ -408,6 +412,7 @@
   enc_coef_bank #(.BANK(1'b1)) u_coef_bank_b (
     .clk(core_clk),
     .rst_n(rst_n),
+    .scan_en(scan_en),
     .zz_valid(zz_valid),
     .zz_coef(zz_coef),
     .zz_pos(zz_pos),
@@ -493,6 +498,7 @@
   enc_slice_count u_slice_count (
     .clk(core_clk),
     .rst_n(rst_n),
+    .scan_en(scan_en),
     .bs_valid(bs_valid),
     .bs_last(bs_last),
     .count_gray(slice_count_gray)
