#!/usr/bin/env python3
"""Write the design file of the patched sources, with paths from the project's root."""
import argparse
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument("source", help="design.json inside the patched copy")
parser.add_argument("output")
args = parser.parse_args()

folder = os.path.relpath(os.path.dirname(os.path.abspath(args.source)))
design = json.load(open(args.source))

# Point sources and bench files into the copy
design["files"] = [os.path.join(folder, name) for name in design["files"]]
design["bench"]["files"] = [os.path.join(folder, name) for name in design["bench"]["files"]]
for name in design["files"] + design["bench"]["files"]:
    if not os.path.exists(name):
        raise SystemExit(f"FAIL eco design: {name} does not exist")

with open(args.output, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
print(f"wrote {args.output} with {len(design['files'])} sources from {folder}")
