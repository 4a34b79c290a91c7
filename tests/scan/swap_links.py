#!/usr/bin/env python3
# Netlist copy with two scan links swapped

import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("chains")
parser.add_argument("out")
parser.add_argument("--chain", type=int, default=3)
parser.add_argument("--positions", type=int, nargs=2, default=[100, 300])
args = parser.parse_args()

chain = next(item for item in json.load(open(args.chains))["chains"] if item["index"] == args.chain)
names = [chain["flops"][position] for position in args.positions]
escaped = ["\\" + name.replace("\\[", "[").replace("\\]", "]") + " " for name in names]

# Find the SI connection of each flop
lines = open(args.netlist).read().split("\n")
found = {}
owner = None
for number, line in enumerate(lines):
    match = re.match(r"^ \S+ (\\\S+ |\S+ ) ?\(", line)
    if match:
        owner = match.group(1)
    if owner in escaped and ".SI(" in line:
        found[owner] = number
if len(found) != 2:
    sys.exit(f"FAIL: found the SI pins of {len(found)} of the two flops {names}")

# Swap the two nets
first, second = (found[name] for name in escaped)
net_first = re.search(r"\.SI\(([^)]*)\)", lines[first]).group(1)
net_second = re.search(r"\.SI\(([^)]*)\)", lines[second]).group(1)
lines[first] = lines[first].replace(f".SI({net_first})", f".SI({net_second})")
lines[second] = lines[second].replace(f".SI({net_second})", f".SI({net_first})")
open(args.out, "w").write("\n".join(lines))
print(f"swapped the SI nets {net_first} and {net_second} of positions {args.positions[0]} and "
      f"{args.positions[1]} of chain {args.chain} into {args.out}")
