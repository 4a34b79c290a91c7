#!/usr/bin/env python3
# Nets whose wiring differs between two routed layouts

import argparse
import collections
import re
import sys


def read_nets(path, section):
    nets = {}
    inside = False
    name = None
    body = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                if re.match(rf"^{section} \d+ ;", line):
                    inside = True
                continue
            if line.startswith(f"END {section}"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                if name is not None:
                    nets[name] = body
                name = stripped.split()[1]
                body = [stripped]
            else:
                body.append(stripped)
        if name is not None:
            nets[name] = body
    if not inside:
        sys.exit(f"FAIL {path} has no {section} section")
    return nets


def wiring(body):
    # Split a net statement into its pins and its wire segments by layer
    text = " ".join(body)
    routed = re.split(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\s+|\s+NEW\s+", text)
    pins = set(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", routed[0]))
    segments = collections.Counter()
    for segment in routed[1:]:
        segment = re.sub(r"\s*\+ (USE|WEIGHT|SOURCE|NONDEFAULTRULE) \S+", "", segment).rstrip(" ;")
        layer = segment.split()[0] if segment.split() else "?"
        segments[(layer, segment)] += 1
    return pins, segments


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="routed DEF of the start")
    parser.add_argument("final", help="routed DEF after the change")
    parser.add_argument("--listed", help="nets that the change may reroute, one a line; others fail")
    parser.add_argument("--out", help="write the changed nets here")
    args = parser.parse_args()

    changed = []
    layers = collections.Counter()
    for section in ("NETS", "SPECIALNETS"):
        print(f"reading the {section} of {args.start} and {args.final}", flush=True)
        start = read_nets(args.start, section)
        final = read_nets(args.final, section)
        for name in sorted(set(start) | set(final)):
            if name not in start or name not in final:
                changed.append((section, name, "added" if name in final else "removed"))
                continue
            start_pins, start_wires = wiring(start[name])
            final_pins, final_wires = wiring(final[name])
            if start_pins == final_pins and start_wires == final_wires:
                continue
            kind = "pins" if start_pins != final_pins else "wires"
            changed.append((section, name, kind))
            for (layer, _), count in ((start_wires - final_wires) + (final_wires - start_wires)).items():
                layers[layer] += count

    for section, name, kind in changed:
        print(f"{section} {name}: {kind}")
    print("segments that differ by layer: " + (", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())) or "none"))
    print(f"{len(changed)} nets differ")
    if args.out:
        with open(args.out, "w") as out:
            out.write("".join(f"{section} {name} {kind}\n" for section, name, kind in changed))
    if args.listed:
        allowed = {line.split()[0] for line in open(args.listed) if line.split()}
        unlisted = [name for section, name, kind in changed if name not in allowed]
        if unlisted:
            print(f"FAIL {len(unlisted)} nets outside the change differ, the first {unlisted[0]}")
            sys.exit(1)
        print(f"PASS every net that differs is one of the {len(allowed)} changed nets")


if __name__ == "__main__":
    main()
