#!/usr/bin/env python3
"""Picture of release 2.1's changed nets and spare cells over the block, as SVG.

Grey: SRAM macros. Light blue: spare clusters left. Red: spare cells used.
Lines: the wires of the changed nets, one colour a net. North is up.
"""
import argparse
import re
import sys

COLOURS = ["#1f77b4", "#2ca02c", "#d62728", "#9467bd", "#8c564b", "#e377c2", "#17becf", "#bcbd22", "#ff7f0e",
           "#7f7f7f", "#393b79", "#637939", "#843c39", "#7b4173"]

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--changes", required=True, help="change list")
parser.add_argument("--nets", required=True, help="changed nets, one a line")
parser.add_argument("--lefs", nargs="+", required=True, help="macro LEFs, for their sizes")
parser.add_argument("--out", required=True)
args = parser.parse_args()

used = {line.split()[1] for line in open(args.changes) if line.startswith("spare ")}
changed = [line.split()[0] for line in open(args.nets) if line.split()]
text = open(args.def_file).read()
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
sizes = {}
for lef in args.lefs:
    for macro, width, tall in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(lef).read(), re.S | re.M):
        sizes[macro] = (float(width), float(tall))
scale = 1200.0 / die[2]
height = die[3] * scale


def box(x, y, width, tall, colour):
    return (f'<rect x="{x * scale:.1f}" y="{height - (y + tall) * scale:.1f}" width="{max(width * scale, 2):.1f}" '
            f'height="{max(tall * scale, 2):.1f}" fill="{colour}"/>\n')


# Macros, spare clusters and the spares used
shapes = []
components = re.search(r"COMPONENTS \d+ ;(.*?)END COMPONENTS", text, re.S).group(1)
marks = []
for match in re.finditer(r"- (\S+) (\S+) [^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", components):
    name, master, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
    if master in sizes:
        shapes.insert(0, box(x, y, sizes[master][0] * dbu, sizes[master][1] * dbu, "#bbbbbb"))
    elif name in used:
        marks.append(box(x - 1.5 * dbu, y - 1.0 * dbu, 3.0 * dbu, 2.3 * dbu, "#d62728"))
    elif name.startswith("spare_") and name.endswith("_flop_0"):
        shapes.append(box(x - 1.5 * dbu, y - 0.5 * dbu, 5.0 * dbu, 1.3 * dbu, "#9ecae1"))

# Wires of the changed nets
nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
lines = []
for index, name in enumerate(changed):
    match = re.search(rf"^    - {re.escape(name)} (.*?);\n", nets, re.S | re.M)
    if not match:
        sys.exit(f"FAIL no net {name} in {args.def_file}")
    colour = COLOURS[index % len(COLOURS)]
    for segment in re.split(r"\+ ROUTED |\n\s*NEW ", match.group(1))[1:]:
        points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", segment)
        x = y = None
        path = []
        for px, py in points:
            x = x if px == "*" else int(px)
            y = y if py == "*" else int(py)
            path.append((x, y))
        # Draw each wire as a thin box, which every SVG renderer fills
        for (x1, y1), (x2, y2) in zip(path, path[1:]):
            left, right = sorted((x1 * scale, x2 * scale))
            low, high = sorted((height - y1 * scale, height - y2 * scale))
            lines.append(f'<rect x="{left - 1.5:.1f}" y="{low - 1.5:.1f}" width="{right - left + 3:.1f}" '
                         f'height="{high - low + 3:.1f}" fill="{colour}"/>\n')
with open(args.out, "w") as out:
    out.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="1200" height="{height:.0f}">\n')
    out.write(f'<rect x="0" y="0" width="1200" height="{height:.0f}" fill="white" stroke="black"/>\n')
    out.writelines(shapes + lines + marks)
    out.write("</svg>\n")
print(f"wrote {args.out}: {len(used)} spares used, {len(changed)} changed nets, {len(lines)} wire segments")
