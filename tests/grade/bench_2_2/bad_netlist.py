#!/usr/bin/env python3
# Netlist copy whose input valid flop also takes the raw core reset
# Usage: bad_netlist.py NETLIST OUT
#
# The D input of u_pix_in.input_valid is ANDed with core_rst_n before the
# synchronizer, so the sample at the first reset edge (R1) is lost. Every
# other sample is taken as before, since core_rst_n is 1 at E0 and rst_n
# still holds the flop at 0 there.

import re
import sys

netlist, out = sys.argv[1], sys.argv[2]
flop = r"\u_pix_in.input_valid$_SDFF_PP0_"
text = open(netlist).read()

# Find the flop and its D net
pattern = re.compile(r"(?ms)^ (\w+) " + re.escape(flop) + r" +\((.*?)\);\n")
matches = list(pattern.finditer(text))
if len(matches) != 1:
    sys.exit(f"FAIL found {len(matches)} instances of {flop} in {netlist}")
block = matches[0]
data = re.search(r"\.D\(([^()]*)\)", block.group(2))
if data is None:
    sys.exit(f"FAIL {flop} has no D pin")
net = data.group(1).strip()
print(f"{flop} ({block.group(1)}) takes D from {net}")

# Gate the D net with the port
body = block.group(0).replace(f".D({net})", ".D(bad_input_valid_d)")
text = text[:block.start()] + body + text[block.end():]
gate = (" wire bad_input_valid_d;\n"
        f" AND2x2_ASAP7_75t_R bad_input_valid_and (.A({net}),\n    .B(core_rst_n),\n    .Y(bad_input_valid_d));\n")
end = text.rindex("endmodule")
text = text[:end] + gate + text[end:]
open(out, "w").write(text)
print(f"ANDed {net} with core_rst_n at the D input of {flop}, wrote {out}")
