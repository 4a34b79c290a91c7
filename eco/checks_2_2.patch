diff -ru a/tests/netlist/xcheck_tb.sv b/tests/netlist/xcheck_tb.sv
--- a/tests/netlist/xcheck_tb.sv
+++ b/tests/netlist/xcheck_tb.sv
@@ -102,10 +102,10 @@
   // Phases and their results
   //--------------------------------------------------------------------------
 
-  localparam int PHASES = 4;
+  localparam int PHASES = 5;
 
-  string phase_names [PHASES] = '{"both resets from X", "core_rst_n alone", "hresetn alone", "both resets"};
-  string phase_traffic [PHASES] = '{"quiet inputs", "", "", ""};
+  string phase_names [PHASES] = '{"both resets from X", "core_rst_n alone", "hresetn alone", "both resets", "pix_sof at R1"};
+  string phase_traffic [PHASES] = '{"quiet inputs", "", "", "", "a lone pix_sof at R1, quiet bus"};
   int    phase = 0;
   int    phase_problems [PHASES];
   int    phase_unknown [PHASES];
@@ -229,6 +229,7 @@
   int   core_reset_edges = 0;
   bit   [2:0] core_history = '0;
   bit   frame_sync_due [int];
+  logic [4:1] reset_sync_samples;
   int   expected_budgets [$];
   int   open_words = -1;
   int   open_budget = 0;
@@ -245,6 +246,7 @@
       core_reset_edges++;
     end
     if (core_reset_edges == CORE_RESET_CYCLES) core_watch = 1;
+    if (core_reset_edges >= 1 && core_reset_edges <= 4) reset_sync_samples[core_reset_edges] = frame_sync;
 
     // Count each last word, up to the third reset edge, which clears the count
     if (core_reset_edges >= 3) set_count(16'd0);
@@ -884,6 +886,25 @@
     drain(DRAIN_CYCLES);
     expect_read(STATUS, 32'h0, ~TRUNCATED, "STATUS after the last commit");
     expect_count_settled("SLICE_COUNT after the last frame");
+
+    // Phase 5: core_rst_n alone with a pix_sof at R1 and none at R0 or R2, which gives frame_sync at R3 only
+    start_phase(4);
+    idle_pixels(FRAME_GAP);
+    @(negedge core_clk);
+    core_rst_n = 1'b0;
+    pix_valid = 1'b1;
+    pix_sof = 1'b1;
+    pix_data = sample_value(sample_number++);
+    do drive_sample(1'b0, 1'b0); while (core_reset_edges < CORE_RESET_CYCLES);
+    release_core_reset();
+    $display("core_rst_n released after %0d edges, frame_sync %b %b %b %b at R1 to R4", phase_core_length[phase],
+             reset_sync_samples[1], reset_sync_samples[2], reset_sync_samples[3], reset_sync_samples[4]);
+    if (reset_sync_samples !== 4'b0100)
+      problem($sformatf("pix_sof at R1 of a core reset gives frame_sync %b at R4 to R1, expected 0100", reset_sync_samples));
+    idle_pixels(FRAME_GAP);
+    wait_count_bound();
+    expect_count("SLICE_COUNT once the bound has passed after the core reset");
+    expect_read(STATUS, CORE_DEFAULTS, '1, "STATUS after core_rst_n with a pix_sof at R1");
     end_phase();
 
     judge();
@@ -911,9 +932,9 @@
     end
     $display("bitstream words %0d, with unknown bs_data %0d", words, data_unknown);
     $display("register reads %0d, with unknown hrdata %0d", reads, read_unknown);
-    $display("SLICE_COUNT reads %0d, with unknown bits %0d, within the bound of a change %0d, by phase %0d %0d %0d %0d",
+    $display("SLICE_COUNT reads %0d, with unknown bits %0d, within the bound of a change %0d, by phase %0d %0d %0d %0d %0d",
              count_reads, count_unknown, count_reads_near_change, phase_count_reads[0], phase_count_reads[1],
-             phase_count_reads[2], phase_count_reads[3]);
+             phase_count_reads[2], phase_count_reads[3], phase_count_reads[4]);
     if (data_unknown || read_unknown) failed++;
 
     $display("reset phase           core_rst_n  hresetn  transfers  slices  cut  unknown  problems  us     result");
