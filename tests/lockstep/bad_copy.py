#!/usr/bin/env python3
# Bad copies of release 2.2's RTL for the lockstep
# Usage: bad_copy.py NAME RTL_DIR
#
# stuck_enable: the entry gate of cost lane 1 never opens.
# late_enable: the staging gate of coefficient bank a opens one cycle late.
# standin_revision: ID reads revision 4 (seen on hrdata).
# standin_idle_data: bs_data resets to 1, seen only while bs_valid is 0.

import re
import sys


def enable_span(text, instance):
    """Return where the enable expression of a clock gate instance starts and ends."""
    match = re.search(rf"^[ \t]*enc_clock_gate\s+{instance}\s*\(", text, flags=re.M)
    if not match:
        return None
    start = text.find(".enable(", match.end())
    if start < 0:
        return None
    start += len(".enable(")
    depth = 1
    for end in range(start, len(text)):
        depth += {"(": 1, ")": -1}.get(text[end], 0)
        if depth == 0:
            return start, end
    return None


def stuck_enable(text):
    span = enable_span(text, "u_entry_gate")
    if not span:
        return None
    expression = text[span[0]:span[1]]
    return text[:span[0]] + f"(INDEX == 1) ? 1'b0 : ({expression})" + text[span[1]:]


def late_enable(text):
    span = enable_span(text, "u_staging_gate")
    if not span:
        return None
    expression = text[span[0]:span[1]]
    text = text[:span[0]] + "BANK ? (" + expression + ") : staging_enable_late" + text[span[1]:]
    gate = re.search(r"^[ \t]*enc_clock_gate\s+u_staging_gate\s*\(", text, flags=re.M)
    late = ("  logic staging_enable_late;\n\n"
            "  always_ff @(posedge clk) begin\n"
            f"    staging_enable_late <= {expression};\n"
            "  end\n\n")
    return text[:gate.start()] + late + text[gate.start():]


def replace(old, new):
    def edit(text):
        return text.replace(old, new) if text.count(old) == 1 else None
    return edit


edits = {
    "stuck_enable": ("enc_cost_lane.sv", stuck_enable),
    "late_enable": ("enc_coef_bank.sv", late_enable),
    "standin_revision": ("enc_ahb_regs.sv", replace("  localparam logic [7:0] ID_REVISION = 8'h03;\n",
                                                    "  localparam logic [7:0] ID_REVISION = 8'h04;\n")),
    "standin_idle_data": ("enc_packer.sv", replace("      bs_data <= 64'd0;\n", "      bs_data <= 64'd1;\n")),
}

if len(sys.argv) != 3 or sys.argv[1] not in edits:
    sys.exit(f"FAIL usage: bad_copy.py NAME RTL_DIR, with NAME one of {' '.join(edits)}")
name, folder = sys.argv[1], sys.argv[2]
file, edit = edits[name]
path = f"{folder}/{file}"
try:
    text = open(path).read()
except OSError as error:
    sys.exit(f"FAIL could not apply {name}: {error}")
changed = edit(text)
if changed is None or changed == text:
    sys.exit(f"FAIL could not apply {name} to {path}")
open(path, "w").write(changed)
print(f"wrote {name} into {path}")
