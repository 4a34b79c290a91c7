#!/usr/bin/env python3
# Netlist copy with the reset of one flop cut or swapped

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("out")
parser.add_argument("--flop", default="u_ahb_regs.ready$_SDFFE_PP1P_")
parser.add_argument("--reset", default="hresetn", help="reset port, active low")
parser.add_argument("--reset-cell", help="take the reset from the output of this instance instead, such as a synchronizer's")
parser.add_argument("--depth", type=int, default=6)
parser.add_argument("--swap-to", help="connect the input to this active-low port instead of tying it off")
args = parser.parse_args()

text = open(args.netlist).read()
blocks = list(re.finditer(r"(?ms)^ (\w+) (\\\S+|\S+) +\((.*?)\);\n", text))
print(f"read {len(blocks)} instances from {args.netlist}")

# Index pins and drivers
outputs = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
pins_of = {}
driver = {}
loads = {}
for block in blocks:
    name = block.group(2)
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^(){}]*)\)", block.group(3))}
    pins_of[name] = (block.group(1), pins, block)
    for pin, net in pins.items():
        if pin in outputs:
            driver[net] = name
        else:
            loads.setdefault(net, []).append((name, pin))

# Start from the port or from the output of the named cell
reset = args.reset
if args.reset_cell:
    cell = "\\" + args.reset_cell
    if cell not in pins_of or "Y" not in pins_of[cell][1]:
        sys.exit(f"FAIL: no instance {args.reset_cell} with an output Y")
    reset = pins_of[cell][1]["Y"]
    print(f"the reset leaves {args.reset_cell} on net {reset}")

# Follow the reset through buffers and inverters, keeping the value it has when released
inactive = {reset: 1}
frontier = [reset]
while frontier:
    net = frontier.pop()
    for name, pin in loads.get(net, []):
        master, pins, _ = pins_of[name]
        if re.match(r"(BUF|HB)", master):
            value = inactive[net]
        elif master.startswith("INV"):
            value = 1 - inactive[net]
        else:
            continue
        out_net = pins["Y"]
        if out_net not in inactive:
            inactive[out_net] = value
            frontier.append(out_net)
print(f"the reset reaches {len(inactive)} nets through buffers and inverters")

# Find the gate nearest the flop's D input that reads the reset
flop = "\\" + args.flop
if flop not in pins_of:
    sys.exit(f"FAIL: no instance {args.flop}")
level = [pins_of[flop][1]["D"]]
target = None
for depth in range(args.depth):
    following = []
    for net in level:
        gate = driver.get(net)
        if gate is None or pins_of[gate][0].startswith(("SDF", "DFF")):
            continue
        for pin, source in pins_of[gate][1].items():
            if pin in outputs:
                continue
            if source in inactive and target is None:
                target = (gate, pin, source)
            following.append(source)
    if target:
        break
    level = following
if target is None:
    sys.exit(f"FAIL: no reset input within {args.depth} gates of {args.flop}/D")

# Tie that input to the released value, or take it from the other port with the same polarity
gate, pin, source = target
block = pins_of[gate][2]
value = inactive[source]
if args.swap_to is None:
    replacement = f"1'b{value}"
elif value == 1:
    replacement = args.swap_to
else:
    replacement = "cut_reset_swapped"
body = block.group(0).replace(f".{pin}({source})", f".{pin}({replacement})")
text = text[:block.start()] + body + text[block.end():]

# Add the inverter for an active-high input before the end of the module
if replacement == "cut_reset_swapped":
    inverter = f" wire cut_reset_swapped;\n INVx1_ASAP7_75t_R cut_reset_inverter (.A({args.swap_to}),\n    .Y(cut_reset_swapped));\n"
    end = text.rindex("endmodule")
    text = text[:end] + inverter + text[end:]

open(args.out, "w").write(text)
print(f"connected {gate}/{pin} (net {source}) to {replacement} in the D cone of {args.flop}, wrote {args.out}")
