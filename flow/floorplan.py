#!/usr/bin/env python3
"""mezz_enc floorplan and pin plan."""
import json
import math
import os
import re
import sys

# Outline
CORE_MARGIN = 2.16
HEIGHT_STEP = 4.32
WIDTH_STEP = 0.432

# Macro rows of the reference 300 x 150 um core
REFERENCE_WIDTH = 300.0
MACRO_ROWS = [
    {"x": 88.0, "edge": "south", "channel": 12.0, "pair": [("u_coef0", "fakeram7_256x256", "MY"), ("u_coef1", "fakeram7_256x256", "R0")]},
    {"x": 180.0, "edge": "south", "channel": 12.0, "pair": [("u_coef2", "fakeram7_256x256", "MY"), ("u_coef3", "fakeram7_256x256", "R0")]},
    {"x": 88.0, "edge": "north", "channel": 25.0, "pair": [("u_cost0", "fakeram7_64x256", "MY"), ("u_cost1", "fakeram7_64x256", "R0")]},
]
MACRO_HALO = 1.08
LEAST_CORRIDOR = 10.0
LEAST_EAST_BAND = 30.0
LEAST_GAP = 10.0

# Pin layers and tracks
PIN_LAYERS = {"north": "M5", "south": "M5", "east": "M4", "west": "M4"}
TRACKS = {"M4": (0.012, 0.048), "M5": (0.012, 0.048)}
PIN_SIZE = {"M4": (0.24, 0.024), "M5": (0.024, 0.24)}


def fail(message):
    print(f"FAIL floorplan: {message}")
    sys.exit(1)


def snap(value, step, offset=0.0):
    return round(round((value - offset) / step) * step + offset, 4)


def find_macro(macros, wrapper, master):
    found = [m for m in macros if wrapper in re.split(r"[./]", m["name"]) and m["master"] == master]
    if len(found) != 1:
        fail(f"expected one {master} inside {wrapper}, found {[m['name'] for m in found]}")
    return found[0]


def expand(name):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if not match:
        return [name]
    base, first, last = match.group(1), int(match.group(2)), int(match.group(3))
    step = 1 if last >= first else -1
    return [f"{base}[{bit}]" for bit in range(first, last + step, step)]


