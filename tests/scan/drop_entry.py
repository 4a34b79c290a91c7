#!/usr/bin/env python3
# Chain list copy with one flop left out

import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("chains")
parser.add_argument("out")
parser.add_argument("--chain", type=int, default=16)
parser.add_argument("--position", type=int, default=0)
args = parser.parse_args()

data = json.load(open(args.chains))
chain = next(item for item in data["chains"] if item["index"] == args.chain)
name = chain["flops"].pop(args.position)
json.dump(data, open(args.out, "w"))
print(f"left {name} at position {args.position} out of chain {args.chain} in {args.out}")
