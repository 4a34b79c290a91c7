#!/usr/bin/env python3
"""Timing models against the routed block."""
import argparse
import os
import re
import sys

# Arcs of a row: (direction, min or max) -> arc name
ARCS = {
    ("input", "max"): "setup",
    ("input", "min"): "hold",
    ("output", "max"): "clock to output max",
    ("output", "min"): "clock to output min",
}
ARC_ORDER = list(ARCS.values())


def bus(port):
    return re.sub(r"\[\d+\]$", "", port)


def read_rows(path, context):
    """Rows of one session: {port: {"direction", "clock", "max": [...], "min": [...]}}."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print(f"FAIL cannot read {path}: {error}")
        sys.exit(1)
    ports = {}
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) != 9:
            print(f"FAIL cannot read {path}:{number}: {line!r}")
            sys.exit(1)
        label, port, direction, clock, delay, end_clock, period, slack, pin = fields
        if label != context:
            continue
        entry = ports.setdefault(port, {"direction": direction, "clock": clock, "max": [], "min": []})
        if end_clock != "none":
            entry[delay].append((end_clock, float(period), float(slack), pin))
    if not ports:
        print(f"FAIL cannot read {path}: no rows of {context}")
        sys.exit(1)
    return ports


def arc_values(ports):
    """Arc values in ps from the clock port: {(port, arc): value}, and paths to other clocks."""
    values = {}
    others = []
    for port, entry in ports.items():
        for delay in ("max", "min"):
            arc = ARCS[(entry["direction"], delay)]
            found = [row for row in entry[delay] if row[0] == entry["clock"]]
            others += [(port, arc, row[0]) for row in entry[delay] if row[0] != entry["clock"]]
            if not found:
                continue
            slack = min(row[2] for row in found)
            period = found[0][1]
            if arc == "hold":
                values[(port, arc)] = -slack
            elif arc == "clock to output min":
                values[(port, arc)] = slack
            else:
                values[(port, arc)] = period - slack
    return values, others


def slack_values(ports):
    """Worst setup and hold slack in ps at each port: {(port, "setup" or "hold"): slack}."""
    values = {}
    for port, entry in ports.items():
        for delay, check in (("max", "setup"), ("min", "hold")):
            if entry[delay]:
                values[(port, check)] = min(row[2] for row in entry[delay])
    return values


def margin(arc, model, block):
    """How far the model is on the safe side of the block, in ps; below 0 it is optimistic."""
    if arc == "clock to output min":
        return block - model
    return model - block


def worst(arc, values):
    return min(values) if arc == "clock to output min" else max(values)


def signoff_slack(path):
    """Sign-off's worst slack in ps at each port it lists, from its timing table."""
    values = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or len(fields) < 7:
                continue
            check = fields[2]
            slack = float(fields[4]) * 1000
            if check in ("setup", "hold"):
                key = (fields[6], check)
            elif check in ("output setup", "output hold"):
                key = (fields[5], check.split()[1])
            else:
                continue
            values[key] = min(slack, values.get(key, slack))
    return values


def compare_arcs(corner, block_path, model_path, tolerance):
    block_ports = read_rows(block_path, "derated")
    model_ports = read_rows(model_path, "derated")
    bare_ports = read_rows(model_path, "bare")
    block, block_others = arc_values(block_ports)
    model, _ = arc_values(model_ports)
    bare, _ = arc_values(bare_ports)
    failures = []
    print(f"\n{corner}: model arcs against the routed block, ps from the clock port "
          f"(margin below 0 is optimistic, tolerance {tolerance:g} ps)")

    # Compare each port's arcs
    for port in sorted(set(block_ports) | set(model_ports)):
        if port not in model_ports or port not in block_ports:
            failures.append(f"FAIL {corner} {port}: in one session only")
            continue
        for arc in ARC_ORDER:
            key = (port, arc)
            if ARCS[(block_ports[port]["direction"], "max")] != arc and ARCS[(block_ports[port]["direction"], "min")] != arc:
                continue
            if key in block and key not in model:
                failures.append(f"FAIL {corner} {port} {arc}: missing from the model (block {block[key]:.1f})")
            elif key in model and key not in block:
                print(f"  note: {port} {arc}: the model has {model[key]:.1f}, the block no path")
            elif key in block and margin(arc, model[key], block[key]) < -tolerance:
                failures.append(f"FAIL {corner} {port} {arc}: model {model[key]:.1f}, block {block[key]:.1f}, "
                                f"optimistic by {-margin(arc, model[key], block[key]):.1f}")

    # Fail a group that the block gives no path, so that broken constraints never pass
    for group in sorted({bus(port) for port in block_ports}):
        members = [port for port in block_ports if bus(port) == group]
        for delay in ("max", "min"):
            arc = ARCS[(block_ports[members[0]]["direction"], delay)]
            if not any((port, arc) in block for port in members):
                failures.append(f"FAIL {corner} could not run: the block has no {arc} path at {group}")

    # Tabulate the worst arc of each group
    print(f"  {'group':<12}{'arc':<22}{'block':>9}{'model':>9}{'diff':>8}{'least margin':>14}{'bare diff':>11}")
    groups = {}
    for (port, arc) in block:
        groups.setdefault((bus(port), arc), []).append(port)
    for (group, arc) in sorted(groups, key=lambda item: (item[0], ARC_ORDER.index(item[1]))):
        ports = groups[(group, arc)]
        compared = [port for port in ports if (port, arc) in model]
        block_worst = worst(arc, [block[(port, arc)] for port in ports])
        if not compared:
            print(f"  {group:<12}{arc:<22}{block_worst:9.1f}{'missing':>9}")
            continue
        model_worst = worst(arc, [model[(port, arc)] for port in compared])
        bare_worst = worst(arc, [bare[(port, arc)] for port in compared if (port, arc) in bare])
        least = min(margin(arc, model[(port, arc)], block[(port, arc)]) for port in compared)
        print(f"  {group:<12}{arc:<22}{block_worst:9.1f}{model_worst:9.1f}"
              f"{margin(arc, model_worst, block_worst):8.1f}{least:14.1f}{margin(arc, bare_worst, block_worst):11.1f}")
    unpathed = sorted(port for port in block_ports if not any((port, arc) in block for arc in ARC_ORDER))
    if unpathed:
        print(f"  ports without a path in the block: {' '.join(unpathed)}")
    if block_others:
        names = sorted({f"{port} {arc} to {clock}" for port, arc, clock in block_others})
        print(f"  paths to another clock, not compared: {len(names)}, first {names[0]}")
    return failures


