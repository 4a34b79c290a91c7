#!/usr/bin/env python3
"""Outline, pins, macros, power grid and spare cells of a layout against a released one"""
import argparse
import re
import sys


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"FAIL cannot read {path}: {error}")
    parts = {}
    found = re.search(r"^DIEAREA .*$", text, re.M)
    parts["outline"] = [found.group(0)] if found else []

    # Pins with their layers and places
    pins = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    parts["pins"] = [" ".join(entry.split()) for entry in pins.group(1).split(";") if entry.strip()] if pins else []

    # Macros and spare cells with their places
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    macros, spares = [], []
    for entry in (components.group(1).split(";") if components else []):
        words = entry.split()
        if len(words) < 3:
            continue
        if words[2].startswith("fakeram"):
            macros.append(" ".join(words))
        elif words[1].startswith("spare_"):
            spares.append(" ".join(words))
    parts["macros"] = macros
    parts["spare cells"] = spares

    # Power grid wiring
    grid = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.M | re.S)
    parts["power grid"] = [" ".join(line.split()) for line in grid.group(1).splitlines() if line.strip()] if grid else []
    for name, lines in parts.items():
        if not lines:
            sys.exit(f"FAIL {path} has no {name}")
    return parts


parser = argparse.ArgumentParser()
parser.add_argument("reference", help="routed DEF of the released layout")
parser.add_argument("layout", help="routed DEF to check")
args = parser.parse_args()
reference = read_def(args.reference)
layout = read_def(args.layout)
failures = 0
for name in reference:
    before, after = reference[name], layout[name]
    if before == after:
        print(f"PASS {name}: {len(after)} entries equal")
        continue
    failures += 1
    gone = sorted(set(before) - set(after))
    new = sorted(set(after) - set(before))
    print(f"FAIL {name}: {len(gone)} entries only in the reference, {len(new)} only in the layout"
          + ("" if gone or new else ", same entries in another order"))
    for line in (gone[:3] + new[:3]):
        print(f"  {line[:120]}")
if failures:
    sys.exit(f"FAIL {args.layout} differs from {args.reference} in {failures} parts")
print(f"PASS outline, pins, macros, power grid and spare cells of {args.layout} equal those of {args.reference}")
