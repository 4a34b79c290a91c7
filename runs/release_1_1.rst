Release 1.1
===========

Release 1.1 of ``mezz_enc`` is commit ``84787b0``. It adds the slice counter
``SLICE_COUNT`` by a functional ECO on release 1.0's routed database, as
*Mezzanine encoder specification*, section "Release 1.1: slice counter",
plans it. It was built once from a fresh clone with an empty build folder and
an empty home folder::

   git clone <repository> release && cd release
   make signoff FLOW_THREADS=8 SIGNOFF_ARGS=--record

The one make call rebuilt release 1.0 from synthesis to GDS and signed it off
as before, then applied the ECO, ran every own check on the ECO's database and
signed the ECO off with its own configuration. It took 3,801 s (63 minutes) on the
15-core machine and ended with status 0:

====================================================  ======================
Step                                                  Result
====================================================  ======================
Release 1.0: flow, own checks, views                  pass
Release 1.0: whole sign-off (``build/signoff_full``)   SIGNOFF PASS, 28 checks
ECO: patched synthesis to GDS                         done
ECO: own checks and release 1.1 views                 pass
ECO: whole sign-off (``build/signoff_eco``)            SIGNOFF PASS, 29 checks
ECO: gate-level figures, model check                  pass
====================================================  ======================

Release 1.0's routed DEF in this run is byte for byte that of the release 1.0
run, and the ECO's routed DEF repeats that of a separate build of the ECO at
the same thread count.

Verdicts
--------

Release 1.0 (``build/signoff_full``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 50 s
    PASS  bench        16 of 16 items passed, 228 s
    PASS  slack        48 of 48 items passed, 323 s
    PASS  rtl          7 of 7 items passed, 1013 s
    PASS  drc          3 of 3 items passed, 1288 s
    PASS  mutants      2 of 2 items passed, 1441 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS mezz_enc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ECO (``build/signoff_eco``)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  crossings    7 of 7 items passed, 218 s
          note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  bench        16 of 16 items passed, 235 s
    PASS  equiv        6 of 6 items passed, 280 s
    PASS  slack        48 of 48 items passed, 288 s
    PASS  frozen       6 of 6 items passed, 294 s
          note: placement: frozen.except allows 48 changes
    PASS  clocks       16 of 16 items passed, 646 s
    PASS  rtl          7 of 7 items passed, 914 s
          note: not a full proof: 642 of 34613 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 1210 s
          note: the deck ran on 100 of the die's 496 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1349 s
    PASS  goals        12 of 12 items passed, 0 s
    SIGNOFF PASS mezz_enc-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``signoff/pending`` is empty. The ECO's ``frozen`` check read its start, the
routed DEF of release 1.0 copied to ``build/eco/start.def``, and reported::

    ports        0 changes
    pins         0 changes
    pin_order    0 changes
    outline      0 changes
    placement    0 changes
    listed       0 frozen.except names that match no change

=============  =======  ======  =============================================
Goal           Figure   Bound   Note
=============  =======  ======  =============================================
cells_moved    0        0       no release cell moved
cells_added    473      600     435 of the netlist update, 38 of repair
cells_removed  48       48      the replaced cells, all listed
cells_resized  0        --      no release cell was resized (not a goal)
nets_rerouted  917      1,200
=============  =======  ======  =============================================

Before and after
----------------

Both columns are the sign-off's own figures from this run, release 1.0's
configuration against the ECO's. Setup slack is the worst of register and
output checks.

======================================  ==========================  ==========================
Figure                                  Release 1.0                 Release 1.1
======================================  ==========================  ==========================
Setup slack, func, SS / TT / FF         +32.7 / +288.8 / +338.7 ps  +20.1 / +289.4 / +336.7 ps
Hold slack, func, SS / TT / FF          +37.2 / +23.0 / +13.7 ps    +28.8 / +16.6 / +8.5 ps
Setup slack, shift, SS / TT / FF        +7,282 / +7,491 / +7,599    +7,204 / +7,442 / +7,569
                                        ps                          ps
Hold slack, shift, SS / TT / FF         +37.2 / +23.0 / +13.7 ps    +28.8 / +16.6 / +8.5 ps
Clock skew at the registers             25.1 ps                     28.3 ps
Port skew                               11.5 ps                     16.6 ps
Clock pin slew at TT (limit 60 ps)      27.2 ps                     52.6 ps
core_clk insertion, SS / TT / FF        262 / 197 / 161 ps          263 / 198 / 161 ps
hclk insertion, SS / TT / FF            149 / 112 / 91 ps           151 / 113 / 92 ps
Registers (sign-off count)              10,874                      10,971
Placed cells (without taps and fill)    48,859                      49,284
Utilization, routed                     49.1%                       49.3%
Scan chains                             16 of 609 or 610, 561, 562  chain 9 642, chain 16 626,
                                                                    the others unchanged
Rules 5(a) / 5(b) / 5(c)                0 / 0 / 0                   0 / 0 / 0
SLVT share                              4.91%                       4.94%
Power (workload, TT), of it macros      86.07 mW, 72.93 mW          86.22 mW, 72.93 mW
Static IR drop, VDD                     2.218% (15.525 mV)          2.218% (15.526 mV)
``hrdata`` setup at SS, hold at FF      +553.2 ps, +58.3 ps         +469.3 ps, +56.3 ps
Wire length, vias                       314,302 um, 491,590         321,200 um, 497,919
DRC markers judged (100 windows)        0                           0
Coverage, mutants (default draw)        100%, 100%; 96.7%, 95%      100%, 100%; 96.7%, 95%
Gate-level workload, final netlist      8,192 cycles, latency 236   8,192 cycles, latency 236
======================================  ==========================  ==========================

The ``hrdata`` slack is the worst over the 32 outputs in the flow's timer, in
the block sessions of ``make model-check``; the other rows are the sign-off's.

The ECO costs 12.6 ps of setup at SS, on the release 1.0 path of
``u_dct_row``'s product cone whose 7 gates the netlist update rebuilt (the
flow's timer gave that path -24.8 ps in a first version of the ECO without
setup repair), and 5.2 ps of
hold at FF. The clock skew stays within the tree's 30 ps bound; the flow's
``10_clock_tree.rpt`` gives a spread of 28.9 ps on ``core_clk`` and 25.7 ps on
``hclk``, against 25.4 and 8.9 ps in release 1.0. The clock pin slew nearly
doubled, to 52.6 ps against the 60 ps limit, on the leaves that took new
flops (the worst at ``u_slice_count.count_gray[5]``).

