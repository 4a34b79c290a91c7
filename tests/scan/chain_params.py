#!/usr/bin/env python3
# Scan chain parameters for the shift testbench

import argparse
import fnmatch
import json
import os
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
    if chain["length"] < 1 or not chain.get("flops"):
        sys.exit(f"FAIL: chain {chain['index']} is empty")

# Check the netlist has exactly one scan port pair for each chain, and collect its instances
print(f"reading {args.netlist}")
widths = {}
masters = {}
ports_done = False
instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\\?(\S+)\s*\(")
with open(args.netlist) as handle:
    for line in handle:
        if not ports_done:
            match = re.match(r"\s*(input|output)\s+\[(\d+):0\]\s+(scan_in|scan_out)\s*;", line)
            if match:
                widths[match.group(3)] = int(match.group(2)) + 1
            ports_done = line.startswith(" wire")
            continue
        match = instance.match(line)
        if match:
            masters[match.group(2)] = match.group(1)
for port in ("scan_in", "scan_out"):
    if widths.get(port) != len(chains):
        sys.exit(f"FAIL: the netlist has {widths.get(port)} bits of {port}, the list has {len(chains)} chains")

# Match every listed flop to one scan flop of the netlist
listed = {}
for chain in chains:
    for position, name in enumerate(chain["flops"]):
        plain = re.sub(r"\\(.)", r"\1", name)
        if plain in listed:
            sys.exit(f"FAIL: {name} is listed twice, in chains {listed[plain][0]} and {chain['index']}")
        if not masters.get(plain, "").startswith("SDFH"):
            sys.exit(f"FAIL: {name} of chain {chain['index']} is not a scan flop of the netlist "
                     f"({masters.get(plain, 'no such instance')})")
        listed[plain] = (chain["index"], position)
unlisted = sorted(name for name, master in masters.items() if master.startswith("SDFH") and name not in listed)

# Spare flops taken into the chains by a change list, named by SPARE_CHANGES
pattern = os.environ.get("SPARE_PATTERN", "")
changes_file = os.environ.get("SPARE_CHANGES", "")
planned = {}
if changes_file:
    sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
    from change_list import ChangeListError, read_changes
    if not pattern:
        sys.exit("FAIL: SPARE_CHANGES is given without SPARE_PATTERN")
    print(f"reading {changes_file}")
    try:
        changes = read_changes(changes_file)
    except ChangeListError as error:
        sys.exit(f"FAIL: {error}")
    for name in changes["spares"]:
        if name not in masters or not fnmatch.fnmatchcase(name, pattern):
            sys.exit(f"FAIL: {changes_file} takes {name} into the logic, but it is no spare cell of the netlist")
    for name, place in changes["chains"].items():
        if not masters[name].startswith("SDFH"):
            sys.exit(f"FAIL: {changes_file} places {name} ({masters[name]}) in a chain, but it is no scan flop")
        planned[name] = place
    print(f"{len(changes['spares'])} spare cells taken into the logic, {len(planned)} of them planned in chains")

# Each planned spare flop sits at its own place
for name, (index, position) in sorted(planned.items()):
    if listed.get(name) != (index, position):
        found = f"chain {listed[name][0]} position {listed[name][1]}" if name in listed else "no chain"
        sys.exit(f"FAIL: spare {name} is at {found}, planned at chain {index} position {position}")
    print(f"in chain {index} at position {position}: spare {name}, as planned")

# Spare flops, named by SPARE_PATTERN, are the only scan flops allowed outside the chains
if pattern:
    chained = sorted(name for name in listed if fnmatch.fnmatchcase(name, pattern) and name not in planned)
    if chained:
        sys.exit(f"FAIL: {len(chained)} spare flops matching {pattern} are in chains, the first {chained[0]}")
    spares = [name for name in unlisted if fnmatch.fnmatchcase(name, pattern)]
    if not spares:
        sys.exit(f"FAIL: no scan flop of the netlist matches the spare pattern {pattern}")
    unlisted = [name for name in unlisted if name not in spares]
    for name in spares:
        print(f"outside the chains: spare {name}")
if unlisted:
    sys.exit(f"FAIL: {len(unlisted)} scan flops of the netlist are in no chain, the first {unlisted[0]}")
if pattern:
    print(f"{len(spares)} spare flops matching {pattern} are the only scan flops outside the chains")
print(f"{len(listed)} listed flops found in the netlist, every {'other ' if pattern else ''}scan flop listed once")

# Write the parameters
lengths = ", ".join(str(chain["length"]) for chain in chains)
counts = ", ".join(str(len(chain["flops"])) for chain in chains)
fabric = ", ".join("1" if chain["clock"] == "hclk" else "0" for chain in chains)
with open(args.out, "w") as out:
    out.write(f"localparam int CHAIN_COUNT = {len(chains)};\n")
    out.write(f"localparam int MAX_LENGTH = {max(chain['length'] for chain in chains)};\n")
    out.write(f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{lengths}}};\n")
    out.write(f"localparam bit CHAIN_FABRIC [CHAIN_COUNT] = '{{{fabric}}};\n")
    out.write(f"localparam int MAX_FLOPS = {max(len(chain['flops']) for chain in chains)};\n")
    out.write(f"localparam int FLOP_COUNT [CHAIN_COUNT] = '{{{counts}}};\n")
for chain in chains:
    print(f"chain {chain['index']:2d} on {chain['clock']:8s} listed with {chain['length']} flops")
print(f"wrote {args.out}")

# Write the state of every listed flop and its name
# The state is read at the QN pin inside each flop instance. A reference to the
# model's internal state net slowed the simulation more than fiftyfold.
flops_out = os.path.join(os.path.dirname(args.out), "scan_flops.svh")
with open(flops_out, "w") as out:
    out.write("wire [MAX_FLOPS-1:0] flop_state [CHAIN_COUNT];\n")
    for chain in chains:
        for position, name in enumerate(chain["flops"]):
            plain = re.sub(r"\\(.)", r"\1", name)
            out.write(f"assign flop_state[{chain['index']}][{position}] = dut.\\{plain} .QN;\n")
    out.write("\nfunction automatic string flop_name(int chain, int position);\n")
    out.write("  case (chain)\n")
    for chain in chains:
        out.write(f"    {chain['index']}: case (position)\n")
        for position, name in enumerate(chain["flops"]):
            out.write(f"      {position}: return {json.dumps(name)};\n")
        out.write("      default: return \"\";\n")
        out.write("    endcase\n")
    out.write("    default: return \"\";\n")
    out.write("  endcase\n")
    out.write("endfunction\n")
print(f"wrote the state references of {len(listed)} flops to {flops_out}")
