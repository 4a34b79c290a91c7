--- a/tb/README.rst
+++ b/tb/README.rst
@@ -18,6 +18,7 @@
 
 The bench writes no file, uses no DPI and overrides no parameter. It reads
 ``NUM_CAND`` from ``ID`` and stops when a case was written for another value.
+It requires the revision of release 1.1 (2) in bits 7:0 of ``ID``.
 
 Files
 -----
@@ -118,6 +119,55 @@
 Each core reset changes ``hazard_epoch``, which clears the history of both
 models, because the reset abandons the slices they hold.
 
+Slice count
+-----------
+
+The bench keeps its own count of the rising edges of ``core_clk`` that sample
+``bs_valid`` and ``bs_last`` at 1. The third edge that samples ``core_rst_n``
+at 0 sets it to 0, and a last word at the first two such edges still counts.
+Every change is kept with its time, and each read of ``SLICE_COUNT`` is judged
+against the values that the count held in the read's window. The window opens
+five ``hclk`` cycles plus one ``core_clk`` cycle (13.5 ns) before the edge that
+starts the data phase and closes at the start of the last data cycle, so a
+read with wait states may also return a value that arrived while it waited.
+The read must return one of those values, with bits 31:16 at 0. A read whose
+window reaches back before the first core reset fails the run.
+
+Times are kept in picoseconds, taken from ``$time`` in a package whose unit
+is 1 ps. Inside an integer cast the simulator returns ``$realtime`` in whole
+nanoseconds, which at a period of 0.833 ns gives a core reset release and a
+read that starts 124 ps later the same time.
+
+The count is read in three ways:
+
+* Across a slice end, in every ``hclk`` cycle from before the slice's last
+  word until three cycles after the bound. The count must change exactly once
+  while the reads go on. The log gives the values in order and how long after
+  the change the old value was still read.
+* Once the count has been still for longer than the bound, where the read
+  must equal the bench's count. Every run does this at its end, and the runs
+  below do it after resets and writes.
+* As part of other traffic, judged by its window alone.
+
+The reads across a slice end must start before its last word, so the bench
+claims the bus when 48 words of the slice are left. Other transfers wait while
+a claim is made, the transfer in progress ends, and the bus stays idle until
+16 words are left, when the reads begin. A transfer holds the bus for at most
+four ``hclk`` cycles (an ERROR response), 12 words at 0.833 ns, so the reads
+start in time in every slice of 48 words or more. In a shorter slice the reads
+begin at its first word, and where the last word may come less than 1.5
+``hclk`` cycles after the bus is free, the first read could start too late and
+the slice end counts as late.
+
+Every vector case reads across each of its slice ends, except where a
+register event of the case falls due within 2,000 samples or the slice end
+is late, and compares the count with the case's number of slices at the end.
+The events hold back ``pix_sof`` until they are done, so a read there would
+add gaps to the stream. The log says how many slice ends were read across
+and how many were passed over for each reason. The reads across an 8-word
+slice in ``regs`` and after the resets in ``reset_both`` have no other
+traffic, and there a late slice end fails the run.
+
 Runs
 ----
 
@@ -125,9 +175,10 @@
 Run                Stimulus and checks                                          Covers
 =================  ===========================================================  =================
 ``workload``       Case ``workload``: six slices at one sample a cycle with     throughput,
-                   the product-like budget. Reads of ``STATUS`` and ``ID``,     latency, power
-                   and a write, read-back and restore of a programmed
-                   register while no commit is pending, go on throughout.
+                   the product-like budget. Reads of ``STATUS``, ``ID`` and     latency, power
+                   ``SLICE_COUNT``, and a write, read-back and restore of a
+                   programmed register while no commit is pending, go on
+                   throughout.
                    Prints ``FIGURE cycles_per_slice`` and ``FIGURE
                    latency_cycles``, and fails above 8,192 or 400.
 ``budget_min``     Case ``budget_min``: budget of 8 words, truncated slice.     exact budget
@@ -158,6 +209,10 @@
                    armed. COMMIT just after a ``pix_sof`` applies to the next
                    frame, COMMIT just before one to that frame or the next. A
                    ``BUDGET`` of 5 codes 8-word slices. ``DROPPED`` clear.
+                   ``SLICE_COUNT`` reads 0 after both resets, a write gets
+                   ERROR at counts 0 and 1 and changes nothing, and reads of
+                   other sizes get ERROR. Reads across the end of an 8-word
+                   slice.
 ``reset_core``     Both resets at the 4-cycle minimum from a random state.      R3, R4
                    ``core_rst_n`` alone for 4 cycles while slice 1 is sent
                    and slice 2 arrives: slice 1 is cut, nothing more is sent.