def read_pin_order(path):
    sections = []
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            header = re.fullmatch(r"\[(north|south|east|west)\s+([\d.]+)\s+([\d.]+)\]", line)
            if header:
                sections.append({"edge": header.group(1), "start": float(header.group(2)),
                                 "end": float(header.group(3)), "pins": []})
            elif re.fullmatch(r"\w+(\[\d+:\d+\])?", line) and sections:
                sections[-1]["pins"].extend(expand(line))
            else:
                fail(f"{path}:{number}: cannot read '{line}'")
    return sections


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: floorplan.py MEASURE_JSON PIN_ORDER PLAN_TCL")
    measure_path, order_path, plan_path = sys.argv[1:]
    with open(measure_path) as handle:
        measure = json.load(handle)
    utilization = float(__import__("os").environ.get("UTILIZATION_PCT", "46")) / 100.0
    aspect = float(__import__("os").environ.get("ASPECT", "2.0"))

    # Size the core
    # From RTL freeze on the core is the frozen one, and the utilization that
    # the measured cells give is only reported.
    macro_area = sum(m["width"] * m["height"] for m in measure["macros"])
    area = (measure["cell_area"] + macro_area) / utilization
    frozen = os.environ.get("FROZEN_CORE", "").split()
    if frozen:
        if len(frozen) != 2:
            fail(f"FROZEN_CORE must give a width and a height, not '{' '.join(frozen)}'")
        width, height = float(frozen[0]), float(frozen[1])
        if snap(height, HEIGHT_STEP) != height or snap(width, WIDTH_STEP) != width:
            fail(f"frozen core {width} x {height} um is off the {WIDTH_STEP} x {HEIGHT_STEP} um steps")
        print(f"frozen core {width:.3f} x {height:.3f} um; the measured cells and macros fill "
              f"{100 * (measure['cell_area'] + macro_area) / (width * height):.1f}% of it")
    else:
        height = snap(math.sqrt(area / aspect), HEIGHT_STEP)
        width = snap(height * aspect, WIDTH_STEP)
    core = [CORE_MARGIN, CORE_MARGIN, round(CORE_MARGIN + width, 4), round(CORE_MARGIN + height, 4)]
    die = [0.0, 0.0, round(core[2] + CORE_MARGIN, 4), round(core[3] + CORE_MARGIN, 4)]
    print(f"read {measure_path}: {measure['cell_count']} cells, {measure['cell_area']:.1f} um2 of cells, "
          f"{len(measure['macros'])} macros, {macro_area:.1f} um2 of macros")
    if not frozen:
        print(f"core {width:.3f} x {height:.3f} um at {100 * utilization:.0f}% from {area:.0f} um2")

    # Place the macro rows
    site = measure["site"]["width"]
    scale = width / REFERENCE_WIDTH
    places = []
    used = set()
    for row in MACRO_ROWS:
        x = snap(core[0] + row["x"] * scale, site)
        for wrapper, master, orient in row["pair"]:
            macro = find_macro(measure["macros"], wrapper, master)
            used.add(macro["name"])
            y = core[1] if row["edge"] == "south" else round(core[3] - macro["height"], 4)
            places.append({"name": macro["name"], "wrapper": wrapper, "master": master, "orient": orient,
                           "x": x, "y": y, "width": macro["width"], "height": macro["height"]})
            x = snap(x + macro["width"] + row["channel"], site, core[0])
    unplanned = [m["name"] for m in measure["macros"] if m["name"] not in used]
    if unplanned:
        fail(f"macros without a place: {unplanned}")
    south = max(p["height"] for p in places if p["y"] == core[1])
    north = max(p["height"] for p in places if p["y"] != core[1])
    corridor = height - south - north
    if corridor < LEAST_CORRIDOR:
        fail(f"corridor between macro rows is {corridor:.2f} um, under {LEAST_CORRIDOR} um")
    east_edge = max(p["x"] + p["width"] for p in places)
    if core[2] - east_edge < LEAST_EAST_BAND:
        fail(f"east band is {core[2] - east_edge:.2f} um, under {LEAST_EAST_BAND} um")
    for first in places:
        for second in places:
            if first["y"] == second["y"] and first["x"] < second["x"] < first["x"] + first["width"] + LEAST_GAP:
                fail(f"{first['wrapper']} and {second['wrapper']} are under {LEAST_GAP} um apart")
    print(f"corridor {corridor:.2f} um, east band {core[2] - east_edge:.2f} um")

    # Place the pins
    ports = {p["name"]: p for p in measure["ports"] if p["type"] not in ("POWER", "GROUND")}
    sections = read_pin_order(order_path)
    listed = [pin for section in sections for pin in section["pins"]]
    missing = sorted(set(ports) - set(listed))
    extra = sorted(set(listed) - set(ports))
    repeated = sorted({pin for pin in listed if listed.count(pin) > 1})
    if missing or extra or repeated:
        fail(f"pin order: missing {missing}, not ports {extra}, repeated {repeated}")
    pins = []
    for section in sections:
        edge = section["edge"]
        layer = PIN_LAYERS[edge]
        offset, pitch = TRACKS[layer]
        along = die[2] if edge in ("north", "south") else die[3]
        start, end = section["start"] * along, section["end"] * along
        count = len(section["pins"])
        step = (end - start) / max(count - 1, 1)
        if step < 2 * pitch:
            fail(f"{edge} stretch {section['start']}..{section['end']} is too short for {count} pins")
        for index, name in enumerate(section["pins"]):
            position = snap(start + index * step, pitch, offset)
            if edge in ("north", "south"):
                location = (position, die[3] if edge == "north" else 0.0)
            else:
                location = (die[2] if edge == "east" else 0.0, position)
            pins.append({"name": name, "edge": edge, "layer": layer, "x": location[0], "y": location[1]})

    plan = {"utilization_pct": 100 * utilization, "aspect": aspect, "die": die, "core": core,
            "site": measure["site"], "halo": MACRO_HALO, "macros": places, "pins": pins,
            "cell_area": measure["cell_area"], "macro_area": macro_area}
    with open(plan_path.replace(".tcl", ".json"), "w") as handle:
        json.dump(plan, handle, indent=1)
    with open(plan_path, "w") as handle:
        handle.write("# Generated by flow/floorplan.py\n")
        handle.write(f"set die_area {{{' '.join(f'{v:.4f}' for v in die)}}}\n")
        handle.write(f"set core_area {{{' '.join(f'{v:.4f}' for v in core)}}}\n")
        handle.write(f"set macro_halo {MACRO_HALO}\n")
        handle.write("set macro_places {\n")
        for p in places:
            handle.write(f"  {{{{{p['name']}}} {p['x']:.4f} {p['y']:.4f} {p['orient']}}}\n")
        handle.write("}\nset pin_places {\n")
        for p in pins:
            size = PIN_SIZE[p["layer"]]
            handle.write(f"  {{{{{p['name']}}} {p['layer']} {p['x']:.4f} {p['y']:.4f} {size[0]} {size[1]}}}\n")
        handle.write("}\n")
    print(f"wrote {plan_path} with {len(places)} macros and {len(pins)} pins")


if __name__ == "__main__":
    main()
