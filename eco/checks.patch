--- a/tests/netlist/xcheck_tb.sv
+++ b/tests/netlist/xcheck_tb.sv
@@ -17,6 +17,8 @@
   localparam int DRAIN_CYCLES = 8000;
   localparam int RESET_BUDGET = 512;
   localparam real WATCHDOG_NS = 400000.0;
+  localparam logic [7:0] REVISION = 8'h02;
+  localparam real COUNT_BOUND_NS = 5 * FABRIC_PERIOD_NS + CORE_PERIOD_NS;
 
   // Register map
   localparam logic [11:0] CTRL = 12'h000;
@@ -26,6 +28,8 @@
   localparam logic [11:0] SCALE0 = 12'h010;
   localparam logic [11:0] LUMA_W0 = 12'h100;
   localparam logic [11:0] CHROMA_W0 = 12'h140;
+  localparam logic [11:0] SLICE_COUNT = 12'h028;
+  localparam logic [11:0] UNMAPPED [4] = '{12'h02C, 12'h068, 12'h1A8, 12'h828};
 
   localparam logic [31:0] PENDING = 32'h1;
   localparam logic [31:0] LOAD_BUSY = 32'h2;
@@ -112,6 +116,7 @@
   int    phase_cut [PHASES];
   realtime phase_start [PHASES];
   realtime phase_end [PHASES];
+  int    phase_count_reads [PHASES];
   int    problems = 0;
 
   task automatic problem(string text);
@@ -127,7 +132,63 @@
     $display("phase %0d %s: started at %0t", phase + 1, phase_names[phase], $time);
   endtask
 
+  //--------------------------------------------------------------------------
+  // Slice count as the interface gives it
+  //--------------------------------------------------------------------------
+
+  bit      count_defined = 0;
+  realtime count_defined_at;
+  logic [15:0] count_model;
+  logic [15:0] count_values [$];
+  realtime count_times [$];
+  bit      count_due = 0;
+  realtime count_due_at;
+  int      count_reads = 0;
+  int      count_unknown = 0;
+  int      count_reads_near_change = 0;
+  int      count_burst = 0;
+
+  function automatic void set_count(logic [15:0] value);
+    if (count_defined && value == count_model) return;
+    if (!count_defined) count_defined_at = $realtime;
+    count_defined = 1;
+    count_model = value;
+    count_values.push_back(value);
+    count_times.push_back($realtime);
+  endfunction
+
+  // Whether the count held a value at some time from first to last
+  function automatic bit count_held_within(logic [15:0] value, realtime first, realtime last);
+    for (int index = count_values.size() - 1; index >= 0; index--) begin
+      if (index < count_values.size() - 1 && count_times[index + 1] <= first) return 0;
+      if (count_values[index] == value && count_times[index] <= last) return 1;
+    end
+    return 0;
+  endfunction
+
+  function automatic string count_window(realtime first, realtime last);
+    string text = "";
+    for (int index = 0; index < count_values.size(); index++) begin
+      if (count_times[index] > last) break;
+      if (index < count_values.size() - 1 && count_times[index + 1] <= first) continue;
+      text = {text, $sformatf(" %0d", count_values[index])};
+    end
+    return text;
+  endfunction
+
+  function automatic realtime count_changed_before(realtime last);
+    for (int index = count_times.size() - 1; index >= 0; index--) if (count_times[index] <= last) return count_times[index];
+    return 0;
+  endfunction
+
+  // SLICE_COUNT is undefined from power-up until the bound has passed after the first core reset's third edge
+  function automatic bit count_readable();
+    return count_defined && $realtime >= count_defined_at + COUNT_BOUND_NS;
+  endfunction
+
   task automatic end_phase();
