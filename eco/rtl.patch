diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -17,7 +17,9 @@
     "rtl/enc_pass2.sv",
     "rtl/enc_packer.sv",
     "rtl/enc_reg_sets.sv",
+    "rtl/enc_count_sync.sv",
     "rtl/enc_ahb_regs.sv",
+    "rtl/enc_slice_count.sv",
     "rtl/mezz_enc.sv"
   ],
   "inc": [],
diff -ruN a/rtl/enc_ahb_regs.sv b/rtl/enc_ahb_regs.sv
--- a/rtl/enc_ahb_regs.sv
+++ b/rtl/enc_ahb_regs.sv
@@ -36,12 +36,14 @@
   output logic         truncated_clear_request,
   input  logic         truncated_clear_ack,
   output logic         dropped_clear_request,
-  input  logic         dropped_clear_ack
+  input  logic         dropped_clear_ack,
+
+  input  logic [15:0]  slice_count_gray
 );
 
   localparam logic [2:0] SIZE_WORD = 3'b010;
   localparam logic [15:0] ID_MARK = 16'h4D45;
-  localparam logic [7:0] ID_REVISION = 8'h01;
+  localparam logic [7:0] ID_REVISION = 8'h02;
   localparam logic [11:0] BUDGET_MIN = 12'd8;
   localparam logic [11:0] BUDGET_MAX = 12'd2048;
 
@@ -103,6 +105,15 @@
     .q(dropped_clear_ack_sync)
   );
 
+  // Synchronize the slice count
+  logic [15:0] count_held;
+
+  enc_count_sync #(.WIDTH(16)) u_count_sync (
+    .clk(hclk),
+    .gray(slice_count_gray),
+    .count(count_held)
+  );
+
   // Count out the synchronizers after a fabric reset
   // The synchronizers leave reset two edges after hresetn and hold real values two edges later, so transfers wait until the fourth edge.
   logic [2:0] settle_count;
@@ -127,6 +138,7 @@
   logic address_scale;
   logic address_luma;
   logic address_chroma;
+  logic address_count;
   logic address_mapped;
   logic address_programmed;
   logic address_error;
