diff -ru a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -102,19 +102,27 @@
 Frame sync
 ~~~~~~~~~~
 
-From the first core reset on, ``frame_sync`` is checked at every edge of
-``core_clk``. It must be 1 exactly when an accepted ``pix_sof`` was sampled
-two or three edges before, and 0 from the fourth edge that samples
-``core_rst_n`` at 0 until the reset ends. A ``pix_sof`` at the first two such
-edges (R1 and R2) is accepted as before the reset, so a ``pix_sof`` at the
-edge before the reset (R0), at R1 and at R2 gives 2, 1 and 0 samples at 1.
-The log prints a line for each of these cases that a run meets. Two
-half-rate receivers sample ``frame_sync`` at the even and at the odd edges.
-For every frame start with no other start within three cycles on either
-side, each of them must see exactly one pulse begin in the two cycles of
-that start. At the end of each run the log gives how many accepted
-``pix_sof`` samples came 1 to 5 cycles after the one before and how many
-frame starts the receivers were checked on.
+``frame_sync`` is checked at every edge of ``core_clk`` from the fourth edge
+of the first core reset on. It must be 1 exactly when an accepted ``pix_sof``
+was sampled two or three edges before, and 0 from the fourth edge that
+samples ``core_rst_n`` at 0 until the reset ends. The first three edges of
+the first core reset are not checked, because they sample what the registers
+held at power-up. A ``pix_sof`` at the first two reset edges (R1 and R2) is
+accepted as before the reset, so a ``pix_sof`` at the edge before the reset
+(R0), at R1 and at R2 gives 2, 1 and 0 samples at 1. The log prints a line
+for each of these cases that a run meets.
+
+Two half-rate receivers sample ``frame_sync`` at the even and at the odd
+edges. For every frame start with no other start within three cycles on
+either side, each of them must see exactly one pulse begin in the two cycles
+of that start. Where such a start comes 4 or 5 cycles after the one before,
+the log prints a line with the gap, whether the start is at an even or an odd
+edge, and the edges where the two pulses begin. ``regs`` and ``reset_sweep``
+send lone ``pix_sof`` samples 4, 5, 4 and 5 cycles apart, so that each gap
+meets both receivers at both phases, and fail if any of the four cases is
+missed. At the end of each run the log gives how many accepted ``pix_sof``
+samples came 1 to 5 cycles after the one before and how many frame starts
+the receivers were checked on, by gap and phase for gaps of 4 and 5.
 
 Memory checks
 ~~~~~~~~~~~~~
@@ -231,7 +239,8 @@
                    ERROR at counts 0 and 1 and changes nothing, and reads of
                    other sizes get ERROR. Reads across the end of an 8-word
                    slice. Lone ``pix_sof`` samples 1, 2, 3, 4 and 5 cycles
-                   apart.
+                   apart, and 4, 5, 4 and 5 cycles apart while the set of
+                   the 8-word slice is written.
 ``reset_core``     Both resets at the 4-cycle minimum from a random state.      R3, R4
                    ``core_rst_n`` alone for 4 cycles while slice 1 is sent
                    and slice 2 arrives: slice 1 is cut, nothing more is sent.
@@ -277,7 +286,8 @@
                    after every ``hresetn`` (unchanged) and after every
                    ``core_rst_n`` (0, and 1 after the next frame). The core
                    resets in the ``DROPPED`` clear take a ``pix_sof`` at R0,
-                   R1 or R2 in turn.
+                   R1 or R2 in turn. Lone ``pix_sof`` samples 4, 5, 4 and 5
+                   cycles apart while the last set is written.
 =================  ===========================================================  =================
 
 Review findings
diff -ru a/tb/mezz_enc_tb.sv b/tb/mezz_enc_tb.sv
--- a/tb/mezz_enc_tb.sv
+++ b/tb/mezz_enc_tb.sv
@@ -422,6 +422,8 @@
   longint    half_rise_edge [2] = '{-1, -1};
   int        isolated_starts = 0;
   int        isolated_after [6] = '{0, 0, 0, 0, 0, 0};
+  int        isolated_phase [2][2] = '{'{0, 0}, '{0, 0}};
+  string     parity_names [2] = '{"even", "odd"};
 
   function automatic string reset_edge_list(int first);
     string text = "";
@@ -446,6 +448,10 @@
     end
 
     // Expect 1 for an accepted pix_sof two or three edges back, and 0 from the fourth reset edge on
