#!/usr/bin/env python3
# Bad copies of a changed layout: one more net with new wiring, one cell moved

import argparse
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()
os.makedirs(args.out, exist_ok=True)

# Drop the last routing statement of the first routed net with a NEW statement
text = open(args.def_file).read()
nets = re.search(r"^NETS \d+ ;\n", text, re.M)
if not nets:
    sys.exit("FAIL no NETS section")
statement = re.compile(r"^    - (\S+) .*?;\n", re.M | re.S)
for match in statement.finditer(text, nets.end()):
    body = match.group(0)
    cut = body.rfind("\n      NEW ")
    if cut < 0:
        continue
    end = body.find("\n", cut + 1)
    changed = body[:cut] + body[end:]
    if not changed.rstrip().endswith(";"):
        changed = changed.rstrip() + " ;\n"
    text = text[:match.start()] + changed + text[match.end():]
    print(f"dropped one wire of net {match.group(1)}")
    break
else:
    sys.exit("FAIL no net with more than one wire")
with open(os.path.join(args.out, "extra_net.def"), "w") as out:
    out.write(text)

# Move one standard cell by a site in a copy of the GDS
script = os.path.join(args.out, "move_cell.py")
with open(script, "w") as out:
    out.write(
        "import pya\n"
        "layout = pya.Layout()\n"
        f"layout.read({args.gds!r})\n"
        "top = layout.top_cells()[0]\n"
        "for instance in top.each_inst():\n"
        "    name = layout.cell(instance.cell_index).name\n"
        "    if name.endswith('_ASAP7_75t_L') and not name.startswith(('FILLER', 'DECAP', 'TAP')):\n"
        "        instance.transform(pya.Trans(54, 0))\n"
        "        print('moved', name, 'by one site')\n"
        "        break\n"
        f"layout.write({os.path.join(args.out, 'moved_cell.gds')!r})\n")
subprocess.run(["klayout", "-zz", "-r", script], check=True)
print(f"wrote the bad copies to {args.out}")
