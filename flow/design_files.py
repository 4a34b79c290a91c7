#!/usr/bin/env python3
"""Print the top, the sources or the clocks named by a design.json."""
import json
import os
import sys


def main():
    if len(sys.argv) != 3 or sys.argv[2] not in ("top", "files", "includes"):
        sys.exit("usage: design_files.py DESIGN_JSON top|files|includes")
    path = sys.argv[1]
    with open(path) as handle:
        design = json.load(handle)
    root = os.path.dirname(os.path.abspath(path))
    if sys.argv[2] == "top":
        print(design["top"])
        return
    key = "files" if sys.argv[2] == "files" else "inc"
    names = design.get(key) or []
    if key == "files" and not names:
        sys.exit(f"{path}: no source files")
    paths = [os.path.normpath(os.path.join(root, name)) for name in names]
    missing = [name for name in paths if not os.path.exists(name)]
    if missing:
        sys.exit(f"{path}: missing {' '.join(missing)}")
    print(" ".join(paths))


if __name__ == "__main__":
    main()
