Release 2.1: two-cycle frame sync
=================================

Release 2.1 of the 1.2 GHz grade, ``mezz_enc_1g2-eco1``, holds
``frame_sync`` for two cycles and reads revision 3 in ``ID``, made as a
metal-only change on release 2.0's routed database with three spare cells.
It was built at commit ``7f9305f`` once from a fresh clone placed beside the
working checkout, with an empty build folder and an empty home folder,
together with releases 1.0, 1.1 and 2.0::

   git clone <repository> release_run && cd release_run
   HOME=$(mktemp -d) make signoff FLOW_THREADS=8 SIGNOFF_ARGS=--record

The run took 185 minutes on the 15-core machine, with CI beside it for its
first 13 (``make ci`` passed there in 769 s). It ended without error, and
its last line is::

   make signoff exit status 0 after 185 minutes

Release 2.1 is declared at commit ``7f9305f``. The run's routed DEF and final
netlist of release 2.1 have the same SHA-256 sums as those of the first
release run at ``13c3d1b`` (``5f00cd3a...`` and ``c4995eb5...``), and
``--record`` wrote ``runs/signoff.csv`` unchanged, so every figure below and
in the README is the same for both runs. The run's power groups and register
power by unit, the last step, equal the figures given below.

=======================================================  ====================================
Step                                                     Result
=======================================================  ====================================
Release 1.0: flow, own checks, views                     pass
Release 1.0: whole sign-off (``build/signoff_full``)     SIGNOFF PASS, 28 checks, lock passed
Release 1.1: own checks, views                           pass
Release 1.1: whole sign-off (``build/signoff_eco``)      SIGNOFF PASS, 29 checks, lock passed
Release 2.0: flow, own checks, views                     pass
Release 2.0: whole sign-off (``build/signoff_1g2``)      SIGNOFF PASS, 28 checks, lock passed
Releases 1.0, 1.1 and 2.0 against their sums             6 of 6 match, bad copy fails
Release 2.1: change, route, GDS                          done, DEF and netlist equal to the
                                                         first run's and to this checkout's
                                                         build
Release 2.1: own checks                                  pass, with the one-step proof as a
                                                         listed miss (below)
Release 2.1: whole sign-off (``build/signoff_1g2_eco``)  SIGNOFF PASS, 29 checks, lock passed
=======================================================  ====================================

Equivalence of the final netlist with the patched RTL
-----------------------------------------------------

The proof runs in two steps of the equivalence checker, under the job that
proves the other releases (``make grade-eco-equivalence``). Both passed in
the release run::

   PASS equivalence: build/eco_1g2/flow/synth/synth.v equals the RTL with scan_en held at 0
   PASS equivalence: build/eco_1g2/flow/10_final.v equals build/eco_1g2/flow/synth/synth.v with scan_en held at 0
   PASS the checker found the difference in the bad copy (exit 1)

The first step compares the patched RTL with its own synthesized netlist,
guided by that synthesis's stages. The second compares that netlist with the
final one, two cell netlists, where the spare flop holds the complement of
the hold register. Since each step shows that every start of its candidate
after the resets acts as one of its golden, the final netlist acts as the
patched RTL. The bad copy of the final netlist has an AND in place of the
revision NAND, and the checker found its difference at ``hrdata[0]``.

The one-step proof, as the other releases run it
(``make grade-eco-equivalence-direct``), still ends with no answer, and the
run prints it as a listed miss::

   FAIL equivalence: exit 2 (only 0 passes)
   MISS equivalence-final of release 2.1: the checker gave no answer in one step (listed miss); grade-eco-equivalence proves the claim in two

