#!/usr/bin/env python3
"""An activity file that keeps one cell of the design in KEEP, for a check that must fail."""
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: thin_activity.py SAIF OUT KEEP")
    keep = int(sys.argv[3])
    depth = 0
    design_depth = None
    skip_depth = None
    cells = 0
    kept = 0
    with open(sys.argv[1]) as source, open(sys.argv[2], "w") as out:
        for line in source:
            stripped = line.lstrip()

            # Drop the cells of the design instance but one in KEEP
            if skip_depth is None and stripped.startswith("(INSTANCE "):
                name = stripped.split()[1]
                if design_depth is None and name == "dut":
                    design_depth = depth
                elif design_depth is not None and depth == design_depth + 1:
                    cells += 1
                    if cells % keep:
                        skip_depth = depth
                    else:
                        kept += 1
            depth += line.count("(") - line.count(")")
            if skip_depth is None:
                out.write(line)
            elif depth <= skip_depth:
                skip_depth = None
    if not cells:
        sys.exit(f"FAIL {sys.argv[1]}: no cell of the design instance found")
    print(f"wrote {sys.argv[2]}: kept {kept} of {cells} cells")


if __name__ == "__main__":
    main()
