#!/usr/bin/env python3
"""Logic power of one layout by cell class, kind and unit, from a power run's instance table"""
import argparse
import collections
import json
import re
import sys

KINDS = ("internal", "switching", "leakage")
CLASSES = ("flops", "clock gates", "clock buffers", "data cells", "spares")


def cell_class(name, cell):
    if cell.startswith("fakeram"):
        return "macros"
    if name.startswith("spare_"):
        return "spares"
    if cell.startswith(("SDF", "DFF", "DHL", "DLL", "ASYNC")):
        return "flops"
    if cell.startswith("ICG"):
        return "clock gates"
    if cell.startswith(("BUF", "INV", "HB", "CKINV")) and re.search(r"clkbuf|clock_buffer|clock_delay", name):
        return "clock buffers"
    if cell.startswith(("FILLER", "DECAP", "TAPCELL")):
        return "fill"
    return "data cells"


def unit_of(name):
    clean = name.replace("\\", "")
    if "." not in clean:
        return "(top level)"
    return re.sub(r"\[\d+\]", "[*]", clean.split(".")[0])


def read_table(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL cannot read {path}: {error}")
    if not lines or not lines[0].startswith("instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"):
        sys.exit(f"FAIL {path} is not a table of instance power")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            sys.exit(f"FAIL {path} line {number}: {line[:80]}")
        try:
            values = [float(value) * 1000.0 for value in fields[2:5]]
        except ValueError:
            sys.exit(f"FAIL {path} line {number}: {line[:80]}")
        rows.append((fields[0], fields[1], values))
    if not rows:
        sys.exit(f"FAIL {path} has no instance")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", action="append", nargs=2, metavar=("LABEL", "FOLDER"), required=True,
                        help="a power run's folder: its report.json and power/instances.tsv")
    parser.add_argument("--units", type=int, default=14, help="units listed by register power")
    args = parser.parse_args()

    runs = []
    for label, folder in args.run:
        try:
            figures = json.load(open(f"{folder}/report.json"))["figures"]
            groups = {key: float(figures[f"{key}_power_mw"]) for key in ("clock", "sequential", "combinational", "macro")}
        except (OSError, ValueError, KeyError) as error:
            sys.exit(f"FAIL cannot read the power figures of {folder}: {error}")
        by_class = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0])
        by_unit = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
        for name, cell, values in read_table(f"{folder}/power/instances.tsv"):
            kind = cell_class(name, cell)
            entry = by_class[kind]
            for index in range(3):
                entry[index] += values[index]
            entry[3] += 1
            if kind in ("flops", "clock gates"):
                for index in range(3):
                    by_unit[unit_of(name)][index] += values[index]
        runs.append((label, groups, by_class, by_unit))

    # Groups of the sign-off
    print("Power by group (mW)")
    print(f"{'group':16s}" + "".join(f"{label:>12s}" for label, *_ in runs))
    for key in ("clock", "sequential", "combinational"):
        print(f"{key:16s}" + "".join(f"{groups[key]:12.2f}" for _, groups, _, _ in runs))
    print(f"{'logic':16s}" + "".join(f"{groups['clock'] + groups['sequential'] + groups['combinational']:12.2f}" for _, groups, _, _ in runs))
    print(f"{'macros':16s}" + "".join(f"{groups['macro']:12.2f}" for _, groups, _, _ in runs))

    # Cell classes by kind
    for label, _, by_class, _ in runs:
        print(f"\nLogic power by cell class and kind, {label} (mW)")
        print(f"{'class':16s}{'cells':>8s}" + "".join(f"{kind:>11s}" for kind in KINDS) + f"{'total':>9s}")
        sums = [0.0, 0.0, 0.0]
        for kind in CLASSES:
            entry = by_class.get(kind, [0.0, 0.0, 0.0, 0])
            sums = [a + b for a, b in zip(sums, entry[:3])]
            print(f"{kind:16s}{entry[3]:8d}" + "".join(f"{value:11.3f}" for value in entry[:3]) + f"{sum(entry[:3]):9.3f}")
        print(f"{'all logic':16s}{'':8s}" + "".join(f"{value:11.3f}" for value in sums) + f"{sum(sums):9.3f}")

    # Register and clock gate power by unit and kind
    units = sorted(runs[0][3], key=lambda unit: -sum(runs[0][3][unit]))[:args.units]
    for label, _, _, by_unit in runs:
        print(f"\nRegister and clock gate power by unit and kind, {label} (mW)")
        print(f"{'unit':22s}" + "".join(f"{kind:>11s}" for kind in KINDS) + f"{'total':>9s}")
        for unit in units:
            values = by_unit.get(unit, [0.0, 0.0, 0.0])
            print(f"{unit:22s}" + "".join(f"{value:11.3f}" for value in values) + f"{sum(values):9.3f}")


main()
