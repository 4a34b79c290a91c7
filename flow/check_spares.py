#!/usr/bin/env python3
# Spare cell check

import argparse
import fnmatch
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_files import ParseError, read_def, read_lef  # noqa: E402

CLOCK_PORT = "core_clk"
CLOCK_DRIVERS = re.compile(r"^(BUF|HB|CKBUF|INV|CKINV)")
FLOP_TIED_PINS = ("D", "SE", "SI")


def fail(message):
    print(f"SPARES FAIL: {message}")
    sys.exit(1)


def read_listing(path):
    spares = {}
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        fail(f"cannot read the list of inserted spares: {error}")
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 6:
            fail(f"{path}: cannot read '{line}'")
        name, master, x, y, cluster, kind = fields
        spares[name] = {"master": master, "x": float(x), "y": float(y), "cluster": cluster, "kind": kind}
    if not spares:
        fail(f"{path} lists no spares")
    return spares


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout")
    parser.add_argument("--chains", required=True, help="chain list of the scan stitch")
    parser.add_argument("--pattern", default=os.environ.get("SPARE_PATTERN", ""))
    parser.add_argument("--spares", help="list of inserted spares (default: reports/spare_cells.txt beside the DEF)")
    parser.add_argument("--lef", nargs="+", default=os.environ.get("FLOW_LEFS", "").split())
    parser.add_argument("--list", dest="listing", help="write every spare with its connections here")
    args = parser.parse_args()
    if not args.pattern:
        fail("no spare pattern given (--pattern or SPARE_PATTERN)")
    if not args.lef:
        fail("no LEF files given (--lef or FLOW_LEFS)")
    spares_file = args.spares or os.path.join(os.path.dirname(args.def_file), "reports", "spare_cells.txt")

    # Read the inputs
    print(f"reading {spares_file}", flush=True)
    listed = read_listing(spares_file)
    print(f"reading {args.chains}", flush=True)
    try:
        chains = json.load(open(args.chains))["chains"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the chain list: {error}")
    chain_of = {flop: chain["index"] for chain in chains for flop in chain["flops"]}
    try:
        print(f"reading {len(args.lef)} LEF files", flush=True)
        lef = read_lef(args.lef)
        print(f"reading {args.def_file}", flush=True)
        design = read_def(args.def_file)
    except (OSError, ParseError) as error:
        fail(str(error))
    components = design["components"]

    # Index the connections
    net_of = {}
    for net, members in design["nets"].items():
        for member in members:
            net_of[member] = net

    def direction(inst, pin):
        if inst == "PIN":
            return "PORT"
        master = lef["macros"].get(components.get(inst, {}).get("master"))
        if master is None or pin not in master["pins"]:
            return None
        return master["pins"][pin]["direction"]

    def driver(net):
        for inst, pin in design["nets"].get(net, []):
            if inst == "PIN" or direction(inst, pin) == "OUTPUT":
                return inst, pin
        return None

    def tie_of(net):
        source = driver(net) if net else None
        if source is None or source[0] == "PIN":
            return None
        master = components[source[0]]["master"]
        if not fnmatch.fnmatchcase(source[0], args.pattern):
            return None
        if master.startswith("TIEHI"):
            return "high"
        if master.startswith("TIELO"):
            return "low"
        return None

    def describe(net):
        source = driver(net)
        if source is None:
            return f"{net} (no driver)"
        return f"{net} (driven by {source[0]} {source[1]})"

    def clock_problem(net):
        if net is None:
            return "CLK is open"
        source = driver(net)
        if source is None:
            return f"CLK net {net} has no driver"
        if source[0] == "PIN":
            return f"CLK is on the port net {net}, not a leaf of the tree"
        master = components[source[0]]["master"]
        if not CLOCK_DRIVERS.match(master):
            return f"CLK net {net} is driven by {source[0]} ({master}), not a clock buffer"
        for inst, pin in design["nets"][net]:
            if (inst, pin) == source:
                continue
            sink = components.get(inst, {}).get("master", "")
            if pin != "CLK" or sink.startswith("ICG") or lef["macros"].get(sink, {}).get("class") == "BLOCK":
                return f"CLK net {net} is no leaf: it also drives {inst} {pin}"
        for _ in range(64):
            inst, pin = source
            master = components[inst]["master"]
            if master.startswith("ICG"):
                return f"CLK net {net} is behind the clock gate {inst}"
            if not CLOCK_DRIVERS.match(master):
                return f"CLK net {net} reaches {inst} ({master}) on the way to {CLOCK_PORT}"
            upper = net_of.get((inst, "A"))
            source = driver(upper) if upper else None
            if source is None:
                return f"CLK net {net} reaches an open input at {inst}"
            if source[0] == "PIN":
                if source[1] != CLOCK_PORT:
                    return f"CLK net {net} comes from the port {source[1]}, not {CLOCK_PORT}"
                return None
        return f"CLK net {net} does not reach {CLOCK_PORT} within 64 levels"

    # Check every spare
    found = {name for name in components if fnmatch.fnmatchcase(name, args.pattern)}
    problems = {}
    clocks = {}
    for name in sorted(set(listed) | found):
        faults = []
        entry = listed.get(name)
        comp = components.get(name)
        if entry is None:
            problems[name] = [f"{comp['master']} matches {args.pattern} but is not in the list of inserted spares"]
            continue
        if comp is None:
            problems[name] = [f"missing from the layout ({entry['master']} of cluster {entry['cluster']})"]
            continue
        if comp["master"] != entry["master"]:
            faults.append(f"is a {comp['master']}, listed as {entry['master']}")
        if comp["x"] is None or abs(comp["x"] - entry["x"]) > 0.0005 or abs(comp["y"] - entry["y"]) > 0.0005:
            faults.append(f"lies at ({comp['x']} {comp['y']}), listed at ({entry['x']} {entry['y']})")
        if name in chain_of:
            faults.append(f"is in scan chain {chain_of[name]}")
        master = lef["macros"].get(comp["master"])
        if master is None:
            faults.append(f"has no LEF master {comp['master']}")
            problems[name] = faults
            continue
        kind = entry["kind"]
        for pin, info in master["pins"].items():
            if info["use"] in ("POWER", "GROUND"):
                continue
            net = net_of.get((name, pin))
            if kind.startswith("tie_"):
                loads = [member for member in design["nets"].get(net, []) if member != (name, pin)]
                strangers = [member for member in loads if member[0] == "PIN" or
                             not fnmatch.fnmatchcase(member[0], args.pattern) or direction(*member) != "INPUT"]
                if strangers:
                    faults.append(f"{pin} drives {strangers[0][0]} {strangers[0][1]}, which is no spare input")
                if not loads:
                    faults.append(f"{pin} drives nothing")
            elif info["direction"] == "OUTPUT":
                loads = [member for member in design["nets"].get(net, []) if member != (name, pin)]
                if loads:
                    faults.append(f"output {pin} is loaded by {loads[0][0]} {loads[0][1]} on {net}")
            elif pin == "CLK":
                problem = clock_problem(net)
                if problem:
                    faults.append(problem)
                else:
                    clocks[name] = net
            else:
                tie = tie_of(net)
                if net is None:
                    faults.append(f"input {pin} is open")
                elif tie is None:
                    faults.append(f"input {pin} is on {describe(net)}, not a spare tie")
                elif pin in FLOP_TIED_PINS and master["pins"].get("CLK") and tie != "low":
                    faults.append(f"{pin} is tied high")
        if faults:
            problems[name] = faults

    # Report
    clusters = {}
    for name, entry in listed.items():
        clusters.setdefault(entry["cluster"], []).append(name)
    kinds = {}
    for entry in listed.values():
        kind = re.sub(r"_\d+$", "", entry["kind"])
        kinds[kind] = kinds.get(kind, 0) + 1
    for cluster, names in sorted(clusters.items()):
        xs = [listed[name]["x"] for name in names]
        ys = [listed[name]["y"] for name in names]
        leaves = sorted({clocks[name] for name in names if name in clocks})
        print(f"cluster {cluster:7s} {len(names):3d} cells at ({min(xs):7.2f} {min(ys):7.2f}) to "
              f"({max(xs):7.2f} {max(ys):7.2f}), flops on {' '.join(leaves) or 'no leaf'}")
    if args.listing:
        pins_of = {}
        for (inst, pin), net in net_of.items():
            if inst in listed:
                pins_of.setdefault(inst, []).append(f"{pin}={net}")
        with open(args.listing, "w") as out:
            for name in sorted(listed):
                entry = listed[name]
                comp = components.get(name, {})
                pins = " ".join(sorted(pins_of.get(name, [])))
                out.write(f"{name} {entry['master']} {comp.get('x')} {comp.get('y')} {comp.get('status')} {pins}\n")
        print(f"wrote every spare to {args.listing}")
    for name in sorted(problems):
        print(f"FAIL {name}: {'; '.join(problems[name])}")
    mix = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
    print(f"{len(listed)} listed spare cells in {len(clusters)} clusters ({mix}), {len(found)} in the layout, "
          f"{len(clocks)} flops on free-running leaves of {CLOCK_PORT}")
    if problems:
        print(f"SPARES FAIL: {len(problems)} spare cells")
        sys.exit(1)
    print("SPARES PASS")


if __name__ == "__main__":
    main()
