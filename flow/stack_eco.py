#!/usr/bin/env python3
"""Straighten the via stacks of the upper clock nets on the routed layout.

The router lands some via stacks of the clock nets above the last buffer
level with an M4 jog of 0.07 to 0.23 um between the M3 via over the pin and
the M4 to M5 via, although a free M5 track lies within 0.024 um of the M3 via.
Rule 5(a) allows clock wire below M5 only in the via stacks to the pins, so
this stage moves each such M5 riser onto the free track next to the M3 via,
on the side of the old riser. The M4 piece then lies within the old jog,
padded to the layer's minimum area, the M5 riser keeps its length, and the
M6 wire at its top is stretched or shortened to the new riser.

A move is made only where nothing else lies on the new M5 track along the
riser, no supply strap is near, and the M6 track is free along the
stretch. The router's own checker judges the result in the next step.

usage: stack_eco.py [--junctions] ROUTED_DEF UPPER_NETS OUT_DEF REPORT [SKIP_NETS]

With --junctions a riser may also stand where two M6 wires of the net meet
end to end, if the new track lies under them.
"""
import re
import sys

M5_OFFSET = 12
M5_PITCH = 48
M4_MIN_LENGTH = 96      # length of M4 (0.024 um wide) that meets its minimum area of 0.002 um2 with margin
HALF_WIDTH = 12
SAME_TRACK_KEEPOUT = 100
STRAP_KEEPOUT = 150
M6_KEEPOUT = 100
STATEMENT = re.compile(r"(?:\+ ROUTED|NEW)\s+(.*?)(?=\s+NEW\s|\s*;\s*$|\s+\+\s)", re.S)


def parse_statement(text):
    """One wiring statement: ('seg', layer, x1, y1, x2, y2), ('via', layer, x, y, name) or ('rect', layer, x, y, box)."""
    tokens = text.split()
    layer = tokens[0]
    rest = " ".join(tokens[1:])
    match = re.fullmatch(r"\( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", rest)
    if match:
        x1, y1 = int(match.group(1)), int(match.group(2))
        x2 = x1 if match.group(3) == "*" else int(match.group(3))
        y2 = y1 if match.group(4) == "*" else int(match.group(4))
        return ["seg", layer, x1, y1, x2, y2]
    match = re.fullmatch(r"\( (-?\d+) (-?\d+) \) (\w+)", rest)
    if match:
        return ["via", layer, int(match.group(1)), int(match.group(2)), match.group(3)]
    match = re.fullmatch(r"\( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", rest)
    if match:
        values = [int(v) for v in match.groups()]
        return ["rect", layer, values[0], values[1], values[2:]]
    return None


def write_statement(item):
    kind, layer = item[0], item[1]
    if kind == "seg":
        _, _, x1, y1, x2, y2 = item
        second = f"( {x2} * )" if y1 == y2 else f"( * {y2} )"
        return f"{layer} ( {x1} {y1} ) {second}"
    if kind == "via":
        return f"{layer} ( {item[2]} {item[3]} ) {item[4]}"
    box = item[4]
    return f"{layer} ( {item[2]} {item[3]} ) RECT ( {box[0]} {box[1]} {box[2]} {box[3]} )"


def read_nets(text):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    body = text[start:end]
    nets = {}
    for match in re.finditer(r"\n    - (\S+) (.*?;)", body, re.S):
        nets[match.group(1)] = (start + match.start(), start + match.end(), match.group(0))
    return nets


def net_items(block):
    routed = block.find("+ ROUTED")
    if routed < 0:
        return None, None
    wiring = block[routed:]
    end = wiring.rfind(";")
    wiring = wiring[:end]
    statements = []
    for part in re.split(r"\s+NEW\s+", wiring[len("+ ROUTED"):]):
        statements.append(part.strip())
    items = [parse_statement(s) for s in statements]
    if any(item is None for item in items):
        return None, None
    return block[:routed], items


