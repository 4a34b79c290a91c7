Clock via stacks below M5
=========================

Rule 5(a) allows clock wire below M5 above the last buffer level only in the
via stacks to the pins. ``flow/check_rules.py`` counts every M1 to M4 shape of
such a net that does not lie within 0.1 um of one of the net's pins. The
routed layout of commit 1642482 had 28 such shapes, and the first layout of
the frozen RTL (commit 96f3826) 49, all M4 pieces of 0.05 to 0.27 um.

Diagnosis
---------

Each offending stack was read from the routed DEF. The stack rises on the M3
track next to the pin, then runs 0.07 to 0.23 um along M4 to the M4 to M5 via.
A script listed, for each such stack, the M5 tracks within one pitch of the
M3 via, the signal wires on them and the supply straps near them
(``build/flow/9_route.def``): in 17 of 30 stacks the pin lay within 0.085 um
of the centre of an M5 supply strap (0.12 um wide), whose spacing takes the
nearest M5 tracks, so the router walked along M4 to the first free track.
The remaining stacks had free tracks beside them and were the router's own
choice.

Fixes
-----

1. ``flow/clock_pin_clearance.tcl``, in the clock tree stage after the upper
   clock nets are known: every buffer or clock gate with a pin on an upper
   clock net whose M1 shapes come within 0.2 um of an M5 strap's centre moves
   by whole sites to the nearest legal place (inside a row, clear of fixed
   cells) where all such pins are clear, and is held there while detailed
   placement makes room. A first version judged the pins by the centre of
   their bounding box and missed multi-finger pins; a second did not test
   rows and placed a clock gate over a row-end cap (DPL-0033); the third
   moved 96 of 665 cells and left one large clock gate, for which no clear
   place lay within 60 sites, where it was.
2. ``flow/9_stack_eco.tcl`` with ``flow/stack_eco.py``, an ECO stage on the
   routed database: where an M4 jog ends at an M5 riser whose nearer track
   is free along the riser, clear of supply straps and with the M6 track
   free along the stretch, the riser and its M5 to M6 via move to that
   track, the M6 wire follows, and the M4 piece shrinks to the stack with a
   patch for the layer's minimum area. The router's own check and its
   wiring check run on the result, and the stage fails on any violation. The
   first version extended the M4 wire past the new via and was stopped by
   the wiring check (a dead end); the patch replaced it.

Runs
----

Each run rebuilt the clock tree, routing and final stages in a scratch build
folder on 8 threads; the figures are the flow's routed slack and the rule
check on its ``10_final.def``.

1. Clearance by the centre of each pin's bounding box: 63 cells moved, 3
   shapes left (0.29 um), all at a BUFx12f output whose fingers reach under a
   strap although its box centre does not. Setup +28.4 ps, hold +13.1 ps.
2. Clearance by every M1 shape of the pin: 3 cells found no place within 24
   sites; with 60 sites allowed, a clock gate was moved over a row-end cap
   and detailed placement stopped (DPL-0033).
3. Clearance with the row and fixed-cell test, together with a constraint
   change that gave ``core_rst_n`` a maximum delay with
   ``-ignore_clock_latency`` beside its input delay: 8 shapes (0.90 um), and
   setup fell to -71.4 ps, because the reset's paths through the test bypass
   lost the capture latency (-202.6 ps after the tree, before repair). The
   constraint change was taken back to a plain maximum delay.
4. The same clearance with the plain maximum delay: 96 cells moved, one large
   clock gate left in place, 1 shape (0.05 um). Setup +24.6 ps, hold
   +13.9 ps.
5. Run 4 with the ECO stage: 0 shapes; the first ECO version was stopped by
   the wiring check (a dead-end M4 stub past the new via), the second passed
   the router's check and the wiring check.

Results
-------

All from ``make -f flow/Makefile final`` of the same RTL and constraints in
one build folder, 8 threads, and ``make rule-check ROUTED=1`` on its
``10_final.def``:

============================================  ==========  ==========  ==========
Figure                                        Before      Clearance   and ECO
============================================  ==========  ==========  ==========
5(a) shapes below M5 outside via stacks       49          1           0
5(a) length                                   4.36 um     0.05 um     0 um
5(b), 5(c)                                    0, 0        0, 0        0, 0
Setup WNS at SS (flow, routed)                +28.5 ps    +24.6 ps    +24.6 ps
Hold WNS at FF (flow, routed)                 +13.1 ps    +13.9 ps    +13.9 ps
Router check after the ECO                    --          --          0 violations
============================================  ==========  ==========  ==========

The "Before" column is the layout of commit 96f3826; the other two columns
also carry the constraint change that gives ``core_rst_n`` back its maximum
delay beside its input delay.

Not checked
-----------

The 0.1 um zone around each pin is the rule check's reading of "via stacks
to its pins"; the requirement gives no distance. The ECO moves only risers
whose new track is free by the DEF's wiring; the router's check, not the
script, judges spacing.
