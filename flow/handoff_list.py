"""List the hand-off views and fail if one is missing, empty or unfinished."""
import os
import re
import sys


def main():
    folder = sys.argv[1]
    top = "mezz_enc"
    views = [
        (f"{top}.gds", "GDS", None),
        (f"{top}.lef", "LEF abstract", rb"^END LIBRARY"),
        (f"{top}_ss.lib", "timing model, SS", rb"cell\s*\(\s*\"?" + top.encode()),
        (f"{top}_ff.lib", "timing model, FF", rb"cell\s*\(\s*\"?" + top.encode()),
        (f"{top}.v", "netlist", rb"^endmodule"),
        (f"{top}.spef", "SPEF", rb"^\*D_NET"),
        (f"{top}_func.sdc", "constraints, functional mode", rb"create_clock"),
        (f"{top}_shift.sdc", "constraints, scan shift", rb"create_clock"),
        ("pin_order.cfg", "pin order", None),
        ("scan_chains.json", "scan chains", rb"\"chains\""),
        ("rule_check.txt", "rule-check report", rb"^result\s+\S+"),
    ]
    failed = 0
    for name, what, pattern in views:
        path = os.path.join(folder, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            print(f"FAIL {what}: {path} is missing or empty")
            failed += 1
            continue
        note = ""
        if pattern is not None:
            with open(path, "rb") as handle:
                text = handle.read()
            found = re.search(pattern, text, re.M)
            if not found:
                print(f"FAIL {what}: {path} lacks {pattern.decode()}")
                failed += 1
                continue
            if name == "rule_check.txt":
                note = "  " + found.group(0).decode()
        print(f"{what:30s} {path} ({os.path.getsize(path)} bytes){note}")
    if failed:
        print(f"FAIL {failed} hand-off views")
        sys.exit(1)
    print(f"PASS {len(views)} hand-off views")


main()
