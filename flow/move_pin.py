#!/usr/bin/env python3
"""Copy of a LEF abstract with one pin's shapes moved by a track."""
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: move_pin.py ABSTRACT_LEF PIN OUT_LEF")
path, pin, out = sys.argv[1:]
lines = open(path).readlines()
inside = False
moved = 0
for index, line in enumerate(lines):
    if re.match(rf"^  PIN {re.escape(pin)}$", line.rstrip()):
        inside = True
    elif inside and re.match(r"^  END ", line):
        break
    elif inside and line.split()[:1] == ["RECT"]:
        values = [float(value) for value in line.split()[1:5]]
        values[0] += 0.144
        values[2] += 0.144
        lines[index] = "        RECT " + " ".join(f"{value:.3f}" for value in values) + " ;\n"
        moved += 1
if not moved:
    sys.exit(f"FAIL move pin: no shape of pin {pin} in {path}")
open(out, "w").writelines(lines)
print(f"moved {moved} shapes of pin {pin} by 0.144 um into {out}")