@@ -166,20 +221,32 @@
                    the first ``hclk`` cycle. ``CORE_DEFAULTS`` reads 1 and
                    the sticky bits 0. A commit pending across a core reset is
                    taken by the next frame. A loaded commit is lost at the
-                   next core reset.
+                   next core reset. ``SLICE_COUNT`` reads 0 after the reset
+                   in mid-traffic. The two later core resets fall at counts
+                   2 and 5 (Gray 0011 and 0111, so two and three bits clear
+                   at one edge), between reads in every ``hclk`` cycle, one
+                   of them in the first cycle after ``core_rst_n`` rises.
+                   Each must return the old count or 0. The frame that takes
+                   the pending commit has five slices to reach count 5.
 ``reset_fabric``   ``hresetn`` alone for 4 cycles while slices are coded and    R3, R4
                    sent: the core goes on, the programmed set is kept, and
                    ``DROPPED`` still reads 1. A write, then reads of
-                   ``STATUS`` and ``ID``, with the address phase at ``H0``
-                   and at most 4 wait states. ``hresetn`` with a commit
-                   pending before any frame cancels the commit.
+                   ``STATUS``, ``ID`` and ``SLICE_COUNT``, with the address
+                   phase at ``H0`` and at most 4 wait states. ``hresetn``
+                   with a commit pending before any frame cancels the
+                   commit. A read of ``SLICE_COUNT`` at ``H0`` of an
+                   ``hresetn`` that starts just after a slice ends, within
+                   the bound of the increment.
 ``reset_both``     Both resets from a random state. Then three times, while a   R3
                    frame is sent: both asserted at one random instant, fabric
                    first, core first, released in different orders, each at
                    its minimum length, with random bus writes and samples
-                   while they are held. Afterwards ``STATUS`` reads 0x4, the
-                   programmed set is unchanged, the next frame uses the
-                   reset values and a COMMIT loads the set again.
+                   while they are held. Afterwards ``STATUS`` reads 0x4,
+                   ``SLICE_COUNT`` reads 0, the programmed set is unchanged,
+                   the next frame uses the reset values and a COMMIT loads
+                   the set again. Reads across the first slice end after
+                   the resets, and ``SLICE_COUNT`` reads 2 after those two
+                   frames.
 ``reset_sweep``    Measures one commit handshake, then asserts ``hresetn`` at   R3, meeting
                    every hclk offset and ``core_rst_n`` at every core offset    requests
                    through it, up to two cycles past its end. After
@@ -187,7 +254,9 @@
                    old or the new set, after ``core_rst_n`` with the new set
                    or the reset values, and ``CORE_DEFAULTS`` must agree. The
                    same for every cycle of a ``DROPPED`` clear, after which
-                   the bit must set and clear again.
+                   the bit must set and clear again. ``SLICE_COUNT`` is read
+                   after every ``hresetn`` (unchanged) and after every
+                   ``core_rst_n`` (0, and 1 after the next frame).
 =================  ===========================================================  =================
 
 Review findings
@@ -240,6 +309,13 @@
   because the interface defines read data only in the last cycle of a data
   phase. A ``BUDGET`` above 2,048 is checked only in its read-back (raw or
   clamped).
+* A zero-delay simulation never samples the Gray code of the slice count
+  while it changes, so the synchronizer's rule that two samples must agree is
+  never needed. A synchronizer without that rule returns the new value one
+  ``hclk`` cycle sooner and passes every run, because the interface sets no
+  lower limit on the delay.
+* A run counts at most nine slices between core resets, so bits 4 to 15 of
+  ``SLICE_COUNT`` never read 1 and the wrap at 65,536 is not tried.
 * The memory checks rely on the address map of the specification (address
   255 ends a slice, twelve reads per search). A search that reads a word
   fewer than twelve times and is then rewritten more than 32 cycles later is
--- a/tb/mezz_enc_tb.sv
+++ b/tb/mezz_enc_tb.sv
@@ -5,6 +5,7 @@
 module mezz_enc_tb;
 
   import mezz_enc_tb_pkg::*;
+  import mezz_enc_tb_time::now_ps;
 
   // Register map
   localparam logic [11:0] CTRL = 12'h000;
@@ -12,6 +13,7 @@
   localparam logic [11:0] ID = 12'h008;
   localparam logic [11:0] BUDGET = 12'h00C;
   localparam logic [11:0] SCALE0 = 12'h010;
