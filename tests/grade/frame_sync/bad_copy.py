#!/usr/bin/env python3
# Frame sync faults in a copy of the patched grade's RTL
# Usage: bad_copy.py RTL_DIR
#
# +hold_three holds frame_sync for three cycles, and +hold_no_reset leaves the
# hold register out of the core reset. Without either plusarg the copy
# behaves as the patched grade.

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
new = """  bit hold_three;
  bit hold_no_reset;
  logic frame_sync_late;
  initial begin
    hold_three = $test$plusargs("hold_three");
    hold_no_reset = $test$plusargs("hold_no_reset");
  end
  always_ff @(posedge clk) begin
    if (!rst_n && !hold_no_reset) begin
      frame_sync_held <= 1'b0;
      frame_sync_late <= 1'b0;
    end else begin
      frame_sync_held <= start | frame_sync | (hold_three & frame_sync_late);
      frame_sync_late <= frame_sync;
    end
  end
"""
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f"FAIL could not find the hold register in {path}")
open(path, "w").write(text.replace(old, new))
print(f"wrote the frame sync faults into {path}")