+    if (phase_count_reads[phase] == 0) problem("no SLICE_COUNT read in this phase");
+    if (count_due) problem("no SLICE_COUNT read once the bound had passed after the core reset");
     phase_end[phase] = $realtime;
     $display("phase %0d %s: %s, %0d unknown outputs, %0d problems, %0d transfers, %0d slices, %0d cut",
              phase + 1, phase_names[phase], (phase_problems[phase] || phase_unknown[phase]) ? "FAIL" : "pass",
@@ -185,6 +246,17 @@
     end
     if (core_reset_edges == CORE_RESET_CYCLES) core_watch = 1;
 
+    // Count each last word, up to the third reset edge, which clears the count
+    if (core_reset_edges >= 3) set_count(16'd0);
+    else if (count_defined && bs_valid === 1'b1 && bs_last === 1'b1) set_count(count_model + 16'd1);
+    if (core_reset_edges == 3) begin
+      count_due = 1;
+      count_due_at = $realtime + COUNT_BOUND_NS;
+    end
+
+    // Read SLICE_COUNT back to back across each slice end and core reset while the bus runs
+    if (core_reset_edges == 1 || (bs_valid === 1'b1 && bs_last === 1'b1)) count_burst = 8;
+
     // A pix_sof is accepted from the third edge that samples core_rst_n at 1
     if (pix_valid === 1'b1 && pix_sof === 1'b1 && core_history == 3'b111) frame_sync_due[core_edge + 2] = 1;
 
@@ -411,6 +483,55 @@
     end
   endtask
 
+  // Read SLICE_COUNT and take only a value that the count held within the bound before the data phase
+  // Once the bound has passed since the count last changed, that leaves the count itself.
+  task automatic expect_count(string what, int allowed_waits = 0, bit verbose = 1);
+    logic [31:0] data;
+    bit completed;
+    realtime data_phase;
+    @(negedge hclk);
+    drive_address(1'b0, SLICE_COUNT);
+    @(posedge hclk);
+    data_phase = $realtime;
+    if (hready !== 1'b1) problem($sformatf("address phase at 0x%03h met hready %b", SLICE_COUNT, hready));
+    finish_transfer(1'b0, SLICE_COUNT, '0, 1'b0, allowed_waits, data, completed);
+    if (!completed) return;
+    count_reads++;
+    phase_count_reads[phase]++;
+    if (!count_defined || data_phase < count_defined_at + COUNT_BOUND_NS) begin
+      problem($sformatf("%s: SLICE_COUNT read before the count is defined", what));
+      return;
+    end
+    if (count_due && data_phase > count_due_at) count_due = 0;
+    if (data_phase - count_changed_before(data_phase) <= COUNT_BOUND_NS) count_reads_near_change++;
+    if (verbose) $display("%s: SLICE_COUNT reads %h, data phase %.2f ns after the count last changed, the count is %0d",
+                          what, data, data_phase - count_changed_before(data_phase), count_model);
+    if ($isunknown(data)) begin
+      count_unknown++;
+      problem($sformatf("%s: SLICE_COUNT reads %h, with unknown bits", what, data));
+    end
+    else if (data[31:16] != 16'd0 || !count_held_within(data[15:0], data_phase - COUNT_BOUND_NS, data_phase)) begin
+      problem($sformatf("%s: SLICE_COUNT reads %h, the count held%s within the bound", what, data,
+                        count_window(data_phase - COUNT_BOUND_NS, data_phase)));
+    end
+  endtask
+
+  // Stop at the falling edge after which expect_count starts the first data phase beyond a time
+  // expect_count drives the address at the next falling edge, so its data phase begins one and a half cycles later.
+  task automatic wait_data_phase_after(realtime time_ns);
+    do @(negedge hclk); while ($realtime + 1.5 * FABRIC_PERIOD_NS <= time_ns);
+  endtask
+
+  task automatic wait_count_bound();
+    wait_data_phase_after(count_due_at);
+  endtask
+
+  // Read SLICE_COUNT once the bound has passed since the count last changed, so that only the count itself passes
+  task automatic expect_count_settled(string what);
+    wait_data_phase_after(count_times[count_times.size() - 1] + COUNT_BOUND_NS);
+    expect_count(what);
+  endtask
+
   // Reads of every kind and an ERROR, until traffic_stop is set
   int background_index = 0;
   logic [31:0] status_seen = 'x;
@@ -419,7 +540,16 @@
     logic [31:0] data;
     bit completed;
     logic [11:0] address = set_address(background_index % 39);
-    case (background_index % 5)
+    if (count_due && $realtime > count_due_at) begin
+      expect_count("SLICE_COUNT once the bound has passed after the core reset");
+      return;
+    end
+    if (count_burst > 0 && count_readable()) begin
+      count_burst--;
+      expect_count("SLICE_COUNT across a change", 0, 0);
+      return;
+    end
+    case (background_index % 6)
       0: expect_read(ID, id_value, '1, "ID");
       1: expect_read(address, programmed[address], '1, "programmed register");
       2: begin
@@ -428,7 +558,11 @@
         if (completed) status_seen = data;
       end
       3: transfer(1'b1, ID, 32'h1, 1'b1, data, completed);
-      default: expect_read(CTRL, '0, '0, "CTRL");
+      4: expect_read(CTRL, '0, '0, "CTRL");
+      default: begin
+        if (count_readable()) expect_count("SLICE_COUNT in traffic", 0, 0);
+        else expect_read(CTRL, '0, '0, "CTRL");
+      end
     endcase
     background_index++;
   endtask
@@ -605,6 +739,8 @@
         hresetn = 1'b1;
       end
     join
+    wait_count_bound();
+    expect_count("SLICE_COUNT once the bound has passed after power-up", SETTLE_WAITS);
     idle_pixels(IDLE_CYCLES);
     $display("both resets released after %0d core_clk and %0d hclk edges", phase_core_length[0], phase_fabric_length[0]);
 
@@ -612,10 +748,15 @@
     transfer(1'b0, ID, '0, 1'b0, data, completed);
     id_value = data;
     $display("ID reads %h", data);
-    if (data[31:16] !== 16'h4D45 || data[7:0] !== 8'h01) problem($sformatf("ID reads %h", data));
+    if (data[31:16] !== 16'h4D45 || data[7:0] !== REVISION) problem($sformatf("ID reads %h", data));
     expect_read(STATUS, CORE_DEFAULTS, '1, "STATUS after power-up");
     write_ok(CTRL, 32'h0);
     transfer(1'b1, ID, 32'h1, 1'b1, data, completed);
+
+    // SLICE_COUNT refuses a write, and its unmapped neighbours refuse a read
+    transfer(1'b1, SLICE_COUNT, 32'h5A5A, 1'b1, data, completed);
+    foreach (UNMAPPED[index]) transfer(1'b0, UNMAPPED[index], '0, 1'b1, data, completed);
+    expect_count("SLICE_COUNT after a refused write");
     base_budget = 64;
     program_set(12'(base_budget));
     expect_set_kept("programmed set");
@@ -626,6 +767,7 @@
     frame_with_traffic(2, base_budget);
     drain(DRAIN_CYCLES);
     expect_read(STATUS, 32'h0, ~TRUNCATED, "STATUS after the committed frame");
+    expect_count_settled("SLICE_COUNT after the committed frame");
 
     // Phase 2: core_rst_n alone while a slice is sent and the bus runs
     start_phase(1);
@@ -655,6 +797,7 @@
     frame_with_traffic(2, RESET_BUDGET);
     drain(DRAIN_CYCLES);
     expect_read(STATUS, CORE_DEFAULTS, ~TRUNCATED, "STATUS after the frame that followed core_rst_n");
+    expect_count_settled("SLICE_COUNT after the frame that followed core_rst_n");
 
     // Load the programmed set again, so that the core does not run on its reset values
     write_ok(CTRL, 32'h1);
@@ -680,6 +823,7 @@
         background_traffic();
         fabric_reset_in_error(32'h0, PENDING | LOAD_BUSY | CORE_DEFAULTS);
         $display("hresetn released after %0d edges, STATUS read at H0", phase_fabric_length[phase]);
+        expect_count("SLICE_COUNT after hresetn alone");
         expect_set_kept("programmed set after hresetn alone");
       end
     join
@@ -691,6 +835,7 @@
     $display("sending a frame of 1 slice, still with budget %0d", base_budget);
     frame_with_traffic(1, base_budget);
     drain(DRAIN_CYCLES);
+    expect_count_settled("SLICE_COUNT after the frames around hresetn");
 
     // Phase 4: both resets at one instant while a slice is sent and a read is in its data phase
     start_phase(3);
@@ -711,6 +856,8 @@
         background_traffic();
         both_resets_in_read();
         $display("hresetn released after %0d edges, STATUS read at H0", phase_fabric_length[phase]);
+        wait_count_bound();
+        expect_count("SLICE_COUNT once the bound has passed after both resets");
         expect_set_kept("programmed set after both resets");
       end
     join
@@ -724,6 +871,7 @@
     frame_with_traffic(1, 96);
     drain(DRAIN_CYCLES);
     expect_read(STATUS, 32'h0, ~TRUNCATED, "STATUS after the last commit");
+    expect_count_settled("SLICE_COUNT after the last frame");
     end_phase();
 
     judge();
@@ -751,6 +899,9 @@
     end
     $display("bitstream words %0d, with unknown bs_data %0d", words, data_unknown);
     $display("register reads %0d, with unknown hrdata %0d", reads, read_unknown);
+    $display("SLICE_COUNT reads %0d, with unknown bits %0d, within the bound of a change %0d, by phase %0d %0d %0d %0d",
+             count_reads, count_unknown, count_reads_near_change, phase_count_reads[0], phase_count_reads[1],
+             phase_count_reads[2], phase_count_reads[3]);
     if (data_unknown || read_unknown) failed++;
 
     $display("reset phase           core_rst_n  hresetn  transfers  slices  cut  unknown  problems  us     result");
--- a/tests/netlist/cut_count.py
+++ b/tests/netlist/cut_count.py
@@ -0,0 +1,33 @@
+#!/usr/bin/env python3
+# Netlist copy with the D input of one slice count flop cut
+
+import argparse
+import re
+import sys
+
+parser = argparse.ArgumentParser()
+parser.add_argument("netlist")
+parser.add_argument("out")
+parser.add_argument("--flop", default="u_ahb_regs.u_count_sync.count[1]", help="flop name without its type suffix")
+parser.add_argument("--tie", choices=["0", "1"], help="tie D to this value instead of leaving it open")
+args = parser.parse_args()
+
+text = open(args.netlist).read()
+blocks = list(re.finditer(r"(?ms)^ +(\w+) (\\\S+|\S+) +\((.*?)\);\n", text))
+print(f"read {len(blocks)} instances from {args.netlist}")
+
+# Match the flop by its base name, since synthesis and layout add a type suffix
+found = [block for block in blocks if re.fullmatch(r"\\?" + re.escape(args.flop) + r"(\$\S*)?", block.group(2))]
+if len(found) != 1:
+    sys.exit(f"FAIL could not run: {len(found)} instances named {args.flop} in {args.netlist}")
+block = found[0]
+pins = block.group(3)
+if len(re.findall(r"\.D\(", pins)) != 1:
+    sys.exit(f"FAIL could not run: {block.group(2)} has no single D pin")
+
+# Cut D, leaving it open or tied
+value = "" if args.tie is None else f"1'b{args.tie}"
+cut = re.sub(r"\.D\([^()]*\)", f".D({value})", pins)
+text = text[:block.start(3)] + cut + text[block.end(3):]
+open(args.out, "w").write(text)
+print(f"wrote {args.out}: D of {block.group(2)} ({block.group(1)}) {'left open' if args.tie is None else 'tied to ' + args.tie}")
