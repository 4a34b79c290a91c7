#!/usr/bin/env python3
# Start wiring of nets that a change's route moved, as database commands

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from compare_wiring import read_nets, wiring  # noqa: E402

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


def encode(name, body):
    # Turn one net's routing statements into wire encoder calls
    text = " ".join(body)
    parts = re.split(r"\+\s+ROUTED\s+|\s+NEW\s+", text)
    if len(parts) < 2:
        sys.exit(f"FAIL {name} has no routing in the start")
    lines = [f"restore_wire {{{name}}} {{"]
    for part in parts[1:]:
        part = re.sub(r"\s*\+ (USE|WEIGHT|SOURCE) \S+", "", part).rstrip(" ;").strip()
        tokens = part.split(maxsplit=1)
        layer, rest = tokens[0], tokens[1] if len(tokens) > 1 else ""
        if re.search(r"\b(TAPER|TAPERRULE|MASK|STYLE|VIRTUAL|SHAPE)\b", rest):
            sys.exit(f"FAIL {name}: cannot restore '{part}'")
        points = POINT.findall(rest)
        tail = POINT.sub("", rest).strip()
        if not points:
            sys.exit(f"FAIL {name}: no point in '{part}'")
        calls = [f"path {layer}"]
        x = y = None
        for px, py, extension in points:
            if extension:
                sys.exit(f"FAIL {name}: cannot restore an extension in '{part}'")
            x = x if px == "*" else int(px)
            y = y if py == "*" else int(py)
            calls.append(f"point {x} {y}")
        match = re.fullmatch(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", tail)
        if match and len(points) == 1:
            calls.append("rect " + " ".join(match.groups()))
        elif re.fullmatch(r"[A-Za-z_]\w*", tail) and len(points) == 1:
            calls.append(f"via {tail}")
        elif tail:
            sys.exit(f"FAIL {name}: cannot restore '{part}'")
        lines.append("  {" + " ".join("{" + call + "}" for call in calls) + "}")
    lines.append("}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="routed DEF of the start")
    parser.add_argument("routed", help="DEF after the change's route")
    parser.add_argument("changed", help="nets of the change, one a line")
    parser.add_argument("out", help="Tcl file of restore_wire calls")
    args = parser.parse_args()

    # Find the nets outside the change whose wiring moved
    allowed = {line.split()[0] for line in open(args.changed) if line.split()}
    print(f"reading the nets of {args.start} and {args.routed}", flush=True)
    start = read_nets(args.start, "NETS")
    routed = read_nets(args.routed, "NETS")
    moved = []
    for name in sorted(set(start) | set(routed)):
        if name in allowed:
            continue
        if name not in start or name not in routed:
            sys.exit(f"FAIL net {name} outside the change is only in one layout")
        if wiring(start[name]) != wiring(routed[name]):
            moved.append(name)

    # Write the start wiring of each
    with open(args.out, "w") as out:
        for name in moved:
            out.write(encode(name, start[name]) + "\n")
            print(f"restoring the start wiring of {name}")
    print(f"{len(moved)} nets outside the change moved; wrote {args.out}")


if __name__ == "__main__":
    main()
