#!/usr/bin/env python3
# Scan chain parameters for the shift testbench

import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("chains", help="chain list written by the scan stitch")
parser.add_argument("netlist")
parser.add_argument("out")
args = parser.parse_args()

# Read the chain list
print(f"reading {args.chains}")
try:
    chains = sorted(json.load(open(args.chains))["chains"], key=lambda chain: chain["index"])
except (OSError, ValueError, KeyError) as error:
    sys.exit(f"FAIL: cannot read the chain list: {error}")
if [chain["index"] for chain in chains] != list(range(len(chains))):
    sys.exit("FAIL: chain indexes are not 0 to N-1")
for chain in chains:
    if chain["clock"] not in ("core_clk", "hclk"):
        sys.exit(f"FAIL: chain {chain['index']} is on an unknown clock {chain['clock']}")
    if chain["length"] < 1:
        sys.exit(f"FAIL: chain {chain['index']} is empty")

# Check the netlist has exactly one scan port pair for each chain
print(f"reading {args.netlist}")
widths = {}
with open(args.netlist) as handle:
    for line in handle:
        match = re.match(r"\s*(input|output)\s+\[(\d+):0\]\s+(scan_in|scan_out)\s*;", line)
        if match:
            widths[match.group(3)] = int(match.group(2)) + 1
        if line.startswith(" wire"):
            break
for port in ("scan_in", "scan_out"):
    if widths.get(port) != len(chains):
        sys.exit(f"FAIL: the netlist has {widths.get(port)} bits of {port}, the list has {len(chains)} chains")

# Write the parameters
lengths = ", ".join(str(chain["length"]) for chain in chains)
fabric = ", ".join("1" if chain["clock"] == "hclk" else "0" for chain in chains)
with open(args.out, "w") as out:
    out.write(f"localparam int CHAIN_COUNT = {len(chains)};\n")
    out.write(f"localparam int MAX_LENGTH = {max(chain['length'] for chain in chains)};\n")
    out.write(f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{lengths}}};\n")
    out.write(f"localparam bit CHAIN_FABRIC [CHAIN_COUNT] = '{{{fabric}}};\n")
for chain in chains:
    print(f"chain {chain['index']:2d} on {chain['clock']:8s} listed with {chain['length']} flops")
print(f"wrote {args.out}")
