Releases 1.1.1 and 2.1.1: sticky clear mend
============================================

Releases 1.1.1 (``mezz_enc-eco2``) and 2.1.1 (``mezz_enc_1g2-eco2``) are
metal-only changes on the routed databases of releases 1.1 and 2.1. They take
the core's half of each sticky clear handshake out of the core reset (review
row M1), and release 1.1.1 also routes again the two ``hclk`` nets into clock
gates that the corrected rule check finds on M3 (M2). Both are signed off
with the shift mode's new timing of ``scan_en`` (M3). They were built at
commit ``8998b8a`` from a fresh clone beside the working checkout, with an
empty build folder, together with releases 1.0, 1.1, 2.0 and 2.1::

   git clone <repository> release_run && cd release_run
   make signoff FLOW_THREADS=8 SIGNOFF_ARGS=--record

The run took 101 minutes on the 15-core machine, with CI beside it for its first
21. It ended with status 0, and its last line is::

   release run ended with status 0 after 6057 s at 2026-12-27T15:09:57Z

==========================================================  ==========================================
Step                                                        Result
==========================================================  ==========================================
Releases 1.0, 1.1, 2.0 and 2.1: flows and changes           done
Releases 1.0, 1.1, 2.0 and 2.1 against their sums           8 of 8 match, bad copy fails
The rule check's bad inputs                                 each fails as it must
Release 1.1.1: change, route, GDS                           done
Release 1.1.1: own checks                                   pass, with the one-step proof as a listed miss (below)
Release 1.1.1: whole sign-off (``build/signoff_mend``)      SIGNOFF PASS, 29 checks
Release 2.1.1: change, route, GDS                           done
Release 2.1.1: own checks                                   pass, with the one-step proof as a listed miss (below)
Release 2.1.1: whole sign-off (``build/signoff_1g2_mend``)  SIGNOFF PASS, 29 checks
==========================================================  ==========================================

The two levels are new, so their ``record`` check had no rows to compare
with, and ``--record`` wrote their first rows of ``runs/signoff.csv``.

The change
----------

Synthesis had put the synchronous reset of each of the six flops through
one gate ahead of its D input, an AND with ``rst_n`` or a NOR with its
complement. The change lists (``eco/change_1_1_1.txt`` and
``eco/change_2_1_1.txt``) move that input to the net of an existing tie
cell. In release 2.1.1 two NOR gates take the complement from an inverter of
their own, whose input moves to the tie-high net instead. Every cell, master,
place and orientation stays, and the sign-off's frozen check finds 0 cells
added, removed, resized or moved in both.

=====================================  ==============  ==============
Route of the change                    Release 1.1.1   Release 2.1.1
=====================================  ==============  ==============
Connections moved                      6               6
Nets routed again                      6               5
Neighbours moved by the router, kept   14              0
Nets that differ from the release      20              5
before
Layers that differ in the GDS          M1 to M7, V1    M1 to M7, V1
                                       to V6           to V6
=====================================  ==============  ==============

