#!/usr/bin/env python3
# Manufacturability rule check

import argparse
import bisect
import re
import sys
import time

SITE_WIDTH = 0.054
STACK_MARGIN = 0.1
LOW_LAYERS = ("M1", "M2", "M3", "M4")
RESERVED_LAYERS = ("M6", "M7")
CLOCK_PORTS = ("core_clk", "hclk")
FIRST_OFFENDERS = 20
ROUTE_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


class ReadError(Exception):
    pass


def log(message):
    print(message, flush=True)


def read_statements(lines, end):
    """Yield the statements of a DEF section up to its END line, each as tokens."""
    tokens = []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith(end):
            if tokens:
                raise ReadError(f"unfinished statement before {end}: {' '.join(tokens[:8])}")
            return
        if not stripped or stripped.startswith("#"):
            continue
        tokens.extend(stripped.split())
        if tokens[-1] == ";":
            yield tokens[:-1]
            tokens = []
        elif tokens[-1].endswith(";") and not tokens[-1].startswith(("\\", "(")):
            tokens[-1] = tokens[-1][:-1]
            yield tokens
            tokens = []
    raise ReadError(f"no {end} line")


# LEF

def read_lef(paths):
    lef = {"layers": {}, "vias": {}, "macros": {}}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise ReadError(f"cannot read LEF {path}: {error}")
        for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
            body = match.group(2)
            kind = re.search(r"TYPE (\w+)", body)
            width = re.search(r"^\s*WIDTH ([\d.]+) ;", body, re.M)
            lef["layers"][match.group(1)] = {"type": kind.group(1) if kind else None,
                                             "width": float(width.group(1)) if width else None}
        for match in re.finditer(r"^VIA (\S+)[^\n]*\n(.*?)^END \1", text, re.M | re.S):
            shapes = []
            for layer, body in re.findall(r"LAYER (\S+) ;\s*\n((?:\s*RECT[^;]*;\s*\n)+)", match.group(2)):
                for rect in re.findall(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", body):
                    shapes.append((layer, tuple(float(value) for value in rect)))
            lef["vias"][match.group(1)] = shapes
        for match in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1\s*$", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS ([\w ]+?) ;", body)
            if not size or not kind:
                raise ReadError(f"{path}: macro {match.group(1)} has no SIZE or CLASS")
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", body, re.M | re.S):
                use = re.search(r"USE (\w+)", pin.group(2))
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                rects = []
                for layer, shapes in re.findall(r"LAYER (\S+) ;\s*\n((?:\s*RECT[^;]*;\s*\n)+)", pin.group(2)):
                    for rect in re.findall(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", shapes):
                        rects.append((layer, tuple(float(value) for value in rect)))
                pins[pin.group(1)] = {"use": use.group(1) if use else "SIGNAL",
                                      "direction": direction.group(1) if direction else "INPUT",
                                      "rects": rects}
            lef["macros"][match.group(1)] = {"width": float(size.group(1)), "height": float(size.group(2)),
                                             "class": kind.group(1).strip(), "pins": pins}
    if not lef["macros"] or not lef["vias"]:
        raise ReadError("no macros or vias in the LEF files")
    return lef


# DEF

def via_from_rule(tokens, scale):
    """Metal shapes of a DEF via given by a via rule."""
    def values(key, count):
        index = tokens.index(key)
        return [int(value) / scale for value in tokens[index + 1:index + 1 + count]]
    bottom, _, top = tokens[tokens.index("LAYERS") + 1:tokens.index("LAYERS") + 4]
    cut_x, cut_y = values("CUTSIZE", 2)
    space_x, space_y = values("CUTSPACING", 2)
    bottom_x, bottom_y, top_x, top_y = values("ENCLOSURE", 4)
    rows, columns = (int(value) for value in tokens[tokens.index("ROWCOL") + 1:tokens.index("ROWCOL") + 3]) \
        if "ROWCOL" in tokens else (1, 1)
    offset = values("ORIGIN", 2) if "ORIGIN" in tokens else [0.0, 0.0]
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    return [(bottom, (offset[0] - half_x - bottom_x, offset[1] - half_y - bottom_y,
                      offset[0] + half_x + bottom_x, offset[1] + half_y + bottom_y)),
            (top, (offset[0] - half_x - top_x, offset[1] - half_y - top_y,
                   offset[0] + half_x + top_x, offset[1] + half_y + top_y))]


def parse_wiring(tokens, start, scale, vias, widths, special):
    """Return the metal rectangles of one net's wiring, as (layer, box) pairs."""
    shapes = []
    index = start
    layer = None
    width = None
    last = None
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
            if keyword in ROUTE_KEYWORDS:
                index += 2
                layer, width, last, index = start_path(tokens, index, scale, widths, special)
                continue
            if keyword == "SHAPE":
                index += 3
                continue
            if keyword == "RECT":
                box = read_box(tokens, index + 3, scale)
                shapes.append((tokens[index + 2], box))
                index += 11
                continue
            if keyword == "MASK":
                index += 3
                continue
            if keyword in ("POLYGON", "VIA", "SHIELD"):
                raise ReadError(f"{keyword.lower()} wiring is not read")
            return shapes, index
        if token == "NEW":
            index += 1
            layer, width, last, index = start_path(tokens, index, scale, widths, special)
            continue
        if token == "(":
            point, extension, index = read_point(tokens, index, last, scale)
            if last is not None and layer is not None:
                # Regular wires extend half their width past each point; special wires end flush
                ends = [0.0 if special and value is None else value for value in (last[1], extension)]
                shapes.append((layer, segment_box(last[0], point, width, ends[0], ends[1])))
            last = (point, extension)
            continue
        if token == "RECT":
            box = read_box(tokens, index + 1, scale)
            x, y = last[0]
            shapes.append((layer, (x + box[0], y + box[1], x + box[2], y + box[3])))
            index += 7
            continue
        if token == "VIRTUAL":
            point, _, index = read_point(tokens, index + 1, last, scale)
            last = (point, None)
            continue
        if token == "MASK":
            index += 2
            continue
        if token == "DO":
            raise ReadError("via arrays in wiring are not read")
        if token in vias:
            x, y = last[0]
            layers = []
            for via_layer, box in vias[token]:
                if via_layer in widths:
                    shapes.append((via_layer, (x + box[0], y + box[1], x + box[2], y + box[3])))
                    if via_layer not in layers:
                        layers.append(via_layer)
            if layer in layers and len(layers) == 2:
                layer = layers[1] if layer == layers[0] else layers[0]
                width = widths[layer] if not special else width
            last = (last[0], None)
            index += 1
            continue
        raise ReadError(f"unexpected token '{token}' in wiring")
    return shapes, index


def start_path(tokens, index, scale, widths, special):
    layer = tokens[index]
    if layer not in widths:
        raise ReadError(f"unknown layer '{layer}' in wiring")
    index += 1
    width = widths[layer]
    if special:
        width = int(tokens[index]) / scale
        index += 1
    while tokens[index] in ("TAPER", "TAPERRULE", "STYLE", "+"):
        if tokens[index] == "TAPER":
            index += 1
        elif tokens[index] == "+" and tokens[index + 1] == "SHAPE":
            index += 3
        elif tokens[index] == "+":
            break
        else:
            index += 2
    return layer, width, None, index


def read_point(tokens, index, last, scale):
    end = tokens.index(")", index)
    values = tokens[index + 1:end]
    x = last[0][0] if values[0] == "*" else int(values[0]) / scale
    y = last[0][1] if values[1] == "*" else int(values[1]) / scale
    extension = int(values[2]) / scale if len(values) > 2 else None
    return (x, y), extension, end + 1


def read_box(tokens, index, scale):
    values = [token for token in tokens[index:index + 10] if token not in ("(", ")")][:4]
    x1, y1, x2, y2 = (int(value) / scale for value in values)
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def segment_box(start, end, width, start_extension, end_extension):
    half = width / 2
    if start_extension is None:
        start_extension = half
    if end_extension is None:
        end_extension = half
    (x1, y1), (x2, y2) = start, end
    if y1 == y2:
        low, high = (x1 - start_extension, x2 + end_extension) if x1 <= x2 else (x2 - end_extension, x1 + start_extension)
        return (low, y1 - half, high, y1 + half)
    if x1 == x2:
        low, high = (y1 - start_extension, y2 + end_extension) if y1 <= y2 else (y2 - end_extension, y1 + start_extension)
        return (x1 - half, low, x1 + half, high)
    raise ReadError(f"diagonal wire from {start} to {end}")


def read_def(path, lef):
    log(f"reading {path}")
    try:
        handle = open(path)
    except OSError as error:
        raise ReadError(f"cannot read DEF {path}: {error}")
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "wiring": [], "rows": []}
    widths = {name: layer["width"] for name, layer in lef["layers"].items() if layer["type"] == "ROUTING"}
    vias = dict(lef["vias"])
    rules = {}
    scale = None
    lines = iter(handle)
    for line in lines:
        words = line.split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "UNITS":
            scale = float(words[3])
        elif keyword == "ROW":
            x, y = int(words[3]) / scale, int(words[4]) / scale
            length = int(words[7]) * int(words[11]) / scale if words[6] == "DO" else 0.0
            design["rows"].append((round(y, 3), x, x + length))
        elif keyword == "VIAS":
            for tokens in read_statements(lines, "END VIAS"):
                name = tokens[1]
                if "VIARULE" in tokens:
                    vias[name] = via_from_rule(tokens, scale)
                else:
                    shapes = []
                    for index, token in enumerate(tokens):
                        if token == "RECT":
                            shapes.append((tokens[index + 1], read_box(tokens, index + 2, scale)))
                    vias[name] = shapes
        elif keyword == "NONDEFAULTRULES":
            for tokens in read_statements(lines, "END NONDEFAULTRULES"):
                rule = {}
                for index, token in enumerate(tokens):
                    if token == "LAYER" and tokens[index + 2] == "WIDTH":
                        rule[tokens[index + 1]] = int(tokens[index + 3]) / scale
                rules[tokens[1]] = rule
        elif keyword == "COMPONENTS":
            count = int(words[1])
            for tokens in read_statements(lines, "END COMPONENTS"):
                place = None
                for index, token in enumerate(tokens):
                    if token in ("PLACED", "FIXED", "FIRM", "COVER") and tokens[index - 1] == "+":
                        place = (int(tokens[index + 2]) / scale, int(tokens[index + 3]) / scale, tokens[index + 5])
                design["components"][tokens[1]] = (tokens[2], place)
            if len(design["components"]) != count:
                raise ReadError(f"{count} components declared, {len(design['components'])} read")
            log(f"read {count} components")
        elif keyword == "PINS":
            for tokens in read_statements(lines, "END PINS"):
                layer_index = tokens.index("LAYER") if "LAYER" in tokens else None
                place_index = next((index for index, token in enumerate(tokens)
                                    if token in ("PLACED", "FIXED", "COVER")), None)
                rect = None
                if layer_index is not None and place_index is not None:
                    box = rotate(read_box(tokens, layer_index + 2, scale), tokens[place_index + 5])
                    x, y = int(tokens[place_index + 2]) / scale, int(tokens[place_index + 3]) / scale
                    rect = (tokens[layer_index + 1], (x + box[0], y + box[1], x + box[2], y + box[3]))
                design["pins"][tokens[1]] = rect
        elif keyword == "BLOCKAGES":
            for tokens in read_statements(lines, "END BLOCKAGES"):
                if tokens[1] != "LAYER":
                    continue
                for index, token in enumerate(tokens):
                    if token == "RECT":
                        design["blockages"].append((tokens[2], read_box(tokens, index + 1, scale)))
        elif keyword == "FILLS":
            for tokens in read_statements(lines, "END FILLS"):
                if tokens[1] != "LAYER":
                    continue
                for index, token in enumerate(tokens):
                    if token == "RECT":
                        design["wiring"].append(("fill", True, [(tokens[2], read_box(tokens, index + 1, scale))]))
        elif keyword in ("SPECIALNETS", "NETS"):
            special = keyword == "SPECIALNETS"
            count = int(words[1])
            read = 0
            started = time.time()
            for tokens in read_statements(lines, "END " + keyword):
                read += 1
                name = tokens[1]
                connections = []
                index = 2
                while index < len(tokens) and tokens[index] == "(":
                    connections.append((tokens[index + 1], tokens[index + 2]))
                    index += 4
                if index < len(tokens) and tokens[index] != "+":
                    raise ReadError(f"net {name}: unexpected '{tokens[index]}' after its connections")
                net_widths = widths
                if "NONDEFAULTRULE" in tokens:
                    rule = tokens[tokens.index("NONDEFAULTRULE") + 1]
                    if rule not in rules:
                        raise ReadError(f"net {name} names an unknown rule {rule}")
                    net_widths = dict(widths, **rules[rule])
                shapes = []
                while index < len(tokens):
                    if tokens[index] == "+" and tokens[index + 1] in ROUTE_KEYWORDS | {"RECT", "POLYGON", "VIA", "SHIELD"}:
                        found, index = parse_wiring(tokens, index, scale, vias, net_widths, special)
                        shapes.extend(found)
                    else:
                        index += 1
                use = tokens[tokens.index("USE") + 1] if "USE" in tokens else "SIGNAL"
                if not special:
                    design["nets"][name] = {"connections": connections, "use": use, "shapes": shapes}
                design["wiring"].append((name, special, shapes))
                if read % 10000 == 0:
                    log(f"read {read} of {count} {keyword.lower()} in {time.time() - started:.0f} s")
            if read != count:
                raise ReadError(f"{count} {keyword.lower()} declared, {read} read")
            log(f"read {read} {keyword.lower()}")
    handle.close()
    if scale is None or not design["components"]:
        raise ReadError("no UNITS or COMPONENTS")
    return design


