Workload power estimate
=======================

The logic power of the 1.2 GHz grade (clock network, registers and
combinational cells) can be estimated on the placed, clock-tree or routed
database, so that a change can be judged before it is routed. The estimate
runs the testbench's ``+test=workload`` on the stage's netlist and prices the
switching activity of that run in the router at TT::

   make power-estimate STAGE=8_cts FLOW_BUILD=build/lp/flow DESIGN_JSON=build/lp/design.json

``STAGE`` is ``7_detail_place``, ``8_cts`` or ``10_final``. ``DESIGN_JSON``
names the patched bench of the release (``build/eco_1g2/design.json`` for
release 2.1, ``build/lp/design.json`` for release 2.2). The result is written
to ``$(FLOW_BUILD)/power_<stage>/summary.txt`` as one line::

   logic_mw=20.176 clock_mw=4.758 register_mw=9.970 combinational_mw=5.448 macro_mw=20.169 total_mw=40.345 missing_pin_pct=0.000

Method
------

The netlist is the one that the stage writes (``7_detail_place.v``,
``10_final.v``). The clock-tree stage writes none, so one is written from
``8_cts.odb`` by the router. ``flow/power_activity.sh`` builds the locked
testbench of ``DESIGN_JSON`` around it in Verilator with the kit's cell models
(``tests/netlist/cell_models.py``) and the bench's own SRAM models, with
``--timing``, ``--x-initial unique`` and ``-j 4``. It runs the workload at the
design's core period with ``+verilator+rand+reset+2`` and seed 1. The bench
holds ``scan_en``, ``test_mode`` and ``scan_in`` at 0, as in the functional
mode, and the activity file shows no toggle on them. The run must end with
``BENCH PASS``, or the estimate stops. Verilator writes the activity of every
cell pin as SAIF (``--trace-saif``), over the whole run of 46.5 us, reset and
register setup included.

``flow/power_estimate.tcl`` then loads the stage with the kit's TT libraries
and the design's functional constraints. The routed stage reads its own SPEF,
and the other two take ``estimate_parasitics -placement``. Clocks are
propagated behind the tree and ideal on the placed stage. The SAIF is read
under ``mezz_enc_tb/dut``. The script counts the pins without activity and
fails when they are more than 1% of all pins. The groups are those of the
router's power report. Logic power is clock plus registers plus combinational
cells, and the SRAMs stand apart, because the sign-off adds its own macro
figures to theirs. The estimate reads none of the sign-off's files. Its
table of cells and its extraction were opened only to explain the
differences below.

=================================  ===============================================
File in ``power_<stage>/``         Content
=================================  ===============================================
``summary.txt``                    the summary line, written only on a pass
``power.rpt``                      power by group, internal, switching, leakage
``instances.tsv``                  power of every cell in mW, with its group
``annotation.txt``                 pins by source of activity
``activity/workload.saif``         activity of the workload run
``activity/workload.log``          the bench's log
``activity/times.txt``             build and run time of the simulation
=================================  ===============================================

A cell is put in the clock group of ``instances.tsv`` when a clock arrives at
one of its outputs. The table's sums equal the report's groups on every stage
below.

Calibration on release 2.1
--------------------------

Release 2.1's routed database, netlist and SPEF were copied from its release
run at commit ``7f9305f``. Its workload passed on the routed netlist, and all
251,177 pins got an activity from the SAIF.

================  ==========  ==========  ===========
Group (mW)        Estimate    Sign-off    Difference
================  ==========  ==========  ===========
Clock network     4.758       4.696       +1.3%
Registers         9.970       9.937       +0.3%
Combinational     5.448       5.366       +1.5%
Logic             20.176      19.999      +0.9%
================  ==========  ==========  ===========

The sign-off's figures are those of ``mezz_enc_1g2-eco1`` in
``runs/signoff.csv`` and its report. By kind of power the estimate gives
32.35 mW internal (sign-off 32.32 mW), 7.14 mW switching (6.97 mW) and
0.856 mW leakage (0.856 mW), macros included. Nearly all of the difference is
switching power. Cell by cell it changes sign along the clock tree (the
``core_clk`` root buffers are lower, the leaf buffers higher), which points to
wire capacitance rather than activity. The routed SPEF of the flow holds 10.2%
more wire capacitance than the sign-off's own TT extraction over the same
65,527 nets, 9.7% more on the clock nets. The registers' internal power,
which the activity sets, agrees within 0.1%.

