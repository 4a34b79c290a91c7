#!/usr/bin/env python3
# Endpoint slack of two layouts side by side

import argparse
import re
import sys

LINE = re.compile(r"^(\S+) \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)")


def read_slacks(path):
    # Take the worst slack of each endpoint from a report in end format
    slacks = {}
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        sys.exit(f"FAIL cannot read {path}: {error}")
    for line in lines:
        match = LINE.match(line)
        if match:
            name, slack = match.group(1), float(match.group(4))
            slacks[name] = min(slack, slacks.get(name, slack))
    if not slacks:
        sys.exit(f"FAIL no endpoint in {path}")
    return slacks


parser = argparse.ArgumentParser()
parser.add_argument("before")
parser.add_argument("after")
parser.add_argument("--kind", required=True, help="setup or hold, for the report")
parser.add_argument("--delta", type=float, default=2.0, help="changes above this, in ps, are listed")
parser.add_argument("--trace", help="write the endpoints that changed by more than the delta here")
args = parser.parse_args()

before = read_slacks(args.before)
after = read_slacks(args.after)
print(f"{args.kind}: {len(before)} endpoints before, {len(after)} after; worst {min(before.values()):.1f} and {min(after.values()):.1f} ps")
moved = []
for name in sorted(set(before) | set(after)):
    old = before.get(name)
    new = after.get(name)
    if old is None or new is None or abs(new - old) > args.delta:
        moved.append((name, old, new))
for name, old, new in moved:
    old_text = "-" if old is None else f"{old:.1f}"
    new_text = "-" if new is None else f"{new:.1f}"
    print(f"  {name}: {old_text} -> {new_text} ps")
print(f"{len(moved)} endpoints changed {args.kind} slack by more than {args.delta} ps or are new")
if args.trace:
    with open(args.trace, "w") as out:
        out.write("".join(f"{name}\n" for name, old, new in moved))
