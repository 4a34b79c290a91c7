#!/usr/bin/env python3
# Frame sync faults in a copy of release 2.1's RTL
# Usage: bad_copy.py RTL_DIR
#
# +gap4_phase=P drops the second cycle of a pulse whose frame start comes
# exactly 4 cycles after the one before, where a toggle that the core reset
# clears reads P. +late_first_reset sets the hold register instead of
# clearing it at the first three edges of rst_n at 0 after power-up, so that
# frame_sync is still 1 at the fourth edge of the first core reset only.
# Without either plusarg the copy behaves as release 2.1.

import sys

path = f"{sys.argv[1]}/enc_pix_in.sv"
old = """  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_sync_held <= 1'b0;
    end else begin
      frame_sync_held <= start | frame_sync;
    end
  end
"""
new = """  int         gap4_phase;
  bit         late_first_reset;
  logic       phase_toggle;
  logic [4:0] start_history;
  logic [1:0] first_reset_edges;
  initial begin
    gap4_phase = -1;
    void'($value$plusargs("gap4_phase=%d", gap4_phase));
    late_first_reset = $test$plusargs("late_first_reset");
    first_reset_edges = 2'd0;
  end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_toggle <= 1'b0;
      start_history <= 5'd0;
    end else begin
      phase_toggle <= ~phase_toggle;
      start_history <= {start_history[3:0], start};
    end
  end
  always @(posedge clk) begin
    if (!rst_n && first_reset_edges != 2'd3) first_reset_edges <= first_reset_edges + 2'd1;
  end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_sync_held <= late_first_reset && first_reset_edges != 2'd3;
    end else begin
      frame_sync_held <= start | (frame_sync & !(start_history[4] && int'(phase_toggle) == gap4_phase));
    end
  end
"""
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f"FAIL could not find the hold register in {path}")
open(path, "w").write(text.replace(old, new))
print(f"wrote the frame sync faults into {path}")