The ECO in numbers
------------------

=======================================  ====================================
Step                                     Result
=======================================  ====================================
Netlist update                           97 flops and 338 gates added, 48
                                         release cells replaced, 697 nets with
                                         other pins; 10 new loads of ``haddr``
                                         moved behind the ports' buffers
Scan                                     chain 9 (``core_clk``) 610 to 642
                                         flops, chain 16 (``hclk``) 562 to 626;
                                         16 new synchronizer first stages
Placement                                4,929 filler and decap cells cleared;
                                         new cells moved by 27.3 um at most
Clock leaves                             97 flops on 16 leaves, none
                                         over 24 sinks (``eco_2_clocks.rpt``)
Repair                                   38 cells (slew, setup, hold)
Routing                                  753 nets of the change routed again,
                                         0 router violations, 0 wiring faults
Fill                                     4,335 removed cells back in place
                                         under their names, 594 displaced,
                                         1,002 new
=======================================  ====================================

.. image:: ../doc/figures/eco1_cells.png
   :width: 600
   :alt: new cells of the ECO over the block

The picture (``doc/figures/eco1_cells.png``, north up) shows the new cells
over the block: the slice count in red beside the packer's bitstream flops
in orange, the count synchronizer in blue between them and the bus slave,
and the other new cells in green, most of them the read multiplexer and
decode near the north pins. The green cells at the west edge are the 7
rebuilt gates of ``u_dct_row`` and their repair. Grey boxes are the SRAMs.

Own checks
----------

Every own check ran on release 1.0's database and on the ECO's in the same
run, and each check's bad inputs failed it as they must:

=====================================  =========================  =============================================
Check                                  Release 1.0                Release 1.1 (ECO)
=====================================  =========================  =============================================
Scan shift and flop order              ``SCAN PASS: 18 chains``,  ``SCAN PASS: 18 chains``, 10,969
(``scan-sim``), 5 bad inputs fail      10,872 flops               flops at their positions in the new
                                                                  chain list
Four-state resets (``xcheck``), bad    ``XCHECK PASS``, 4 phases  ``XCHECK PASS``, 4 phases, with
netlists fail                                                     2,369 reads of ``SLICE_COUNT`` and no
                                                                  unknown bit; an open and a tied count
                                                                  flop fail it (``eco-xcheck-count-bad``)
Equivalence of the final netlist       EQUIVALENT (exit 0)        EQUIVALENT (exit 0), against the
(``equivalence-final``)                                           patched RTL
Rules 5(a) / 5(b) / 5(c)               0 / 0 / 0                  0 / 0 / 0
SLVT share                             4.91%                      4.94%
Floorplan, pins, chains                every line PASS            every line PASS, chains 562 to 642
(``check-routed``)
Abstract (``abstract``, trial)         pass                       pass; pins, outline and obstructions
                                                                  equal release 1.0's
                                                                  (``eco-abstract-compare``, a moved
                                                                  pin fails it)
Hand-off list                          11 views                   11 views
Timing models (``model-check``)        within 1 ps at SS and FF   within 1 ps at SS and FF
Gate-level figures                     8,192 cycles, latency 236  8,192 cycles, latency 236
Count synchronizer (``count-sync``)    --                         ``COUNT_SYNC PASS``, 1,576 torn samples
                                                                  rejected; the copy without the filter
                                                                  lets them through
Frozen list                            --                         the committed list equals the run's
(``eco-frozen-list-check``)
=====================================  =========================  =============================================


Not checked
-----------

* Torn reads cannot occur in the zero-delay simulations of the bench and the
  gate-level runs. ``make count-sync`` simulates the synchronizer alone with
  skewed bits and a random first stage near the edge; it is a simulation,
  not a proof.
* The bench reaches at most 9 slices between core resets, so the count's
  upper bits and its wrap are seen only in ``make count-sync``.
* A synchronizer cleared by ``hresetn`` could not be told apart at the ports,
  because the slave's wait states after the fabric reset outlast it.
* The SRAM views, the DRC windows and the other limits of release 1.0 stand
  for release 1.1 as well.
