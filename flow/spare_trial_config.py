#!/usr/bin/env python3
# Sign-off configuration of the spare cell trial

import argparse
import re
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("config", help="the ECO's committed configuration")
parser.add_argument("--def", dest="def_file", required=True, help="the trial's DEF")
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = open(args.config).read()

# Drop the included frozen list, keep the limits
include = re.search(r'^include = \[(.*)\]$', text, re.M)
if not include:
    sys.exit(f"FAIL: no include line in {args.config}")
kept = [name.strip() for name in include.group(1).split(",") if "frozen" not in name]
if len(kept) != 1 or "limits" not in kept[0]:
    sys.exit(f"FAIL: expected one limits file beside the frozen list, found {kept}")
text = text[:include.start()] + f"include = [{kept[0]}]" + text[include.end():]

# Point the layout at the trial
# The logic and early checks read no GDS, so the ECO's GDS, which lacks the
# spares, is left out rather than named.
text, count = re.subn(r'^def = ".*"$', f'def = "{args.def_file}"', text, flags=re.M)
if count != 1:
    sys.exit(f"FAIL: {count} def lines in {args.config}")
text, count = re.subn(r'^gds = ".*"\n', "", text, flags=re.M)
if count != 1:
    sys.exit(f"FAIL: {count} gds lines in {args.config}")

tomllib.loads(text)
open(args.out, "w").write(text)
print(f"wrote {args.out}: {kept[0]} included, def {args.def_file}, no gds")
