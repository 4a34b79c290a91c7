#!/usr/bin/env python3
"""Picture of the ECO's new cells over the routed block, as SVG.

Red: slice count. Blue: count synchronizer. Green: other new cells. Orange:
the release's bitstream flops. Grey: SRAM macros. North is up.
"""
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--change", required=True, help="eco_1_change.txt")
parser.add_argument("--lefs", nargs="+", required=True, help="macro LEFs, for their sizes")
parser.add_argument("--out", required=True)
args = parser.parse_args()

added = {line.split()[1] for line in open(args.change) if line.startswith("added ")}
text = open(args.def_file).read()
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
sizes = {}
for lef in args.lefs:
    for macro, width, tall in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(lef).read(), re.S | re.M):
        sizes[macro] = (float(width), float(tall))
components = re.search(r"COMPONENTS \d+ ;(.*?)END COMPONENTS", text, re.S).group(1)
scale = 1200.0 / die[2]
height = die[3] * scale


def box(x, y, width, tall, colour):
    return (f'<rect x="{x * scale:.1f}" y="{height - (y + tall) * scale:.1f}" width="{max(width * scale, 1.5):.1f}" '
            f'height="{max(tall * scale, 1.5):.1f}" fill="{colour}"/>\n')


groups = {"u_slice_count.": "#d62728", "u_ahb_regs.u_count_sync.": "#1f77b4"}
shapes = []
counts = {"slice count": 0, "count synchronizer": 0, "other new": 0}
for match in re.finditer(r"- (\S+) (\S+) [^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", components):
    name, master, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
    if master.startswith(("FILLER", "DECAP", "TAPCELL")):
        continue
    if master in sizes:
        shapes.insert(0, box(x, y, sizes[master][0] * dbu, sizes[master][1] * dbu, "#bbbbbb"))
        continue
    if name in added:
        if name.startswith("u_slice_count."):
            colour, key = groups["u_slice_count."], "slice count"
        elif name.startswith("u_ahb_regs.u_count_sync."):
            colour, key = groups["u_ahb_regs.u_count_sync."], "count synchronizer"
        else:
            colour, key = "#2ca02c", "other new"
        counts[key] += 1
        shapes.append(box(x - 0.6 * dbu, y - 0.3 * dbu, 1.2 * dbu, 0.8 * dbu, colour))
    elif name.startswith("u_packer.bs_"):
        shapes.append(box(x, y, 0.6 * dbu, 0.3 * dbu, "#ff7f0e"))
with open(args.out, "w") as out:
    out.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="1200" height="{height:.0f}">\n')
    out.write(f'<rect x="0" y="0" width="1200" height="{height:.0f}" fill="white" stroke="black"/>\n')
    out.writelines(shapes)
    out.write("</svg>\n")
print(f"wrote {args.out}: " + ", ".join(f"{count} {key}" for key, count in counts.items()))
