#!/usr/bin/env python3
"""Register clock arrivals by clock gate: count, earliest, mean and latest."""
import csv
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: arrival_summary.py ARRIVALS_TSV")
    rows = list(csv.DictReader(open(sys.argv[1]), delimiter="\t"))
    if not rows:
        sys.exit(f"FAIL no register in {sys.argv[1]}")
    for clock in sorted({row["clock"] for row in rows}):
        chosen = [row for row in rows if row["clock"] == clock]
        times = [float(row["arrival_ps"]) for row in chosen]
        print(f"{clock}: {len(chosen)} registers, {min(times):.1f} to {max(times):.1f} ps, spread {max(times) - min(times):.1f} ps")
        groups = {}
        for row in chosen:
            groups.setdefault(row["clock_gate"], []).append(row)
        print(f"  {'clock gate':48s} {'registers':>9s} {'earliest':>8s} {'mean':>7s} {'latest':>7s} {'levels':>6s}")
        for gate, members in sorted(groups.items(), key=lambda item: -max(float(r["arrival_ps"]) for r in item[1])):
            values = [float(r["arrival_ps"]) for r in members]
            levels = sorted({int(r["buffers_below_gate"]) for r in members})
            print(f"  {gate[:48]:48s} {len(members):9d} {min(values):8.1f} {sum(values) / len(values):7.1f} {max(values):7.1f} {','.join(map(str, levels)):>6s}")


main()
