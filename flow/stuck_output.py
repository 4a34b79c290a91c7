#!/usr/bin/env python3
"""A netlist whose output port bit is cut from its driver and held at 0, for a check that must fail."""
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: stuck_output.py NETLIST OUT PORT_BIT")
    netlist, out_path, port = sys.argv[1:]
    text = open(netlist).read()

    # Move the driver onto a wire of its own
    connection = re.compile(r"\.(\w+)\(" + re.escape(port) + r"\)")
    drivers = [match for match in connection.finditer(text) if match.group(1) in ("Y", "Q", "QN", "CON", "SN")]
    if len(drivers) != 1:
        sys.exit(f"FAIL {netlist}: {len(drivers)} drivers of {port}")
    cut = "stuck_" + re.sub(r"\W", "_", port)
    driver = drivers[0]
    text = text[:driver.start()] + f".{driver.group(1)}({cut})" + text[driver.end():]

    # Declare the wire and hold the port at 0
    header = re.search(r"module\s+\S+\s*\(.*?\);\n", text, re.S)
    if not header:
        sys.exit(f"FAIL {netlist}: no module header")
    text = text[:header.end()] + f" wire {cut};\n assign {port} = 1'b0;\n" + text[header.end():]
    open(out_path, "w").write(text)
    print(f"wrote {out_path}: {port} held at 0, its driver cut")


if __name__ == "__main__":
    main()