+    // The check starts at the fourth edge of the first core reset. The three
+    // edges before it sample what the registers held at power-up, which no
+    // reset has cleared yet.
+    if (sync_reset_edges > RESET_TAKES) sync_armed = 1;
     expected = (sof_history[1] || sof_history[2]) && sync_reset_edges <= RESET_TAKES;
     if (sync_armed && frame_sync !== expected)
       fail($sformatf("frame_sync=%b at core edge %0d, expected %0b (accepted pix_sof 2 and 3 edges back: %0b %0b, reset edge %0d)",
@@ -460,6 +466,11 @@
       if (half_rise_edge[(start + 2) % 2] != start + 2 || half_rise_edge[(start + 3) % 2] != start + 3)
         fail($sformatf("half-rate receivers: frame start at core edge %0d gives pulses from edges %0d and %0d, expected %0d and %0d",
                        start, half_rise_edge[(start + 2) % 2], half_rise_edge[(start + 3) % 2], start + 2, start + 3));
+      if (gap >= 4) begin
+        isolated_phase[gap - 4][start % 2]++;
+        $display("  frame_sync: gap of %0d, frame start at %s core edge %0d, pulses begin at edge %0d (even receiver) and %0d (odd receiver)",
+                 gap, parity_names[start % 2], start, half_rise_edge[0], half_rise_edge[1]);
+      end
     end
 
     // Sample at half rate
@@ -501,7 +512,6 @@
       sof_history = '0;
       last_sof_edge = -1;
     end
-    if (sync_reset_edges > RESET_TAKES) sync_armed = 1;
   end
 
   task automatic report_frame_sync();
@@ -509,6 +519,8 @@
              sync_sofs, sof_gaps[1], sof_gaps[2], sof_gaps[3], sof_gaps[4], sof_gaps[5]);
     $display("  frame_sync: half-rate receivers counted %0d and %0d pulses, one at each phase for each of %0d frame starts checked (%0d after a gap of 4, %0d after 5)",
              half_pulses[0], half_pulses[1], isolated_starts, isolated_after[4], isolated_after[5]);
+    $display("  frame_sync: half-rate starts after a gap of 4 at even and odd edges %0d and %0d, after 5 %0d and %0d",
+             isolated_phase[0][0], isolated_phase[0][1], isolated_phase[1][0], isolated_phase[1][1]);
     if (reset_sof_hits[0] + reset_sof_hits[1] + reset_sof_hits[2] > 0)
       $display("  frame_sync: pix_sof at R0, R1 and R2 of a core reset %0d, %0d and %0d times", reset_sof_hits[0],
                reset_sof_hits[1], reset_sof_hits[2]);
@@ -1643,6 +1655,39 @@
       fail("the half-rate receivers were not checked on the starts after gaps of 4 and 5");
   endtask
 
+  // Lone pix_sof samples 4, 5, 4 and 5 cycles apart, which put each gap at an even and at an odd edge
+  task automatic send_spaced_frame_starts();
+    int hits_before [2][2];
+    hits_before = isolated_phase;
+    send_sample(1, 10'h200);
+    for (int step = 0; step < 4; step++) begin
+      idle_core(3 + step % 2);
+      send_sample(1, 10'h200);
+    end
+    idle_core(5);
+    for (int gap = 4; gap <= 5; gap++)
+      for (int parity = 0; parity < 2; parity++)
+        if (isolated_phase[gap - 4][parity] == hits_before[gap - 4][parity])
+          fail($sformatf("the half-rate receivers were not checked on a start %0d cycles after the one before at an %s edge",
+                         gap, parity_names[parity]));
+  endtask
+
+  // Write a set while the spaced frame starts go out, so that the run keeps its length
+  // No commit may be pending, or the starts would arm its load.
+  task automatic program_set_with_frame_starts(reg_set_t set);
+    bit written = 0;
+    fork
+      begin
+        program_set(set);
+        written = 1;
+      end
+      begin
+        send_spaced_frame_starts();
+        if (written) fail("the spaced frame starts outlasted the writes of the set");
+      end
+    join
+  endtask
+
   // A two-sample slice cut by pix_sof, so DROPPED is set
   task automatic make_drop();
     send_sample(1, 10'h155);
@@ -1892,8 +1937,8 @@
     send_frame(1, SET_A, -1);
     wait_slices(8, "frames 7 and 8");
 
-    $display("  a BUDGET below 8 codes slices of 8 words");
-    program_set(sets[SET_SMALL]);
+    $display("  a BUDGET below 8 codes slices of 8 words, with frame starts 4 and 5 cycles apart while it is written");
+    program_set_with_frame_starts(sets[SET_SMALL]);
     commit();
     idle_core(40);
     fork
@@ -2206,9 +2251,10 @@
 
   int programmed_now = SET_A;
 
-  task automatic commit_other_set(output int chosen);
+  task automatic commit_other_set(output int chosen, input bit frame_starts = 0);
     chosen = (programmed_now == SET_A) ? SET_B : SET_A;
-    program_set(sets[chosen]);
+    if (frame_starts) program_set_with_frame_starts(sets[chosen]);
+    else program_set(sets[chosen]);
     programmed_now = chosen;
     commit();
   endtask
@@ -2360,9 +2406,9 @@
     foreach (hits_before[r])
       if (reset_sof_hits[r] == hits_before[r]) fail($sformatf("no core reset in a DROPPED clear met a pix_sof at R%0d", r));
 
-    $display("  a last commit and frame");
+    $display("  a last commit and frame, with frame starts 4 and 5 cycles apart while the set is written");
     done = slices_done;
-    commit_other_set(chosen);
+    commit_other_set(chosen, 1);
     idle_core(16);
     send_frame(1, chosen, -1);
     wait_slices(done + 1, "last frame");
