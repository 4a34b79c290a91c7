diff -ru a/rtl_1g2/enc_reg_sets.sv b/rtl_1g2/enc_reg_sets.sv
--- a/rtl_1g2/enc_reg_sets.sv
+++ b/rtl_1g2/enc_reg_sets.sv
@@ -51,6 +51,11 @@
   localparam logic [11:0] BUDGET_RESET = 12'd512;
 
   // Synchronize fabric requests
+  // The core's half of each sticky clear handshake (the clear synchronizers
+  // and the acknowledge flops below) takes no reset, so that the handshake
+  // runs through a core reset and a clear written during one lands within its
+  // bound. hresetn holds both requests at 0, which clears that half within
+  // three edges.
   logic request_sync;
   logic truncated_clear_sync;
   logic dropped_clear_sync;
@@ -64,14 +69,14 @@
 
   enc_sync #(.RESET_VALUE(1'b0)) u_truncated_clear_sync (
     .clk(clk),
-    .rst_n(rst_n),
+    .rst_n(1'b1),
     .d(truncated_clear_request),
     .q(truncated_clear_sync)
   );
 
   enc_sync #(.RESET_VALUE(1'b0)) u_dropped_clear_sync (
     .clk(clk),
-    .rst_n(rst_n),
+    .rst_n(1'b1),
     .d(dropped_clear_request),
     .q(dropped_clear_sync)
   );
@@ -113,14 +118,16 @@
   assign dropped_clear_ack = dropped_clear_seen;
 
   always_ff @(posedge clk) begin
+    truncated_clear_seen <= truncated_clear_sync;
+    dropped_clear_seen <= dropped_clear_sync;
+  end
+
+  // A clear that lands during a core reset finds the flag already cleared.
+  always_ff @(posedge clk) begin
     if (!rst_n) begin
-      truncated_clear_seen <= 1'b0;
-      dropped_clear_seen <= 1'b0;
       truncated <= 1'b0;
       dropped <= 1'b0;
     end else begin
-      truncated_clear_seen <= truncated_clear_sync;
-      dropped_clear_seen <= dropped_clear_sync;
       if (slice_truncated) begin
         truncated <= 1'b1;
       end else if (truncated_clear_sync && !truncated_clear_seen) begin
