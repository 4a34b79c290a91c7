Hold at the fast corner
=======================

The routed layout was timed by ``make -f flow/Makefile final-timing``: the
functional and shift constraints, each at SS and at FF, in a session of its
own, on parasitics extracted with the kit's rules. The first routed runs
repaired hold at SS only and met it there, but missed it at FF.

Runs
----

All figures are for the functional mode. Shift mode gave the same hold slack
in every run. Hold buffers are those that the clock tree and route stages
added.

====================================  ===========  ==========  ==========  ==========
Repair                                Hold cells   SS setup    SS hold     FF hold
====================================  ===========  ==========  ==========  ==========
SS, margin 10 ps                      about 190    +28.6 ps    +12.4 ps    -1.8 ps
SS, margin 20 ps                      not counted  +28.8 ps    +3.6 ps     -3.4 ps
SS and FF, margin 20 ps               over 2,751   +31.2 ps    +28.3 ps    +6.9 ps
SS and FF, margin 10 ps               1,053        +31.1 ps    +13.3 ps    -0.8 ps
SS and FF, 10 ps, extracted repair    2,160        +31.1 ps    +32.3 ps    +12.7 ps
====================================  ===========  ==========  ==========  ==========

Failing paths
-------------

At FF the misses were scan hops and scan ports, such as::

    u_coef_bank_a.read_word_data[45]$_DFF_P_/SI   -3.4 (from scan_in[7])
    u_dct_transpose...g_entry[7].value[8]$_DFF_P_/SI   -3.0
    u_ahb_regs.g_weight[2].luma_value[17]$_DFF_P_/SI   -0.8

The port path from ``scan_in[7]`` shows the cause at SS::

    239.8  clock network delay (propagated), reference register
      0.0  input external delay
     59.0  hold5508/Y (BUFx4_ASAP7_75t_R)
    293.8  clock network delay (propagated), capture register
      3.6  slack (MET)

The capture register sits 54 ps later in the tree than the register that the
port budgets count from. In the run with a 20 ps margin, the worst hold slack
read +20.4 ps on global routes and +2.1 ps once extracted, so a larger SS
margin only moved the misses.

Fix
---

The clock tree and route stages now read the FF libraries as a second corner
(``fast_corner`` in ``flow/load.tcl``), so that hold is repaired at both. After
the first detailed route, the route stage extracts the wires, repairs hold
again with the 10 ps margin, legalizes, destroys the wires of the touched nets
and routes them again (2,356 nets, a few seconds of detailed routing). The fillers are
taken out for the repair and put back before the second detailed route.

The extracted repair costs about 1,100 hold buffers on top of the 1,050 of
the earlier steps. With port buffers added later (see the routed sign-off
record), the same flow gave +32.8 ps at SS and +13.1 ps at FF. A margin of 20 ps at global routes alone cost more and left
less at FF.

Not checked
-----------

The typical corner was not timed in the flow. The extraction is the flow's,
not the sign-off one's. A slack of 10 ps or less at SS shows here as pass,
though flat timing at the top reads hold in a block 4 to 6 ps worse.
