First routing
=============

These runs took the clock tree database through ``make -f flow/Makefile route
final`` in a separate build folder: global routing on M2 to M7 with repair on
the global routes, detailed routing on M2 to M7 (M1 for pin access only), with
the reserved M6 and M7 tracks and the placement padding in place, then fill,
the final database, the GDS and the picture. A whole route stage took under a
minute on 8 threads, and detailed routing itself 6 s.

Results
-------

====================================  ===================  ===================  ===================
Figure                                First route          Stack pads, fill     Clock nets by name
====================================  ===================  ===================  ===================
Global route overflow (final)         0                    0                    0
Detailed route violations             5,130                0                    0
Filler and decap cells                not placed           124,678              125,312
Upper clock nets with wire below M5   not measured         68 of 165 (316 um)   1 of 165 (0.23 um)
Setup WNS at SS, global routes        +23.1 ps             +23.1 ps             not recorded
====================================  ===================  ===================  ===================

Global routing
--------------

The first pass overflowed 882 to 1,188 tracks on under 1,100 gcell edges, and
later passes removed every one. The tightest place is east of ``u_cost0``,
in the search channel (120.8, 111.7 um), at 109 to 116% of what detailed
routing can fill, over 0.1% of the die. M4 is the busiest layer at 13% of its
tracks, M7 under 1%, so no layer adjustment or density change was made.
Detailed routing closed the channel in five passes.

Supply stack pads
-----------------

Detailed routing ended with these violations left::

    Viol/Layer          M6     M7
    Min Area          2565   2565

There is one marker on each layer at every M5 to M8 supply stack of the grid.
The single-cut vias leave M6 and M7 pads of 0.054 by 0.032 um, 0.0017 um2,
under the layer's 0.0021875 um2. The router does not patch supply wires.
``flow/stack_pads.tcl`` now lengthens each pad along its own track to
0.072 um before global routing, which keeps it off the reserved tracks beside
it. The grid stage is left as it was, so the placed database does not change.

Fill
----

Plain fillers after routing gave 772,805 one-site cells and a 120 MB DEF, and
the filler step stopped until it was given fillers of every threshold voltage,
to match the implant of the rows. Decap cells of every threshold voltage, then fillers, now go in
before detailed routing, so the router keeps clear of the decaps' M1. That
gives about 125,000 cells.

Clock net layers
----------------

The final stage measures every clock net above the last buffer level (the
list that ``flow/clock_layers.tcl`` writes). With only the clock layer range
set, 68 of the 165 nets had wire on M2 to M4, among them every net from a
leaf buffer into an ``hclk`` register gate::

    clknet_leaf_1_hclk  M4 3.33 um
    clknet_2_1__f_hclk  M3 1.58 um, M3 1.53 um, M2 0.52 um

The router's clock range takes a net into a clock gate for a leaf, because the
gate's clock pin counts as a sink. The upper nets are now held to M5 to M7 by
name through the router hook in ``tools/``. One 0.225 um M4 segment is left,
at a pin of a buffer on ``clknet_2_2__f__012456_``. It is counted as wire,
because the check counts every M1 to M4 segment over 0.2 um, though it
belongs to the via stack down to that pin.

Not checked
-----------

Antenna rules (the kit has none), the kit's DRC and LVS decks, and IR drop
were not run. The rule check that the hand-off needs measures the clock layers
in ``flow/10_final.tcl`` and the padding and reserved tracks with
``flow/check_floorplan.py`` on the routed DEF. It was run by hand, not from a
make target.