Outside the release run, in this checkout, the one-step proof was also tried
with both syntheses' stages as hints (900 s) and with the synthesized netlist
added to the stages as a last middle design (900 s): both ended with no
answer. In the release run the checker took 18 s on the first step and 22 s
on the second, on 8 threads, after the reference was written, 9 s on the bad
copy and 587 s of its 600 s budget on the one-step proof (from the times of
each run's job file and log).

The sign-off of release 2.1 in this run::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 85 s
    PASS  size         2 of 2 items passed, 95 s
    PASS  grid         7 of 7 items passed, 116 s
    PASS  structure    7 of 7 items passed, 122 s
    PASS  design       14 of 14 items passed, 174 s
    PASS  bench        16 of 16 items passed, 252 s
    PASS  macros       11 of 11 items passed, 253 s
    PASS  crossings    7 of 7 items passed, 263 s
    PASS  equiv        6 of 6 items passed, 342 s
    PASS  coverage     3 of 3 items passed, 346 s
    PASS  parasitics   3 of 3 items passed, 371 s
    PASS  electrical   13 of 13 items passed, 372 s
    PASS  slack        48 of 48 items passed, 383 s
    PASS  frozen       6 of 6 items passed, 388 s
    PASS  corners      11 of 11 items passed, 392 s
    PASS  lvs          7 of 7 items passed, 622 s
    PASS  exceptions   3 of 3 items passed, 872 s
    PASS  constrained  19 of 19 items passed, 873 s
    PASS  clocks       16 of 16 items passed, 874 s
    PASS  sdc          21 of 21 items passed, 874 s
    PASS  routing      5 of 5 items passed, 951 s
    PASS  rtl          7 of 7 items passed, 1273 s
    PASS  power        4 of 4 items passed, 1317 s
    PASS  gatesim      24 of 24 items passed, 1505 s
    PASS  drc          3 of 3 items passed, 1612 s
    PASS  ir           2 of 2 items passed, 1612 s
    PASS  mutants      2 of 2 items passed, 1795 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        12 of 12 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mezz_enc_1g2-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The first release run
---------------------

The first release run, at commit ``13c3d1b``, took 193 minutes with CI
beside it for its first 15, and gave SIGNOFF PASS at all four levels, with
the lock check passed and the sums matched. Two own checks of release 2.1
failed, so it ended with::

   make signoff exit status 2 after 193 minutes

The two own checks that failed:

* ``make check-routed`` (the floorplan and scan targets on the routed DEF)
  left every spare flop out of its chain check, so the spare flop that the
  change list puts into chain 5 counted as a flop on a chain that is not a
  scan flop of the check::

     84 spare scan flops (spare_*) left out of the chain check
     FAIL 13093 scan flops, each on exactly one chain

  Commit ``94f7b20`` gives the check the change list, and the layout of that
  run then passes it, while the check without the list fails, as a bad input
  of its own.
* ``make equivalence-final``, the project's proof of the final netlist
  against the patched RTL, ended with no answer::

     Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search reached the end of its wall budget; no-proof no relation between the registers was found

  The spare flop holds the complement of the RTL's hold register, because it
  has only an inverted output. The equivalence checker did not relate the
  two. With release 2.0's synthesis as hints it gave the same answer, with
  registers paired and either polarity it found 17,693 registers without a
  partner, and in the mode that lets registers merge or move it again ran out
  of its 600 s with no relation found. The sign-off's own ``equiv`` check, which compares
  the final netlist with the synthesized patched RTL, passed all six items,
  and its ``rtl`` check passed with 659 of 40,988 points on random cycles.
  Commit ``7f9305f`` proves the claim in two steps, as the section above
  shows.


The change
----------

The change list ``eco/change_2_1.txt`` has 14 connections. The plan,
*Mezzanine encoder specification*, section "Release 2.1: metal-only change",
gives the logic and the choice of each spare.

===================================  ===================  ================================  ===============
Pin                                  Net in release 2.0   Net in release 2.1                Purpose
===================================  ===================  ================================  ===============
``spare_c1r2_oai21_0/A1``            ``spare_c1r2_low``   ``net688``                        ``start``
``spare_c1r2_oai21_0/A2``            ``spare_c1r2_low``   ``net11749``                      ``frame_sync``
``spare_c1r2_oai21_0/B``             ``spare_c1r2_low``   ``net5550``                       core reset
``spare_c1r2_oai21_0/Y``             open                 ``frame_sync_hold_d``             next state
``spare_c2r4_flop_0/D``              ``spare_c2r4_low``   ``frame_sync_hold_d``             next state
``spare_c2r4_flop_0/QN``             open                 ``frame_sync_hold``               hold register
``output11749/A``                    ``net11749``         ``frame_sync_hold``               port buffer
``spare_c2r4_flop_0/SI``             ``spare_c2r4_low``   ``net18294``                      scan, chain 5
``spare_c2r4_flop_0/SE``             ``spare_c2r4_low``   ``net11527``                      scan enable
``g_lane[1]...error_triple[17]/SI``  ``net18294``         ``frame_sync_hold``               scan, chain 5
``spare_c9r4_nand2_0/A``             ``spare_c9r4_high``  ``_014869_``                      read data bit 0
``spare_c9r4_nand2_0/B``             ``spare_c9r4_high``  ``net11883``                      ``ID`` read
``_054242_/Y``                       ``net11750``         open                              old driver
``spare_c9r4_nand2_0/Y``             open                 ``net11750``                      ``hrdata[0]``
===================================  ===================  ================================  ===============

The figures below that are not the sign-off's come from this checkout's
build of the same commit, whose routed DEF and netlist equal the release
run's byte for byte. The spares used, from ``make grade-eco-spare-usage``::

   spare                  cluster kind     output net         loads and distance (um)                  role
   spare_c1r2_oai21_0     c1r2    oai21_0  frame_sync_hold_d  spare_c2r4_flop_0/D 89.4                 next state of the frame sync hold register, inverted
   spare_c2r4_flop_0      c2r4    flop_0   frame_sync_hold    output11749/A 11.0; g_lane[1].u_cost_lane.error_triple[17]$_DFF_P_/SI 3.4 frame sync hold register, QN drives frame_sync
   spare_c9r4_nand2_0     c9r4    nand2_0  net11750           output11750/A 24.1                       hrdata[0] with ID bit 0 set
   3 spares used, 501 left in 42 clusters
     c1r2: 11 left (ao22_0 aoi21_0 aoi22_0 flop_0 flop_1 inv_0 inv_1 nand2_0 nand2_1 nor2_0 nor2_1), used oai21_0
     c2r4: 11 left (ao22_0 aoi21_0 aoi22_0 flop_1 inv_0 inv_1 nand2_0 nand2_1 nor2_0 nor2_1 oai21_0), used flop_0
     c9r4: 11 left (ao22_0 aoi21_0 aoi22_0 flop_0 flop_1 inv_0 inv_1 nand2_1 nor2_0 nor2_1 oai21_0), used nand2_0
     every other cluster: 12 left; flops left: 83

The route stage removed the wires of the 13 nets that the list touches and
routed them again. The router also cleaned a metal patch off ``_044640_``, a
net outside the change, while it made way, and the stage put that net's start
wiring back, after which the rule check found no violation::

   restoring the start wiring of _044640_
   1 nets outside the change moved; wrote build/eco_1g2/flow/reports/grade_eco_2_restore.tcl

``make grade-eco-wiring`` then compared release 2.1's routed DEF with release
2.0's and found the 13 changed nets alone, two of them new
(``frame_sync_hold`` and ``frame_sync_hold_d``), and compared the GDS layer by
layer. The changed shapes lie on M1 to M7 and V1 to V6, and no instance of a
cell with base layers differs (*Integration notes*, section "Release 2.1",
gives the count on each layer)::

   PASS every net that differs is one of the 13 changed nets
   instances of cells with base layers that differ: 0
   layers with changed shapes: M1 M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7

Frozen figures
--------------

The sign-off compared release 2.1's routed DEF with release 2.0's
(``[frozen]``, keeping ``base_layers``, ``clock_tree``, ``ports``, ``pins``,
``pin_order`` and ``outline``):

===============  =====  =========
Figure           Value  Goal
===============  =====  =========
cells_added      0      at most 0
cells_removed    0      at most 0
cells_resized    0      at most 0
cells_moved      0      at most 0
nets_rerouted    13
===============  =====  =========

The ``frozen`` check passed all six of its items, ``base_layers`` (the same
cells in the same places, fill included) and ``clock_tree`` (its cells,
places and sinks) among them.

Against release 2.0
-------------------

Both columns are the sign-off's figures, release 2.0's from its release run
(``runs/release_2_0.rst``) and release 2.1's from this one.

==============================================  ========================  ========================
Figure                                          Release 2.0               Release 2.1
==============================================  ========================  ========================
Setup slack, func, SS / TT / FF (ps)            +38.2 / +142.6 / +197.7   +40.3 / +140.1 / +197.8
Hold slack, func and shift, SS / TT / FF (ps)   +34.4 / +19.2 / +12.0     +34.3 / +19.2 / +12.0
Setup slack, shift, SS (ps)                     +7097.1                   +7097.1
Clock skew at the registers (ps)                25.8                      25.8
Port skew (ps)                                  8.1                       8.1
Clock pin slew (ps)                             26.9                      26.9
core_clk insertion, SS / TT / FF (ps)           272 / 204 / 167           272 / 204 / 167
Power at TT, workload (mW)                      107.34                    107.34
IR drop                                         2.656% (18.6 mV)          2.656% (18.6 mV)
Latency, cycles a slice (bench)                 258, 8192                 258, 8192
Coverage, lines and branches                    100%, 100%                100%, 100%
Mutants, all and control                        96.7%, 95%                96.7%, 95%
Placed cells, registers                         61,669, 13,095            61,669, 13,096
Wire (um), vias                                 365,139, 573,380          365,312, 573,439
Synthesized cells                               49,482                    49,225
==============================================  ========================  ========================

Setup at SS and TT moved by +2.1 and -2.5 ps on the same worst path, from
``core_rst_n`` to the reset bypass. Its input delay counts from the register
that stands for the mean clock arrival, and that register changed when the
spare flop joined the registers (13,095 to 13,096). No cell or wire of the
path changed. Synthesis of the patched RTL, which serves only the
equivalence proof, gives 257 fewer cells than release 2.0's synthesis. The
routed netlist keeps release 2.0's cells.

``make grade-eco-timing-compare`` timed both routed databases at FF in both
modes for hold and at SS for setup, listed every endpoint whose slack moved
by more than 2 ps, and traced the hold paths among them in both layouts. The
worst hold slack stays 12.2 ps in both modes, and no endpoint's slack went
below it::

   hold, func, FF: 27618 endpoints before, 27620 after; worst 12.2 and 12.2 ps
     frame_sync: 51.1 -> 33.7 ps
     g_lane[1].u_cost_lane.error_triple[17]$_DFF_P_/SI: 28.5 -> 12.6 ps
     hrdata[0]: 92.2 -> 97.7 ps
     hrdata[4]: 95.4 -> 91.4 ps
     spare_c2r4_flop_0/D: - -> 62.3 ps
     spare_c2r4_flop_0/SI: - -> 16.0 ps
     u_pix_in.frame_sync$_SDFF_PP0_/D: 106.9 -> 113.8 ps
   7 endpoints changed hold, func, FF slack by more than 2.0 ps or are new

* ``frame_sync`` (51.1 to 33.7 ps) is now driven by the spare flop through the
  port buffer, where release 2.0's register drove it through an inverter and
  a buffer.
* ``error_triple[17]/SI`` (28.5 to 12.6 ps) now takes the spare flop's QN
  directly, where it took the hold buffer of the hop before it.
* ``spare_c2r4_flop_0/SI`` (16.0 ps) and ``/D`` (62.3 ps) are new endpoints.
* ``hrdata[0]`` (92.2 to 97.7 ps) passes the NAND2 in place of the inverter.
* ``u_pix_in.frame_sync/D`` (106.9 to 113.8 ps) has the OAI21 as a new load on
  its start and reset nets.
* ``hrdata[4]`` (95.4 to 91.4 ps) changed no cell or wire. Its AND3 and
  inverter are 2.1 and 1.7 ps faster, because the extracted capacitance of the
  AND3's output fell from 6.0 to 4.6 fF once ``_014869_``, routed beside it,
  was rerouted to the NAND2.

The clock pin slew of the spare flop used and of the other flop on its leaf,
``clknet_leaf_120_core_clk``, is 8.5 ps at SS and 5.0 ps at FF in both
releases, since the leaf itself did not change.

Power by group
--------------

``make grade-eco-power-groups`` ran the sign-off's power check a second time
on release 2.1's layout with the activity of ``test=budget_max`` (a
configuration written in the build folder that adds only ``[power] workload``)
and set its groups beside the workload run's. A is the workload, B is
``budget_max``::

   power at TT in mW: A is build/signoff_1g2_eco/report.json, B is build/signoff_1g2_eco_power/budget_max/report.json
   group                   A         B     A - B
   clock tree           4.70      3.67      1.03
   registers            9.94      6.32      3.62
   combinational        5.37      2.38      2.99
   macros              87.35     87.34      0.01
   total              107.34     99.71      7.64
   the largest share of the difference, 3.62 of 7.64 mW, is in registers

