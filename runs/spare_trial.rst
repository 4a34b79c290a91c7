Spare cells on release 1.1
==========================

Release 2.0 (``mezz_enc_1g2``) carries spare cells for later metal-only
changes. ``flow/spare_cells.tcl`` places them as clusters on a grid over the
core, and this trial put them into release 1.1's routed database to find out
whether the sign-off accepts spares inserted in the layout, or whether they
must be instantiated in the RTL.

The spares
----------

A cluster holds 12 spare cells and one tie cell of each level, in three rows
of the cluster's own. All are LVT cells. The library has no multiplexer, so
the AO22 stands in for one: with one of the cluster's inverters on the select
it forms a 2:1 multiplexer.

==============  ====================  ==========  ===========
Kind            Master                In a        Inputs tied
                                      cluster
==============  ====================  ==========  ===========
inverter        ``INVx1``             2           low
NAND2           ``NAND2x1``           2           high
NOR2            ``NOR2x1``            2           low
AOI21           ``AOI21x1``           1           high
OAI21           ``OAI21x1``           1           low
AOI22           ``AOI22x1``           1           high
AO22 (mux)      ``AO22x1``            1           high
scan flop       ``SDFHx1``            2           low (D, SI, SE)
tie cells       ``TIELOx1``,          1 + 1       no inputs
                ``TIEHIx1``
==============  ====================  ==========  ===========

Every output is left open, the flop's QN too. Each tie net carries 15 input
pins. A spare flop's CLK goes to the core clock before the tree is built, so
that the tree builder hangs it on an ungated leaf of ``core_clk``. In a
database that already has its tree, the flop takes the nearest free-running
leaf, that is a leaf whose path to the ``core_clk`` port passes buffers only.
Names follow ``SPARE_PATTERN`` with the cluster and the kind, for example
``spare_c3r1_nand2_0``, and the tie nets are ``spare_c3r1_low`` and
``spare_c3r1_high``. The list of inserted spares (name, master, place,
cluster, kind) is written to ``reports/spare_cells.txt`` of the stage.

The padded masters (AOI22, AO22 and the flops, each with five or more signal
pins) never end a row of the cluster, and one free site separates every two
cells, so the padding rule holds whatever the placer puts beside a cluster.
A cluster covers 3.40 x 0.81 um and 1.76 um2 of cells.

``SPARE_CLUSTERS="10 5"`` divides the core into a grid of 10 columns and 5
rows, 30.24 um square. Each grid cell gets one cluster at the place nearest
its centre where the three rows are free of macros, halos and taps. A grid
cell that is less than a quarter rows gets none, so that the narrow strips
beside the macros do not take clusters a few microns apart. Eight cells are
skipped, six of them under the coefficient and cost macros, which leaves 42
clusters:

==========================================  ===========================
Quantity                                    Value
==========================================  ===========================
clusters                                    42
spare cells                                 504 (84 of them flops)
tie cells                                   84
share of the grade's synthesized cells      1.1% (of 45,064)
share of release 1.1's placed cells         1.0% (of 49,284)
cell area of the spares and ties            74.1 um2
==========================================  ===========================

A grid of 8 by 5 gives 37 clusters (444 spares), and 9 by 5 gives 40 (480).
Of these, 10 by 5 leaves the smallest distance from a point of the standard
cell area to its nearest cluster.

Running the trial
-----------------

Set ``TRIAL`` to a build folder of your own and copy release 1.1's routed
database there under the name that the script reads::

   mkdir -p $TRIAL && cp build/eco/flow/10_final.odb $TRIAL/10_final.odb
   SPARE_CLUSTERS="10 5" SPARE_PATTERN='spare_*' make -f flow/Makefile pnr-script \
     SCRIPT=flow/spare_trial.tcl FLOW_BUILD=$TRIAL FLOW_THREADS=4
   python3 flow/spare_trial_config.py signoff/mezz_enc-eco1.toml \
     --def $TRIAL/spare_trial.def --out $TRIAL/mezz_enc-eco1.toml
   signoff run $TRIAL/mezz_enc-eco1.toml -j 4 --early $TRIAL/spare_trial.def --out $TRIAL/early
   signoff run $TRIAL/mezz_enc-eco1.toml -j 4 --only equiv,rtl,structure,crossings --out $TRIAL/logic

