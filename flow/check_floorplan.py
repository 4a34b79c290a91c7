#!/usr/bin/env python3
"""Placed layout against the floorplan and scan targets."""
import argparse
import fnmatch
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_files import ParseError, read_def, read_lef  # noqa: E402
from floorplan import read_pin_order  # noqa: E402
from change_list import ChangeListError, read_changes  # noqa: E402

ORIENT = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}
SIGNAL_TOP = "M7"
RESERVED_LAYERS = ("M6", "M7")
failures = []


def check(ok, message):
    print(f"{'PASS' if ok else 'FAIL'} {message}")
    if not ok:
        failures.append(message)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--pin-order", default="flow/pin_order.cfg")
    parser.add_argument("--flow-dir", default="flow")
    parser.add_argument("--lef", nargs="+", default=os.environ.get("FLOW_LEFS", "").split())
    parser.add_argument("--chain-limit", type=int, default=int(os.environ.get("SCAN_MAX_LENGTH") or 650))
    parser.add_argument("--spares", default=os.environ.get("SPARE_PATTERN", ""),
                        help="instance pattern of spare cells, whose flops stay off the chains")
    parser.add_argument("--changes", default=os.environ.get("SPARE_CHANGES", ""),
                        help="change list whose chain lines put spare flops on the chains")
    args = parser.parse_args()

    try:
        lef = read_lef(args.lef)
        design = read_def(args.layout)
        with open(args.plan) as handle:
            plan = json.load(handle)
        with open(args.chains) as handle:
            chains = json.load(handle)
        with open(args.sdc) as handle:
            sdc = handle.read()
        sections = read_pin_order(args.pin_order)
    except (OSError, ParseError, ValueError, KeyError) as error:
        print(f"FAIL cannot read the inputs: {error}")
        sys.exit(1)
    components = design["components"]
    print(f"read {args.layout}: {len(components)} components, {len(design['pins'])} pins, "
          f"{len(design['nets'])} nets, {len(design['blockages'])} blockages, {len(design['vias'])} supply vias")
    print(f"read {args.plan}, {args.chains} ({len(chains['chains'])} chains), {args.sdc}, {len(args.lef)} LEF files")

    # Outline and utilization
    core = plan["core"]
    die = design["die"]
    width, height = core[2] - core[0], core[3] - core[1]
    check(abs(width / height - plan["aspect"]) < 0.02, f"core {width:.2f} x {height:.2f} um is {plan['aspect']}:1")
    check(tuple(round(v, 3) for v in die) == tuple(round(v, 3) for v in plan["die"]), f"die {die} as planned")
    start = 100 * (plan["cell_area"] + plan["macro_area"]) / (width * height)
    check(abs(start - plan["utilization_pct"]) < 1.5, f"starting utilization {start:.1f}% near {plan['utilization_pct']:.0f}%")
    area = 0.0
    unknown = set()
    for comp in components.values():
        master = lef["macros"].get(comp["master"])
        if master is None:
            unknown.add(comp["master"])
            continue
        area += master["width"] * master["height"]
    check(not unknown, f"every master is in the LEF ({sorted(unknown)[:5]} missing)")
    print(f"placed utilization {100 * area / (width * height):.1f}% (cells, taps and macros over the core)")
    unplaced = [name for name, comp in components.items() if comp["status"] == "UNPLACED"]
    check(not unplaced, f"every instance is placed ({len(unplaced)} unplaced)")

    # Macros, orientations and halos
    halo = plan["halo"]
    macro_boxes = []
    for place in plan["macros"]:
        comp = components.get(place["name"])
        if comp is None:
            check(False, f"macro {place['name']} is in the layout")
            continue
        check(comp["master"] == place["master"] and comp["status"] in ("FIXED", "FIRM"),
              f"{place['wrapper']} is a fixed {place['master']}")
        check(comp["orient"] == ORIENT[place["orient"]], f"{place['wrapper']} orientation {comp['orient']}, planned {ORIENT[place['orient']]}")
        check(abs(comp["x"] - place["x"]) < 0.001 and abs(comp["y"] - place["y"]) < 0.001,
              f"{place['wrapper']} at ({comp['x']}, {comp['y']}), planned ({place['x']}, {place['y']})")
        macro_boxes.append((place["wrapper"], (comp["x"] - halo, comp["y"] - halo,
                                               comp["x"] + place["width"] + halo, comp["y"] + place["height"] + halo)))
    intruders = 0
    for name, comp in components.items():
        master = lef["macros"].get(comp["master"])
        if master is None or master["class"].startswith("BLOCK") or comp["x"] is None:
            continue
        box = (comp["x"], comp["y"], comp["x"] + master["width"], comp["y"] + master["height"])
        for wrapper, keep_out in macro_boxes:
            if overlaps(box, (keep_out[0] + 0.001, keep_out[1] + 0.001, keep_out[2] - 0.001, keep_out[3] - 0.001)):
                intruders += 1
                if intruders <= 5:
                    print(f"  {name} lies in the halo of {wrapper}")
    check(intruders == 0, f"no cell in a macro halo of {halo} um ({intruders} found)")

    # Pin sides and order
    expected = {}
    for section in sections:
        for pin in section["pins"]:
            expected[pin] = section["edge"]
    wrong = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        x, y = pin["x"], pin["y"]
        if x is None:
            wrong.append((name, "unplaced"))
            continue
        edge = ("west" if x <= die[0] + 0.5 else "east" if x >= die[2] - 0.5 else
                "south" if y <= die[1] + 0.5 else "north" if y >= die[3] - 0.5 else "inside")
        if expected.get(name) != edge:
            wrong.append((name, edge))
        if pin["layer"] and int(pin["layer"][1:]) > int(SIGNAL_TOP[1:]):
            wrong.append((name, pin["layer"]))
    for name, edge in wrong[:5]:
        print(f"  pin {name} on {edge}, expected {expected.get(name)}")
    check(not wrong and len(expected) == sum(1 for p in design["pins"].values() if p["use"] not in ("POWER", "GROUND")),
          f"{len(expected)} signal pins on their planned edges and layers ({len(wrong)} wrong)")
    disorder = 0
    for section in sections:
        key = "x" if section["edge"] in ("north", "south") else "y"
        places = [design["pins"][pin][key] for pin in section["pins"] if pin in design["pins"]]
        disorder += sum(1 for a, b in zip(places, places[1:]) if b <= a)
    check(disorder == 0, f"pins follow the pin order file ({disorder} out of order)")

    # Routing layers and reserved tracks
    settings = " ".join(open(os.path.join(args.flow_dir, name)).read()
                        for name in sorted(os.listdir(args.flow_dir)) if name.endswith(".tcl"))
    ranges = re.findall(r"set_routing_layers[^\n]*-signal\s+(\S+)", settings)
    check(ranges and all(r.split("-")[-1] == SIGNAL_TOP for r in ranges),
          f"flow signal layers {ranges} end at {SIGNAL_TOP}")
    for layer in RESERVED_LAYERS:
        info = lef["layers"][layer]
        blocked = sorted((box[1] + box[3]) / 2 if info["direction"] == "HORIZONTAL" else (box[0] + box[2]) / 2
                         for name, box in design["blockages"] if name == layer)
        steps = {round(b - a, 3) for a, b in zip(blocked, blocked[1:])}
        extent = die[3] - die[1] if info["direction"] == "HORIZONTAL" else die[2] - die[0]
        pitch = 0.064
        expected_count = extent / pitch / 4
        check(len(steps) == 1 and abs(len(blocked) - expected_count) <= 1,
              f"{layer}: {len(blocked)} reserved tracks every {sorted(steps)} um, about {expected_count:.0f} expected")
    pads = []
    for via, x, y in design["vias"]:
        for layer, rect in lef["vias"].get(via, []):
            if layer in RESERVED_LAYERS:
                pads.append((layer, (x + rect[0], y + rect[1], x + rect[2], y + rect[3])))
    reserved = {layer: [box for name, box in design["blockages"] if name == layer] for layer in RESERVED_LAYERS}
    hits = 0
    for layer, pad in pads:
        line = pad[1] if layer == "M6" else pad[0]
        key = 1 if layer == "M6" else 0
        for box in reserved[layer]:
            if box[key] < pad[key + 2] and pad[key] < box[key + 2]:
                hits += 1
                break
    check(pads and hits == 0, f"{len(pads)} supply via pads on M6 and M7, {hits} on reserved tracks")

    # Padding
    padded = {name for name, macro in lef["macros"].items()
              if macro["class"].startswith("CORE") and
              sum(1 for pin in macro["pins"].values() if pin["use"] not in ("POWER", "GROUND")) >= 5}
    check(any(name.startswith("SDFH") for name in padded), f"{len(padded)} masters need padding, SDFH among them")
    site = lef["sites"]["asap7sc7p5t"][0]
    by_row = {}
    for name, comp in components.items():
        master = lef["macros"].get(comp["master"])
        if master is None or not master["class"].startswith("CORE") or comp["x"] is None:
            continue
        # Fill and decap cells (CORE SPACER) take the padding sites of a routed layout and have no signal pins.
        if master["class"] == "CORE SPACER":
            continue
        by_row.setdefault(round(comp["y"], 3), []).append((comp["x"], comp["x"] + master["width"], comp["master"], name))
    short, checked = 0, 0
    for cells in by_row.values():
        cells.sort()
        for left, right in zip(cells, cells[1:]):
            if left[2] in padded or right[2] in padded:
                checked += 1
                if right[0] - left[1] < site - 0.001:
                    short += 1
                    if short <= 5:
                        print(f"  {left[3]} and {right[3]} are {right[0] - left[1]:.3f} um apart")
    count = sum(1 for comp in components.values() if comp["master"] in padded)
    check(count > 0 and short == 0, f"{count} padded cells, {checked} neighbour gaps checked, {short} under one site")

    # Scan chains
    ports = sorted(name for name in design["pins"] if name.startswith("scan_in["))
    lengths = [chain["length"] for chain in chains["chains"]]
    check(len(chains["chains"]) == len(ports), f"{len(chains['chains'])} chains for {len(ports)} scan inputs")
    check(max(lengths) <= args.chain_limit, f"chain lengths {min(lengths)} to {max(lengths)}, limit {args.chain_limit}")
    scan_flops = {name for name, comp in components.items() if comp["master"].startswith("SDF")}
    if args.spares:
        # A spare flop that the change list places on a chain is checked like any other
        used = {}
        if args.changes:
            try:
                used = read_changes(args.changes)["chains"]
            except ChangeListError as error:
                check(False, f"change list {args.changes}: {error}")
        spare_flops = {name for name in scan_flops if fnmatch.fnmatchcase(name, args.spares) and name not in used}
        scan_flops -= spare_flops
        print(f"{len(spare_flops)} spare scan flops ({args.spares}) left out of the chain check, "
              f"{len(used)} taken into the chains by the change list")
    on_chain = [flop for chain in chains["chains"] for flop in chain["flops"]]
    check(set(on_chain) == scan_flops and len(on_chain) == len(set(on_chain)),
          f"{len(scan_flops)} scan flops, each on exactly one chain")
    async_on_chain = [flop for flop in on_chain if components.get(flop, {}).get("master", "").startswith("DFFASR")]
    check(not async_on_chain, f"no flop with an asynchronous clear on a chain ({len(async_on_chain)} found)")
    first = set(chains["first_stages"])
    check(all(chain["flops"][-1] not in first for chain in chains["chains"]), "no chain ends on a synchronizer first stage")

    # Trace clocks and chain wiring in the layout
    pin_net = {}
    net_pins = {}
    for net, members in design["nets"].items():
        net_pins[net] = members
        for inst, pin in members:
            pin_net[(inst, pin)] = net
    port_net = {name: pin["net"] for name, pin in design["pins"].items()}
    net_port = {net: name for name, net in port_net.items() if net}

    def driver(net):
        for inst, pin in net_pins.get(net, []):
            if inst == "PIN":
                if design["pins"].get(pin, {}).get("net") == net and pin in ("core_clk", "hclk") or pin.startswith("scan_in") or pin in port_net and not pin.startswith("scan_out"):
                    return ("PIN", pin)
                continue
            master = lef["macros"].get(components[inst]["master"])
            if master and master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                return (inst, pin)
        return None

    def clock_of(inst):
        net = pin_net.get((inst, "CLK"))
        for _ in range(64):
            source = driver(net) if net else None
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            master = components[source[0]]["master"]
            entry = "CLK" if master.startswith("ICG") else "A"
            net = pin_net.get((source[0], entry))
        return None

    def reaches(net, target, inverted=False, depth=0):
        # Repair may put buffers and inverter pairs into a chain, so follow
        # both and take the target only at the polarity it had.
        members = net_pins.get(net, [])
        if target in members and not inverted:
            return True
        if depth > 32:
            return False
        for inst, pin in members:
            if inst == "PIN" or pin != "A":
                continue
            master = components[inst]["master"]
            if master.startswith(("BUF", "HB")):
                if reaches(pin_net.get((inst, "Y")), target, inverted, depth + 1):
                    return True
            elif master.startswith("INV"):
                if reaches(pin_net.get((inst, "Y")), target, not inverted, depth + 1):
                    return True
        return False

    port_clock = {}
    fabric = re.search(r"^set fabric_chain_count (\d+)", sdc, re.M)
    if fabric:
        for index in range(len(ports)):
            port_clock[f"scan_in[{index}]"] = "hclk" if index >= len(ports) - int(fabric.group(1)) else "core_clk"
    check(len(port_clock) == len(ports), f"the SDC gives a clock to {len(port_clock)} of {len(ports)} scan inputs")
    mixed, broken = 0, 0
    for chain in chains["chains"]:
        index = chain["index"]
        clocks = {clock_of(flop) for flop in chain["flops"]}
        if clocks != {chain["clock"]} or port_clock.get(f"scan_in[{index}]") != chain["clock"]:
            mixed += 1
            print(f"  chain {index}: clocks {sorted(map(str, clocks))}, recorded {chain['clock']}, "
                  f"SDC {port_clock.get(f'scan_in[{index}]')}")
        net = port_net.get(f"scan_in[{index}]")
        for flop in chain["flops"]:
            if not reaches(net, (flop, "SI")):
                broken += 1
                print(f"  chain {index} breaks before {flop}")
                break
            net = pin_net.get((flop, "QN"))
        if not reaches(net, ("PIN", f"scan_out[{index}]")):
            broken += 1
            print(f"  chain {index} does not reach scan_out[{index}]")
    check(mixed == 0, f"every chain shifts on one clock, the one its scan ports have ({mixed} mixed)")
    check(broken == 0, f"every chain is wired from scan_in through its flops to scan_out ({broken} broken)")

    if failures:
        print(f"FAIL {len(failures)} floorplan checks failed")
        sys.exit(1)
    print("PASS floorplan and scan targets")


if __name__ == "__main__":
    try:
        main()
    except (ParseError, KeyError, ValueError, TypeError, IndexError) as error:
        print(f"FAIL check could not run: {error!r}")
        sys.exit(1)
