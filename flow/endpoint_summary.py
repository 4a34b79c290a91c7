#!/usr/bin/env python3
"""Failing setup endpoints of a timing run, counted by unit and by logic depth."""
import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("endpoints", help="lines of slack, depth, start and end from flow/endpoint_timing.tcl")
parser.add_argument("--under", type=float, default=0.0, help="slack limit of the list, in ps")
parser.add_argument("--groups", type=int, default=20, help="how many start and end groups to list")
args = parser.parse_args()


def unit(name):
    head = name.split("/")[0]
    if "." in head:
        return head.split(".")[0]
    return re.sub(r"\[\d+\]$", "", head)


def group(name):
    name = re.sub(r"\$_\w+", "", name.split("/")[0])
    return re.sub(r"\[\d+\]", "[*]", name)


# Read the endpoints
rows = []
with open(args.endpoints) as lines:
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) != 4:
            sys.exit(f"FAIL {args.endpoints}:{number}: expected slack, depth, start and end")
        rows.append((float(fields[0]), int(fields[1]), fields[2], fields[3]))
if not rows:
    print(f"no endpoint under {args.under:g} ps")
    sys.exit(0)

# Count by unit
print(f"{len(rows)} endpoints under {args.under:g} ps, worst slack {min(r[0] for r in rows):.1f} ps, total {sum(r[0] for r in rows):.1f} ps")
print()
print(f"{'unit':<20} {'endpoints':>9} {'worst ps':>9} {'depth':>9}")
units = collections.defaultdict(list)
for row in rows:
    units[unit(row[3])].append(row)
for name, members in sorted(units.items(), key=lambda item: -len(item[1])):
    depths = [row[1] for row in members]
    print(f"{name:<20} {len(members):>9} {min(row[0] for row in members):>9.1f} {min(depths):>4}-{max(depths):<4}")

# Count by depth
print()
print(f"{'depth':<20} {'endpoints':>9} {'worst ps':>9}")
bins = collections.defaultdict(list)
for row in rows:
    low = row[1] // 5 * 5
    bins[low].append(row)
for low in sorted(bins):
    members = bins[low]
    print(f"{f'{low} to {low + 4}':<20} {len(members):>9} {min(row[0] for row in members):>9.1f}")

# List the worst groups of start and end
print()
print("worst start and end groups (endpoints, worst ps, deepest)")
groups = collections.defaultdict(list)
for row in rows:
    groups[(group(row[2]), group(row[3]))].append(row)
ranked = sorted(groups.items(), key=lambda item: min(row[0] for row in item[1]))
for (start, end), members in ranked[:args.groups]:
    print(f"{len(members):5} {min(row[0] for row in members):8.1f} {max(row[1] for row in members):4}  {start} -> {end}")