Release 1.1.1 routes ``clknet_leaf_4_hclk`` and ``clknet_leaf_6_hclk`` again
with a keepout on M3 between each buffer's output pin and the gate's CLK rail
in the row below, for that route alone. The router then moved 14 neighbours
to make room. Put back, their start wiring overlapped the new route (13
metal spacing markers and one short in the router's check), so release
1.1.1's route keeps the router's wiring of those nets, and the wiring compare
takes them as rerouted. Release 2.1.1's route moved no neighbour.

In the release run the wiring compare of release 2.1.1 compared its routed
DEF and GDS with themselves ("0 nets differ"), because the target that also
made the bad copies overrode the folder that names release 2.1's layout. The
target is split at the next commit, and the compare was run again by hand on
the release run's layouts::

   python3 flow/compare_wiring.py build/eco_1g2/flow/10_final.def build/mend_1g2/flow/10_final.def --listed build/mend_1g2/flow/reports/grade_eco_2_nets.txt
   5 nets differ
   PASS every net that differs is one of the 5 changed nets
   instances of cells with base layers that differ: 0
   PASS only M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6 changed

Release 1.1.1's compare was not touched by the fault and ran against
release 1.1's layout in the run (20 nets differ, all listed).

Rule check, shift timing and equivalence
----------------------------------------

The corrected rule check (``runs/rule_5a_gates.rst``) on the routed blocks::

   release 1.0    5(a) 2 (0.33 um)  5(b) 0  5(c) 0  FAIL 5(a)
   release 1.1    5(a) 2 (0.33 um)  5(b) 0  5(c) 0  FAIL 5(a)
   release 2.0    5(a) 0 (0.00 um)  5(b) 0  5(c) 0  PASS
   release 2.1    5(a) 0 (0.00 um)  5(b) 0  5(c) 0  PASS
   release 1.1.1  5(a) 0 (0.00 um)  5(b) 0  5(c) 0  PASS
   release 2.1.1  5(a) 0 (0.00 um)  5(b) 0  5(c) 0  PASS

``scan_en`` is now timed in the mode ``shift`` on both clocks, with 2.0 ns
of input delay against each, into every scan flop's SE pin and every clock
gate's test enable. On this checkout's layouts, read with the shift
constraints at SS and FF, its worst paths were:

=============================  ==============  ==============
``scan_en`` paths              Release 1.1.1   Release 2.1.1
=============================  ==============  ==============
Setup at SS, ``core_clk``      +6,499.3 ps     +6,853.6 ps
Setup at SS, ``hclk``          +6,467.3 ps     +6,879.3 ps
Hold at FF, ``core_clk``       +31.6 ps        +130.0 ps
Hold at FF, ``hclk``           +262.2 ps       +228.9 ps
=============================  ==============  ==============

The sign-off's clock check now counts every register on a path from
``scan_en`` among the registers at ports, and the port skew it reports rose
from 8.1 ps (release 2.1) to 13.9 ps.

The proof of each final netlist against its mended RTL runs in two steps
through the synthesized netlist of that RTL, as for release 2.1, and both
steps passed in the run::

   PASS equivalence: build/mend/flow/synth/synth.v equals the RTL with scan_en held at 0
   PASS equivalence: build/mend/flow/10_final.v equals build/mend/flow/synth/synth.v with scan_en held at 0
   PASS the checker found the difference in the bad copy (exit 1)
   PASS equivalence: build/mend_1g2/flow/synth/synth.v equals the RTL with scan_en held at 0
   PASS equivalence: build/mend_1g2/flow/10_final.v equals build/mend_1g2/flow/synth/synth.v with scan_en held at 0
   PASS the checker found the difference in the bad copy (exit 1)

The one-step proof ended without an answer in both, which the run prints as
a listed miss::

   MISS equivalence-final of release 1.1.1: the checker gave no answer in one step (listed miss); mend-equivalence proves the claim in two
   MISS equivalence-final of release 2.1.1: the checker gave no answer in one step (listed miss); grade-mend-equivalence proves the claim in two

Each bad copy changes an output gate (a buffer in place of ``hrdata[0]``'s
inverter in 1.1.1, release 2.1's AND in place of the revision NAND in 2.1.1),
and the checker found the difference. A first bad copy of release 1.1.1 with
one of the changed NOR gates turned into an OR, tried in this checkout,
ended with no answer (exit 2), since the fault shows only after a clear's
handshake, so it was replaced.

Figures
-------

====================================  =======================  =======================
Figure                                Release 1.1.1            Release 2.1.1
====================================  =======================  =======================
Setup slack, func, SS / TT / FF (ps)  +20.1 / +289.4 / +336.7  +40.3 / +142.0 / +197.7
Hold slack, both modes (ps)           +29.1 / +17.5 / +8.5     +34.3 / +19.2 / +12.0
Setup slack, shift, SS (ps)           +6,316                   +6,738
Clock skew / port skew (ps)           28.3 / 21.2              25.8 / 13.9
Clock pin slew at TT (ps)             52.6                     26.9
Power at TT, workload (mW)            86.22                    107.34
Static IR drop                        2.218%                   2.656%
Cycles a slice / latency              8,192 / 236              8,192 / 258
Coverage, lines / branches            100% / 100%              100% / 100%
Mutants, all / control                96.7% / 95%              96.7% / 95%
Placed cells / registers              49,284 / 10,971          61,669 / 13,096
Cells added, removed, resized, moved  0, 0, 0, 0               0, 0, 0, 0
Nets rerouted (sign-off)              20                       5
DRC markers in judged windows         0                        0
====================================  =======================  =======================

Release 1.1's and 2.1's own figures are in ``release_1_1.rst`` and ``release_2_1.rst``;
both were signed off with ``scan_en`` held at 1 in the shift mode.

Not checked
-----------

* The sign-off's DRC judged its 100 windows in each level. Whether they held
  the windows with the changed wires was not recorded.
* The ``ID`` revision does not change, so software cannot tell the mended
  releases from the releases before.
* Release 2.2 takes the mend in its sources and was laid out again in the
  working checkout, but its whole sign-off was not repeated after the mend.
