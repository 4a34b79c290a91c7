#!/usr/bin/env python3
# Faults in a copy of the bench
# Usage: bench_copy.py TB_DIR FAULT...
#
# late_reads: the reads across a slice end wait until one word is left in
# place of 16, so every slice end counts as late.
# close_starts: the lone pix_sof samples of regs go out 6 cycles apart.
# reset_sof: the core resets in a DROPPED clear take no pix_sof.

import sys

edits = {
    "late_reads": ("    while (slices_done == done && words_left() > 16) @(negedge core_clk);\n",
                   "    while (slices_done == done && words_left() > 1) @(negedge core_clk);\n"),
    "close_starts": ("      if (gap > 1) idle_core(gap - 1);\n",
                     "      idle_core(5);\n"),
    "reset_sof": ("          pulse_core_reset(4, (offset + 1) % 3);\n",
                  "          pulse_core_reset(4);\n"),
}

path = f"{sys.argv[1]}/mezz_enc_tb.sv"
text = open(path).read()
for fault in sys.argv[2:]:
    old, new = edits[fault]
    if text.count(old) != 1:
        sys.exit(f"FAIL could not find the text of {fault} in {path}: {old.strip()}")
    text = text.replace(old, new)
open(path, "w").write(text)
print(f"wrote {' '.join(sys.argv[2:])} into {path}")
