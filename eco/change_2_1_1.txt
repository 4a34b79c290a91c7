# Release 2.1.1 change list on release 2.1's routed database
#
# pin INSTANCE PIN OLD NEW          one connection: the pin leaves net OLD and joins net NEW
#
# The core's half of each sticky clear handshake leaves the core reset. Each
# of its six flops takes the reset through one gate ahead of its D input: an
# AND with rst_n (net2406) or a NOR with its complement. No spare cell is used.

# Clear synchronizers, first stages
# The AND's reset input moves to a tie-high net.
pin _090251_ B net2406 _054180_
pin _090253_ B net2406 _054180_

# Clear synchronizers, second stages
# Each NOR takes the complement from an inverter of its own, whose input moves
# to the tie-high net, so that its output stays loaded and holds 0.
pin rebuffer5532 A net5654 _054180_
pin rebuffer5658 A net5654 _054180_

# Acknowledge flops
pin _090224_ B net2377 net8045
pin _090231_ B net2406 _054180_
