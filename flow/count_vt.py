#!/usr/bin/env python3
"""Threshold flavour count."""
import argparse
import re
import sys
from collections import Counter

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
CELL = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")


def masters_from_verilog(text):
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", text, re.M):
        yield match.group(1)


def masters_from_def(text):
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError("no COMPONENTS section")
    for match in re.finditer(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M):
        yield match.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share in percent")
    parser.add_argument("netlist", help="Verilog netlist or DEF")
    args = parser.parse_args()
    try:
        with open(args.netlist) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"FAIL cannot read {args.netlist}: {error}")
    reader = masters_from_def if args.netlist.endswith(".def") else masters_from_verilog
    counts = Counter()
    other = Counter()
    fill = 0
    try:
        for master in reader(text):
            match = CELL.search(master)
            if master.startswith(("FILLER", "DECAP")):
                fill += 1
            elif match:
                counts[FLAVOURS[match.group(1)]] += 1
            elif master not in ("module", "input", "output", "wire", "assign"):
                other[master] += 1
    except ValueError as error:
        sys.exit(f"FAIL {args.netlist}: {error}")
    total = sum(counts.values())
    if total == 0:
        sys.exit(f"FAIL {args.netlist}: no standard cells found")
    print(f"read {args.netlist}: {total} standard cells, {sum(other.values())} other instances, {fill} fill and decap cells left out")
    for flavour in ("LVT", "RVT", "SLVT", "SRAM"):
        print(f"  {flavour:5s} {counts[flavour]:7d} {100.0 * counts[flavour] / total:6.2f}%")
    share = 100.0 * counts["SLVT"] / total
    if share > args.limit:
        print(f"FAIL SLVT share {share:.2f}% is over {args.limit}%")
        sys.exit(1)
    print(f"PASS SLVT share {share:.2f}% within {args.limit}%")


if __name__ == "__main__":
    main()