+  localparam logic [11:0] SLICE_COUNT = 12'h028;
   localparam logic [11:0] LUMA_W0 = 12'h100;
   localparam logic [11:0] CHROMA_W0 = 12'h140;
 
@@ -20,6 +22,7 @@
   localparam int DEFAULTS_BIT = 2;
   localparam int TRUNCATED_BIT = 3;
   localparam int DROPPED_BIT = 4;
+  localparam logic [7:0] REVISION = 8'd2;
 
   localparam int LATENCY_LIMIT = 400;
   localparam int SLICE_PERIOD_LIMIT = 8192;
@@ -207,7 +210,10 @@
   logic [31:0] op_rdata [OPS];
   bit          op_error [OPS];
   int          op_waits [OPS];
+  longint      op_start_ps [OPS];
+  longint      op_last_ps [OPS];
   bit          bus_busy = 0;
+  bit          bus_claimed = 0;
   int          allowed_waits = 0;
   real         last_commit_ns = -1.0e9;
 
@@ -215,6 +221,14 @@
   logic [31:0] shadow [39];
   bit          shadow_known [39];
 
+  // Slice count since the last core reset, -1 before the first one, and when each value began
+  int          slice_count = -1;
+  longint      count_since_ps [$];
+  int          count_value [$];
+  longint      core_release_ps = 0;
+
+  always @(posedge core_rst_n) core_release_ps = now_ps();
+
   //--------------------------------------------------------------------------
   // Core-side monitor
   //--------------------------------------------------------------------------
