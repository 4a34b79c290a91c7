#!/usr/bin/env python3
# Bad layouts for the rule check

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_rules import SITE_WIDTH, ReadError, read_def, read_lef  # noqa: E402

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
# Taps stand in the rows too, so that the flop is never pushed over one.
rows = {}
for name, (master, place) in design["components"].items():
    if place and lef["macros"][master]["class"].startswith("CORE"):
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

# Feed one clock gate alone from a new buffer in a free gap of its row
# The net from the buffer to the gate is an upper clock net, so its M4 wire must fail 5(a).
net_of = {(owner, pin): net_name for net_name, net in design["nets"].items() for owner, pin in net["connections"]}
feed = None
for gate in sorted(name for name, (master, place) in design["components"].items() if master.startswith("ICG") and place):
    gate_master, (gate_x, gate_y, orient) = design["components"][gate]
    source = net_of.get((gate, "CLK"))
    buffer_master = "BUFx4" + gate_master[gate_master.index("_"):]
    segment = next(((start, end) for y, start, end in design["rows"]
                    if abs(y - gate_y) < 1e-6 and start <= gate_x < end), None)
    if source is None or buffer_master not in lef["macros"] or segment is None:
        continue
    width = lef["macros"][buffer_master]["width"]
    taken = sorted((place[0], place[0] + lef["macros"][master]["width"])
                   for master, place in design["components"].values()
                   if place and abs(place[1] - gate_y) < 1e-6 and segment[0] <= place[0] < segment[1]
                   and lef["macros"][master]["class"].startswith("CORE"))
    edges = [(segment[0], segment[0])] + taken + [(segment[1], segment[1])]
    for (_, gap_start), (gap_end, _) in zip(edges, edges[1:]):
        buffer_x = gap_start + SITE_WIDTH
        if gap_end - gap_start >= width + 2 * SITE_WIDTH - 1e-6 and 5 <= abs(buffer_x - gate_x) <= 20:
            feed = (gate, source, buffer_master, buffer_x, gate_x, gate_y, orient)
            break
    if feed:
        break
if feed is None:
    sys.exit("FAIL: no clock gate with a free gap for a buffer 5 to 20 um away in its row")
gate, source, buffer_master, buffer_x, gate_x, gate_y, orient = feed
pattern = re.compile(rf"(^\s*- {re.escape(source)} (?:\( [^)]* \)\s*)*?)\( {re.escape(gate)} CLK \)", re.M)
gated, count = pattern.subn(lambda match: f"{match.group(1)}( bad_gate_feed A )", text, count=1)
if count != 1:
    sys.exit(f"FAIL: cannot take {gate} CLK off {source}")
gated = re.sub(r"^COMPONENTS (\d+) ;", lambda match: f"COMPONENTS {int(match.group(1)) + 1} ;", gated, count=1, flags=re.M)
gated = gated.replace("\nEND COMPONENTS", f"\n    - bad_gate_feed {buffer_master} + PLACED ( {round(buffer_x * scale)} "
                      f"{round(gate_y * scale)} ) {orient} ;\nEND COMPONENTS", 1)
gated = re.sub(r"^NETS (\d+) ;", lambda match: f"NETS {int(match.group(1)) + 1} ;", gated, count=1, flags=re.M)
wire_y = round((gate_y + lef["macros"][buffer_master]["height"] / 2) * scale)
gated = gated.replace("\nEND NETS", f"\n    - bad_gate_feed_clock ( bad_gate_feed Y ) ( {gate} CLK ) + USE CLOCK\n"
                      f"      + ROUTED M4 ( {round(buffer_x * scale)} {wire_y} ) ( {round(gate_x * scale)} * ) ;\nEND NETS", 1)
with open(os.path.join(args.out_dir, "gate_feed.def"), "w") as handle:
    handle.write(gated)
print(f"wrote {args.out_dir}/gate_feed.def: {gate} fed from {source} through bad_gate_feed ({buffer_master}), "
      f"{abs(gate_x - buffer_x):.3f} um of M4")
