#!/usr/bin/env python3
"""Throughput and latency of the gate-level workload runs"""
import argparse
import glob
import os
import re
import sys

FIGURE = re.compile(r"^FIGURE (cycles_per_slice|latency_cycles) (\d+)\s*$")


def read_run(path):
    figures = {}
    with open(path, errors="replace") as handle:
        for line in handle:
            match = FIGURE.match(line)
            if match:
                figures[match.group(1)] = int(match.group(2))
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="the gatesim folder of a sign-off run")
    parser.add_argument("--netlist", action="append", default=[], help="netlist folder, such as final")
    parser.add_argument("--max-cycles", type=int, required=True)
    parser.add_argument("--max-latency", type=int, required=True)
    args = parser.parse_args()

    limits = {"cycles_per_slice": args.max_cycles, "latency_cycles": args.max_latency}
    failures = []
    print(f"{'netlist':8} {'run':32} {'cycles_per_slice':>16} {'latency_cycles':>14}")
    for netlist in args.netlist or ["final"]:
        # Find the workload runs of this netlist
        logs = sorted(glob.glob(os.path.join(args.folder, netlist, "run.test=workload.*.log")))
        if not logs:
            failures.append(f"no workload run of the {netlist} netlist in {args.folder}")
            continue

        # Read and judge each run
        for log in logs:
            run = os.path.basename(log)[len("run."):-len(".log")]
            figures = read_run(log)
            shown = [str(figures.get(name, "missing")) for name in limits]
            print(f"{netlist:8} {run:32} {shown[0]:>16} {shown[1]:>14}")
            for name, limit in limits.items():
                if name not in figures:
                    failures.append(f"{log} has no FIGURE {name}")
                elif figures[name] > limit:
                    failures.append(f"{log}: {name} {figures[name]} over {limit}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS every gate-level workload run within {args.max_cycles} cycles a slice and {args.max_latency} cycles of latency")


if __name__ == "__main__":
    main()
