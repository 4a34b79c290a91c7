#!/usr/bin/env python3
"""Logic power of a sign-off's workload run against its target"""
import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report", help="the sign-off's report.json with the power figures")
parser.add_argument("--max-logic", type=float, required=True, help="most logic power, mW")
parser.add_argument("--macros", type=float, required=True, help="macro power that the comparison rests on, mW")
parser.add_argument("--macro-tolerance", type=float, default=0.05, help="mW")
args = parser.parse_args()

# Read the groups
try:
    figures = json.load(open(args.report))["figures"]
    clock = float(figures["clock_power_mw"])
    registers = float(figures["sequential_power_mw"])
    combinational = float(figures["combinational_power_mw"])
    macros = float(figures["macro_power_mw"])
    total = float(figures["power_mw"])
except (OSError, ValueError, KeyError, TypeError) as error:
    sys.exit(f"FAIL cannot read the power figures of {args.report}: {error}")

# Judge the logic against the target
logic = clock + registers + combinational
print(f"clock {clock:.2f} + registers {registers:.2f} + combinational {combinational:.2f} = logic {logic:.2f} mW; "
      f"macros {macros:.3f} mW; total {total:.2f} mW")
if abs(macros - args.macros) > args.macro_tolerance:
    sys.exit(f"FAIL macro power {macros:.3f} mW differs from {args.macros:.3f} mW by more than {args.macro_tolerance} mW, so the logic figures do not compare")
if logic > args.max_logic:
    sys.exit(f"FAIL logic power {logic:.2f} mW is above {args.max_logic:.2f} mW")
print(f"PASS logic power {logic:.2f} mW within {args.max_logic:.2f} mW")