# Geometry

def rotate(box, orient):
    """Turn a pin shape about its origin."""
    turns = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
             "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
             "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}
    if orient not in turns:
        raise ReadError(f"unknown pin orientation {orient}")
    (x1, y1), (x2, y2) = turns[orient](box[0], box[1]), turns[orient](box[2], box[3])
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def transform(box, place, width, height):
    x, y, orient = place
    x1, y1, x2, y2 = box
    if orient == "N":
        return (x + x1, y + y1, x + x2, y + y2)
    if orient == "FS":
        return (x + x1, y + height - y2, x + x2, y + height - y1)
    if orient == "FN":
        return (x + width - x2, y + y1, x + width - x1, y + y2)
    if orient == "S":
        return (x + width - x2, y + height - y2, x + width - x1, y + height - y1)
    raise ReadError(f"orientation {orient} is not handled")


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def inside(box, zone):
    return zone[0] <= box[0] and zone[1] <= box[1] and box[2] <= zone[2] and box[3] <= zone[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def describe(box):
    return "({:.3f} {:.3f}) ({:.3f} {:.3f})".format(*box)


# Rule 5(a): clock wire below M5 above the last buffer level

def clock_nets(design, lef):
    """Walk the clock tree from the ports and split its nets into upper and leaf nets, as flow/clock_layers.tcl does."""
    nets_of = {}
    for name, net in design["nets"].items():
        for owner, pin in net["connections"]:
            nets_of.setdefault((owner, pin), name)
    frontier = [nets_of.get(("PIN", port)) for port in CLOCK_PORTS]
    if None in frontier:
        raise ReadError("a clock port has no net")
    upper = []
    leaves = 0
    seen = set()
    while frontier:
        name = frontier.pop()
        if name in seen:
            continue
        seen.add(name)
        leaf = False
        for owner, pin in design["nets"][name]["connections"]:
            if owner == "PIN":
                continue
            master = design["components"][owner][0]
            macro = lef["macros"].get(master)
            if macro is None:
                raise ReadError(f"no LEF macro {master}")
            if not signal_pin(macro["pins"][pin], ("INPUT", "INOUT")):
                continue

            # A clock gate passes the clock on like a buffer, so its CLK pin is no sink
            if master.startswith("ICG") or re.match(r"(BUF|INV|HB|CKINV|CKBUF)", master):
                for output, port in macro["pins"].items():
                    following = nets_of.get((owner, output))
                    if following and signal_pin(port, ("OUTPUT", "INOUT")):
                        frontier.append(following)
            elif macro["class"].startswith("BLOCK") or sequential(macro):
                leaf = True
        if leaf:
            leaves += 1
        else:
            upper.append(name)
    return upper, leaves, seen


def signal_pin(port, directions):
    return port["direction"] in directions and port["use"] not in ("POWER", "GROUND")


def sequential(macro):
    """Flops and latches, which with the clock gates are the kit's only core cells with a USE CLOCK pin."""
    return macro["class"].startswith("CORE") and any(port["use"] == "CLOCK" for port in macro["pins"].values())


def check_clock_layers(design, lef, routed):
    upper, leaves, traced = clock_nets(design, lef)
    log(f"5(a): {len(upper)} clock nets above the last buffer level, {leaves} leaf nets")
    offenders = []
    unwired = []
    low_length = 0.0
    for name in sorted(upper):
        net = design["nets"][name]
        if not net["shapes"]:
            unwired.append(name)
            continue

        # Zones of the via stacks: every pin of the net, grown by the margin
        zones = []
        for owner, pin in net["connections"]:
            if owner == "PIN":
                if design["pins"].get(pin):
                    zones.append(grow(design["pins"][pin][1], STACK_MARGIN))
                continue
            master, place = design["components"][owner]
            macro = lef["macros"][master]
            for _, box in macro["pins"][pin]["rects"]:
                zones.append(grow(transform(box, place, macro["width"], macro["height"]), STACK_MARGIN))
        for layer, box in net["shapes"]:
            if layer not in LOW_LAYERS or any(inside(box, zone) for zone in zones):
                continue
            length = max(box[2] - box[0], box[3] - box[1])
            low_length += length
            offenders.append(f"{name} {layer} {describe(box)} {length:.3f} um")
    wired = len(upper) - len(unwired)
    if not any(design["nets"][name]["shapes"] for name in traced):
        if routed:
            return len(traced), [f"none of {len(traced)} clock nets has wiring"], \
                f"no clock wiring on a routed layout ({len(upper)} upper nets, {leaves} leaf nets)"
        return 0, [], f"not judged, no clock wiring yet ({len(upper)} upper nets, {leaves} leaf nets)"
    count = len(offenders)
    notes = []
    if unwired:
        notes = [f"{name} has no wiring" for name in unwired]
        if routed:
            count += len(unwired)
    summary = (f"{len(offenders)} shapes below M5 outside pin via stacks ({low_length:.2f} um) on "
               f"{wired} wired upper clock nets, {len(unwired)} upper nets unwired, {leaves} leaf nets")
    return count, notes + offenders, summary


# Rule 5(b): one free site on each side of every padded cell

def check_padding(design, lef):
    padded = {name for name, macro in lef["macros"].items() if macro["class"] == "CORE" and
              sum(1 for pin in macro["pins"].values() if pin["use"] not in ("POWER", "GROUND")) >= 5}
    if not any(name.startswith("SDFH") for name in padded):
        raise ReadError("the pin query found no SDFH master to pad")
    spacers = {name for name, macro in lef["macros"].items() if macro["class"] in ("CORE SPACER", "CORE WELLTAP")}
    rows = {}
    for name, (master, place) in design["components"].items():
        macro = lef["macros"].get(master)
        if macro is None:
            raise ReadError(f"no LEF macro {master}")
        if place is None or not macro["class"].startswith("CORE"):
            continue
        rows.setdefault(round(place[1], 3), []).append((place[0], place[0] + macro["width"], name, master))
    segments = {}
    for y, start, end in design["rows"]:
        segments.setdefault(y, []).append((start, end))
    offenders = []
    cells = 0
    tolerance = 1e-6
    for y, row in rows.items():
        row.sort()
        for index, (left, right, name, master) in enumerate(row):
            if master not in padded:
                continue
            cells += 1

            # A row end, at the core edge or beside a macro, counts as a neighbour
            segment = next(((start, end) for start, end in segments.get(y, [])
                            if start - tolerance <= left and right <= end + tolerance), None)
            if segment is None:
                offenders.append(f"{name} ({master}) at ({left:.3f} {y:.3f}) lies in no row")
                continue
            row_start = (segment[0], segment[0], "the row start", "")
            row_end = (segment[1], segment[1], "the row end", "")
            for side, neighbour in (("left", row[index - 1] if index else row_start),
                                    ("right", row[index + 1] if index + 1 < len(row) else row_end)):
                if side == "left" and neighbour[1] < segment[0] - tolerance:
                    neighbour = row_start
                if side == "right" and neighbour[0] > segment[1] + tolerance:
                    neighbour = row_end
                gap = left - neighbour[1] if side == "left" else neighbour[0] - right
                if gap + tolerance >= SITE_WIDTH or neighbour[3] in spacers:
                    continue
                offenders.append(f"{name} ({master}) at ({left:.3f} {y:.3f}): {gap:.3f} um on the {side} "
                                 f"to {neighbour[2]} ({neighbour[3]})")
    summary = f"{len(offenders)} sides under one site ({SITE_WIDTH} um) of {cells} cells of {len(padded)} padded masters"
    return len(offenders), offenders, summary, cells


# Rule 5(c): block wiring on reserved tracks

def check_reserved(design, reserved):
    strips = {}
    for layer, box in reserved:
        if layer in RESERVED_LAYERS:
            strips.setdefault(layer, []).append(box)
    if set(strips) != set(RESERVED_LAYERS):
        raise ReadError("no M6 and M7 track obstructions found, so the reserved tracks are unknown")
    index = {}
    for layer, boxes in strips.items():
        horizontal = (boxes[0][2] - boxes[0][0]) > (boxes[0][3] - boxes[0][1])
        axis = 1 if horizontal else 0
        boxes.sort(key=lambda box: box[axis])
        index[layer] = (axis, boxes, [box[axis] for box in boxes], max(box[axis + 2] - box[axis] for box in boxes))
    offenders = []
    checked = 0
    pins = [(f"pin {name}", False, [rect]) for name, rect in design["pins"].items() if rect]
    for name, special, shapes in design["wiring"] + pins:
        for layer, box in shapes:
            if layer not in index:
                continue
            checked += 1
            axis, boxes, starts, span = index[layer]
            first = bisect.bisect_left(starts, box[axis] - span)
            last = bisect.bisect_right(starts, box[axis + 2])
            for strip in boxes[first:last]:
                if overlaps(box, strip):
                    kind = "supply" if special else "signal"
                    offenders.append(f"{name} ({kind}) {layer} {describe(box)} on the reserved track {describe(strip)}")
                    break
    tracks = ", ".join(f"{len(strips[layer])} on {layer}" for layer in RESERVED_LAYERS)
    summary = f"{len(offenders)} of {checked} M6 and M7 shapes on reserved tracks ({tracks})"
    return len(offenders), offenders, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--reserve-def", help="DEF that holds the track obstructions, when the checked one has none")
    parser.add_argument("--routed", action="store_true", help="missing clock wiring is a failure")
    parser.add_argument("--out", default="build/flow/rule_check.txt")
    args = parser.parse_args()

    started = time.time()
    try:
        lef = read_lef(args.lef)
        log(f"read {len(lef['macros'])} LEF macros and {len(lef['vias'])} vias from {len(args.lef)} files")
        design = read_def(args.def_path, lef)
        reserved = design["blockages"]
        if args.reserve_def:
            reserved = read_def(args.reserve_def, lef)["blockages"]
        clock_count, clock_list, clock_summary = check_clock_layers(design, lef, args.routed)
        log(f"5(a) {clock_summary}")
        pad_count, pad_list, pad_summary, _ = check_padding(design, lef)
        log(f"5(b) {pad_summary}")
        track_count, track_list, track_summary = check_reserved(design, reserved)
        log(f"5(c) {track_summary}")
    except (ReadError, ValueError, IndexError, KeyError, TypeError) as error:
        print(f"FAIL: cannot read the layout: {type(error).__name__}: {error}")
        sys.exit(1)

    # Report
    results = [("5(a)", "clock wire below M5 above the last buffer level", clock_count, clock_summary, clock_list),
               ("5(b)", "missing padding", pad_count, pad_summary, pad_list),
               ("5(c)", "block wiring on reserved tracks", track_count, track_summary, track_list)]
    failed = [rule for rule, _, count, _, _ in results if count > 0]
    lines = ["mezz_enc manufacturability rules", "",
             f"layout  {args.def_path}",
             f"mode    {'routed' if args.routed else 'not routed'}", "",
             f"{'rule':6s}{'count':>7s}  measure"]
    for rule, title, count, summary, _ in results:
        lines.append(f"{rule:6s}{count:7d}  {title}: {summary}")
    for rule, title, count, summary, listed in results:
        if listed:
            lines += ["", f"{rule} first of {len(listed)} entries"]
            lines += [f"  {entry}" for entry in listed[:FIRST_OFFENDERS]]
    verdict = "FAIL " + " ".join(failed) if failed else "PASS"
    if clock_summary.startswith("not judged"):
        verdict += ", with 5(a) not judged"
    lines += ["", "result  " + verdict]
    try:
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    except OSError as error:
        print(f"FAIL: cannot write {args.out}: {error}")
        sys.exit(1)
    print("\n".join(lines))
    log(f"wrote {args.out} in {time.time() - started:.0f} s")
    if failed:
        print(f"FAIL: rules {' '.join(failed)} on {args.def_path}")
        sys.exit(1)


if __name__ == "__main__":
    main()
