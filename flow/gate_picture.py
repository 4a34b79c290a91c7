#!/usr/bin/env python3
"""Picture of the registers behind the new clock gates over the block, as SVG.

Grey: SRAM macros. Light grey dots: registers behind the other gates or the
free tree. Coloured dots: registers behind a new gate, one colour a gate kind,
with the gate as a black square. North is up.
"""
import argparse
import csv
import fnmatch
import re
import sys

COLOURS = ["#1f77b4", "#2ca02c", "#d62728", "#9467bd", "#8c564b", "#e377c2", "#17becf", "#bcbd22", "#ff7f0e"]

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--arrivals", required=True, help="register arrivals of the routed block, with gate and place")
parser.add_argument("--gates", nargs="+", required=True, help="patterns of the new gates' instance names")
parser.add_argument("--lefs", nargs="+", required=True, help="macro LEFs, for their sizes")
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = open(args.def_file).read()
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / dbu for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
sizes = {}
for lef in args.lefs:
    for macro, width, tall in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(lef).read(), re.S | re.M):
        sizes[macro] = (float(width), float(tall))
scale = 1200.0 / die[2]
height = die[3] * scale


def box(x, y, width, tall, colour):
    return (f'<rect x="{x * scale:.1f}" y="{height - (y + tall) * scale:.1f}" width="{max(width * scale, 2):.1f}" '
            f'height="{max(tall * scale, 2):.1f}" fill="{colour}"/>\n')


# Macros and gate places
shapes, gates = [], []
components = re.search(r"COMPONENTS \d+ ;(.*?)END COMPONENTS", text, re.S).group(1)
places = {}
for match in re.finditer(r"- (\S+) (\S+) [^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", components):
    name, master, x, y = match.group(1).replace("\\", ""), match.group(2), int(match.group(3)) / dbu, int(match.group(4)) / dbu
    if master in sizes:
        shapes.append(box(x, y, sizes[master][0], sizes[master][1], "#bbbbbb"))
    elif master.startswith("ICG"):
        places[name.removesuffix(".u_icg")] = (x, y)

# Registers by gate
kinds = {}
old, new = [], []
rows = list(csv.DictReader(open(args.arrivals), delimiter="\t"))
if not rows:
    sys.exit(f"FAIL no register in {args.arrivals}")
for row in rows:
    gate = row["clock_gate"].replace("\\", "").removesuffix(".u_icg")
    x, y = float(row["x_um"]), float(row["y_um"])
    pattern = next((pattern for pattern in args.gates if fnmatch.fnmatchcase(gate, pattern)), None)
    if pattern is None:
        old.append(box(x, y, 0.8, 0.8, "#dddddd"))
        continue
    colour = COLOURS[list(args.gates).index(pattern) % len(COLOURS)]
    kinds.setdefault(gate, colour)
    new.append(box(x, y, 1.2, 1.2, colour))
missing = [pattern for pattern in args.gates if not any(fnmatch.fnmatchcase(gate, pattern) for gate in kinds)]
if missing:
    sys.exit(f"FAIL no register behind a gate named {' '.join(missing)}")
for gate in kinds:
    if gate in places:
        gates.append(box(places[gate][0] - 1.5, places[gate][1] - 1.5, 4.0, 4.0, "#000000"))
with open(args.out, "w") as out:
    out.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="1200" height="{height:.0f}">\n')
    out.write(f'<rect x="0" y="0" width="1200" height="{height:.0f}" fill="white" stroke="black"/>\n')
    out.writelines(shapes + old + new + gates)
    out.write("</svg>\n")
print(f"wrote {args.out}: {len(kinds)} new gates with {len(new)} registers, {len(old)} other registers")
