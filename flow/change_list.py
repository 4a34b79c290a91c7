"""Change list of a metal-only ECO on the spare cells."""
import re


class ChangeListError(Exception):
    pass


def plain(name):
    """Return a layout or netlist name without its escapes."""
    return re.sub(r"\\(.)", r"\1", name)


def read_changes(path):
    """Return the used spares with their roles, their planned chain places and every pin move."""
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise ChangeListError(f"cannot read the change list: {error}")
    changes = {"spares": {}, "chains": {}, "pins": {}}
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        fields = text.split()
        where = f"{path} line {number}"

        # Used spares, each named once
        if fields[0] == "spare" and len(fields) >= 3:
            name = plain(fields[1])
            if name in changes["spares"]:
                raise ChangeListError(f"{where}: spare {name} is named twice")
            changes["spares"][name] = " ".join(fields[2:])

        # Chain places, counted from scan_in
        elif fields[0] == "chain" and len(fields) == 4 and fields[2].isdigit() and fields[3].isdigit():
            name = plain(fields[1])
            if name in changes["chains"]:
                raise ChangeListError(f"{where}: {name} is placed in a chain twice")
            changes["chains"][name] = (int(fields[2]), int(fields[3]))

        # Pin moves, where "-" is an open pin
        elif fields[0] == "pin" and len(fields) == 5:
            key = (plain(fields[1]), fields[2])
            if key in changes["pins"]:
                raise ChangeListError(f"{where}: {key[0]} {key[1]} is moved twice")
            old, new = (None if net == "-" else plain(net) for net in fields[3:])
            if old == new:
                raise ChangeListError(f"{where}: {key[0]} {key[1]} stays on {fields[3]}")
            changes["pins"][key] = {"old": old, "new": new, "line": number}
        else:
            raise ChangeListError(f"{where} is no spare, chain or pin line: '{text}'")

    for name in changes["chains"]:
        if name not in changes["spares"]:
            raise ChangeListError(f"{path}: {name} has a chain line but no spare line")
    return changes
