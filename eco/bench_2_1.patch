diff -ru a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -18,7 +18,7 @@
 
 The bench writes no file, uses no DPI and overrides no parameter. It reads
 ``NUM_CAND`` from ``ID`` and stops when a case was written for another value.
-It requires the revision of release 1.1 (2) in bits 7:0 of ``ID``.
+It requires the revision of release 2.1 (3) in bits 7:0 of ``ID``.
 
 Files
 -----
@@ -84,14 +84,13 @@
 * The latency, from the edge that samples a slice's last sample to the edge
   that samples its first word, is at most 400 cycles.
 
-The bench also checks that ``frame_sync`` is 1 at exactly the second edge
-after each accepted ``pix_sof`` and at no other edge, that no control output
-is unknown once a reset has acted, and that an ERROR response takes its two
-cycles. During a core reset it takes the words that leave at the first three
-edges that sample ``core_rst_n`` at 0, as the interface specification's
-section on resets allows, and from the fourth such edge it requires
-``bs_valid`` and ``frame_sync`` at 0. A core reset that the bench itself
-drives for fewer than four edges fails the run.
+The bench also checks that no control output is unknown once a reset has
+acted, and that an ERROR response takes its two cycles. During a core reset
+it takes the words that leave at the first three edges that sample
+``core_rst_n`` at 0, as the interface specification's section on resets
+allows, and from the fourth such edge it requires ``bs_valid`` and
+``frame_sync`` at 0. A core reset that the bench itself drives for fewer than
+four edges fails the run.
 
 Each run of a vector case ends with the sticky bits. The bench writes
 ``0xFFFF_FFFE`` to ``CTRL``, whose bits other than COMMIT ignore writes, waits
@@ -100,6 +99,23 @@
 cleared them itself. Bits 3 and 4 of that write are the clear bits of
 ``STATUS``, so a clear that is decoded without its address shows here.
 
+Frame sync
+~~~~~~~~~~
+
+From the first core reset on, ``frame_sync`` is checked at every edge of
+``core_clk``. It must be 1 exactly when an accepted ``pix_sof`` was sampled
+two or three edges before, and 0 from the fourth edge that samples
+``core_rst_n`` at 0 until the reset ends. A ``pix_sof`` at the first two such
+edges (R1 and R2) is accepted as before the reset, so a ``pix_sof`` at the
+edge before the reset (R0), at R1 and at R2 gives 2, 1 and 0 samples at 1.
+The log prints a line for each of these cases that a run meets. Two
+half-rate receivers sample ``frame_sync`` at the even and at the odd edges.
+For every frame start with no other start within three cycles on either
+side, each of them must see exactly one pulse begin in the two cycles of
+that start. At the end of each run the log gives how many accepted
+``pix_sof`` samples came 1 to 5 cycles after the one before and how many
+frame starts the receivers were checked on.
+
 Memory checks
 ~~~~~~~~~~~~~
 
@@ -164,9 +180,11 @@
 is late, and compares the count with the case's number of slices at the end.
 The events hold back ``pix_sof`` until they are done, so a read there would
 add gaps to the stream. The log says how many slice ends were read across
-and how many were passed over for each reason. The reads across an 8-word
-slice in ``regs`` and after the resets in ``reset_both`` have no other
-traffic, and there a late slice end fails the run.
+and how many were passed over for each reason. A case whose slice ends
+without an event due are all late fails, because it would otherwise pass
+without a single read across a slice end. The reads across an 8-word slice
+in ``regs`` and after the resets in ``reset_both`` have no other traffic, and
+there a late slice end fails the run.
 
 Runs
 ----
@@ -212,7 +230,8 @@
                    ``SLICE_COUNT`` reads 0 after both resets, a write gets
                    ERROR at counts 0 and 1 and changes nothing, and reads of
                    other sizes get ERROR. Reads across the end of an 8-word
-                   slice.
+                   slice. Lone ``pix_sof`` samples 1, 2, 3, 4 and 5 cycles
+                   apart.
 ``reset_core``     Both resets at the 4-cycle minimum from a random state.      R3, R4
                    ``core_rst_n`` alone for 4 cycles while slice 1 is sent
                    and slice 2 arrives: slice 1 is cut, nothing more is sent.
@@ -256,7 +275,9 @@
                    same for every cycle of a ``DROPPED`` clear, after which
                    the bit must set and clear again. ``SLICE_COUNT`` is read
                    after every ``hresetn`` (unchanged) and after every
-                   ``core_rst_n`` (0, and 1 after the next frame).
+                   ``core_rst_n`` (0, and 1 after the next frame). The core
+                   resets in the ``DROPPED`` clear take a ``pix_sof`` at R0,
+                   R1 or R2 in turn.
 =================  ===========================================================  =================
 
 Review findings