The SRAMs come to 20.17 mW in the estimate and 20.15 mW in the sign-off's
table of cells. The sign-off's macro figure of 87.35 mW is that sum plus its
own macro figures (four times 14.4 and twice 4.8 mW), so compare logic power
only.

Placed and clock-tree stages
----------------------------

Release 2.0's placed, clock-tree and routed databases come from the same
release run. Release 2.1 changed only a few cells of release 2.0 by ECO, and
the two routed estimates agree to 1 uW per group, as the sign-off's figures
do. The workload passed on each netlist, with no pin left without activity.

================  ============  ============  ============  ===========
Group (mW)        Placed        Clock tree    Routed        Sign-off
================  ============  ============  ============  ===========
Clock network     1.125         4.968         4.758         4.696
Registers         10.139        10.026        9.969         9.937
Combinational     5.324         5.427         5.448         5.366
Logic             16.587        20.421        20.176        19.999
================  ============  ============  ============  ===========

The clock-tree estimate is 1.2% over the routed one, so a change can be
judged once the tree is built. Its clock network is 4.4% higher, because the
placement estimate gives the tree's wires more capacitance than the routed
SPEF. The registers are 0.6% higher and the combinational cells 0.4% lower.
After the tree the netlist has 16,842 buffers and inverters outside the clock
network and 20,206 when routed, and the estimate cannot see the ones that
routing adds.

The placed estimate is 18% under the routed one, and all of that is the
clock network. The placed stage has no tree, so the 694 tree buffers
(4.56 mW routed) are missing, and the root net of ``core_clk`` is driven by
the port, which no cell pays for. Only the 177 clock gates remain in the
clock group, and they carry the whole wire and pin load of their gated nets
(1.13 mW, against 0.20 mW routed). The registers are 1.7% higher, with ideal
clock edges and output wires estimated from the placement. The combinational
cells are 2.3% lower, with a third fewer buffers and inverters and twice as
many SLVT cells (4,454 against 2,453), which the later stages swap back to
LVT. Use the placed estimate for changes to the data paths, and compare
registers plus combinational cells (15.46 mW placed, 15.42 mW routed) rather
than logic power.

Run times
---------

The machine ran other builds beside these, with a load average of 10 to 30
on 15 cores.

====================  ==============  ===========  ========
Netlist               Verilator       Workload     Power
====================  ==============  ===========  ========
Release 2.1 routed    1,236 s         2,049 s      11 s
Release 2.0 placed    1,407 s         2,071 s      9 s
Release 2.0 tree      1,359 s         2,072 s      7 s
Release 2.0 routed    1,462 s         1,752 s      9 s
====================  ==============  ===========  ========

The first build traced every wire inside the cell models as well. That run
had passed only the first slice after 70 minutes and was stopped. The
models' inner wires serve only the timing checks, so
``flow/power_activity.sh`` now turns tracing off below each cell's ports,
which lets Verilator drop them. The pins of every cell still get their
activity.

Bad inputs
----------

``make power-estimate-bad`` runs both cases. A routed netlist whose
``bs_data[0]`` is cut from its driver and held at 0 (``flow/stuck_output.py``)
fails the bench::

   ERROR 8810.8 ns [workload]: slice 0 word 0: expected (outcome 0) first=1 last=0 data=e580000000109403, seen first=1 last=0 data=e580000000109402
     FAIL: the workload did not pass on build/h22_power/release_2_1/power_10_final/bad/stuck.v
   PASS the check failed on the bad input, as it must

A change inside the logic is not enough. With its first XOR2 made an XNOR2
(``flow/mutate_netlist.py``), release 2.1's routed netlist passed the workload,
and the check said so::

   FAIL the check passed a bad input

An activity file that keeps one cell in ten (``flow/thin_activity.py``)
fails the count of pins::

   FAIL: 89.80% of the pins have no activity, over the limit of 1%
   PASS the check failed on the bad input, as it must

Not checked
-----------

* Release 2.2 had no placed or routed database yet, so none was estimated.
* The simulation has no gate delays (only the 20 ps on flop outputs), so
  glitches in the combinational logic are not counted.
* The activity covers the whole run, reset and register setup included, and
  ``pix_valid`` is low for 8% of it.
* Only one seed of the random start values was run.
* The SRAMs' power depends on their Liberty models, which are estimates.
