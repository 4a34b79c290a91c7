#!/usr/bin/env python3
"""Compare two LEF abstracts of the block: pins, outline and obstructions must be the same."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("reference", help="abstract of the released layout")
parser.add_argument("abstract", help="abstract to check")
args = parser.parse_args()


def sections(path):
    """Split an abstract into its outline, pins and obstructions, without comments."""
    lines = [line.rstrip() for line in open(path) if line.strip() and not line.lstrip().startswith("#")]
    parts = {}
    name = "header"
    for line in lines:
        pin = re.match(r"^  PIN (\S+)", line)
        if pin:
            name = f"pin {pin.group(1)}"
        elif re.match(r"^  OBS", line):
            name = "obstructions"
        elif re.match(r"^END ", line) and name == "obstructions":
            name = "footer"
        parts.setdefault(name, []).append(line)
    if "obstructions" not in parts or not any(key.startswith("pin ") for key in parts):
        sys.exit(f"FAIL compare abstracts: {path} has no pins or no obstructions")
    return parts


reference = sections(args.reference)
abstract = sections(args.abstract)
problems = []
for key in sorted(set(reference) | set(abstract)):
    if key not in abstract:
        problems.append(f"{key}: missing")
    elif key not in reference:
        problems.append(f"{key}: not in the reference")
    elif reference[key] != abstract[key]:
        changed = sum(1 for a, b in zip(reference[key], abstract[key]) if a != b) + abs(len(reference[key]) - len(abstract[key]))
        problems.append(f"{key}: {changed} lines differ")
pins = sum(1 for key in reference if key.startswith("pin "))
shapes = len(reference["obstructions"])
for line in problems[:20]:
    print(line)
if problems:
    print(f"FAIL abstract differs from {args.reference} in {len(problems)} parts")
    sys.exit(1)
print(f"PASS abstract: {pins} pins, the outline and {shapes} obstruction lines equal those of {args.reference}")
