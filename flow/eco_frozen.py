#!/usr/bin/env python3
"""Write the ECO's list of release cells that the change replaces, for the frozen check."""
import argparse

parser = argparse.ArgumentParser()
parser.add_argument("--change", required=True, help="eco_1_change.txt of the netlist stage")
parser.add_argument("--displaced", required=True, help="eco_3_displaced_fill.txt of the route stage")
parser.add_argument("--out", required=True)
args = parser.parse_args()

replaced = []
for line in open(args.change):
    fields = line.split()
    if fields and fields[0] == "removed":
        replaced.append(fields[1])
displaced = [line.split()[0] for line in open(args.displaced) if line.strip()]
if not replaced or not displaced:
    raise SystemExit(f"FAIL eco frozen: {len(replaced)} replaced and {len(displaced)} displaced cells read")


def names(items):
    return "".join(f'  "{name}",\n' for name in sorted(items))


with open(args.out, "w") as out:
    out.write("# Release cells that the ECO replaces, written by flow/eco_frozen.py from the\n")
    out.write("# ECO's change list; make eco-frozen-list writes it anew. The placement check\n")
    out.write("# does not count fill, so the filler and decap cells that new cells displaced\n")
    out.write("# are not listed.\n")
    out.write("[frozen]\nexcept = [\n")
    out.write(names(replaced))
    out.write("]\n")
print(f"wrote {args.out}: {len(replaced)} replaced cells, {len(displaced)} displaced fill cells")