@@ -330,6 +344,11 @@
     core_edge++;
     if (core_rst_n !== 1'b1) begin
       reset_edges++;
+
+      // Follow the slice count: last words still count until the third reset edge clears it
+      if (reset_edges >= RESET_TAKES) note_count(0);
+      else if (bs_valid === 1'b1 && bs_last === 1'b1 && slice_count >= 0) note_count((slice_count + 1) % 65536);
+
       since_release = 0;
       in_frame = 0;
       slice_fill = 0;
@@ -356,6 +375,7 @@
         fail($sformatf("core reset of %0d edges, below the 4-cycle minimum", reset_edges));
       reset_edges = 0;
       since_release++;
+      if (bs_valid === 1'b1 && bs_last === 1'b1 && slice_count >= 0) note_count((slice_count + 1) % 65536);
       if (core_armed) begin
         if ($isunknown({bs_valid, bs_first, bs_last, frame_sync}))
           fail($sformatf("unknown control output: bs_valid=%b bs_first=%b bs_last=%b frame_sync=%b",
@@ -568,9 +588,17 @@
     end
   end
 
+  // Give way to a claim of the bus, which takes it after the transfer in progress
   task automatic bus_acquire();
+    while (bus_busy || bus_claimed) @(negedge hclk);
+    bus_busy = 1;
+  endtask
+
+  task automatic bus_claim();
+    bus_claimed = 1;
     while (bus_busy) @(negedge hclk);
     bus_busy = 1;
+    bus_claimed = 0;
   endtask
 
   task automatic bus_release();
@@ -622,7 +650,10 @@
       end
       ready = hready;
       if (data_index >= 0) begin
-        if (!ready) op_waits[data_index]++;
+        if (!ready) begin
+          op_waits[data_index]++;
+          op_last_ps[data_index] = now_ps();
+        end
         else begin
           op_rdata[data_index] = hrdata;
           op_error[data_index] = hresp;
@@ -632,6 +663,8 @@
         data_index = (address_index < count) ? address_index : -1;
         address_index++;
         if (data_index < 0) break;
+        op_start_ps[data_index] = now_ps();
+        op_last_ps[data_index] = op_start_ps[data_index];
       end
       @(negedge hclk);
       if (ready) begin
@@ -768,12 +801,230 @@
     logic [31:0] id;
     read_ok(ID, id);
     num_cand = id[15:8];
-    if (id[31:16] != 16'h4D45 || id[7:0] != 8'd1 || num_cand < 3 || num_cand > 6)
+    if (id[31:16] != 16'h4D45 || id[7:0] != REVISION || num_cand < 3 || num_cand > 6)
       fail($sformatf("ID reads %h", id));
     $display("  ID %h, NUM_CAND %0d", id, num_cand);
   endtask
 
   //--------------------------------------------------------------------------
+  // Slice count
+  //--------------------------------------------------------------------------
+
+  function automatic longint count_bound_ps();
+    return longint'((5.0 * hclk_period + core_period) * 1000.0 + 0.5);
+  endfunction
+
+  function automatic void note_count(int value);
+    if (value == slice_count) return;
+    slice_count = value;
+    count_since_ps.push_back(now_ps());
+    count_value.push_back(value);
+    while (count_since_ps.size() > 2 && count_since_ps[1] < now_ps() - 64'd2_000_000) begin
+      void'(count_since_ps.pop_front());
+      void'(count_value.pop_front());
+    end
+  endfunction
+
+  // Accept any value that the count held from the bound before the data phase to its last cycle
+  // With wait states the slave may take a later value, so the window ends at the last data cycle.
+  task automatic check_count(logic [31:0] data, longint start_ps, longint last_ps, string what);
+    longint low = start_ps - count_bound_ps();
+    string held = "";
+    bit allowed = 0;
+    for (int i = 0; i < count_value.size(); i++) begin
+      longint ended = (i + 1 < count_value.size()) ? count_since_ps[i + 1] : last_ps;
+      if (count_since_ps[i] > last_ps || ended < low) continue;
+      if (count_value[i] < 0) begin
+        fail($sformatf("%s: SLICE_COUNT read before the first core reset has defined it", what));
+        return;
+      end
+      held = {held, $sformatf(" %0d", count_value[i])};
+      if (data === 32'(count_value[i])) allowed = 1;
+    end
+    if (count_since_ps.size() == 0 || count_since_ps[0] > low) begin
+      fail($sformatf("%s: the count's history does not reach back to the read's window", what));
+      return;
+    end
+    if (!allowed)
+      fail($sformatf("%s: SLICE_COUNT reads %h, the count held%s in the %0.1f ns before the read", what, data, held,
+                     real'(last_ps - low) / 1000.0));
+  endtask
+
+  task automatic read_count(string what, output logic [31:0] data);
+    read_ok(SLICE_COUNT, data);
+    if (!$isunknown(data) && !op_error[0]) check_count(data, op_start_ps[0], op_last_ps[0], what);
+  endtask
+
+  // Read once the count has been still for longer than the bound
+  task automatic expect_count(int value, string what, bit report = 1);
+    logic [31:0] data;
+    if (slice_count != value) fail($sformatf("%s: the bench counted %0d slices, %0d expected", what, slice_count, value));
+    while (now_ps() - count_since_ps[$] <= count_bound_ps() + 64'd2500) @(negedge hclk);
+    read_count(what, data);
+    if (data !== 32'(value)) fail($sformatf("%s: SLICE_COUNT reads %h, expected %0d", what, data, value));
+    if (report) $display("  SLICE_COUNT %0d %s", data, what);
+  endtask
+
+  // Read in every hclk cycle until the bound has passed after a change of the count, or up to the limit
+  longint count_read_starts [$];
+
+  task automatic count_reads(int limit, string what, output int changes, input bit held = 0);
+    longint start_ps = 0;
+    longint last_ps = 0;
+    bit driving = 1;
+    bit pending = 0;
+    int reads = 0;
+    int runs = 0;
+    logic [31:0] previous = '0;
+    logic [31:0] first_value = '0;
+    longint last_old_ps = 0;
+    string summary = "";
+    changes = 0;
+    count_read_starts.delete();
+    if (!held) bus_claim();
+    @(negedge hclk);
+    hsel = 1;
+    htrans = 2'b10;
+    hwrite = 0;
+    haddr = SLICE_COUNT;
+    hsize = 3'b010;
+    forever begin
+      @(posedge hclk);
+      if (hresetn !== 1'b1) begin
+        fail($sformatf("%s: reads cut by hresetn", what));
+        break;
+      end
+
+      // Judge the read that ends here and start the next one
+      if (hready) begin
+        if (pending) begin
+          if (hresp !== 1'b0) fail($sformatf("%s: read %0d got ERROR", what, reads));
+          else check_count(hrdata, start_ps, last_ps, $sformatf("%s, read %0d", what, reads));
+          if (reads == 0) first_value = hrdata;
+          if (hrdata === first_value) last_old_ps = start_ps;
+          if (reads == 0 || hrdata !== previous) begin
+            if (reads > 0) summary = {summary, $sformatf(" x%0d,", runs)};
+            summary = {summary, $sformatf(" %0d", hrdata)};
+            runs = 0;
+          end
+          previous = hrdata;
+          runs++;
+          reads++;
+        end
+        pending = driving;
+        if (!driving) break;
+        start_ps = now_ps();
+        last_ps = start_ps;
+        count_read_starts.push_back(start_ps);
+      end
+      else if (pending) last_ps = now_ps();
+
+      // Stop three cycles after the bound has passed after a change
+      @(negedge hclk);
+      changes = 0;
+      for (int i = 1; i < count_since_ps.size(); i++)
+        if (count_since_ps[i] > count_read_starts[0]) changes++;
+      if (count_read_starts.size() >= limit ||
+          (changes > 0 && now_ps() - count_since_ps[$] > count_bound_ps() + longint'(3.0 * hclk_period * 1000.0))) begin
+        driving = 0;
+        hsel = 0;
+        htrans = 2'b00;
+      end
+    end
+    hsel = 0;
+    htrans = 2'b00;
+    bus_release();
+    $display("  %s: %0d reads give%s x%0d", what, reads, summary, runs);
+    if (changes == 1)
+      $display("    the first value was read up to %0.1f ns after the change, the bound is %0.1f ns",
+               real'(last_old_ps - count_since_ps[$]) / 1000.0, real'(count_bound_ps()) / 1000.0);
+  endtask
+
+  // Words left in the slice on bs_data, or the maximum between slices
+  function automatic int words_left();
+    int remaining = MAX_BUDGET;
+    if (in_slice)
+      for (int a = 0; a < current.alternatives; a++)
+        if (alternative_ok[a] && current.length[a] - slice_words < remaining) remaining = current.length[a] - slice_words;
+    return remaining;
+  endfunction
+
+  // Wait until the slice on bs_data has at most this many words left
+  task automatic wait_slice_end(int words, output bit found);
+    for (int i = 0; i < 3 * SLICE_SAMPLES; i++) begin
+      found = words_left() <= words;
+      if (found) return;
+      @(negedge core_clk);
+    end
+  endtask
+
+  // Reads from just before a slice's last word to past the bound
+  // The bus is claimed while 48 words are left, because a transfer in progress
+  // can hold it for four hclk cycles. The slice end counts as late when the
+  // first read could not start before its last word.
+  task automatic reads_across_slice_end(string what, output bit late);
+    int changes;
+    int done;
+    bit found;
+    late = 0;
+    wait_slice_end(48, found);
+    if (!found) begin
+      fail($sformatf("%s: no slice came to its end", what));
+      return;
+    end
+
+    // Hold the bus idle until 16 words are left
+    done = slices_done;
+    bus_claim();
+    while (slices_done == done && words_left() > 16) @(negedge core_clk);
+
+    // Pass over the slice end when its last word may come before the first read starts, 1.5 hclk cycles from now
+    if (slices_done != done || (words_left() - 1) * core_period <= 1.5 * hclk_period) begin
+      late = 1;
+      bus_release();
+      return;
+    end
+    count_reads(2000, what, changes, 1);
+    if (changes != 1) fail($sformatf("%s: the count changed %0d times during the reads, not once", what, changes));
+  endtask
+
+  // Reads across a slice end that must take place
+  task automatic reads_across_one_slice_end(string what);
+    bit late;
+    reads_across_slice_end(what, late);
+    if (late) fail($sformatf("%s: the reads could not start before the slice's last word", what));
+  endtask
+
+  // Reads across every slice end of a case, except where a register event falls due
+  // The events hold back pix_sof until they are done, so reads there would add gaps to the stream.
+  task automatic count_watch();
+    int last = slices_done + expected.size();
+    int skipped = 0;
+    int late_ends = 0;
+    int read_ends = 0;
+    for (int s = slices_done; s < last; s++) begin
+      bit found;
+      bit due;
+      bit late;
+      wait_slice_end(48, found);
+      if (!found) return;
+      due = events_waiting;
+      if (events_done < case_event_count && longint'(case_events[events_done][79:48]) < sample_seq - case_base + 2000)
+        due = 1;
+      if (due) skipped++;
+      else begin
+        reads_across_slice_end($sformatf("reads across the end of slice %0d", s), late);
+        if (late) late_ends++;
+        else read_ends++;
+      end
+      for (int i = 0; i < SLICE_SAMPLES && slices_done <= s; i++) @(negedge core_clk);
+    end
+    if (skipped > 0) $display("  %0d slice ends not read across, because register events were due", skipped);
+    if (late_ends > 0) $display("  %0d slice ends not read across, because the bus was not free before the last word", late_ends);
+    $display("  %0d of %0d slice ends read across", read_ends, skipped + late_ends + read_ends);
+  endtask
+
+  //--------------------------------------------------------------------------
   // Pixel driver
   //--------------------------------------------------------------------------
 
@@ -1024,6 +1275,7 @@
       read_status(status);
       read_ok(ID, data);
       if (data[15:8] != num_cand) fail($sformatf("ID reads %h during traffic", data));
+      read_count("SLICE_COUNT during traffic", data);
       round++;
 
       // Write and read back a register while no commit is pending, then restore it
@@ -1060,6 +1312,7 @@
     fork
       run_case_events();
       run_case_stream(gap_percent);
+      count_watch();
       if (name == "workload") fabric_traffic();
       if (name == "truncate") clear_truncated();
     join
@@ -1086,6 +1339,7 @@
       fail($sformatf("the stream dropped %0d slices, info.txt says %0d", drops_predicted, case_dropped));
     if (truncated_seen != case_truncated)
       fail($sformatf("%0d truncated slices seen, info.txt says %0d", truncated_seen, case_truncated));
+    expect_count(case_slices, "after the case");
   endtask
 
   // Clear TRUNCATED once after the first truncated slice, and see it read 0 in time
@@ -1315,8 +1569,8 @@
     int refused_busy = 0;
     int refused_pending = 0;
     longint key;
-    logic [11:0] unmapped [8] = '{12'h028, 12'h02C, 12'h030, 12'h0FC, 12'h180, 12'h1FC, 12'h800, 12'hFFC};
-    logic [11:0] misaligned [4] = '{12'h001, 12'h006, 12'h013, 12'h10E};
+    logic [11:0] unmapped [8] = '{12'h02C, 12'h030, 12'h034, 12'h0FC, 12'h180, 12'h1FC, 12'h800, 12'hFFC};
+    logic [11:0] misaligned [5] = '{12'h001, 12'h006, 12'h013, 12'h02A, 12'h10E};
 
     power_up(10, 10);
     read_id();
@@ -1326,6 +1580,7 @@
     $display("  reset values");
     expect_register(STATUS, 32'h0000_0004, "STATUS after both resets");
     expect_register(CTRL, 32'h0, "CTRL after both resets");
+    expect_count(0, "after both resets");
 
     $display("  programmed set: read after write");
     program_set(sets[SET_A]);
@@ -1344,6 +1599,7 @@
 
     $display("  transfers that get ERROR and change nothing");
     write_error(ID, 32'h0);
+    write_error(SLICE_COUNT, 32'hFFFF_FFFF);
     foreach (unmapped[i]) begin
       ahb_access(0, unmapped[i], 0, 1, data);
       ahb_access(1, unmapped[i], 32'hFFFF_FFFF, 1, data);
@@ -1357,10 +1613,12 @@
         sized_access(1, SCALE0, 3'(size), 1);
         sized_access(1, LUMA_W0 + 12'h10, 3'(size), 1);
         sized_access(0, STATUS, 3'(size), 1);
+        sized_access(0, SLICE_COUNT, 3'(size), 1);
       end
     read_id();
     check_programmed_kept("after refused writes");
     expect_register(CTRL, 32'h0, "CTRL after refused writes");
+    expect_count(0, "after refused writes");
 
     $display("  IDLE, BUSY, unselected and hready-low transfers");
     bus_acquire();
@@ -1444,6 +1702,11 @@
     wait_slices(1, "frame 1");
     expect_status(32'h0, 32'h7, "after the load");
 
+    $display("  writes of SLICE_COUNT get ERROR and change nothing");
+    write_error(SLICE_COUNT, 32'h0);
+    write_error(SLICE_COUNT, 32'h0000_FFFF);
+    expect_count(1, "after writes of 0 and 0xFFFF");
+
     $display("  a frame dropped before its first coefficient keeps the load armed");
     program_set(sets[SET_B]);
     commit();
@@ -1491,7 +1754,10 @@
     program_set(sets[SET_SMALL]);
     commit();
     idle_core(40);
-    send_frame(1, SET_SMALL, -1);
+    fork
+      send_frame(1, SET_SMALL, -1);
+      reads_across_one_slice_end("reads across the end of an 8-word slice");
+    join
     wait_slices(9, "frame 9");
 
     $display("  sticky DROPPED: writing 0 keeps it, writing 1 clears it");
@@ -1543,7 +1809,10 @@
     case_base = sample_seq;
     load_case("defaults");
     fork
-      read_status(status);
+      begin
+        read_status(status);
+        expect_count(0, "after the core reset in mid-traffic");
+      end
       run_case_stream(0);
     join
     wait_slices(done + case_slices, "defaults case after core reset");
@@ -1551,23 +1820,46 @@
     expect_status(32'h4, 32'h1F, "STATUS after core reset");
     check_programmed_kept("programmed set after core reset");
 
+    // Counts 2 and 5 are Gray 0011 and 0111, so the reset clears two and three bits at one edge
     $display("  core reset with a commit pending");
     program_set(sets[SET_B]);
     commit();
     idle_core(50);
-    core_reset_then_discard();
-    send_frame(1, SET_B, -1);
-    wait_slices(done + 1, "frame after core reset with a commit pending");
+    core_reset_across_reads(2, 5, SET_B);
+    wait_slices(done + 5, "frame after core reset with a commit pending");
     done = slices_done;
     expect_status(32'h0, 32'h1F, "STATUS after the pending commit was loaded");
 
     $display("  core reset after the commit was loaded");
-    core_reset_then_discard();
-    send_frame(1, SET_DEFAULT, -1);
+    core_reset_across_reads(5, 1, SET_DEFAULT);
     wait_slices(done + 1, "frame after the commit was lost");
     expect_status(32'h4, 32'h1F, "STATUS after the loaded commit was lost");
   endtask
 
+  // Core reset at a known count between reads in every hclk cycle, then a frame from E0+2
+  task automatic core_reset_across_reads(int count, int slices, int set_id);
+    int changes;
+    int gray = count ^ (count >> 1);
+    if (slice_count != count) fail($sformatf("core reset due at count %0d, the bench counted %0d", count, slice_count));
+    $display("  core reset at count %0d (Gray %04b) between back-to-back reads of SLICE_COUNT", count, gray[3:0]);
+    fork
+      begin
+        bit first_cycle = 0;
+        count_reads(40, $sformatf("reads across a core reset at count %0d", count), changes);
+        foreach (count_read_starts[i])
+          if (count_read_starts[i] > core_release_ps && count_read_starts[i] <= core_release_ps + longint'(hclk_period * 1000.0))
+            first_cycle = 1;
+        if (changes != 1 || !first_cycle)
+          fail($sformatf("reads met %0d changes of the count and the first hclk cycle after the reset %0b times", changes, first_cycle));
+      end
+      begin
+        repeat (3) @(negedge hclk);
+        core_reset_then_discard();
+        send_frame(slices, set_id, -1);
+      end
+    join
+  endtask
+
   // hresetn of the minimum length with one transfer whose address phase is at H0
   task automatic fabric_reset_then(bit write, logic [11:0] addr, logic [31:0] data, output bit error, output logic [31:0] read_data);
     bit aborted;
@@ -1623,7 +1915,13 @@
     read_status(later);
     if (data !== later) fail($sformatf("STATUS read at H0 gives %h, then %h", data, later));
     fabric_reset_then(0, ID, 0, error, data);
-    if (data[31:16] !== 16'h4D45) fail($sformatf("ID read at H0 gives %h", data));
+    if (data[31:16] !== 16'h4D45 || data[7:0] !== REVISION) fail($sformatf("ID read at H0 gives %h", data));
+
+    $display("  hresetn with a read of SLICE_COUNT at H0");
+    fabric_reset_then(0, SLICE_COUNT, 0, error, data);
+    check_count(data, op_start_ps[0], op_last_ps[0], "SLICE_COUNT read at H0");
+    if (data !== 32'(slice_count)) fail($sformatf("SLICE_COUNT read at H0 gives %h after %0d slices", data, slice_count));
+    $display("  SLICE_COUNT %0d at H0 after %0d wait states", data, op_waits[0]);
 
     $display("  hresetn with a commit pending and no frame");
     write_ok(SCALE0, set_register(sets[SET_A], 1));
@@ -1639,6 +1937,21 @@
     commit();
     send_frame(1, SET_B, -1);
     wait_slices(done + 2, "frame after a new commit");
+
+    $display("  hresetn just after a slice ends, with a read of SLICE_COUNT at H0");
+    fork
+      send_frame(1, SET_B, -1);
+      begin
+        int count_then = slice_count;
+        for (int i = 0; i < 4 * SLICE_SAMPLES && slice_count == count_then; i++) @(negedge hclk);
+        fabric_reset_then(0, SLICE_COUNT, 0, error, data);
+        check_count(data, op_start_ps[0], op_last_ps[0], "SLICE_COUNT read at H0 as a slice ends");
+        $display("  SLICE_COUNT %0d at H0, %0.1f ns after the slice's last word, after %0d wait states", data,
+                 real'(op_start_ps[0] - count_since_ps[$]) / 1000.0, op_waits[0]);
+      end
+    join
+    wait_slices(done + 3, "frame across hresetn at its end");
+    expect_count(done + 3, "after hresetn as a slice ends");
   endtask
 
   // Random bus and pixel activity while a reset is held, all of which must be ignored
@@ -1669,6 +1982,7 @@
     make_sets();
     make_synthetic();
     expect_register(STATUS, 32'h0000_0004, "STATUS after power-up");
+    expect_count(0, "after power-up");
     program_set(sets[SET_A]);
     commit();
     send_frame(1, SET_A, -1);
@@ -1726,13 +2040,18 @@
 
       // Count only slices that end after the core reset; a truncated slice can end before it
       if (slices_done != done) fail($sformatf("%0d slices sent after the reset cut the frame", slices_done - done));
+      expect_count(0, "after both resets");
       expect_status(32'h4, 32'h1F, "STATUS after both resets");
       check_programmed_kept("programmed set after both resets");
       send_frame(1, SET_DEFAULT, -1);
-      wait_slices(done + 1, "frame after both resets");
+      fork
+        wait_slices(done + 1, "frame after both resets");
+        reads_across_one_slice_end("reads across the first slice end after both resets");
+      join
       commit();
       send_frame(1, SET_A, -1);
       wait_slices(done + 2, "frame after a commit");
+      expect_count(2, "after two frames");
     end
   endtask
 
@@ -1762,6 +2081,7 @@
     longint start_core;
     longint start_hclk;
     logic [31:0] status;
+    logic [31:0] count_data;
 
     power_up(4, 4);
     read_id();
@@ -1816,6 +2136,7 @@
       while (headers_seen <= done) @(negedge core_clk);
       if (leading_set >= 0) outcome[leading_set == chosen ? 1 : 0]++;
       wait_commit_idle(2000);
+      read_count("SLICE_COUNT after hresetn in the handshake", count_data);
     end
     wait_slices(slices_done + expected.size(), "hresetn sweep");
     $display("  hresetn sweep: %0d frames kept the old set, %0d took the new one", outcome[0], outcome[1]);
@@ -1839,6 +2160,7 @@
       join
       send_frame(1, chosen, SET_DEFAULT);
       wait_slices(done + 1, "frame after a core reset in the handshake");
+      expect_count(1, "after a core reset in the handshake", 0);
       outcome[last_alternative == chosen ? 1 : 0]++;
       read_status(status);
       if (last_alternative >= 0 && status[DEFAULTS_BIT] !== (last_alternative == SET_DEFAULT))
@@ -1861,6 +2183,7 @@
       read_status(status);
       if (status[DROPPED_BIT]) kept++;
       else cleared++;
+      read_count("SLICE_COUNT after hresetn in a DROPPED clear", count_data);
       if (status[DROPPED_BIT]) expect_sticky_clear(DROPPED_BIT, "DROPPED after hresetn");
       make_drop();
       wait_status_bit(DROPPED_BIT, 1, 40, "DROPPED set again after hresetn");
@@ -1882,6 +2205,7 @@
       idle_core(2);
       repeat (6) @(negedge hclk);
       expect_status(32'h0, 32'h1 << DROPPED_BIT, "DROPPED after a core reset in its clear");
+      expect_count(0, "after a core reset in a DROPPED clear", 0);
       make_drop();
       wait_status_bit(DROPPED_BIT, 1, 40, "DROPPED set again after core reset");
       expect_sticky_clear(DROPPED_BIT, "DROPPED again after core reset");
@@ -1930,6 +2254,8 @@
     $display("mezz_enc_tb: run %s, seed %0d, core period %0.3f ns", test_name, seed, core_period);
     for (int i = 0; i < RING; i++) ring_seq[i] = -1;
     for (int i = 0; i < 39; i++) shadow_known[i] = 0;
+    count_since_ps.push_back(0);
+    count_value.push_back(-1);
     case (test_name)
       "reset_sweep": watchdog_ns = 6.0e7;
       "reset_core", "reset_fabric", "reset_both", "regs": watchdog_ns = 1.0e7;
@@ -1958,6 +2284,10 @@
       "reset_sweep": test_reset_sweep();
       default: fail({"unknown run ", test_name});
     endcase
+
+    // Compare the count with the bench's own at the end of every run
+    if (slice_count < 0) fail("no core reset took effect during the run");
+    else expect_count(slice_count, "at the end of the run");
     finish_run();
   end
 
--- a/tb/mezz_enc_tb_pkg.sv
+++ b/tb/mezz_enc_tb_pkg.sv
@@ -281,3 +281,17 @@
   endclass
 
 endpackage
+
+// Time stamps in picoseconds
+// The simulator returns $realtime in whole nanoseconds inside an integer cast,
+// so stamps take $time in a package whose own unit is 1 ps.
+package mezz_enc_tb_time;
+
+  timeunit 1ps;
+  timeprecision 1ps;
+
+  function automatic longint now_ps();
+    return longint'($time);
+  endfunction
+
+endpackage
