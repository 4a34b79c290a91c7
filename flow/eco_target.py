#!/usr/bin/env python3
"""Target netlist of the ECO: the patched synthesis with release 1.0's scan flops and chains."""
import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--synth", required=True, help="netlist of the patched RTL")
parser.add_argument("--final", required=True, help="release 1.0's final netlist")
parser.add_argument("--chains", required=True, help="release 1.0's chain list")
parser.add_argument("--out", required=True)
args = parser.parse_args()

INSTANCE = re.compile(r"^(\s*)([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+\s|[A-Za-z_]\S*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*([^()]*?)\s*\)")


def plain(name):
    """Verilog instance name in the chain list's spelling."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("[", "\\[").replace("]", "\\]")


def verilog(name):
    """Chain-list name as a Verilog escaped identifier."""
    return "\\" + name.replace("\\[", "[").replace("\\]", "]") + " "


# Release 1.0's scan flops and their cells
final_cells = {}
for match in INSTANCE.finditer(open(args.final).read()):
    cell = match.group(2)
    if cell.startswith("SDF"):
        final_cells[plain(match.group(3))] = cell
print(f"release 1.0 netlist: {len(final_cells)} scan flops")

chains = json.load(open(args.chains))["chains"]
previous = {}
last = {}
for chain in chains:
    flops = chain["flops"]
    for position, name in enumerate(flops):
        previous[name] = ("port", f"scan_in[{chain['index']}]") if position == 0 else ("flop", flops[position - 1])
    last[chain["index"]] = flops[-1]
missing = [name for name in previous if name not in final_cells]
if missing:
    sys.exit(f"FAIL eco target: {len(missing)} chained flops are not scan flops in the final netlist, first {missing[0]}")

# Outputs of the patched netlist's flops
text = open(args.synth).read()
outputs = {}
for match in INSTANCE.finditer(text):
    name = plain(match.group(3))
    if name in previous:
        pins = dict(CONNECTION.findall(match.group(4)))
        if "QN" not in pins:
            sys.exit(f"FAIL eco target: flop {name} has no QN in the patched netlist")
        outputs[name] = pins["QN"]
absent = [name for name in previous if name not in outputs]
if absent:
    sys.exit(f"FAIL eco target: {len(absent)} chained flops are missing from the patched netlist, first {absent[0]}")


def source(name):
    kind, value = previous[name]
    return value if kind == "port" else outputs[value]


# Swap the chained flops and drive the scan outputs
chain_outputs = {f"scan_out[{index}]": outputs[name] for index, name in last.items()}
swapped = 0
rewired = 0


def rewrite(match):
    global swapped, rewired
    indent, cell, raw_name, body = match.groups()
    name = plain(raw_name)
    if name in previous:
        swapped += 1
        body = body.rstrip() + f",\n{indent}  .SE(scan_en),\n{indent}  .SI({source(name)})\n{indent}"
        return f"{indent}{final_cells[name]} {raw_name.rstrip()} ({body});"
    pins = CONNECTION.findall(body)
    for pin, net in pins:
        if net in chain_outputs:
            if len(pins) != 2 or not cell.startswith("BUF"):
                sys.exit(f"FAIL eco target: {net} is driven by {cell} {raw_name.strip()}, not by a buffer")
            rewired += 1
            other = next(pin_name for pin_name, _ in pins if pin_name != pin)
            body = re.sub(r"\." + other + r"\s*\(\s*[^()]*?\s*\)", f".{other}({chain_outputs[net]})", body)
    return f"{indent}{cell} {raw_name.rstrip()} ({body});"


result = INSTANCE.sub(rewrite, text)
if swapped != len(previous) or rewired != len(chains):
    sys.exit(f"FAIL eco target: swapped {swapped} of {len(previous)} flops, drove {rewired} of {len(chains)} scan outputs")
open(args.out, "w").write(result)
print(f"wrote {args.out}: {swapped} flops in release 1.0's scan cells and chains, {rewired} scan outputs driven")
