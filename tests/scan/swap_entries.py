#!/usr/bin/env python3
# Chain list copy with two neighbouring flops swapped

import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("chains")
parser.add_argument("out")
parser.add_argument("--chain", type=int, default=7)
parser.add_argument("--position", type=int, default=250)
args = parser.parse_args()

data = json.load(open(args.chains))
chain = next(item for item in data["chains"] if item["index"] == args.chain)
flops = chain["flops"]
first, second = args.position, args.position + 1
flops[first], flops[second] = flops[second], flops[first]
json.dump(data, open(args.out, "w"))
print(f"listed {flops[first]} at position {first} and {flops[second]} at position {second} "
      f"of chain {args.chain} in {args.out}")