``flow/spare_trial.tcl`` removes the filler and decap cells within 8 um and
six rows of each cluster, locks every other cell, legalizes the spares alone
and checks that no other cell moved. It then fills the gaps again and writes
``spare_trial.def``, ``spare_trial.odb`` and the netlist ``spare_trial.v``.
The spares are placed but not routed. The configuration is the ECO's, with
the frozen list left out of its includes, the DEF pointed at the trial and
no GDS, since none of these checks reads one.

The trial's insertion gave::

   created 588 spare cells in 42 clusters of a 10 by 5 grid
   removed 10636 filler and decap cells around the clusters
   found 51 free-running leaves of core_clk
   clocked 84 spare flops from 25 leaves

Legalizing moved the spares by 0.36 um on average from their planned
places. Five moved more than 12 rows (3.24 um), the farthest
(``spare_c6r3_flop_0``) by 7.4 um, where the logic around the cluster left
no nearer room.

Results
-------

=============  ===========================  =====================================
Check          First run                    Second run
=============  ===========================  =====================================
lock           PASS                         PASS, 2 of 2
placement      PASS                         PASS, 2 of 2 (taps)
exceptions     not run                      PASS, 3 of 3
constrained    not run                      PASS, 19 of 19
sdc            not run                      PASS, 21 of 21
structure      ERROR                        PASS, 7 of 7
equiv          not run                      PASS, 6 of 6
crossings      ERROR                        PASS, 7 of 7
rtl            ERROR                        PASS, 7 of 7
=============  ===========================  =====================================

