# Release 1.1.1 change list on release 1.1's routed database
#
# pin INSTANCE PIN OLD NEW          one connection: the pin leaves net OLD and joins net NEW
# reroute NET                       a net whose wires are removed and routed again
# keepout LAYER X1 Y1 X2 Y2         a box in um that the route may not use on LAYER
#
# The core's half of each sticky clear handshake leaves the core reset. Each
# of its six flops takes the reset through one gate ahead of its D input: an
# AND with rst_n (net3627) or a NOR with its complement (net2191). That input
# moves to a tie cell's net, so the gate passes its data input alone.

# Clear synchronizers, first stages
pin _79372_ B net3627 eco_net18
pin _79374_ B net3627 eco_net18

# Clear synchronizers, second stages
pin _79345_ B net2191 eco_net13
pin _79353_ B net2191 eco_net13

# Acknowledge flops
pin _79344_ B net2191 eco_net13
pin _79352_ B net3627 eco_net18

# Upper clock nets into clock gates, routed again off M3
# Each buffer's output pin lies 0.16 um above a gate's CLK rail in the row
# below, and the router joined the two on M3, which rule 5(a) forbids above the
# last buffer level. A keepout on M3 between the two pins holds the new route
# to via stacks joined on M5.
reroute clknet_leaf_4_hclk
keepout M3 251.60 118.525 252.20 118.600
reroute clknet_leaf_6_hclk
keepout M3 252.32 116.840 252.92 116.910
