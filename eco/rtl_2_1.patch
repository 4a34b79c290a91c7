diff -ru a/rtl_1g2/enc_ahb_regs.sv b/rtl_1g2/enc_ahb_regs.sv
--- a/rtl_1g2/enc_ahb_regs.sv
+++ b/rtl_1g2/enc_ahb_regs.sv
@@ -43,7 +43,7 @@
 
   localparam logic [2:0] SIZE_WORD = 3'b010;
   localparam logic [15:0] ID_MARK = 16'h4D45;
-  localparam logic [7:0] ID_REVISION = 8'h02;
+  localparam logic [7:0] ID_REVISION = 8'h03;
   localparam logic [11:0] BUDGET_MIN = 12'd8;
   localparam logic [11:0] BUDGET_MAX = 12'd2048;
 
diff -ru a/rtl_1g2/enc_pix_in.sv b/rtl_1g2/enc_pix_in.sv
--- a/rtl_1g2/enc_pix_in.sv
+++ b/rtl_1g2/enc_pix_in.sv
@@ -10,6 +10,7 @@
   input  logic              pix_sof,
   input  logic        [9:0] pix_data,
   output logic              frame_sync,
+  output logic              frame_sync_held,
   output logic              sof_accepted,
   output logic              slice_dropped,
   output logic              slice_done,
@@ -109,6 +110,18 @@
 
   assign sof_accepted = frame_sync;
 
+  // Hold the frame sync output for two cycles (release 2.1)
+  // The port pulse covers the cycle after frame_sync as well, so that a
+  // receiver at half the core rate samples it at either phase. frame_sync
+  // itself stays the one-cycle internal frame start.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      frame_sync_held <= 1'b0;
+    end else begin
+      frame_sync_held <= start | frame_sync;
+    end
+  end
+
   // Send the level-shifted sample on
   // Inverting the top bit subtracts 512 and leaves a two's complement value.
   always_ff @(posedge clk) begin
diff -ru a/rtl_1g2/mezz_enc.sv b/rtl_1g2/mezz_enc.sv
--- a/rtl_1g2/mezz_enc.sv
+++ b/rtl_1g2/mezz_enc.sv
@@ -86,7 +86,8 @@
     .pix_valid(pix_valid),
     .pix_sof(pix_sof),
     .pix_data(pix_data),
-    .frame_sync(frame_sync),
+    .frame_sync(),
+    .frame_sync_held(frame_sync),
     .sof_accepted(sof_accepted),
     .slice_dropped(slice_dropped),
     .slice_done(slice_done),
