#!/usr/bin/env python3
# Spare cell check

import argparse
import fnmatch
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from change_list import ChangeListError, plain, read_changes  # noqa: E402
from layout_files import ParseError, read_def, read_lef  # noqa: E402

CLOCK_PORT = "core_clk"
CLOCK_DRIVERS = re.compile(r"^(BUF|HB|CKBUF|INV|CKINV)")
FLOP_TIED_PINS = ("D", "SE", "SI")


def fail(message):
    print(f"SPARES FAIL: {message}")
    sys.exit(1)


def reject_changes(message):
    print(f"FAIL change list: {message}")
    print("SPARES FAIL: the change list cannot be taken")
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
    parser.add_argument("--changes", help="change list of spares taken into the logic")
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
    places = {}
    for chain in chains:
        for position, flop in enumerate(chain["flops"]):
            places.setdefault(plain(flop), []).append((chain["index"], position))
    try:
        print(f"reading {len(args.lef)} LEF files", flush=True)
        lef = read_lef(args.lef)
        print(f"reading {args.def_file}", flush=True)
        design = read_def(args.def_file)
    except (OSError, ParseError) as error:
        fail(str(error))
    components = design["components"]
    changes = {"spares": {}, "chains": {}, "pins": {}}
    if args.changes:
        print(f"reading {args.changes}", flush=True)
        try:
            changes = read_changes(args.changes)
        except ChangeListError as error:
            reject_changes(str(error))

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

    # Match the change list to the inserted spares and the layout
    by_plain = {plain(name): name for name in components}
    for name in changes["spares"]:
        if name not in listed:
            reject_changes(f"{args.changes} takes {name} into the logic, but it is not in the list of inserted spares")
    for name in changes["chains"]:
        if not listed[name]["kind"].startswith("flop"):
            reject_changes(f"{args.changes} places {name} ({listed[name]['master']}) in a chain, but it is no flop")
        for pin in ("SI", "SE"):
            if (name, pin) not in changes["pins"]:
                reject_changes(f"{args.changes} places {name} in a chain, but its {pin} stays tied")
    for (inst, pin), move in changes["pins"].items():
        where = f"{args.changes} line {move['line']}"
        if inst in listed and inst not in changes["spares"]:
            reject_changes(f"{where} moves {inst} {pin}, but {inst} has no spare line")
        if inst not in by_plain:
            reject_changes(f"{where} names {inst}, which is not in the layout")
        master = components[by_plain[inst]]["master"]
        if pin not in lef["macros"].get(master, {}).get("pins", {}):
            reject_changes(f"{where} names {inst} {pin}, but {master} has no pin {pin}")
    for name in changes["spares"]:
        for pin, info in lef["macros"].get(listed[name]["master"], {}).get("pins", {}).items():
            if info["direction"] == "OUTPUT" and not changes["pins"].get((name, pin), {}).get("new"):
                reject_changes(f"{args.changes} takes {name} into the logic, but gives its output {pin} no net")

    # A moved pin must be on its new net, and a moved output must be the one driver of a loaded net
    def move_faults(inst, pin, move):
        net = net_of.get((by_plain[inst], pin))
        if (plain(net) if net else None) != move["new"]:
            return [f"{pin} is on {plain(net) if net else 'no net'}, listed on {move['new'] or 'no net'}"]
        if net is None:
            return []
        members = design["nets"][net]
        drivers = [member for member in members if member[0] == "PIN" or direction(*member) == "OUTPUT"]
        loads = [member for member in members if member not in drivers]
        if direction(by_plain[inst], pin) != "OUTPUT":
            if len(drivers) != 1:
                return [f"{pin} is on {plain(net)}, which has {len(drivers)} drivers"]
            return []
        faults = []
        others = [member for member in drivers if member != (by_plain[inst], pin)]
        if others:
            faults.append(f"output {pin} shares {plain(net)} with the driver {others[0][0]} {others[0][1]}")
        if not loads:
            faults.append(f"output {pin} drives nothing on {plain(net)}")
        return faults

    def chain_places(found):
        return ", ".join(f"chain {index} position {position}" for index, position in found) or "no chain"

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
        planned = changes["chains"].get(name)
        if planned and places.get(name) != [planned]:
            faults.append(f"is at {chain_places(places.get(name, []))}, planned at {chain_places([planned])}")
        elif not planned and name in places:
            faults.append(f"is in scan chain {places[name][0][0]}")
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
            if (name, pin) in changes["pins"]:
                faults.extend(move_faults(name, pin, changes["pins"][(name, pin)]))
            elif kind.startswith("tie_"):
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

    # Check the moved pins of the logic
    for (inst, pin), move in sorted(changes["pins"].items()):
        if inst not in listed:
            faults = move_faults(inst, pin, move)
            if faults:
                problems.setdefault(inst, []).extend(faults)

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
    for name, role in sorted(changes["spares"].items()):
        place = changes["chains"].get(name)
        moved = " ".join(f"{pin}={move['new'] or '-'}" for (inst, pin), move in sorted(changes["pins"].items()) if inst == name)
        print(f"used spare {name} ({listed[name]['master']}){', ' + chain_places([place]) if place else ''}: {role}; {moved}")
    if args.changes:
        print(f"{len(changes['spares'])} spare cells taken into the logic, {len(changes['chains'])} of them in chains, "
              f"{len(changes['pins'])} pins moved")
    mix = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
    print(f"{len(listed)} listed spare cells in {len(clusters)} clusters ({mix}), {len(found)} in the layout, "
          f"{len(clocks)} flops on free-running leaves of {CLOCK_PORT}")
    if problems:
        others = len([name for name in problems if name not in listed and name not in found])
        print(f"SPARES FAIL: {len(problems) - others} spare cells" + (f", {others} other cells with moved pins" if others else ""))
        sys.exit(1)
    print("SPARES PASS")


if __name__ == "__main__":
    main()