diff -ru a/tb/mezz_enc_tb.sv b/tb/mezz_enc_tb.sv
--- a/tb/mezz_enc_tb.sv
+++ b/tb/mezz_enc_tb.sv
@@ -22,7 +22,7 @@
   localparam int DEFAULTS_BIT = 2;
   localparam int TRUNCATED_BIT = 3;
   localparam int DROPPED_BIT = 4;
-  localparam logic [7:0] REVISION = 8'd2;
+  localparam logic [7:0] REVISION = 8'd3;
 
   localparam int LATENCY_LIMIT = 400;
   localparam int SLICE_PERIOD_LIMIT = 8192;
@@ -174,8 +174,6 @@
   bit     core_armed = 0;
   bit     in_frame = 0;
   int     slice_fill = 0;
-  bit     sync_due1 = 0;
-  bit     sync_due2 = 0;
   int     sofs_accepted = 0;
   int     drops_predicted = 0;
 
@@ -352,8 +350,6 @@
       since_release = 0;
       in_frame = 0;
       slice_fill = 0;
-      sync_due1 = 0;
-      sync_due2 = 0;
       // The core takes core_rst_n through a two-flop synchronizer, so words
       // may still leave at the first three edges that sample the reset.
       if (reset_edges <= RESET_TAKES && core_armed) begin
@@ -381,19 +377,12 @@
           fail($sformatf("unknown control output: bs_valid=%b bs_first=%b bs_last=%b frame_sync=%b",
                          bs_valid, bs_first, bs_last, frame_sync));
 