@@ -139,9 +151,10 @@
   assign address_scale = (haddr[11:6] == 6'h00) & (haddr[5:2] >= 4'd4) & (haddr[5:2] <= 4'd9);
   assign address_luma = haddr[11:6] == 6'h04;
   assign address_chroma = haddr[11:6] == 6'h05;
-  assign address_mapped = address_ctrl | address_status | address_id | address_budget | address_scale | address_luma | address_chroma;
+  assign address_count = haddr[11:2] == 10'h00A;
+  assign address_mapped = address_ctrl | address_status | address_id | address_budget | address_scale | address_luma | address_chroma | address_count;
   assign address_programmed = address_budget | address_scale | address_luma | address_chroma;
-  assign address_error = !address_mapped | (haddr[1:0] != 2'b00) | (hsize != SIZE_WORD) | (hwrite & address_id);
+  assign address_error = !address_mapped | (haddr[1:0] != 2'b00) | (hsize != SIZE_WORD) | (hwrite & (address_id | address_count));
 
   // Bus state
   logic active;
@@ -155,6 +168,7 @@
   logic phase_scale;
   logic phase_luma;
   logic phase_chroma;
+  logic phase_count;
   logic [3:0] phase_index;
   logic ready;
   logic response;
@@ -221,6 +235,7 @@
       phase_scale <= 1'b0;
       phase_luma <= 1'b0;
       phase_chroma <= 1'b0;
+      phase_count <= 1'b0;
       phase_index <= 4'd0;
     end else if (ready && accept) begin
       phase_write <= hwrite;
@@ -233,6 +248,7 @@
       phase_scale <= address_scale;
       phase_luma <= address_luma;
       phase_chroma <= address_chroma;
+      phase_count <= address_count;
       phase_index <= haddr[5:2];
     end
   end
@@ -417,6 +433,7 @@
     if (phase_chroma) begin
       hrdata = chroma_word[phase_index];
     end
+    hrdata = hrdata | {16'd0, count_held & {16{phase_count}}};
   end
 
 endmodule
diff -ruN a/rtl/enc_count_sync.sv b/rtl/enc_count_sync.sv
--- a/rtl/enc_count_sync.sv
+++ b/rtl/enc_count_sync.sv
@@ -0,0 +1,36 @@
+// Gray count synchronizer
+
+module enc_count_sync #(
+  parameter int WIDTH = 16
+) (
+  input  logic             clk,
+  input  logic [WIDTH-1:0] gray,
+  output logic [WIDTH-1:0] count
+);
+
+  // Sample each bit twice, and keep the previous sample
+  // The flops have no reset, so that a reset of the receiving domain keeps
+  // the count. A value is taken only when two samples in a row agree, because
+  // a reset of the sending domain changes several bits at one edge.
+  logic [WIDTH-1:0] first;
+  logic [WIDTH-1:0] sample;
+  logic [WIDTH-1:0] previous;
+  logic [WIDTH-1:0] binary;
+
+  always_ff @(posedge clk) begin
+    first <= gray;
+    sample <= first;
+    previous <= sample;
+  end
+
+  for (genvar n = 0; n < WIDTH; n++) begin : g_binary
+    assign binary[n] = ^sample[WIDTH-1:n];
+  end
+
+  always_ff @(posedge clk) begin
+    if (sample == previous) begin
+      count <= binary;
+    end
+  end
+
+endmodule
diff -ruN a/rtl/enc_slice_count.sv b/rtl/enc_slice_count.sv
--- a/rtl/enc_slice_count.sv
+++ b/rtl/enc_slice_count.sv
@@ -0,0 +1,36 @@
+// Slice counter
+
+module enc_slice_count (
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic        bs_valid,
+  input  logic        bs_last,
+  output logic [15:0] count_gray
+);
+
+  logic [15:0] count;
+  logic [15:0] count_next;
+
+  assign count_next = count + 16'd1;
+
+  // Count slice ends, keeping a Gray copy for the fabric side
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      count <= 16'd0;
+      count_gray <= 16'd0;
+    end else if (bs_valid && bs_last) begin
+      count <= count_next;
+      count_gray <= count_next ^ (count_next >> 1);
+    end
+  end
+
+  // Check the Gray copy
+  // Both hold from the first reset on: the copy matches the count, and
+  // outside a reset it changes in one bit at most.
+  gray_code: assert property (@(posedge clk) disable iff (!rst_n)
+    $past(!rst_n) || $past(count_gray == (count ^ (count >> 1))) |-> count_gray == (count ^ (count >> 1)));
+
+  gray_step: assert property (@(posedge clk) disable iff (!rst_n)
+    $past(rst_n) && $past(count_gray == (count ^ (count >> 1))) |-> $countones(count_gray ^ $past(count_gray)) <= 1);
+
+endmodule
diff -ruN a/rtl/mezz_enc.sv b/rtl/mezz_enc.sv
--- a/rtl/mezz_enc.sv
+++ b/rtl/mezz_enc.sv
@@ -235,6 +235,8 @@
     .pass2_budget(pass2_budget)
   );
 
+  logic [15:0] slice_count_gray;
+
   enc_ahb_regs #(.NUM_CAND(NUM_CAND)) u_ahb_regs (
     .hclk(hclk),
     .hresetn(hresetn),
@@ -263,7 +265,8 @@
     .truncated_clear_request(truncated_clear_request),
     .truncated_clear_ack(truncated_clear_ack),
     .dropped_clear_request(dropped_clear_request),
-    .dropped_clear_ack(dropped_clear_ack)
+    .dropped_clear_ack(dropped_clear_ack),
+    .slice_count_gray(slice_count_gray)
   );
 
   // Cost lanes
@@ -485,6 +488,15 @@
     .frag_last(frag_last)
   );
 
+  // Slice counter
+  enc_slice_count u_slice_count (
+    .clk(core_clk),
+    .rst_n(rst_n),
+    .bs_valid(bs_valid),
+    .bs_last(bs_last),
+    .count_gray(slice_count_gray)
+  );
+
   // Packer
   enc_packer u_packer (
     .clk(core_clk),