The first run named each tie net as its tie cell, which a Verilog netlist
cannot hold. The sign-off's netlist reader stopped on the first one, and
``rtl``, ``structure`` and ``crossings`` failed before they judged anything.
Both first runs were stopped there::

   ERROR rtl          0 of 1 items passed, 39 s
           error run: yosys exited with 1: .../logic/layout/final.v:216006: ERROR: Cannot add cell
           `\spare_c0r0_tie_high' because a signal with the same name was already created at
           .../logic/layout/final.v:53340.7-53340.26!

The tie nets now end in ``_low`` and ``_high``, and both runs were repeated
on the new database. The early run ended with ``SIGNOFF PARTIAL
mezz_enc-eco1 (not signed off): 5 passed`` and the logic run with
``SIGNOFF PARTIAL mezz_enc-eco1 (not signed off): 4 passed``, with the same
notes as release 1.1's own sign-off::

   PASS  structure    7 of 7 items passed, 70 s
           note: unread inputs that are listed: 1
   PASS  equiv        6 of 6 items passed, 118 s
   PASS  crossings    7 of 7 items passed, 170 s
   PASS  rtl          7 of 7 items passed, 730 s
           note: not a full proof: 642 of 34613 compare points rest on 20000 random cycles

No check needed an entry for the spares: ``structure`` takes neither the open
outputs nor the tied inputs as a fault, and ``equiv`` and ``rtl`` take the
spare flops, which drive nothing, as no compare point.

Decision
--------

The spares are inserted in the layout. Every check that the trial ran passes
on them without an ``[[allow]]`` entry, so the grade's RTL stays free of
spare instances, and its flow runs ``flow/spare_cells.tcl`` after the scan
swap, with ``SPARE_CLUSTERS`` and ``SPARE_PATTERN`` set.

In the grade's flow
-------------------

The grade's RTL went through synthesis and placement with both variables set
(``FLOW_THREADS=4``) and then through the clock tree stage. The spares stay
where the scan swap put them, FIXED, through every stage:

======================  ======  ======  ====================
Stage                   Spares  Status  At the listed place
======================  ======  ======  ====================
``4_scan_swap``         588     FIXED   588
``5_global_place``      588     FIXED   588
``6_scan_stitch``       588     FIXED   588
``7_detail_place``      588     FIXED   588
======================  ======  ======  ====================

The scan stitch left the spare flops out (``left 84 spare flops matching
spare_* out of the chains``), and the 18 chains hold 594 to 612 flops. The
placed layout passes ``check_placement``, the rule check (``5(b) 0 missing
padding: 0 sides under one site (0.054 um) of 25363 cells``) and the
floorplan check with ``SPARE_PATTERN`` set. The scan shift simulation of the
placed netlist, given the pattern, lists the 84 spares and passes::

   84 spare flops matching spare_* are the only scan flops outside the chains
   SCAN PASS: 18 chains

Without the pattern it fails on the first spare, and with the pattern it
still fails on a chain list that leaves out one ordinary flop. The
equivalence checker proved the stitched netlist, spares included, equal to
the grade's RTL (``make equivalence``, EQUIVALENT, exit 0).

Repair in the stitch and placement stages found the 84 tie nets too large
and would have split them. It left them as they are, because the insertion
holds the tie nets and the spare gates against repair.

After the clock tree stage every spare flop hangs on an ungated leaf of the
tree, 84 flops on 37 leaves, and ``check_spares.py`` passes on ``8_cts.def``.
On ``7_detail_place.def`` it fails on every spare flop, as it must before the
tree is built (``CLK is on the port net core_clk, not a leaf of the tree``).

Release 1.0's flow, run to detailed placement with the variables unset and
``FLOW_THREADS=8``, gave DEF files of stages 4 to 7 and a chain list
identical byte for byte to release 1.0's build.

The spare check
---------------

``flow/check_spares.py`` reads a routed DEF, the list of inserted spares
(by default ``reports/spare_cells.txt`` beside the DEF) and the chain list.
It prints one line for each cluster and each failing spare, and fails on a
missing or unlisted spare, a spare moved or of another master, an input not
on a spare tie net, a loaded output, a tie net that reaches any other pin, a
spare flop with D, SI or SE not tied low or with CLK not on a free-running
leaf of ``core_clk``, and a spare in a chain. On the trial's DEF it passes::

   588 listed spare cells in 42 clusters (42 ao22, 42 aoi21, 42 aoi22, 84 flop, 84 inv, 84 nand2,
   84 nor2, 42 oai21, 42 tie_high, 42 tie_low), 588 in the layout, 84 flops on free-running leaves of core_clk
   SPARES PASS

``flow/bad_spares.py`` writes copies of a DEF with one fault each, and the
check fails on every one:

=====================  ==========================================================================
Copy                   Failure
=====================  ==========================================================================
``missing_spare``      ``spare_c5r0_nand2_0: missing from the layout``
``logic_input``        ``spare_c5r0_nor2_1: input A is on _014344_ (driven by _049278_ Y), not a
                       spare tie``
``gated_clock``        ``spare_c5r0_flop_1: CLK net clknet_0__12443_ is behind the clock gate
                       u_ahb_regs.g_scale\[5\].u_gate.u_icg``
``loaded_output``      ``spare_c5r0_inv_0: output Y is loaded by _79059_ A3``
``spare_in_chain``     ``spare_c5r0_flop_1: is in scan chain 0`` (a chain list with a spare
                       flop added, written with ``--chains``)
=====================  ==========================================================================

Not checked
-----------

* The trial's spares were not routed, so neither the router nor DRC, LVS and
  the rule check of routed wires has seen their nets. The early and logic
  checks read connectivity only.
* No timing, power or IR drop was run on the trial. The 84 spare flops join
  25 of the 51 free-running leaves of ``core_clk``, none past 24 sinks.
* The grade's flow was not run past the clock tree stage with the spares, so
  ``check_spares.py`` has judged the tree stage of the grade but no routed
  database of it.
* The scan check counts scan flops only. The two ``hresetn`` synchronizer
  flops, which have no scan twin, stay outside the chains as before and are
  not listed.