-        // Check frame_sync two edges after each accepted pix_sof
-        if (frame_sync !== sync_due1)
-          fail($sformatf("frame_sync=%b at core edge %0d, expected %0b", frame_sync, core_edge, sync_due1));
-        sync_due1 = sync_due2;
-        sync_due2 = 0;
-
         // Follow the accepted samples
         if (pix_valid === 1'b1 && since_release >= 3) begin
           if (pix_sof === 1'b1) begin
             if (in_frame && slice_fill != 0) drops_predicted++;
             in_frame = 1;
             slice_fill = 0;
-            sync_due2 = 1;
             sofs_accepted++;
           end
           if (in_frame) slice_fill = (slice_fill + 1) % SLICE_SAMPLES;
@@ -407,6 +396,125 @@
   end
 
   //--------------------------------------------------------------------------
+  // Frame sync monitor
+  //--------------------------------------------------------------------------
+
+  // Edge history, bit k for the edge k + 1 edges back: accepted pix_sof, and
+  // reset edges from the fourth on, where frame_sync must be 0
+  bit [15:0] sof_history = '0;
+  bit [15:0] quiet_history = '0;
+  longint    sync_edge = 0;
+  longint    sync_release_edge = 0;
+  int        sync_reset_edges = 0;
+  bit        sync_armed = 0;
+  longint    last_sof_edge = -1;
+  int        sync_sofs = 0;
+  int        sof_gaps [6] = '{0, 0, 0, 0, 0, 0};
+
+  // pix_sof at R0, R1 and R2 of the current core reset, and frame_sync at R1 to R4
+  bit [2:0]  reset_sofs = '0;
+  bit [4:1]  reset_samples = '0;
+  int        reset_sof_hits [3] = '{0, 0, 0};
+
+  // Half-rate receivers on even and odd edges: last sample, pulses and the edge of the last one
+  bit        half_level [2] = '{0, 0};
+  int        half_pulses [2] = '{0, 0};
+  longint    half_rise_edge [2] = '{-1, -1};
+  int        isolated_starts = 0;
+  int        isolated_after [6] = '{0, 0, 0, 0, 0, 0};
+
+  function automatic string reset_edge_list(int first);
+    string text = "";
+    for (int r = first; r <= 4; r++)
+      if (reset_samples[r]) text = (text == "") ? $sformatf("R%0d", r) : {text, $sformatf(" R%0d", r)};
+    return (text == "") ? "no edge" : text;
+  endfunction
+
+  always @(posedge core_clk) begin
+    bit expected;
+    bit accepted;
+    int phase;
+    longint start;
+    int gap;
+    int ones;
+
+    sync_edge++;
+    if (core_rst_n !== 1'b1) sync_reset_edges++;
+    else if (sync_reset_edges > 0) begin
+      sync_reset_edges = 0;
+      sync_release_edge = sync_edge;
+    end
+
+    // Expect 1 for an accepted pix_sof two or three edges back, and 0 from the fourth reset edge on
+    expected = (sof_history[1] || sof_history[2]) && sync_reset_edges <= RESET_TAKES;
+    if (sync_armed && frame_sync !== expected)
+      fail($sformatf("frame_sync=%b at core edge %0d, expected %0b (accepted pix_sof 2 and 3 edges back: %0b %0b, reset edge %0d)",
+                     frame_sync, sync_edge, expected, sof_history[1], sof_history[2], sync_reset_edges));
+
+    // Check one pulse at each phase for a start 4 or more edges from the starts beside it
+    if (sof_history[3] && sof_history[6:4] == 0 && sof_history[2:0] == 0 && quiet_history[1:0] == 0) begin
+      start = sync_edge - 4;
+      gap = sof_history[7] ? 4 : sof_history[8] ? 5 : 0;
+      isolated_starts++;
+      isolated_after[gap]++;
+      if (half_rise_edge[(start + 2) % 2] != start + 2 || half_rise_edge[(start + 3) % 2] != start + 3)
+        fail($sformatf("half-rate receivers: frame start at core edge %0d gives pulses from edges %0d and %0d, expected %0d and %0d",
+                       start, half_rise_edge[(start + 2) % 2], half_rise_edge[(start + 3) % 2], start + 2, start + 3));
+    end
+
+    // Sample at half rate
+    phase = int'(sync_edge % 2);
+    if (frame_sync === 1'b1 && !half_level[phase]) begin
+      half_pulses[phase]++;
+      half_rise_edge[phase] = sync_edge;
+    end
+    half_level[phase] = frame_sync === 1'b1;
+
+    // Samples at the first two reset edges are taken as before the reset
+    accepted = sync_armed && pix_valid === 1'b1 && pix_sof === 1'b1 && sync_reset_edges < RESET_TAKES &&
+               sync_edge >= sync_release_edge + 2;
+    if (accepted) begin
+      if (last_sof_edge >= 0 && sync_edge - last_sof_edge <= 5) sof_gaps[sync_edge - last_sof_edge]++;
+      last_sof_edge = sync_edge;
+      sync_sofs++;
+    end
+
+    // Report pix_sof at R0, R1 and R2 once R4 has sampled frame_sync
+    if (sync_reset_edges >= 1 && sync_reset_edges <= 4) reset_samples[sync_reset_edges] = frame_sync === 1'b1;
+    if (sync_reset_edges == 1) reset_sofs = {1'b0, accepted, sof_history[0]};
+    if (sync_reset_edges == 2) reset_sofs[2] = accepted;
+    if (sync_reset_edges == 4 && sync_armed)
+      for (int r = 0; r < 3; r++)
+        if (reset_sofs[r]) begin
+          ones = 0;
+          for (int n = r + 2; n <= 4; n++) ones += reset_samples[n];
+          reset_sof_hits[r]++;
+          $display("  frame_sync: pix_sof at R%0d of a core reset, samples at 1 on %s, %0d expected", r,
+                   reset_edge_list(r + 2), 2 - r);
+          if (ones != 2 - r) fail($sformatf("pix_sof at R%0d of a core reset gives %0d samples of frame_sync at 1, not %0d", r, ones, 2 - r));
+        end
+
+    // R3 ends every pulse, including those of pix_sof at R1 and R2
+    sof_history = {sof_history[14:0], accepted};
+    quiet_history = {quiet_history[14:0], sync_reset_edges > RESET_TAKES};
+    if (sync_reset_edges >= RESET_TAKES) begin
+      sof_history = '0;
+      last_sof_edge = -1;
+    end
+    if (sync_reset_edges > RESET_TAKES) sync_armed = 1;
+  end
+
+  task automatic report_frame_sync();
+    $display("  frame_sync: %0d accepted pix_sof, %0d %0d %0d %0d %0d of them 1, 2, 3, 4 and 5 cycles after the one before",
+             sync_sofs, sof_gaps[1], sof_gaps[2], sof_gaps[3], sof_gaps[4], sof_gaps[5]);
+    $display("  frame_sync: half-rate receivers counted %0d and %0d pulses, one at each phase for each of %0d frame starts checked (%0d after a gap of 4, %0d after 5)",
+             half_pulses[0], half_pulses[1], isolated_starts, isolated_after[4], isolated_after[5]);
+    if (reset_sof_hits[0] + reset_sof_hits[1] + reset_sof_hits[2] > 0)
+      $display("  frame_sync: pix_sof at R0, R1 and R2 of a core reset %0d, %0d and %0d times", reset_sof_hits[0],
+               reset_sof_hits[1], reset_sof_hits[2]);
+  endtask
+
+  //--------------------------------------------------------------------------
   // Decoder of a finished slice
   //--------------------------------------------------------------------------
 
@@ -1022,6 +1130,10 @@
     if (skipped > 0) $display("  %0d slice ends not read across, because register events were due", skipped);
     if (late_ends > 0) $display("  %0d slice ends not read across, because the bus was not free before the last word", late_ends);
     $display("  %0d of %0d slice ends read across", read_ends, skipped + late_ends + read_ends);
+
+    // A late slice end is excused only while others are read across
+    if (late_ends > 0 && read_ends == 0)
+      fail($sformatf("none of the %0d slice ends without a register event due was read across", late_ends));
   endtask
 
   //--------------------------------------------------------------------------
@@ -1070,10 +1182,23 @@
     hsize = 3'b010;
   endtask
 
-  task automatic pulse_core_reset(int cycles);
+  // A sof_edge of 0, 1 or 2 sends a lone pix_sof sample at R0, R1 or R2
+  // For R0 the task must be called at a falling edge, so that the sample is
+  // taken at the next rising edge, the last before the reset.
+  task automatic pulse_core_reset(int cycles, int sof_edge = -1);
+    if (sof_edge == 0) begin
+      pix_valid = 1;
+      pix_sof = 1;
+    end
     @(negedge core_clk);
     core_rst_n = 0;
-    repeat (cycles) @(negedge core_clk);
+    for (int i = 1; i <= cycles; i++) begin
+      if (sof_edge >= 0) begin
+        pix_valid = (i == sof_edge);
+        pix_sof = (i == sof_edge);
+      end
+      @(negedge core_clk);
+    end
     hazard_epoch++;
     core_rst_n = 1;
   endtask
@@ -1501,6 +1626,23 @@
       fail($sformatf("%s: STATUS reads %h, expected %h under mask %h", what, status, value, mask));
   endtask
 
+  // Lone pix_sof samples 1 to 5 cycles apart, each of which drops the frame before it
+  task automatic send_close_frame_starts();
+    int gaps_before [6];
+    int isolated_before = isolated_after[4] + isolated_after[5];
+    gaps_before = sof_gaps;
+    send_sample(1, 10'h200);
+    for (int gap = 1; gap <= 5; gap++) begin
+      if (gap > 1) idle_core(gap - 1);
+      send_sample(1, 10'h200);
+    end
+    idle_core(8);
+    for (int gap = 1; gap <= 5; gap++)
+      if (sof_gaps[gap] == gaps_before[gap]) fail($sformatf("no accepted pix_sof %0d cycles after the one before", gap));
+    if (isolated_after[4] + isolated_after[5] != isolated_before + 2)
+      fail("the half-rate receivers were not checked on the starts after gaps of 4 and 5");
+  endtask
+
   // A two-sample slice cut by pix_sof, so DROPPED is set
   task automatic make_drop();
     send_sample(1, 10'h155);
@@ -1760,6 +1902,9 @@
     join
     wait_slices(9, "frame 9");
 
+    $display("  frame starts 1, 2, 3, 4 and 5 cycles apart");
+    send_close_frame_starts();
+
     $display("  sticky DROPPED: writing 0 keeps it, writing 1 clears it");
     write_ok(STATUS, 32'h0000_0007);
     repeat (12) @(negedge hclk);
@@ -2082,6 +2227,7 @@
     longint start_hclk;
     logic [31:0] status;
     logic [31:0] count_data;
+    int hits_before [3];
 
     power_up(4, 4);
     read_id();
@@ -2191,7 +2337,8 @@
     end
     $display("  DROPPED clear against hresetn: %0d kept, %0d cleared", kept, cleared);
 
-    $display("  core_rst_n in each core cycle of a DROPPED clear");
+    $display("  core_rst_n in each core cycle of a DROPPED clear, with pix_sof at R0, R1 or R2");
+    hits_before = reset_sof_hits;
     for (int offset = 0; offset <= 50; offset++) begin
       make_drop();
       wait_status_bit(DROPPED_BIT, 1, 40, "DROPPED after a drop");
@@ -2199,7 +2346,7 @@
         write_ok(STATUS, 32'h1 << DROPPED_BIT);
         begin
           repeat (offset) @(negedge core_clk);
-          pulse_core_reset(4);
+          pulse_core_reset(4, (offset + 1) % 3);
         end
       join
       idle_core(2);
@@ -2210,6 +2357,8 @@
       wait_status_bit(DROPPED_BIT, 1, 40, "DROPPED set again after core reset");
       expect_sticky_clear(DROPPED_BIT, "DROPPED again after core reset");
     end
+    foreach (hits_before[r])
+      if (reset_sof_hits[r] == hits_before[r]) fail($sformatf("no core reset in a DROPPED clear met a pix_sof at R%0d", r));
 
     $display("  a last commit and frame");
     done = slices_done;
@@ -2288,6 +2437,7 @@
     // Compare the count with the bench's own at the end of every run
     if (slice_count < 0) fail("no core reset took effect during the run");
     else expect_count(slice_count, "at the end of the run");
+    report_frame_sync();
     finish_run();
   end
 
