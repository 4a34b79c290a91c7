#!/usr/bin/env python3
"""A netlist with one gate changed, for a check that must fail.

Without INSTANCE, the first XOR2 gate becomes an XNOR2. With INSTANCE and
CELL, that instance takes the cell CELL, which must have the same pins.
"""
import re
import sys


def main():
    if len(sys.argv) not in (3, 5):
        sys.exit("usage: mutate_netlist.py NETLIST OUT [INSTANCE CELL]")
    with open(sys.argv[1]) as handle:
        text = handle.read()
    if len(sys.argv) == 5:
        instance, cell = sys.argv[3], sys.argv[4]
        pattern = rf"^(\s*)(\S+)(\s+{re.escape(instance)}\s*\()"
        matches = list(re.finditer(pattern, text, re.M))
        if len(matches) != 1:
            sys.exit(f"FAIL {sys.argv[1]}: {len(matches)} instances named {instance}")
        match = matches[0]
        old = match.group(2)
        text = text[:match.start()] + f"{match.group(1)}{cell}{match.group(3)}" + text[match.end():]
        with open(sys.argv[2], "w") as handle:
            handle.write(text)
        print(f"wrote {sys.argv[2]}: gate {instance} changed from {old} to {cell}")
        return
    match = re.search(r"^(\s*)XOR2x(\d+)_ASAP7_75t_(\w+)(\s+\S+\s*\()", text, re.M)
    if not match:
        sys.exit(f"FAIL {sys.argv[1]}: no XOR2 gate to change")
    name = match.group(4).split()[0]
    text = text[:match.start()] + f"{match.group(1)}XNOR2x{match.group(2)}_ASAP7_75t_{match.group(3)}{match.group(4)}" + text[match.end():]
    with open(sys.argv[2], "w") as handle:
        handle.write(text)
    print(f"wrote {sys.argv[2]}: gate {name} changed from XOR2 to XNOR2")


if __name__ == "__main__":
    main()
