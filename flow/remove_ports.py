#!/usr/bin/env python3
"""Copy a flat netlist without some of its output ports."""
import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: remove_ports.py NETLIST OUT PORT [PORT ...]")
    source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(source) as handle:
        text = handle.read()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"FAIL {source}: no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    if len(kept) != len(names) - len(ports):
        sys.exit(f"FAIL {source}: not all of {ports} are ports")
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
    for port in ports:
        text, count = re.subn(rf"^(\s*)output(\s+(\[[^\]]*\]\s*)?){re.escape(port)}\s*;", rf"\1wire\2{port};", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"FAIL {source}: no output declaration of {port}")
    with open(target, "w") as handle:
        handle.write(text)
    print(f"wrote {target} without ports {' '.join(ports)}")


if __name__ == "__main__":
    main()
