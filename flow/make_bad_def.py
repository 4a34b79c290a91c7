#!/usr/bin/env python3
"""Bad placed layouts for the floorplan check."""
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_files import read_def, read_lef  # noqa: E402


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: make_bad_def.py PLACED_DEF OUT_DIR")
    source, out_dir = sys.argv[1:]
    os.makedirs(out_dir, exist_ok=True)
    with open(source) as handle:
        text = handle.read()
    design = read_def(source)
    lef = read_lef(os.environ["FLOW_LEFS"].split())
    units = design["units"]

    # Push a cell against a scan flop, so that the flop loses its padding
    rows = {}
    for name, comp in design["components"].items():
        master = lef["macros"].get(comp["master"])
        if comp["x"] is None or master is None or not master["class"].startswith("CORE"):
            continue
        rows.setdefault(comp["y"], []).append((comp["x"], comp["x"] + master["width"], name, comp["master"]))
    victim = None
    for cells in rows.values():
        cells.sort()
        for left, right in zip(cells, cells[1:]):
            if left[3].startswith("SDFH") and not right[3].startswith("TAPCELL") and right[0] - left[1] > 0.05:
                victim = (right[2], left[1])
                break
        if victim:
            break
    if victim is None:
        sys.exit("FAIL no scan flop with a free right neighbour found")
    name, new_x = victim
    pattern = re.compile(rf"(- {re.escape(name)} \S+ .*?\+ PLACED \( )(-?\d+)( -?\d+ \))", re.S)
    unpadded, count = pattern.subn(lambda m: f"{m.group(1)}{round(new_x * units)}{m.group(3)}", text, count=1)
    if count != 1:
        sys.exit(f"FAIL cannot move {name}")
    with open(os.path.join(out_dir, "unpadded.def"), "w") as handle:
        handle.write(unpadded)
    print(f"wrote {out_dir}/unpadded.def: {name} moved against a scan flop")

    # Flip the first coefficient macro
    macro = [n for n, c in design["components"].items() if "u_coef0" in re.split(r"[./]", n) and c["master"].startswith("fakeram")]
    if len(macro) != 1:
        sys.exit("FAIL no u_coef0 macro found")
    pattern = re.compile(rf"(- {re.escape(macro[0])} \S+ .*?\+ FIXED \( -?\d+ -?\d+ \) )(\w+)", re.S)
    flipped, count = pattern.subn(lambda m: m.group(1) + ("N" if m.group(2) == "FN" else "FN"), text, count=1)
    if count != 1:
        sys.exit(f"FAIL cannot flip {macro[0]}")
    with open(os.path.join(out_dir, "flipped.def"), "w") as handle:
        handle.write(flipped)
    print(f"wrote {out_dir}/flipped.def: {macro[0]} mirrored")


if __name__ == "__main__":
    main()
