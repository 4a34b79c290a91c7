#!/usr/bin/env python3
# Kit cell models for netlist simulation

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("out_dir")
parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell"))
parser.add_argument("--skip", nargs="*", default=[], help="masters modelled elsewhere")
args = parser.parse_args()

# The kit ships RVT models only. LVT and SLVT cells have the same function, so
# their modules are copies with the suffix renamed.
kit_files = ["asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
             "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
             "asap7sc7p5t_SEQ_RVT_TT_220101.v", "empty.v"]

# Collect the masters of the netlist
print(f"reading {args.netlist}")
used = set()
instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
keywords = {"module", "input", "output", "wire", "assign", "inout", "reg", "endmodule"}
with open(args.netlist) as handle:
    for line in handle:
        match = instance.match(line)
        if match and match.group(1) not in keywords:
            used.add(match.group(1))
print(f"{len(used)} masters in the netlist")

# Split the kit files into modules and the rest
module_text = {}
preamble = []
for name in kit_files:
    path = os.path.join(args.kit, name)
    if not os.path.exists(path):
        sys.exit(f"FAIL: kit model file {path} not found")
    text = open(path).read()
    parts = re.split(r"(?m)^(?=module\s)", text)
    preamble.append(re.sub(r"(?m)^`(celldefine|endcelldefine).*$", "", parts[0]))
    for part in parts[1:]:
        body, _, tail = part.partition("endmodule")
        match = re.match(r"module\s+([A-Za-z0-9_]+)", body)
        module_text[match.group(1)] = body + "endmodule\n"
        preamble.append(re.sub(r"(?m)^`(celldefine|endcelldefine|timescale).*$", "", tail))

# Write one model for every master that has a kit cell
os.makedirs(args.out_dir, exist_ok=True)
out_path = os.path.join(args.out_dir, "kit_cells.v")
missing = []
written = 0
with open(out_path, "w") as out:
    out.write("`timescale 1ns/10ps\n")
    out.write("".join(preamble))
    for master in sorted(used):
        if master in args.skip:
            continue
        rvt = re.sub(r"_ASAP7_75t_(L|SL|R)$", "_ASAP7_75t_R", master)
        if rvt not in module_text:
            missing.append(master)
            continue
        text = module_text[rvt]
        if rvt != master:
            text = re.sub(r"^module\s+" + rvt + r"\b", "module " + master, text)

        # Delay the outputs of flops by 20 ps. The models have no delays once
        # specify blocks are off, and a flop behind a clock gate or buffer would
        # otherwise see its neighbour's new value on the same edge.
        if "altos_dff" in text:
            text = re.sub(r"(?m)^(\s*)buf \((Q|QN),", r"\1buf #(0.02) (\2,", text)
        out.write(text)
        written += 1
print(f"wrote {written} cell models to {out_path}")

if missing:
    print("FAIL: no model for " + " ".join(sorted(missing)))
    sys.exit(1)
