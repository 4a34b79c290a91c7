#!/usr/bin/env python3
# Power by group for two workloads of one layout

import json
import sys

GROUPS = [("clock tree", "clock_power_mw"), ("registers", "sequential_power_mw"),
          ("combinational", "combinational_power_mw"), ("macros", "macro_power_mw"),
          ("total", "power_mw")]

if len(sys.argv) != 3:
    sys.exit("usage: power_groups.py WORKLOAD_REPORT OTHER_REPORT")
reports = []
for path in sys.argv[1:]:
    try:
        report = json.load(open(path))
        figures = report["figures"]
        values = {key: float(figures[key]) for _, key in GROUPS}
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"FAIL cannot read the power figures of {path}: {error}")
    reports.append((path, values))

(first_path, first), (second_path, second) = reports
print(f"power at TT in mW: A is {first_path}, B is {second_path}")
print(f"{'group':15s} {'A':>9s} {'B':>9s} {'A - B':>9s}")
for label, key in GROUPS:
    print(f"{label:15s} {first[key]:9.2f} {second[key]:9.2f} {first[key] - second[key]:9.2f}")
rest = [(first[key] - second[key], label) for label, key in GROUPS[:-1]]
difference, label = max(rest, key=lambda item: abs(item[0]))
print(f"the largest share of the difference, {difference:.2f} of {first['power_mw'] - second['power_mw']:.2f} mW, is in {label}")
