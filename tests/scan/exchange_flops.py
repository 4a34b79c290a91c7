#!/usr/bin/env python3
# Netlist copy in which two neighbouring scan flops exchange places

import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("chains")
parser.add_argument("out")
parser.add_argument("--chain", type=int, default=12)
parser.add_argument("--position", type=int, default=400)
args = parser.parse_args()

chain = next(item for item in json.load(open(args.chains))["chains"] if item["index"] == args.chain)
if not 0 <= args.position <= len(chain["flops"]) - 3:
    sys.exit(f"FAIL: position {args.position} needs two more flops behind it in chain {args.chain}")
names = [re.sub(r"\\(.)", r"\1", name) for name in chain["flops"][args.position:args.position + 3]]

# Find the SI pin of the two flops and of the one behind them
lines = open(args.netlist).read().split("\n")
instance = re.compile(r"^\s*[A-Za-z_][A-Za-z0-9_]*\s+\\?(\S+)\s*\(")
found = {}
owner = None
for number, line in enumerate(lines):
    match = instance.match(line)
    if match:
        owner = match.group(1)
    if owner in names and ".SI(" in line:
        found[owner] = number
if len(found) != 3:
    sys.exit(f"FAIL: found the SI pins of {len(found)} of the three flops {names}")

# Rotate their SI nets so that the chain runs through the second flop before the first
# The length and the count of inversions stay as they were.
first, second, behind = (found[name] for name in names)
nets = [re.search(r"\.SI\(([^)]*)\)", lines[number]).group(1) for number in (first, second, behind)]
for number, old, new in ((first, nets[0], nets[2]), (second, nets[1], nets[0]), (behind, nets[2], nets[1])):
    lines[number] = lines[number].replace(f".SI({old})", f".SI({new})")
open(args.out, "w").write("\n".join(lines))
print(f"moved {names[1]} ahead of {names[0]} at positions {args.position} and {args.position + 1} "
      f"of chain {args.chain} (SI nets {' '.join(nets)}) into {args.out}")