def special_boxes(text, layer):
    """Rectangles of supply wiring on one layer: stripes as boxes, vias as 0.2 um boxes."""
    start = text.index("\nSPECIALNETS ")
    end = text.index("\nEND SPECIALNETS", start)
    boxes = []
    for match in re.finditer(rf"{layer} (\d+) [^(]*\( (\d+) (\d+) \) \( (\S+) (\S+) \)", text[start:end]):
        width = int(match.group(1))
        x1, y1 = int(match.group(2)), int(match.group(3))
        x2 = x1 if match.group(4) == "*" else int(match.group(4))
        y2 = y1 if match.group(5) == "*" else int(match.group(5))
        half = width // 2
        boxes.append((min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
    for match in re.finditer(rf"{layer} \d+ [^(]*\( (\d+) (\d+) \) (\w+)", text[start:end]):
        x, y = int(match.group(1)), int(match.group(2))
        boxes.append((x - 100, y - 100, x + 100, y + 100))
    return boxes


def main():
    arguments = [a for a in sys.argv[1:] if a != "--junctions"]
    junctions = "--junctions" in sys.argv[1:]
    if len(arguments) not in (4, 5):
        sys.exit(__doc__)
    def_path, upper_path, out_path, report_path = arguments[:4]
    skip = set()
    if len(arguments) == 5:
        with open(arguments[4]) as handle:
            skip = {line.strip() for line in handle if line.strip()}
    with open(def_path) as handle:
        text = handle.read()
    with open(upper_path) as handle:
        upper = [line.strip() for line in handle if line.strip()]
    nets = read_nets(text)
    missing = [name for name in upper if name not in nets]
    if missing:
        sys.exit(f"FAIL stack_eco: {len(missing)} upper clock nets are not in {def_path}: {missing[:5]}")

    # Occupancy of M5 tracks and M6 tracks by every signal net
    m5_by_x = {}
    m6_by_y = {}
    for name, (_, _, block) in nets.items():
        _, items = net_items(block)
        if not items:
            continue
        for item in items:
            if item[1] == "M5" and item[0] == "seg":
                m5_by_x.setdefault(item[2], []).append((min(item[3], item[5]), max(item[3], item[5]), name))
            elif item[1] in ("M4", "M5") and item[0] == "via" and item[4] in ("VIA45", "VIA56"):
                m5_by_x.setdefault(item[2], []).append((item[3], item[3], name))
            elif item[1] == "M6" and item[0] == "seg":
                m6_by_y.setdefault(item[3], []).append((min(item[2], item[4]), max(item[2], item[4]), name))
            elif item[1] in ("M5", "M6") and item[0] == "via" and item[4] in ("VIA56", "VIA67"):
                m6_by_y.setdefault(item[3], []).append((item[2], item[2], name))
    straps5 = special_boxes(text, "M5")
    straps6 = special_boxes(text, "M6")

    moved = []
    kept = []
    edits = {}
    for name in upper:
        if name in skip:
            kept.append(f"{name}: skipped after the router's check")
            continue
        start, end, block = nets[name]
        if "NONDEFAULTRULE" in block:
            continue
        head, items = net_items(block)
        if items is None:
            kept.append(f"{name}: wiring not read")
            continue
        changed = False
        v34 = {(i[2], i[3]) for i in items if i[0] == "via" and i[4] == "VIA34"}
        for item in list(items):
            if not (item[0] == "via" and item[4] == "VIA45"):
                continue
            xb, ya = item[2], item[3]
            jogs = [i for i in items if i[0] == "seg" and i[1] == "M4" and i[3] == ya and i[5] == ya and xb in (i[2], i[4])]
            if len(jogs) != 1:
                continue
            jog = jogs[0]
            xa = jog[4] if jog[2] == xb else jog[2]
            if (xa, ya) not in v34 or abs(xa - xb) <= 60:
                continue
            place = f"{name} at ({xa / 1000:.3f}, {ya / 1000:.3f}) um"
            risers = [i for i in items if i[0] == "seg" and i[1] == "M5" and i[2] == xb and i[4] == xb and ya in (i[3], i[5])]
            if len(risers) != 1:
                kept.append(f"{place}: {len(risers)} M5 risers")
                continue
            riser = risers[0]
            yc = riser[5] if riser[3] == ya else riser[3]
            others5 = [i for i in items if i[1] == "M5" and i[0] == "seg" and i is not riser and xb in (i[2], i[4])
                       and (min(i[3], i[5]) <= max(ya, yc) and max(i[3], i[5]) >= min(ya, yc))]
            top = [i for i in items if i[0] == "via" and i[4] == "VIA56" and i[2] == xb and i[3] == yc]
            bars = [i for i in items if i[0] == "seg" and i[1] == "M6" and i[3] == yc and min(i[2], i[4]) <= xb <= max(i[2], i[4])]
            # Two M6 wires that meet end to end at the riser's top act as one
            joined = None
            if junctions and len(bars) == 2 and bars[0][3] == bars[1][3]:
                spans = sorted((min(b[2], b[4]), max(b[2], b[4])) for b in bars)
                if spans[0][1] == xb and spans[1][0] == xb:
                    joined = (spans[0][0], spans[1][1])
            if others5 or len(top) != 1 or (len(bars) != 1 and joined is None):
                kept.append(f"{place}: riser is not a single M5 segment under one M6 wire")
                continue
            bar = bars[0]
            at_top = [i for i in items if i not in bars and i is not top[0] and i[1] in ("M6", "M5")
                      and ((i[0] != "seg" and i[2] == xb and i[3] == yc and i[1] == "M6")
                           or (i[0] == "seg" and i[1] == "M6" and i[3] == yc and xb in (i[2], i[4])))]
            if at_top:
                kept.append(f"{place}: more than the riser meets the M6 wire at its top")
                continue
            # The free track next to the M3 via, on the side of the old riser
            step = -1 if xb < xa else 1
            track = M5_OFFSET + ((xa - M5_OFFSET) // M5_PITCH) * M5_PITCH
            if step > 0 and track < xa:
                track += M5_PITCH
            if abs(track - xa) > M5_PITCH:
                kept.append(f"{place}: no track within one pitch")
                continue
            if joined is not None and not joined[0] <= track <= joined[1]:
                kept.append(f"{place}: the joined M6 wires end before the track")
                continue
            low, high = min(ya, yc) - SAME_TRACK_KEEPOUT, max(ya, yc) + SAME_TRACK_KEEPOUT
            busy = [n for (y1, y2, n) in m5_by_x.get(track, []) if y2 >= low and y1 <= high]
            near_strap = [b for b in straps5 if b[0] - STRAP_KEEPOUT <= track <= b[2] + STRAP_KEEPOUT and b[3] >= low and b[1] <= high]
            if busy or near_strap:
                kept.append(f"{place}: M5 track {track / 1000:.3f} um taken ({', '.join(busy[:2]) or 'supply'})")
                continue
            left, right = (joined if joined is not None else (min(bar[2], bar[4]), max(bar[2], bar[4])))
            new_left, new_right = min(left, track), max(right, track)
            if xb == left and track > xb:
                new_left = track if track < right else left
            if xb == right and track < xb:
                new_right = track if track > left else right
            removed = (min(xb, track), max(xb, track)) if (new_left > left or new_right < right) else None
            if removed and any(i[0] == "via" and i[1] == "M6" and i[3] == yc and removed[0] <= i[2] <= removed[1] for i in items):
                kept.append(f"{place}: the M6 wire would lose a via")
                continue
            m6_busy = [n for (x1, x2, n) in m6_by_y.get(yc, []) if n != name and x2 >= new_left - M6_KEEPOUT and x1 <= new_right + M6_KEEPOUT]
            m6_strap = [b for b in straps6 if b[1] - M6_KEEPOUT <= yc <= b[3] + M6_KEEPOUT and b[2] >= new_left - M6_KEEPOUT and b[0] <= new_right + M6_KEEPOUT]
            if joined is None and (m6_busy or m6_strap):
                kept.append(f"{place}: M6 track {yc / 1000:.3f} um taken near the stretch")
                continue

            # Rewrite: M4 from the M3 via to the new riser, the riser and its top via on the new track, the M6 wire to the new riser
            # The M4 piece keeps the layer's minimum area with a patch beyond the new riser, inside the old jog.
            pads = [i for i in items if i[0] == "rect" and i[1] == "M4" and i[2] == xa and i[3] == ya]
            low = min(track, xa) - HALF_WIDTH
            high = max(track, xa) + HALF_WIDTH
            for pad in pads:
                low = min(low, xa + pad[4][0])
                high = max(high, xa + pad[4][2])
            jog[2], jog[4] = min(track, xa), max(track, xa)
            short = M4_MIN_LENGTH - (high - low)
            if short > 0:
                if step < 0:
                    patch = [-(track - low + short), -HALF_WIDTH, 0, HALF_WIDTH]
                else:
                    patch = [0, -HALF_WIDTH, high - track + short, HALF_WIDTH]
                items.append(["rect", "M4", track, ya, patch])
            m4_left, m4_right = min(low, low - short if step < 0 and short > 0 else low), max(high, high + short if step > 0 and short > 0 else high)
            item[2] = track
            riser[2] = riser[4] = track
            top[0][2] = track
            # Joined wires already cover the new track and keep their ends
            if joined is None:
                if bar[2] <= bar[4]:
                    bar[2], bar[4] = new_left, new_right
                else:
                    bar[2], bar[4] = new_right, new_left
            for patch in items:
                if patch[0] == "rect" and patch[1] == "M5" and patch[2] == xb and patch[3] in (ya, yc):
                    patch[2] = track
                if patch[0] == "rect" and patch[1] == "M6" and patch[2] == xb and patch[3] == yc:
                    patch[2] = track
            m5_by_x.setdefault(track, []).append((min(ya, yc), max(ya, yc), name))
            moved.append(f"{place}: riser from x {xb / 1000:.3f} to {track / 1000:.3f} um, M4 jog of {abs(xa - xb)} nm replaced by {m4_right - m4_left} nm of M4 around the stack")
            changed = True
        if changed:
            wiring = "+ ROUTED " + "\n      NEW ".join(write_statement(i) for i in items) + " ;"
            edits[name] = (start, end, head + wiring)

    # Splice the rewritten nets
    pieces = []
    cursor = 0
    for name, (start, end, new) in sorted(edits.items(), key=lambda entry: entry[1][0]):
        pieces.append(text[cursor:start])
        pieces.append(new)
        cursor = end
    pieces.append(text[cursor:])
    with open(out_path, "w") as handle:
        handle.write("".join(pieces))
    with open(report_path, "w") as handle:
        handle.write(f"via stacks of upper clock nets in {def_path}\n")
        handle.write(f"moved {len(moved)} risers on {len(edits)} nets, kept {len(kept)}\n\n")
        handle.writelines(line + "\n" for line in moved)
        if kept:
            handle.write("\nkept\n")
            handle.writelines(line + "\n" for line in kept)
    print(f"stack_eco: moved {len(moved)} risers on {len(edits)} of {len(upper)} upper clock nets, kept {len(kept)}; wrote {out_path}")


main()
