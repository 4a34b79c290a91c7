#!/usr/bin/env python3
"""Register banks of a routed netlist with their power, clock share and toggle rate in a power run"""
import argparse
import collections
import re
import sys

FLOP = re.compile(r"\n\s*(SDFH\w+|DFF\w+|ICG\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S)


def read_activity(path):
    # Toggles per second and duty of every pin
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    try:
        for line in open(path):
            found = pattern.match(line)
            if found:
                activity[found.group(1).replace("\\", "")] = float(found.group(2))
    except OSError as error:
        sys.exit(f"FAIL cannot read {path}: {error}")
    if not activity:
        sys.exit(f"FAIL no activity in {path}")
    return activity


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the routed netlist of the power run")
    parser.add_argument("--run", required=True, help="the power run's folder, with activity/activity.tcl and power/instances.tsv")
    parser.add_argument("--clock-ghz", type=float, default=1.2)
    parser.add_argument("--units", default="g_lane,u_dct_col,u_dct_row,u_dct_transpose,u_coef_bank,u_pass2,u_packer",
                        help="unit name prefixes to list, separated by commas")
    args = parser.parse_args()

    activity = read_activity(f"{args.run}/activity/activity.tcl")
    power = {}
    for number, line in enumerate(open(f"{args.run}/power/instances.tsv")):
        fields = line.rstrip("\n").split("\t")
        if number and len(fields) == 6:
            power[fields[0].replace("\\", "")] = float(fields[5]) * 1000.0
    if not power:
        sys.exit(f"FAIL no instance power in {args.run}")
    try:
        text = open(args.netlist).read()
    except OSError as error:
        sys.exit(f"FAIL cannot read {args.netlist}: {error}")

    # Name the clock gate behind each gated clock net
    gates = {}
    for cell, name, body in FLOP.findall(text):
        if cell.startswith("ICG"):
            gclk = re.search(r"\.GCLK\(([^)]*)\)", body)
            if gclk:
                gates[gclk.group(1).strip().lstrip("\\")] = name.lstrip("\\").replace(".u_icg", "")

    # Group flops into banks by register name
    cycle_rate = args.clock_ghz * 1e9
    banks = collections.defaultdict(lambda: {"flops": 0, "mw": 0.0, "toggles": 0.0, "clocked": 0.0, "kinds": set(), "nets": set()})
    missing = 0
    for cell, name, body in FLOP.findall(text):
        name = name.lstrip("\\")
        if name.startswith("spare_") or cell.startswith("ICG"):
            continue
        output = re.search(r"\.(QN|Q)\(", body)
        clock_net = re.search(r"\.CLK\(([^)]*)\)", body).group(1).strip()
        if f"{name}.CLK" not in activity:
            missing += 1
        found = re.match(r"(.*?)(\$_(\w+)_)?$", name)
        bank = re.sub(r"\[\d+\]", "[*]", found.group(1))
        entry = banks[bank]
        entry["flops"] += 1
        entry["mw"] += power.get(name, 0.0)
        entry["toggles"] += activity.get(f"{name}.{output.group(1)}", 0.0) / cycle_rate if output else 0.0
        entry["clocked"] += activity.get(f"{name}.CLK", 0.0) / (2 * cycle_rate)
        entry["kinds"].add(found.group(3) or "?")
        root = re.sub(r"^clknet_(leaf_)?\d+_(\d+_)?", "", clock_net.lstrip("\\"))
        entry["nets"].add(re.sub(r"\[\d+\]", "[*]", gates.get(root, "none" if root in ("core_clk", "hclk") else root)))
    if missing:
        sys.exit(f"FAIL {missing} flops of {args.netlist} have no clock activity in the run")

    # List the banks of the units
    prefixes = tuple(args.units.split(","))
    print(f"{'mW':>7s} {'flops':>6s} {'clocked':>8s} {'toggles':>8s}  {'kind':14s} {'bank':60s} gate")
    for bank, entry in sorted(banks.items(), key=lambda item: -item[1]["mw"]):
        if not bank.startswith(prefixes):
            continue
        count = entry["flops"]
        print(f"{entry['mw']:7.3f} {count:6d} {entry['clocked'] / count:8.2f} {entry['toggles'] / count:8.3f}  "
              f"{','.join(sorted(entry['kinds'])):14s} {bank:60s} {' '.join(sorted(entry['nets']))[:60]}")


main()