The registers give 3.6 of the 7.6 mW, the combinational cells 3.0 and the
clock tree 1.0, and the macros' estimates are equal. ``flow/power_units.py``
splits the register and clock gate power by unit from the two runs' instance
tables (the units with the largest difference)::

   register and clock gate power by unit at TT in mW: A is build/signoff_1g2_eco/power/instances.tsv, B is build/signoff_1g2_eco_power/budget_max/power/instances.tsv
   unit                                A        B    A - B
   g_lane[*]                       3.465    1.827    1.639
   u_dct_col                       1.563    0.904    0.659
   u_dct_row                       1.066    0.599    0.467
   u_pass2                         0.809    0.420    0.389
   u_dct_transpose                 0.647    0.397    0.250
   u_coef_bank_b                   0.849    0.724    0.125
   all units                      10.008    6.357    3.651

The lanes, the two transforms, the transpose and pass 2 give 3.4 of the
3.65 mW. The workload's window is 46.5 us, of which its six slices stream
samples for about 41 us (88%), while ``budget_max``'s window is 13.8 us with
one slice of 6.8 us (50%), so the data path toggles for a smaller share of
the window. The clock tree's 1.0 mW was not split by unit. These units sit
behind clock gates, so the same cause would explain it, but that was not
measured.

Bench and checks
----------------

The bench changes, their runs and the bad copies are in ``runs/bench_2_1.rst``,
the four-state check and the spare and scan checks with their bad inputs in
``runs/checks_2_1.rst``. The missing check of release 2.0's bench that release
2.1's bench adds is in ``runs/bench_latency.rst``, section "Case without a
read across a slice end".

Not checked
-----------

* The sign-off's ``rtl`` check leaves 659 of 40,988 compare points to random cycles.
  The project's two-step proof of the final netlist against the patched RTL
  (``make grade-eco-equivalence``) covers every point.
* The half-rate receivers of the bench meet gaps of 4 and 5 once each, in
  ``test=regs``, and ``frame_sync`` is not checked in a run's first core
  reset. The four-state check drives no ``pix_sof`` at the first reset edge.
* The sign-off's mutant draw put no mutant on the hold register. The bench's
  bad copies show that it sees a hold of three cycles and a hold register
  without reset.
* Power and IR drop rest on the SRAMs' estimated power, as in release 2.0.
* What stands open at release 2.0 stands open here, but for the spares, of
  which three are now used.
