#!/usr/bin/env python3
# Scan chain view after a change list

import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("chains", help="chain view of the start")
parser.add_argument("changes", help="change list with chain lines")
parser.add_argument("out")
args = parser.parse_args()

# Read the chain view and the list
view = json.load(open(args.chains))
chains = {chain["index"]: chain for chain in view["chains"]}
inserts = []
for number, line in enumerate(open(args.changes), 1):
    fields = line.split()
    if not fields or fields[0] != "chain":
        continue
    if len(fields) != 4 or not fields[2].isdigit() or not fields[3].isdigit():
        sys.exit(f"FAIL {args.changes} line {number}: cannot read '{line.strip()}'")
    inserts.append((fields[1], int(fields[2]), int(fields[3])))
if not inserts:
    sys.exit(f"FAIL {args.changes} has no chain line")

# Insert each flop at its place
# Names are escaped in the view as the stitch writes them.
for name, index, position in inserts:
    chain = chains.get(index)
    if chain is None:
        sys.exit(f"FAIL no chain {index} for {name}")
    if not 0 < position <= len(chain["flops"]):
        sys.exit(f"FAIL position {position} of {name} is outside chain {index}")
    escaped = re.sub(r"([\[\]])", r"\\\1", name)
    if any(escaped in other["flops"] for other in chains.values()):
        sys.exit(f"FAIL {name} is already in a chain")
    chain["flops"].insert(position, escaped)
    chain["length"] += 1
    if chain["length"] > view["max_length"]:
        sys.exit(f"FAIL chain {index} grows to {chain['length']} flops, over {view['max_length']}")
    print(f"chain {index}: {name} at {position} between {chain['flops'][position - 1]} and "
          f"{chain['flops'][position + 1] if position + 1 < len(chain['flops']) else 'scan_out'}, {chain['length']} flops")

with open(args.out, "w") as out:
    json.dump(view, out, indent=1)
    out.write("\n")
print(f"wrote {args.out}")
