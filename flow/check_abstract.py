#!/usr/bin/env python3
"""LEF abstract check."""
import argparse
import bisect
import math
import os
import re
import sys

import numpy

SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
COVERED_LAYERS = SIGNAL_LAYERS + ["V1", "V2", "V3", "V4", "V5", "V7", "M8", "V8"]
RESERVED_LAYERS = ("M6", "M7")
# The V6 cut spacing stands in a LEF58 table of the kit, which this reader does not take apart.
V6_SPACING_UM = 0.034


def fail(message):
    print(f"FAIL abstract: {message}")
    sys.exit(1)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def grow(box, margin, die=None):
    grown = (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)
    if die:
        grown = (max(grown[0], die[0]), max(grown[1], die[1]), min(grown[2], die[2]), min(grown[3], die[3]))
    return grown


def statements(text):
    """LEF statements as token lists, with comments and quoted strings removed.

    Lines that open or close a block stand alone, since they carry no semicolon."""
    text = re.sub(r"#[^\n]*", " ", text)
    text = re.sub(r'"[^"]*"', '""', text)
    current = []
    for line in text.splitlines():
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] in ("END", "MACRO", "PIN", "PORT", "OBS", "UNITS") and not current:
            yield words
            continue
        for word in words:
            if word == ";":
                yield current
                current = []
            else:
                current.append(word)
    if current:
        fail(f"statement '{' '.join(current)}' has no end")


