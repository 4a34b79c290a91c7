#!/usr/bin/env python3
# Spare cells used by a change list and those left in each cluster

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_files import ParseError, read_def  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--spares", required=True, help="list of the inserted spares")
parser.add_argument("--changes", required=True, help="change list")
parser.add_argument("--def", dest="def_file", required=True, help="routed layout after the change")
args = parser.parse_args()

# Read the spares and the roles the list gives them
spares = {}
for line in open(args.spares):
    fields = line.split()
    # The tie cells of a cluster hold the others' inputs and are not spares themselves
    if len(fields) == 6 and not fields[5].startswith("tie_"):
        spares[fields[0]] = {"x": float(fields[2]), "y": float(fields[3]), "cluster": fields[4], "kind": fields[5]}
if not spares:
    sys.exit(f"FAIL no spares in {args.spares}")
roles = {}
for line in open(args.changes):
    fields = line.split()
    if fields and fields[0] == "spare":
        if fields[1] not in spares:
            sys.exit(f"FAIL {fields[1]} is not a spare")
        roles[fields[1]] = " ".join(fields[2:])
if not roles:
    sys.exit(f"FAIL no spare line in {args.changes}")

# Read the layout
try:
    layout = read_def(args.def_file)
except ParseError as error:
    sys.exit(f"FAIL cannot read {args.def_file}: {error}")


def place(name):
    component = layout["components"][name]
    return component["x"], component["y"]


# Each used spare, its output net and the distance to each load
print(f"{'spare':22s} {'cluster':7s} {'kind':8s} {'output net':18s} {'loads and distance (um)':40s} role")
for name, role in roles.items():
    spare = spares[name]
    x, y = place(name)
    outputs = [net for net, pins in layout["nets"].items() for inst, pin in pins if inst == name and pin in ("Y", "QN")]
    if len(outputs) != 1:
        sys.exit(f"FAIL {name} drives {len(outputs)} nets")
    net = outputs[0]
    loads = []
    for inst, pin in layout["nets"][net]:
        if inst == name:
            continue
        if inst == "PIN":
            loads.append(f"port {pin}")
            continue
        load_x, load_y = place(inst)
        loads.append(f"{inst.replace(chr(92), '')}/{pin} {abs(load_x - x) + abs(load_y - y):.1f}")
    print(f"{name:22s} {spare['cluster']:7s} {spare['kind']:8s} {net:18s} {'; '.join(loads):40s} {role}")

# Spares left in each cluster
left = collections.defaultdict(list)
for name, spare in spares.items():
    if name not in roles:
        left[spare["cluster"]].append(spare["kind"])
print(f"{len(roles)} spares used, {len(spares) - len(roles)} left in {len(left)} clusters")
for cluster in sorted({spare["cluster"] for spare in spares.values()}):
    used = [spares[name]["kind"] for name in roles if spares[name]["cluster"] == cluster]
    if used:
        print(f"  {cluster}: {len(left[cluster])} left ({' '.join(sorted(left[cluster]))}), used {' '.join(used)}")
flops_left = sum(1 for name, spare in spares.items() if name not in roles and spare["kind"].startswith("flop"))
print(f"  every other cluster: {len(spares) // len(left)} left; flops left: {flops_left}")
