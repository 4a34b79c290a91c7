#!/usr/bin/env python3
# Register power by unit for two workloads of one layout

import collections
import re
import sys


def read_registers(path):
    # Sum the power of each unit's registers and clock gates, in mW
    units = collections.Counter()
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        sys.exit(f"FAIL cannot read {path}: {error}")
    if not lines or not lines[0].startswith("instance\tcell"):
        sys.exit(f"FAIL {path} is not a table of instance power")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            continue
        name, cell, total = fields[0], fields[1], float(fields[5])
        if not cell.startswith(("SDFH", "DFF", "ICG", "DHL", "DLL")) or name.startswith("spare_"):
            continue
        unit = re.sub(r"\\", "", name).split(".")[0]
        unit = re.sub(r"\[\d+\]", "[*]", unit)
        units[unit] += total * 1000.0
    if not units:
        sys.exit(f"FAIL no register in {path}")
    return units


if len(sys.argv) != 3:
    sys.exit("usage: power_units.py WORKLOAD_INSTANCES OTHER_INSTANCES")
first = read_registers(sys.argv[1])
second = read_registers(sys.argv[2])
print(f"register and clock gate power by unit at TT in mW: A is {sys.argv[1]}, B is {sys.argv[2]}")
print(f"{'unit':28s} {'A':>8s} {'B':>8s} {'A - B':>8s}")
rows = sorted(set(first) | set(second), key=lambda unit: -abs(first[unit] - second[unit]))
for unit in rows:
    print(f"{unit:28s} {first[unit]:8.3f} {second[unit]:8.3f} {first[unit] - second[unit]:8.3f}")
print(f"{'all units':28s} {sum(first.values()):8.3f} {sum(second.values()):8.3f} {sum(first.values()) - sum(second.values()):8.3f}")