def compare_slack(corner, block_path, model_path, signoff_path, tolerance):
    block = slack_values(read_rows(block_path, "budget"))
    top = slack_values(read_rows(model_path, "budget"))
    signoff = {}
    if os.path.isfile(signoff_path):
        signoff = signoff_slack(signoff_path)
        print(f"\n{corner}: read sign-off's port slack from {signoff_path}")
    else:
        print(f"\n{corner}: sign-off's port slack not read, {signoff_path} is missing")
    failures = []
    print(f"{corner}: slack at the block's ports in ps, the model in a top level against the routed block "
          f"(top above block is optimistic, tolerance {tolerance:g} ps)")

    # Compare each port's slack
    for key in sorted(set(block) | set(top)):
        port, check = key
        if key in block and key not in top:
            failures.append(f"FAIL {corner} {port} {check}: no path from the top (block {block[key]:.1f})")
        elif key in top and key not in block:
            print(f"  note: {port} {check}: the top has {top[key]:.1f}, the block no path")
        elif top[key] - block[key] > tolerance:
            failures.append(f"FAIL {corner} {port} {check}: top {top[key]:.1f}, block {block[key]:.1f}, "
                            f"optimistic by {top[key] - block[key]:.1f}")

    # Fail a group that the block gives no path
    for group in sorted({bus(port) for port, _ in block} | {bus(port) for port, _ in top}):
        for check in ("setup", "hold"):
            if not any(bus(port) == group and kind == check for port, kind in block):
                failures.append(f"FAIL {corner} could not run: the block has no {check} path at {group}")

    # Tabulate the worst slack of each group
    print(f"  {'group':<12}{'check':<7}{'block':>9}{'top':>9}{'diff':>8}{'sign-off':>10}{'listed':>8}")
    groups = {}
    for (port, check) in block:
        groups.setdefault((bus(port), check), []).append(port)
    for (group, check) in sorted(groups):
        ports = groups[(group, check)]
        block_worst = min(block[(port, check)] for port in ports)
        found = [top[(port, check)] for port in ports if (port, check) in top]
        top_worst = f"{min(found):9.1f}" if found else f"{'none':>9}"
        diff = f"{min(found) - block_worst:8.1f}" if found else f"{'':>8}"
        listed = [signoff[(port, check)] for port in ports if (port, check) in signoff]
        signoff_worst = f"{min(listed):10.1f}" if listed else f"{'-':>10}"
        print(f"  {group:<12}{check:<7}{block_worst:9.1f}{top_worst}{diff}{signoff_worst}"
              f"{len(listed):>4} of {len(ports):<3}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="build folder with one folder of rows per corner")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--arcs-only", action="store_true", help="compare the arcs alone")
    parser.add_argument("--model-arcs", help="rows of the model's arcs in place of CORNER/model_arcs.tsv")
    parser.add_argument("--signoff", default="", help="sign-off's timing folder of the functional mode")
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    args = parser.parse_args()

    failures = []
    for corner in args.corners:
        folder = os.path.join(args.folder, corner)
        model_arcs = args.model_arcs or os.path.join(folder, "model_arcs.tsv")
        print(f"comparing {model_arcs} with {folder}/block_arcs.tsv")
        failures += compare_arcs(corner, os.path.join(folder, "block_arcs.tsv"), model_arcs, args.tolerance)
        if not args.arcs_only:
            signoff_path = os.path.join(args.signoff, corner.upper(), "sta.tsv")
            failures += compare_slack(corner, os.path.join(folder, "block_slack.tsv"),
                                      os.path.join(folder, "model_slack.tsv"), signoff_path, args.tolerance)
    print()
    for line in failures:
        print(line)
    if failures:
        print(f"FAIL {len(failures)} model arcs or port slacks beyond {args.tolerance:g} ps")
        sys.exit(1)
    print(f"PASS model arcs and port slack within {args.tolerance:g} ps at {', '.join(args.corners)}")


if __name__ == "__main__":
    main()
