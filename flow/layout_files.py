"""LEF and DEF reading for the flow's own checks."""
import re


class ParseError(Exception):
    pass


def read_lef(paths):
    """Return sites, layers and macros with their pins, sizes and classes."""
    lef = {"sites": {}, "macros": {}, "vias": {}, "layers": {}}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^SITE (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                lef["sites"][match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
            body = match.group(2)
            kind = re.search(r"TYPE (\w+)", body)
            direction = re.search(r"DIRECTION (\w+)", body)
            width = re.search(r"^\s*WIDTH ([\d.]+) ;", body, re.M)
            lef["layers"][match.group(1)] = {
                "type": kind.group(1) if kind else None,
                "direction": direction.group(1) if direction else None,
                "width": float(width.group(1)) if width else None}
        for match in re.finditer(r"^VIA (\S+) DEFAULT\s*\n(.*?)^END \1", text, re.M | re.S | re.I):
            shapes = []
            for layer, body in re.findall(r"LAYER (\S+) ;\s*\n((?:\s*RECT[^;]*;\s*\n)+)", match.group(2)):
                for rect in re.findall(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", body):
                    shapes.append((layer, tuple(float(v) for v in rect)))
            lef["vias"][match.group(1)] = shapes
        for match in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1\s*$", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS ([\w ]+?) ;", body)
            if not size or not kind:
                raise ParseError(f"{path}: macro {match.group(1)} has no SIZE or CLASS")
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", body, re.M | re.S):
                use = re.search(r"USE (\w+)", pin.group(2))
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                pins[pin.group(1)] = {"use": use.group(1) if use else "SIGNAL",
                                      "direction": direction.group(1) if direction else "INPUT"}
            lef["macros"][match.group(1)] = {
                "width": float(size.group(1)), "height": float(size.group(2)),
                "class": kind.group(1).strip(), "pins": pins}
    if not lef["macros"] or not lef["sites"]:
        raise ParseError("no macros or sites read from the LEF files")
    return lef


def _section(text, name):
    match = re.search(rf"^{name} (\d+) ;\s*\n(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise ParseError(f"no {name} section")
    return int(match.group(1)), match.group(2)


def _statements(body):
    return [s.strip() for s in re.split(r";\s*\n", body) if s.strip().startswith("-")]


def read_def(path):
    """Return units, die, rows, components, pins, nets, blockages and special vias."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise ParseError(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {"units": scale, "die": tuple(int(v) / scale for v in die.groups()),
              "rows": [], "components": {}, "pins": {}, "nets": {}, "blockages": [], "vias": []}
    for row in re.finditer(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\w+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        design["rows"].append({"x": int(row.group(3)) / scale, "y": int(row.group(4)) / scale,
                               "count": int(row.group(6)), "step": int(row.group(8)) / scale})

    count, body = _section(text, "COMPONENTS")
    for statement in _statements(body):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if not match:
            raise ParseError(f"{path}: cannot read component '{statement[:80]}'")
        design["components"][match.group(1)] = {
            "master": match.group(2), "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None}
    if len(design["components"]) != count:
        raise ParseError(f"{path}: {count} components declared, {len(design['components'])} read")

    count, body = _section(text, "PINS")
    for statement in _statements(body):
        name = re.match(r"-\s+(\S+)", statement).group(1)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        net = re.search(r"\+ NET (\S+)", statement)
        use = re.search(r"\+ USE (\w+)", statement)
        design["pins"][name] = {
            "net": net.group(1) if net else None, "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None}
    if len(design["pins"]) != count:
        raise ParseError(f"{path}: {count} pins declared, {len(design['pins'])} read")

    count, body = _section(text, "NETS")
    for statement in _statements(body):
        name = re.match(r"-\s+(\S+)", statement).group(1)
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
    if len(design["nets"]) != count:
        raise ParseError(f"{path}: {count} nets declared, {len(design['nets'])} read")

    blockages = re.search(r"^BLOCKAGES \d+ ;\s*\n(.*?)^END BLOCKAGES", text, re.M | re.S)
    if blockages:
        for match in re.finditer(r"- LAYER (\S+)[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", blockages.group(1)):
            design["blockages"].append((match.group(1), tuple(int(v) / scale for v in match.groups()[1:])))

    special = re.search(r"^SPECIALNETS \d+ ;\s*\n(.*?)^END SPECIALNETS", text, re.M | re.S)
    if special:
        for match in re.finditer(r"\( (-?\d+) (-?\d+) \) (VIA\w+)", special.group(1)):
            design["vias"].append((match.group(3), int(match.group(1)) / scale, int(match.group(2)) / scale))
    return design
