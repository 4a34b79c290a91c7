#!/usr/bin/env python3
# Synchronizer copy without its agreement filter

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("out")
args = parser.parse_args()

text = open(args.source).read()

# Take the sample at every edge, as the filter's compare stuck at 1 would
pattern = re.compile(r"if \(sample == previous\)")
if len(pattern.findall(text)) != 1:
    sys.exit(f"FAIL could not run: the filter's compare is not found exactly once in {args.source}")
text = pattern.sub("if (1'b1)", text)

open(args.out, "w").write(text)
print(f"wrote {args.out}: the count takes the binary of the sample at every edge")
