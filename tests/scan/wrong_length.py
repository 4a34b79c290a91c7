#!/usr/bin/env python3
# Chain list copy with one wrong length

import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("chains")
parser.add_argument("out")
parser.add_argument("--chain", type=int, default=5)
parser.add_argument("--change", type=int, default=1)
args = parser.parse_args()

data = json.load(open(args.chains))
chain = next(item for item in data["chains"] if item["index"] == args.chain)
chain["length"] += args.change
json.dump(data, open(args.out, "w"))
print(f"listed chain {args.chain} with {chain['length']} flops in {args.out}")
