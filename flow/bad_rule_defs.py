#!/usr/bin/env python3
# Bad layouts for the rule check

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_rules import ReadError, read_def, read_lef  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("def_path")
parser.add_argument("out_dir")
parser.add_argument("--lef", nargs="+", required=True)
args = parser.parse_args()

try:
    lef = read_lef(args.lef)
    design = read_def(args.def_path, lef)
except ReadError as error:
    sys.exit(f"FAIL: cannot read the layout: {error}")
text = open(args.def_path).read()
scale = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
os.makedirs(args.out_dir, exist_ok=True)

# Push a scan flop against its left neighbour
rows = {}
for name, (master, place) in design["components"].items():
    if place and lef["macros"][master]["class"] == "CORE":
        rows.setdefault(place[1], []).append((place[0], place[0] + lef["macros"][master]["width"], name, master))
victim = None
for cells in rows.values():
    cells.sort()
    for left, right in zip(cells, cells[1:]):
        if right[3].startswith("SDFH") and not left[3].startswith(("TAPCELL", "FILLER", "DECAP")) \
                and right[0] - left[1] > 0.05:
            victim = (right[2], left[1], left[2])
            break
    if victim:
        break
if victim is None:
    sys.exit("FAIL: no scan flop with a gap to its left neighbour")
name, new_x, neighbour = victim
pattern = re.compile(rf"(^\s*- {re.escape(name)} \S+ .*?\+ PLACED \( )(-?\d+)( -?\d+ \))", re.M | re.S)
unpadded, count = pattern.subn(lambda match: f"{match.group(1)}{round(new_x * scale)}{match.group(3)}", text, count=1)
if count != 1:
    sys.exit(f"FAIL: cannot move {name}")
with open(os.path.join(args.out_dir, "unpadded.def"), "w") as handle:
    handle.write(unpadded)
print(f"wrote {args.out_dir}/unpadded.def: {name} pushed against {neighbour}")

# Route a signal net along a reserved M6 track
strip = next(box for layer, box in design["blockages"] if layer == "M6" and box[1] > 20)
y = round((strip[1] + strip[3]) / 2 * scale)
x1 = round((strip[0] + 100) * scale)
x2 = round((strip[0] + 110) * scale)
net = next(net_name for net_name, net in design["nets"].items() if net["use"] == "SIGNAL" and len(net["connections"]) == 2)
pattern = re.compile(rf"(^\s*- {re.escape(net)} (?:\( [^)]* \) ?)+)", re.M)
wired, count = pattern.subn(lambda match: f"{match.group(1)}\n      + ROUTED M6 ( {x1} {y} ) ( {x2} * )\n     ", text, count=1)
if count != 1:
    sys.exit(f"FAIL: cannot wire {net}")
with open(os.path.join(args.out_dir, "reserved_wire.def"), "w") as handle:
    handle.write(wired)
print(f"wrote {args.out_dir}/reserved_wire.def: {net} wired on M6 from x {x1 / scale} to {x2 / scale} at y {y / scale}")