def read_tech(path):
    """Layers and fixed vias of the technology LEF."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"#[^\n]*", " ", text)
    text = re.sub(r'"[^"]*"', '""', text)
    layers = {}
    vias = {}
    for match in re.finditer(r"^\s*LAYER (\S+)\s*\n(.*?)^\s*END \1\b", text, re.S | re.M):
        name, body = match.groups()
        layer = {"type": None, "width": None, "spacing": None, "table": []}
        kind = re.search(r"TYPE (\w+)", body)
        layer["type"] = kind.group(1) if kind else None
        width = re.search(r"^\s*WIDTH ([\d.]+)", body, re.M)
        if width:
            layer["width"] = float(width.group(1))
        spacing = re.search(r"^\s*SPACING ([\d.]+)\s*;", body, re.M)
        if spacing:
            layer["spacing"] = float(spacing.group(1))
        table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH([^;]*);", body)
        if table:
            rows = re.findall(r"WIDTH\s+([\d.]+)((?:\s+[\d.]+)+)", table.group(1))
            layer["table"] = [(float(width), max(float(value) for value in values.split())) for width, values in rows]
        layers[name] = layer
    for match in re.finditer(r"^\s*VIA (\S+)[^\n]*\n(.*?)^\s*END \1\b", text, re.S | re.M):
        name, body = match.groups()
        shapes = []
        for layer_match in re.finditer(r"LAYER (\S+)\s*;((?:\s*RECT[^;]*;)+)", body):
            for rect in re.findall(r"RECT([^;]*);", layer_match.group(2)):
                shapes.append((layer_match.group(1), [float(value) for value in rect.split()]))
        vias[name] = shapes
    if not layers or not vias:
        fail(f"cannot read layers and vias from {path}")
    return layers, vias


def read_abstract(path, units):
    """Macro, pins and obstructions of the abstract, in database units."""
    with open(path) as handle:
        text = handle.read()

    def scale(values):
        return tuple(round(float(value) * units) for value in values)

    macro = {"pins": {}, "obs": {}, "drw": {}, "symmetry": None}
    pin = None
    section = None
    layer = None
    for words in statements(text):
        if not words:
            continue
        head = words[0]
        if head in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "PORT"):
            continue
        if head == "MACRO":
            macro["name"] = words[1]
        elif head == "CLASS":
            macro["class"] = " ".join(words[1:])
        elif head == "FOREIGN":
            macro["foreign"] = words[1:]
        elif head == "ORIGIN":
            macro["origin"] = scale(words[1:3])
        elif head == "SIZE" and len(words) == 4 and words[2] == "BY":
            macro["size"] = scale([words[1], words[3]])
        elif head == "SYMMETRY":
            macro["symmetry"] = words[1:]
        elif head == "PIN":
            pin = {"name": words[1], "shapes": []}
            macro["pins"][words[1]] = pin
            section = "pin"
        elif head == "OBS":
            section = "obs"
        elif head == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif head == "USE" and section == "pin":
            pin["use"] = words[1]
        elif head == "LAYER":
            layer = words[1]
            if section == "obs":
                macro["obs"].setdefault(layer, [])
                if len(words) == 4 and words[2] == "DESIGNRULEWIDTH":
                    macro["drw"][layer] = round(float(words[3]) * units)
                elif len(words) != 2:
                    fail(f"{path}: cannot read '{' '.join(words)}'")
        elif head == "RECT" and len(words) == 5:
            box = scale(words[1:])
            if section == "obs":
                macro["obs"][layer].append(box)
            elif section == "pin":
                pin["shapes"].append((layer, box))
            else:
                fail(f"{path}: RECT outside a pin or obstruction")
        elif head == "END":
            if section == "pin" and len(words) == 2 and words[1] == pin["name"]:
                section = None
            elif section == "obs" and len(words) == 1:
                section = None
        else:
            fail(f"{path}: cannot read '{' '.join(words)}'")
    if "name" not in macro:
        fail(f"{path}: no MACRO")
    return macro


def def_statements(handle, end):
    """Statements of one DEF section, as token lists, up to its END line."""
    current = []
    for line in handle:
        if line.startswith(end):
            return
        words = line.split()
        if not words:
            continue
        current.extend(words)
        if words[-1] == ";":
            yield current[:-1]
            current = []
    fail(f"no '{end}' line")


def via_shapes(name, vias):
    if name not in vias:
        fail(f"via {name} is in neither the DEF nor the technology LEF")
    return vias[name]


def read_def_vias(entries, units):
    """Vias of the DEF VIAS section, fixed and generated, in database units."""
    vias = {}
    for words in entries:
        name = words[1]
        text = " ".join(words)
        shapes = []
        for layer, x0, y0, x1, y1 in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
            shapes.append((layer, (int(x0), int(y0), int(x1), int(y1))))
        rule = re.search(r"\+ CUTSIZE (\d+) (\d+)\s+\+ LAYERS (\S+) (\S+) (\S+)\s+\+ CUTSPACING (\d+) (\d+)\s+"
                         r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)\s+\+ ROWCOL (\d+) (\d+)", text)
        if rule:
            cut_x, cut_y, bottom, cut, top, space_x, space_y, bottom_x, bottom_y, top_x, top_y, rows, columns = rule.groups()
            width = int(columns) * int(cut_x) + (int(columns) - 1) * int(space_x)
            height = int(rows) * int(cut_y) + (int(rows) - 1) * int(space_y)
            half_x = width // 2
            half_y = height // 2
            shapes.append((bottom, (-half_x - int(bottom_x), -half_y - int(bottom_y), half_x + int(bottom_x), half_y + int(bottom_y))))
            shapes.append((top, (-half_x - int(top_x), -half_y - int(top_y), half_x + int(top_x), half_y + int(top_y))))
            shapes.append((cut, (-half_x, -half_y, half_x, half_y)))
        if not shapes:
            fail(f"cannot read DEF via {name}")
        vias[name] = shapes
    return vias


def read_def(path, tech_layers, tech_vias):
    """Die, tracks, rows, pins, reserved tracks and wiring shapes of the DEF, in database units."""
    layout = {"tracks": {}, "pins": {}, "reserved": {"M6": [], "M7": []}, "shapes": [], "rows": None}
    vias = {}
    rows = []
    units = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "DESIGN":
                layout["design"] = words[1]
            elif head == "UNITS":
                units = int(words[3])
                vias = {name: [(layer, tuple(round(value * units) for value in rect)) for layer, rect in shapes]
                        for name, shapes in tech_vias.items()}
            elif head == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                layout["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif head == "ROW":
                rows.append((int(words[3]), int(words[4]), int(words[7]) * int(words[11])))
            elif head == "TRACKS":
                axis, start, count, step, layer = words[1], int(words[2]), int(words[4]), int(words[6]), words[8]
                layout["tracks"].setdefault((layer, axis), (start, count, step))
            elif head == "VIAS":
                vias.update(read_def_vias(def_statements(handle, "END VIAS"), units))
            elif head == "PINS":
                for entry in def_statements(handle, "END PINS"):
                    read_pin(entry, layout)
            elif head == "BLOCKAGES":
                for entry in def_statements(handle, "END BLOCKAGES"):
                    text = " ".join(entry)
                    match = re.search(r"LAYER (M6|M7) .*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
                    if match:
                        layout["reserved"][match.group(1)].append(tuple(int(value) for value in match.groups()[1:]))
            elif head in ("SPECIALNETS", "NETS"):
                print(f"reading the {head.lower()} of {path}", flush=True)
                for entry in def_statements(handle, f"END {head}"):
                    read_wiring(entry, head == "SPECIALNETS", tech_layers, vias, units, layout["shapes"])
    if units is None or "die" not in layout:
        fail(f"{path}: no UNITS or DIEAREA line")
    if rows:
        heights = sorted({y for _, y, _ in rows})
        height = min((high - low for low, high in zip(heights, heights[1:])), default=0)
        layout["rows"] = (min(x for x, _, _ in rows), heights[0], max(x + length for x, _, length in rows), heights[-1] + height)
    layout["units"] = units
    return layout


def read_pin(words, layout):
    name = words[1]
    text = " ".join(words)
    direction = re.search(r"\+ DIRECTION (\w+)", text)
    use = re.search(r"\+ USE (\w+)", text)
    net = re.search(r"\+ NET (\S+)", text)
    pin = {"name": name, "net": net.group(1) if net else name, "direction": direction.group(1) if direction else None,
           "use": use.group(1) if use else "SIGNAL", "shapes": []}
    for port in re.split(r"\+ PORT", text)[1:] or [text]:
        location = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
        if not location:
            fail(f"pin {name} has no placed location")
        if location.group(3) != "N":
            fail(f"pin {name} is placed in orientation {location.group(3)}, which this check does not turn")
        x, y = int(location.group(1)), int(location.group(2))
        for layer, x0, y0, x1, y1 in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
            pin["shapes"].append((layer, (x + int(x0), y + int(y0), x + int(x1), y + int(y1))))
    if not pin["shapes"]:
        fail(f"pin {name} has no shape")
    layout["pins"][name] = pin


def read_wiring(words, special, tech_layers, vias, units, shapes):
    """Rectangles of one net's wiring: (layer, box, net, width)."""
    net = words[1]
    index = 0
    while index < len(words) and words[index] not in ("ROUTED", "FIXED", "COVER", "SHIELD"):
        index += 1
    layer = None
    width = None
    points = []
    while index < len(words):
        word = words[index]
        if word in ("POLYGON", "VIRTUAL", "MASK", "SHIELD") or special and word == "RECT":
            fail(f"cannot read {word} in the wiring of {net}")
        if word in ("ROUTED", "FIXED", "COVER", "NEW"):
            points = []
            layer = words[index + 1]
            index += 2
            if special:
                width = int(words[index])
                index += 1
            else:
                width = round(tech_layers[layer]["width"] * units) if layer in tech_layers and tech_layers[layer]["width"] else 0
            continue
        if word == "(":
            values = words[index + 1:words.index(")", index)]
            index = words.index(")", index) + 1
            x = points[-1][0] if values[0] == "*" else int(values[0])
            y = points[-1][1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else (0 if special else width // 2)
            if points:
                last_x, last_y, last_extension = points[-1]
                half = width // 2
                if last_y == y:
                    low, high = sorted([(last_x, last_extension), (x, extension)])
                    box = (low[0] - low[1], y - half, high[0] + high[1], y + half)
                else:
                    low, high = sorted([(last_y, last_extension), (y, extension)])
                    box = (x - half, low[0] - low[1], x + half, high[0] + high[1])
                shapes.append((layer, box, net, width))
            points.append((x, y, extension))
            continue
        if word == "RECT" and points:
            values = [int(value) for value in words[index + 2:index + 6]]
            x, y = points[-1][0], points[-1][1]
            box = (x + values[0], y + values[1], x + values[2], y + values[3])
            shapes.append((layer, box, net, min(box[2] - box[0], box[3] - box[1])))
            index += 7
            continue
        if word in vias and points:
            x, y = points[-1][0], points[-1][1]
            for via_layer, rect in via_shapes(word, vias):
                box = (x + rect[0], y + rect[1], x + rect[2], y + rect[3])
                shapes.append((via_layer, box, net, min(box[2] - box[0], box[3] - box[1])))
            index += 1
            continue
        index += 1


def read_pin_order(path):
    """Sections of the pin order: side, start and end shares, and pins in order."""
    sections = []
    with open(path) as handle:
        for line in handle:
            line = line.split("#")[0].strip()
            if not line:
                continue
            header = re.fullmatch(r"\[(north|south|east|west) ([\d.]+) ([\d.]+)\]", line)
            if header:
                sections.append({"side": header.group(1), "start": float(header.group(2)), "end": float(header.group(3)), "pins": []})
                continue
            if not sections:
                fail(f"{path}: pin '{line}' before any section")
            bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", line)
            if bus:
                first, last = int(bus.group(2)), int(bus.group(3))
                step = 1 if last >= first else -1
                sections[-1]["pins"].extend(f"{bus.group(1)}[{bit}]" for bit in range(first, last + step, step))
            elif re.fullmatch(r"\w+(\[\d+\])?", line):
                sections[-1]["pins"].append(line)
            else:
                fail(f"{path}: cannot read '{line}'")
    return sections


def coverage_holes(box, obstructions, openings, limit=4_000_000, cap=100):
    """Parts of a box that no obstruction covers and no opening allows.

    A box whose grid of rectangle edges grows too large is split in two, so
    that an abstract with many small obstructions is checked too. The search
    ends after cap parts."""
    def inside(rects):
        keep = (rects[:, 0] < box[2]) & (rects[:, 2] > box[0]) & (rects[:, 1] < box[3]) & (rects[:, 3] > box[1])
        return rects[keep]

    obstructions = inside(obstructions)
    openings = inside(openings)
    both = numpy.concatenate([obstructions, openings])
    xs = numpy.unique(numpy.clip(numpy.concatenate([[box[0], box[2]], both[:, 0], both[:, 2]]), box[0], box[2]))
    ys = numpy.unique(numpy.clip(numpy.concatenate([[box[1], box[3]], both[:, 1], both[:, 3]]), box[1], box[3]))
    if len(xs) * len(ys) > limit and max(box[2] - box[0], box[3] - box[1]) > 1:
        holes = []
        if box[2] - box[0] >= box[3] - box[1]:
            middle = (box[0] + box[2]) // 2
            halves = [(box[0], box[1], middle, box[3]), (middle, box[1], box[2], box[3])]
        else:
            middle = (box[1] + box[3]) // 2
            halves = [(box[0], box[1], box[2], middle), (box[0], middle, box[2], box[3])]
        for half in halves:
            holes.extend(coverage_holes(half, obstructions, openings, limit, cap - len(holes)))
            if len(holes) >= cap:
                break
        return holes
    covered = numpy.zeros((len(xs) - 1, len(ys) - 1), dtype=bool)
    allowed = numpy.zeros_like(covered)
    for rects, grid in ((obstructions, covered), (openings, allowed)):
        x0 = numpy.searchsorted(xs, numpy.maximum(rects[:, 0], box[0]))
        x1 = numpy.searchsorted(xs, numpy.minimum(rects[:, 2], box[2]))
        y0 = numpy.searchsorted(ys, numpy.maximum(rects[:, 1], box[1]))
        y1 = numpy.searchsorted(ys, numpy.minimum(rects[:, 3], box[3]))
        for i0, i1, j0, j1 in zip(x0, x1, y0, y1):
            grid[i0:i1, j0:j1] = True
    holes = []
    for i, j in zip(*numpy.nonzero(~covered & ~allowed)):
        holes.append((int(xs[i]), int(ys[j]), int(xs[i + 1]), int(ys[j + 1])))
        if len(holes) >= cap:
            break
    return holes


def band_hits(box, bands, axis):
    """Bands (sorted by their low edge on the axis) that overlap a box."""
    low, high = (box[1], box[3]) if axis == "y" else (box[0], box[2])
    starts = [band[0] for band in bands]
    index = bisect.bisect_left(starts, high)
    hits = []
    while index > 0:
        index -= 1
        band = bands[index]
        if band[1] <= low:
            break
        hits.append(band)
    return hits


def near_crossing(box, rows, columns, half, space):
    """Whether a box stands closer than the spacing to a V6 cut where reserved tracks cross."""
    first = bisect.bisect_right(rows, box[1] - half - space)
    last = bisect.bisect_left(rows, box[3] + half + space)
    for centre in rows[first:last]:
        gap_y = max(0, box[1] - (centre + half), (centre - half) - box[3])
        if gap_y >= space:
            continue
        reach = math.sqrt(space * space - gap_y * gap_y)
        low = bisect.bisect_right(columns, box[0] - half - reach)
        high = bisect.bisect_left(columns, box[2] + half + reach)
        if high > low:
            return True
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract to check")
    parser.add_argument("--def", dest="def_path", required=True, help="layout the abstract was written from")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--max-bytes", type=int, default=1_000_000)
    args = parser.parse_args()
    problems = []

    # Read the inputs
    for path in (args.lef, args.def_path, args.tech_lef, args.pin_order):
        if not os.path.isfile(path):
            fail(f"could not run: {path} is missing")
    size = os.path.getsize(args.lef)
    print(f"read {args.lef}: {size} bytes", flush=True)
    if size > args.max_bytes:
        problems.append(f"the abstract has {size} bytes, over the limit of {args.max_bytes}")
    tech_layers, tech_vias = read_tech(args.tech_lef)
    layout = read_def(args.def_path, tech_layers, tech_vias)
    units = layout["units"]
    die = layout["die"]
    macro = read_abstract(args.lef, units)
    print(f"read {len(layout['pins'])} pins, {len(layout['reserved']['M6'])} reserved M6 and "
          f"{len(layout['reserved']['M7'])} reserved M7 tracks and {len(layout['shapes'])} wiring shapes from {args.def_path}")
    print(f"read {len(macro['pins'])} pins and {sum(len(boxes) for boxes in macro['obs'].values())} obstruction rectangles from {args.lef}")

    def layer_um(name, key):
        value = tech_layers.get(name, {}).get(key)
        if value is None:
            fail(f"could not run: no {key} for layer {name} in {args.tech_lef}")
        return round(value * units)

    # Check the macro
    width, height = die[2] - die[0], die[3] - die[1]
    if macro.get("name") != layout.get("design"):
        problems.append(f"macro {macro.get('name')} is not the design {layout.get('design')}")
    if macro.get("class") != "BLOCK":
        problems.append(f"class {macro.get('class')}, not BLOCK")
    if macro.get("size") != (width, height):
        problems.append(f"size {macro.get('size')} is not the die's {(width, height)}")
    if macro.get("origin") != (-die[0], -die[1]):
        problems.append(f"origin {macro.get('origin')} does not put the die's corner at 0 0")
    if macro.get("foreign", [None])[0] != layout.get("design"):
        problems.append(f"FOREIGN {macro.get('foreign')} does not name the design")
    if macro["symmetry"] is not None:
        problems.append(f"SYMMETRY {' '.join(macro['symmetry'])}: only R0 keeps the M5 pins and reserved M6 tracks on the chip's tracks")
    print(f"macro {macro.get('name')}: class {macro.get('class')}, size {width / units} x {height / units} um, "
          f"origin {macro.get('origin')}, symmetry {macro['symmetry'] or 'none (R0 only)'}")

    # Move the abstract onto the die's coordinates
    shift_x, shift_y = die[0], die[1]
    obstructions = {layer: [(box[0] + shift_x, box[1] + shift_y, box[2] + shift_x, box[3] + shift_y) for box in boxes]
                    for layer, boxes in macro["obs"].items()}
    for pin in macro["pins"].values():
        pin["shapes"] = [(layer, (box[0] + shift_x, box[1] + shift_y, box[2] + shift_x, box[3] + shift_y)) for layer, box in pin["shapes"]]

    # Check the obstructions' design rule widths
    for layer in SIGNAL_LAYERS:
        if layer in macro["drw"] and macro["drw"][layer] != layer_um(layer, "width"):
            problems.append(f"{layer} obstructions have DESIGNRULEWIDTH {macro['drw'][layer] / units}, not the layer's width")
    print(f"design rule widths: {', '.join(f'{layer} {value / units}' for layer, value in macro['drw'].items()) or 'none'}")

    # Check the pins against the layout
    for name, pin in layout["pins"].items():
        lef_pin = macro["pins"].get(name)
        if lef_pin is None:
            problems.append(f"pin {name} is missing")
            continue
        if lef_pin.get("direction") != pin["direction"] or lef_pin.get("use") != pin["use"]:
            problems.append(f"pin {name} is {lef_pin.get('direction')} {lef_pin.get('use')}, the layout has {pin['direction']} {pin['use']}")
        if sorted(lef_pin["shapes"]) != sorted(pin["shapes"]):
            problems.append(f"pin {name} shapes {lef_pin['shapes'][:2]} differ from the layout's {pin['shapes'][:2]}")
    for name in macro["pins"]:
        if name not in layout["pins"]:
            problems.append(f"pin {name} is not in the layout")
    supplies = {pin["use"]: pin for pin in layout["pins"].values() if pin["use"] in ("POWER", "GROUND")}
    for use in ("POWER", "GROUND"):
        if use not in supplies or any(layer != "M9" for layer, _ in supplies[use]["shapes"]):
            problems.append(f"no {use} pin on M9 straps")
    print(f"checked {len(layout['pins'])} pins against the layout: names, direction, use and shapes")

    # Check the pin order, sides and tracks
    sides = {}
    for section in read_pin_order(args.pin_order):
        edge_length = width if section["side"] in ("north", "south") else height
        positions = []
        for name in section["pins"]:
            pin = macro["pins"].get(name)
            if pin is None or not pin["shapes"]:
                problems.append(f"pin {name} of the pin order is missing")
                continue
            if name in sides:
                problems.append(f"pin {name} stands twice in the pin order")
            sides[name] = section["side"]
            layer, box = pin["shapes"][0]
            centre = (box[0] + box[2]) // 2 - die[0] if section["side"] in ("north", "south") else (box[1] + box[3]) // 2 - die[1]
            positions.append((name, centre))
            pitch = layer_um(layer, "width") * 2
            if not section["start"] * edge_length - pitch <= centre <= section["end"] * edge_length + pitch:
                problems.append(f"pin {name} at {centre / units} um lies outside its stretch {section['start']} to {section['end']} of the {section['side']} edge")
        for (first, first_at), (second, second_at) in zip(positions, positions[1:]):
            if second_at <= first_at:
                problems.append(f"pin {second} comes before {first} on the {section['side']} edge")
    for name, pin in layout["pins"].items():
        if pin["use"] not in ("POWER", "GROUND") and name not in sides:
            problems.append(f"pin {name} is not in the pin order")

    openings = {layer: [] for layer in SIGNAL_LAYERS}
    pin_holes = []
    for name, side in sides.items():
        layer, box = macro["pins"][name]["shapes"][0]
        touches = {"west": box[0] == die[0], "east": box[2] == die[2], "south": box[1] == die[1], "north": box[3] == die[3]}
        if not touches[side]:
            problems.append(f"pin {name} does not reach the {side} edge, so no wire from outside meets it")
        vertical = side in ("north", "south")
        track = layout["tracks"].get((layer, "X" if vertical else "Y"))
        centre = (box[0] + box[2]) // 2 if vertical else (box[1] + box[3]) // 2
        if track is None or (centre - track[0]) % track[2] or (box[2] - box[0] if vertical else box[3] - box[1]) != layer_um(layer, "width"):
            problems.append(f"pin {name} on {layer} is off the layer's tracks or not of its width")
        hole = grow(box, layer_um(layer, "spacing"), die)
        openings[layer].append(hole)
        pin_holes.append((layer, hole, layout["pins"][name]["net"], name))
        for obstruction in obstructions.get(layer, []):
            if overlaps(hole, obstruction):
                problems.append(f"pin {name} on {layer} is covered by, or closer than the layer's spacing to, obstruction "
                                f"{tuple(value / units for value in obstruction)}")
                break
    if layout["rows"] and any(overlaps(hole, layout["rows"]) for _, hole, _, _ in pin_holes):
        problems.append("a pin's access reaches into the rows")
    print(f"checked {len(sides)} signal pins: on their side, order, tracks and width, each open from outside on its layer")

    # Check the reserved tracks
    bands = {}
    for layer in RESERVED_LAYERS:
        tracks = layout["reserved"][layer]
        if not tracks:
            fail(f"could not run: no reserved {layer} track in {args.def_path}")
        space = layer_um(layer, "spacing")
        axis = "y" if layer == "M6" else "x"
        spans = sorted((box[1], box[3]) if axis == "y" else (box[0], box[2]) for box in tracks)
        bands[layer] = [(low - space, high + space) for low, high in spans]
        for band in bands[layer]:
            if axis == "y":
                openings[layer].append((die[0], band[0], die[2], band[1]))
            else:
                openings[layer].append((band[0], die[1], band[1], die[3]))
        covered = 0
        for box in obstructions.get(layer, []):
            for band in band_hits(box, bands[layer], axis):
                covered += 1
                if covered <= 5:
                    print(f"reserved {layer} band {band[0] / units} to {band[1] / units} um is covered by {tuple(value / units for value in box)}")
        if covered:
            problems.append(f"{covered} reserved {layer} tracks are covered by, or closer than the layer's spacing to, an obstruction")
        print(f"checked {len(tracks)} reserved {layer} tracks: {covered} covered")

    # Check the V6 cuts where reserved tracks cross
    cut_half = layer_um("M6", "width") // 2
    cut_space = round(V6_SPACING_UM * units)
    rows = sorted((box[1] + box[3]) // 2 for box in layout["reserved"]["M6"])
    columns = sorted((box[0] + box[2]) // 2 for box in layout["reserved"]["M7"])
    blocked_crossings = sum(1 for box in obstructions.get("V6", []) if near_crossing(box, rows, columns, cut_half, cut_space))
    if blocked_crossings:
        problems.append(f"{blocked_crossings} V6 obstructions stand closer than the cut spacing to a crossing of reserved tracks")
    print(f"checked {len(rows) * len(columns)} crossings of reserved tracks on V6: {blocked_crossings} obstructions too close")

    # Check that the obstructions leave no other opening
    for layer in COVERED_LAYERS:
        holes = coverage_holes(die, numpy.array(obstructions.get(layer, []), dtype=numpy.int64).reshape(-1, 4),
                               numpy.array(openings.get(layer, []), dtype=numpy.int64).reshape(-1, 4))
        for hole in holes[:3]:
            print(f"{layer} is open at {tuple(value / units for value in hole)}")
        if holes:
            problems.append(f"{layer} has {len(holes) if len(holes) < 100 else 'at least 100'} openings beyond the pins and reserved tracks")
        print(f"checked {layer}: {len(obstructions.get(layer, []))} obstructions, {len(openings.get(layer, []))} allowed openings, {len(holes)} other openings")

    # Check the block's own shapes against the openings and the die edge
    # An obstruction with a design rule width makes the chip's router keep only
    # the minimum spacing from it, so a wider block shape must stand far
    # enough inside the die for the spacing that its width needs.
    intrusions = 0
    crowded = 0
    for layer, box, net, shape_width in layout["shapes"]:
        if layer in bands:
            axis = "y" if layer == "M6" else "x"
            if band_hits(box, bands[layer], axis):
                intrusions += 1
                if intrusions <= 5:
                    print(f"block shape of {net} on {layer} at {tuple(value / units for value in box)} lies in a reserved track's band")
        if layer == "V6" and near_crossing(box, rows, columns, cut_half, cut_space):
            intrusions += 1
            if intrusions <= 5:
                print(f"block cut of {net} at {tuple(value / units for value in box)} stands too close to a crossing of reserved tracks")
        if min(box[0] - die[0], box[1] - die[1], die[2] - box[2], die[3] - box[3]) < 2_000:
            for hole_layer, hole, hole_net, pin_name in pin_holes:
                if layer == hole_layer and net != hole_net and overlaps(box, hole):
                    intrusions += 1
                    print(f"block shape of {net} on {layer} at {tuple(value / units for value in box)} lies in the access of pin {pin_name}")
            if layer in macro["drw"] and shape_width > macro["drw"][layer]:
                table = tech_layers[layer]["table"]
                need = max((value for threshold, value in table if shape_width / units >= threshold), default=0)
                margin = round(need * units) - layer_um(layer, "spacing")
                edge = min(box[0] - die[0], box[1] - die[1], die[2] - box[2], die[3] - box[3])
                if edge < margin:
                    crowded += 1
                    print(f"wide block shape of {net} on {layer} at {tuple(value / units for value in box)} is {edge / units} um from the die edge, under {margin / units} um")
    if intrusions:
        problems.append(f"{intrusions} block shapes lie in an opening of the abstract")
    if crowded:
        problems.append(f"{crowded} wide block shapes stand too close to the die edge for the obstructions' design rule width")
    print(f"checked {len(layout['shapes'])} block wiring shapes: {intrusions} in openings, {crowded} wide ones near the edge")

    # Report
    for problem in problems:
        print(f"FAIL abstract: {problem}")
    if problems:
        sys.exit(1)
    print("PASS abstract: reserved M6 and M7 tracks open, M1 to M7 closed elsewhere, every pin open from outside")


if __name__ == "__main__":
    main()
