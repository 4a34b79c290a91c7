#!/usr/bin/env python3
"""Reserved tracks in the LEF abstract."""
import re
import sys


def fail(message):
    print(f"FAIL abstract: {message}")
    sys.exit(1)


def read_reserved(def_path):
    units = None
    reserved = {"M6": [], "M7": []}
    in_blockages = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("BLOCKAGES"):
                in_blockages = True
            elif line.startswith("END BLOCKAGES"):
                in_blockages = False
            elif in_blockages and "LAYER" in line:
                match = re.search(r"LAYER (M6|M7).*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    box = [int(value) / units for value in match.groups()[1:]]
                    reserved[match.group(1)].append(box)
    if units is None:
        fail(f"{def_path}: no UNITS line")
    return reserved


def read_obstructions(lef_path):
    shapes = {"M6": [], "M7": []}
    layer = None
    in_obs = False
    with open(lef_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "OBS":
                in_obs = True
            elif in_obs and words[0] == "END":
                in_obs = False
            elif in_obs and words[0] == "LAYER":
                layer = words[1]
            elif in_obs and words[0] == "RECT":
                if layer in shapes:
                    numbers = [float(value) for value in words[1:5] if value != ";"]
                    if len(numbers) != 4:
                        fail(f"{lef_path}: cannot read '{line.strip()}'")
                    shapes[layer].append(numbers)
    return shapes


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_abstract.py RESERVED_DEF ABSTRACT_LEF")
    def_path, lef_path = sys.argv[1:]

    # Read the reserved tracks and the abstract's obstructions
    reserved = read_reserved(def_path)
    shapes = read_obstructions(lef_path)
    for layer in ("M6", "M7"):
        print(f"read {len(reserved[layer])} reserved {layer} tracks from {def_path}")
        print(f"read {len(shapes[layer])} {layer} obstructions from {lef_path}")
        if not reserved[layer]:
            fail(f"no reserved {layer} track in {def_path}")

    # Count obstructions that cover a reserved track
    blocked = 0
    for layer in ("M6", "M7"):
        for track in reserved[layer]:
            hits = [shape for shape in shapes[layer] if overlaps(track, shape)]
            if hits:
                blocked += 1
                if blocked <= 5:
                    print(f"reserved {layer} track {track} is covered by {hits[0]}")
    if blocked:
        fail(f"{blocked} reserved tracks are covered by obstructions in {lef_path}")
    print("PASS abstract: every reserved M6 and M7 track is open")


if __name__ == "__main__":
    main()
