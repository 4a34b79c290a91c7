--- a/tests/netlist/xcheck_tb.sv
+++ b/tests/netlist/xcheck_tb.sv
@@ -17,7 +17,7 @@
   localparam int DRAIN_CYCLES = 8000;
   localparam int RESET_BUDGET = 512;
   localparam real WATCHDOG_NS = 400000.0;
-  localparam logic [7:0] REVISION = 8'h02;
+  localparam logic [7:0] REVISION = 8'h03;
   localparam real COUNT_BOUND_NS = 5 * FABRIC_PERIOD_NS + CORE_PERIOD_NS;
 
   // Register map
@@ -257,8 +257,16 @@
     // Read SLICE_COUNT back to back across each slice end and core reset while the bus runs
     if (core_reset_edges == 1 || (bs_valid === 1'b1 && bs_last === 1'b1)) count_burst = 8;
 
-    // A pix_sof is accepted from the third edge that samples core_rst_n at 1
-    if (pix_valid === 1'b1 && pix_sof === 1'b1 && core_history == 3'b111) frame_sync_due[core_edge + 2] = 1;
+    // A pix_sof is accepted where the edge two before sampled core_rst_n at 1
+    // That is from E0+2 on, and at the first two edges of a reset, which still take samples.
+    if (pix_valid === 1'b1 && pix_sof === 1'b1 && core_history[2]) begin
+      frame_sync_due[core_edge + 2] = 1;
+      frame_sync_due[core_edge + 3] = 1;
+    end
+
+    // End any frame_sync pulse at the third reset edge
+    if (core_reset_edges == 3)
+      for (int later = core_edge + 1; later <= core_edge + 3; later++) frame_sync_due.delete(later);
 
     if (core_watch) begin
       core_cycles++;
@@ -271,7 +279,7 @@
       if (core_reset_edges >= CORE_RESET_CYCLES && (bs_valid !== 1'b0 || frame_sync !== 1'b0))
         problem($sformatf("bs_valid %b and frame_sync %b at edge %0d of a core reset", bs_valid, frame_sync, core_reset_edges));
 
-      // Frame sync at the second edge after each accepted pix_sof only
+      // Frame sync at the second and third edges after each accepted pix_sof only
       sync_due = frame_sync_due.exists(core_edge);
       if (!$isunknown(frame_sync) && frame_sync !== sync_due)
         problem($sformatf("frame_sync %b, expected %b", frame_sync, sync_due));
@@ -608,14 +616,15 @@
     drive_sample(1'b0, 1'b0);
   endtask
 
-  // Samples while core_rst_n is held, with pix_sof from the third edge, where the core no longer takes them
+  // Samples while core_rst_n is held, with pix_sof from the second edge on
+  // The core still takes the sample at the second edge, but its frame_sync pulse must not start.
   // Each sample is driven at a falling edge, so the count of reset edges there is one less than at its own edge.
   task automatic hold_core_reset();
     forever begin
       @(negedge core_clk);
       if (core_reset_edges >= CORE_RESET_CYCLES) break;
       pix_valid = 1'b1;
-      pix_sof = (core_reset_edges >= 2);
+      pix_sof = (core_reset_edges >= 1);
       pix_data = sample_value(sample_number++);
     end
   endtask
@@ -776,6 +785,9 @@
       begin
         $display("sending a frame of 2 slices with budget %0d, core_rst_n at sample %0d of slice 1", base_budget, RESET_SAMPLE);
         send_frame(2, base_budget, SLICE_SAMPLES + RESET_SAMPLE);
+
+        // Send a pix_sof at the edge before the reset, whose two-cycle frame_sync must last to the third reset edge
+        drive_sample(1'b1, 1'b1);
         @(negedge core_clk);
         phase_traffic[phase] = traffic_note("a stream of reads and ERROR writes");
         core_rst_n = 1'b0;
