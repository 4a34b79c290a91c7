#!/usr/bin/env python3
"""A netlist with one gate changed, for a check that must fail."""
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: mutate_netlist.py NETLIST OUT")
    with open(sys.argv[1]) as handle:
        text = handle.read()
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
