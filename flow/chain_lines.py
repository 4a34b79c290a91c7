#!/usr/bin/env python3
"""Write a chain list as plain lines for the layout scripts: max, first and chain lines, each chain followed by its flops."""
import json
import sys

if len(sys.argv) != 3:
    sys.exit("usage: chain_lines.py CHAINS_JSON OUT")
chains = json.load(open(sys.argv[1]))
with open(sys.argv[2], "w") as out:
    out.write(f"max {chains['max_length']}\n")
    for name in chains["first_stages"]:
        out.write(f"first {name}\n")
    for chain in chains["chains"]:
        if len(chain["flops"]) != chain["length"]:
            sys.exit(f"FAIL chain lines: chain {chain['index']} lists {len(chain['flops'])} flops, not {chain['length']}")
        out.write(f"chain {chain['index']} {chain['clock']}\n")
        for name in chain["flops"]:
            if " " in name:
                sys.exit(f"FAIL chain lines: flop name with a space: {name}")
            out.write(f"flop {name}\n")
print(f"wrote {sys.argv[2]}: {len(chains['chains'])} chains")
