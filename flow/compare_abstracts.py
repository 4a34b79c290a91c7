#!/usr/bin/env python3
"""Compare two LEF abstracts of the block: pins, outline and obstructions must be the same."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("reference", help="abstract of the released layout")
parser.add_argument("abstract", help="abstract to check")
parser.add_argument("--pins-only", action="store_true",
                    help="judge the outline, the pins and their order; only report how the obstructions differ")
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

# Report the obstructions of a new implementation
if args.pins_only:
    before = reference.pop("obstructions")
    after = abstract.pop("obstructions")
    for label, lines in (("reference", before), ("abstract", after)):
        layers = {}
        layer = None
        for line in lines:
            found = re.match(r"^\s+LAYER (\S+)", line)
            if found:
                layer = found.group(1)
            elif line.strip().startswith(("RECT", "POLYGON")):
                layers[layer] = layers.get(layer, 0) + 1
        print(f"obstructions of the {label}: " + ", ".join(f"{name} {count}" for name, count in sorted(layers.items())))
    same = len(set(before) & set(after))
    print(f"obstruction lines: {len(before)} in the reference, {len(after)} in the abstract, {same} alike")
    order = [key for key in reference if key.startswith("pin ")]
    if order != [key for key in abstract if key.startswith("pin ")]:
        problems.append("pin order differs")

for key in sorted(set(reference) | set(abstract)):
    if key not in abstract:
        problems.append(f"{key}: missing")
    elif key not in reference:
        problems.append(f"{key}: not in the reference")
    elif reference[key] != abstract[key]:
        changed = sum(1 for a, b in zip(reference[key], abstract[key]) if a != b) + abs(len(reference[key]) - len(abstract[key]))
        problems.append(f"{key}: {changed} lines differ")
pins = sum(1 for key in reference if key.startswith("pin "))
for line in problems[:20]:
    print(line)
if problems:
    print(f"FAIL abstract differs from {args.reference} in {len(problems)} parts")
    sys.exit(1)
if args.pins_only:
    print(f"PASS abstract: {pins} pins in the same order and the outline equal those of {args.reference}")
else:
    shapes = len(reference["obstructions"])
    print(f"PASS abstract: {pins} pins, the outline and {shapes} obstruction lines equal those of {args.reference}")
