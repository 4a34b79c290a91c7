Integration notes
=================

These notes are for the chip team that places ``mezz_enc`` as a hard block.
The ports, the register map, the resets and the crossings are specified in
*Mezzanine encoder interface*; the floorplan, power plan and clock plan in
*Mezzanine encoder specification*. Every figure below comes from the release
run of release 1.0 (``runs/release_1_0.rst``, a fresh clone built with ``make
signoff``) unless another run is named.

Releases 1.1.1 and 2.1.1
------------------------

Take release 1.1.1 for a chip at 1.0 GHz and release 2.1.1 for a chip at
1.2 GHz. Each is a metal-only change on release 1.1's or release 2.1's
routed database that lets a sticky clear run through a core reset, as
*Mezzanine encoder interface* gives under Resets. The base layers, the
outline, the pins, the pin order, the clock tree and the LEF abstract stay
as in the release before (``make mend-abstract-compare`` and ``make
grade-mend-abstract-compare`` compare the abstracts line for line), so a
chip built on release 1.1 or 2.1 takes the new metal masks alone.

What changes for you:

* ``make handoff-1.1.1`` writes release 1.1.1's views to
  ``build/handoff_1_1_1`` and ``make handoff-2.1.1`` release 2.1.1's to
  ``build/handoff_2_1_1``.
* The netlist, SPEF, GDS and timing models are the new release's. The scan
  chains and the constraints are unchanged, but the shift constraints now
  time ``scan_en`` with its 2.0 ns budget on both clocks.
* The ``ID`` revision is unchanged, so software cannot tell release 1.1.1
  from 1.1, or 2.1.1 from 2.1.

Release 1.1
-----------

Release 1.1 adds the read-only register ``SLICE_COUNT`` at 0x028 and reads 2
in the ``ID`` revision, as *Mezzanine encoder interface* gives. It was made
as an ECO on release 1.0's routed database, so these stay exactly as in
release 1.0: the outline, every pin's shape, layer and position, the pin
order, and the LEF abstract's pins and obstructions, reserved tracks
included (``make eco-abstract-compare`` compares the two abstracts). No
release 1.0 cell moved.

What changes for you:

* ``make handoff`` now writes release 1.1's views to ``build/handoff``.
  Release 1.0's views are written to ``build/handoff_1_0`` by ``make
  handoff-1.0``.
* The netlist, SPEF, GDS, timing models and constraints are release 1.1's.
* ``scan_chains.json`` changes: chain 9 (``core_clk``) grows to 642 flops and
  chain 16 (``hclk``) to 626, both within 650. The other chains and every
  scan port are unchanged.
* Software can read ``SLICE_COUNT`` to see that each encoder is still coding.
  It is undefined after power-up until a core reset has taken effect.

The figures in the other sections are release 1.0's; release 1.1's timing,
power and drop, with the change from release 1.0, are in the release 1.1 run
record (``runs/release_1_1.rst``).

Release 2.2: power recovery (in work)
-------------------------------------

Release 2.2 (``mezz_enc_1g2_lp``) is a new implementation of release 2.1. It
has release 2.1's function at every functional port, its pins and their
order, its outline, macro places, power grid and spare cells, and cuts the
logic's power with 17 clock gates and a leaner clock tree
(``runs/power_recovery_2_2.rst``). It is not yet released: its release run
has not been made, and these notes give what changes for you once it is.

What changes for you:

* New base masks: every cell is placed anew, so no mask of release 2.1
  serves release 2.2.
* The pins, the pin order and the outline of the LEF abstract equal release
  2.1's (``make lp-abstract-compare``). The obstructions do not differ either:
  the abstract closes M1 to M7 but for the reserved M6 and M7 tracks, which
  stay where release 2.1 has them, so the whole abstract equals release 2.1's
  line for line but for the comment that names the source database.
* The function and the port budgets are release 2.1's, and ``ID`` reads
  revision 3, so software cannot tell the two apart. A lockstep simulation
  of every bench run compares every functional port of the two RTLs at every
  clock edge (``runs/lockstep_2_2.rst``).
* ``make handoff-2.2`` writes release 2.2's views to ``build/handoff_2_2``,
  with the same files and names as release 2.1's.
* ``scan_chains.json`` changes throughout: the chains are stitched anew and
  hold two more flops, the longest 745 of 750. Each ``scan_out`` shows the
  last flop of its chain in the functional mode, which is not release 2.1's.
* The 504 spare cells stand where release 2.1's stood, and all are unused
  again.

Release 2.1: two-cycle frame sync
---------------------------------

Release 2.1 (``mezz_enc_1g2-eco1``) is release 2.0 with ``frame_sync`` held
for two cycles and revision 3 in ``ID``, as *Mezzanine encoder interface*
defines them. It was made on release 2.0's routed database with three spare
cells, and only metal and via shapes on M1 to M7 changed. Every cell and its
place, the fill, M8 and M9, the power grid, the pins, the pin order and the
clock tree are release 2.0's, so the base masks of release 2.0 serve release
2.1. The LEF abstract equals release 2.0's line for line (``make
grade-eco-abstract-compare``). Release 2.1 is declared at commit
``7f9305f``, whose release run gave SIGNOFF PASS at all four levels and
ended with status 0 (see the README).

What changes for you:

* ``make handoff-2.1`` writes release 2.1's views to ``build/handoff_2_1``,
  with the same files and names as release 2.0's.
* ``frame_sync`` is 1 at the edges ``E+2`` and ``E+3`` after an accepted
  ``pix_sof`` at ``E``, so a receiver at half the core rate, in phase with
  ``core_clk``, sees every frame start that comes 4 or more cycles after the
  one before. The third edge of a core reset ends any pulse. The interface
  gives the waveform for starts 1 to 3 cycles apart, which such a receiver
  cannot tell apart.
* ``frame_sync`` is now driven from its own register, one of the spare flops,
  through release 2.0's port buffer. Its arc from ``core_clk`` is shorter than
  release 2.0's (table below), and its budget of 0.50 ns is unchanged.
* ``ID`` bits 7:0 read 3. Software can tell release 2.1 from release 2.0 by
  it.
* ``scan_chains.json`` changes in chain 5 alone, which takes the spare flop
  at position 287 and grows from 744 to 745 flops. Every scan port and the
  other chains are unchanged.
* Of the 504 spare cells, 501 are left (83 flops). The three used are
  ``spare_c1r2_oai21_0``, ``spare_c2r4_flop_0`` and ``spare_c9r4_nand2_0``.
  ``doc/figures/eco_2_1_changes.png`` shows them in red over the block, with
  the wires of the 13 changed nets and the clusters left in light blue.

The ``frame_sync`` arc of the timing models, clock port to output at the
smallest load (ps), rise and fall:

=========  ===============  ===============
Corner     Release 2.0      Release 2.1
=========  ===============  ===============
SS         382.5 / 381.3    346.2 / 348.6
FF         224.6 / 226.0    207.4 / 207.0
=========  ===============  ===============

The mask layers whose shapes differ between release 2.0's GDS and release
2.1's (``make grade-eco-wiring``). Wire and patch shapes are drawn in the top
cell, and vias are instances of via cells, counted on each layer that the
via cell draws. No instance of a cell with base layers differs, so the base
layers, V0 and M8 to M9 have no change.

=========  =========  ====================  ==========
Layer      GDS        Wire and patch        Via cells
                      shapes that differ    that differ
=========  =========  ====================  ==========
M1         19/0       0                     35
M2         20/0       101                   132
V1         21/0       0                     35
V2         25/0       0                     97
M3         30/0       104                   154
V3         35/0       0                     57
M4         40/0       75                    116
V4         45/0       0                     59
M5         50/0       67                    82
V5         55/0       0                     23
M6         60/0       21                    41
V6         65/0       0                     18
M7         70/0       9                     18
=========  =========  ====================  ==========

From the block's own timing in the model check of the release run, the
``frame_sync`` port has +144.3 ps of setup slack at SS and +36.3 ps of hold
slack at FF (release 2.0: +100.4 and +54.3). Every other port's arcs are
release 2.0's within 0.1 ps. Their slack moves by up to 6.7 ps at SS and
0.7 ps at FF, because the register that stands for the mean clock arrival
changed when the spare flop joined the registers. Release 2.1's timing, power and drop, with the
change from release 2.0, are in its run record (``runs/release_2_1.rst``).

Release 2.0: the 1.2 GHz grade
------------------------------

Release 2.0 (``mezz_enc_1g2``) is release 1.1's function with ``core_clk`` at
0.833 ns. It takes release 1.1's place in your floorplan unchanged: the
outline, every pin's shape, layer and position, the pin order, the macro
places and the LEF abstract's pins and obstructions, reserved tracks
included, are release 1.1's (``make grade-abstract-compare`` compares the two
abstracts). The grade is signed off at commit ``baf411f`` (see the README).

What differs for you:

* ``make handoff-1g2`` writes the grade's views to ``build/handoff_1g2``,
  with the same files and names as release 1.1's.
* The timing models are the grade's, at SS and FF, and the functional
  constraints give ``core_clk`` a period of 833 ps. The port budgets are the
  same in ns, so the same external delays hold, now within a shorter cycle.
* Power and current are higher, because the clock is 20% faster and the
  block has about 2,100 more registers (figures below).
* The scan chains are longer: 16 ``core_clk`` chains of 744 and 745 flops
  and 2 ``hclk`` chains of 594, against at most 642 in release 1.1. Shift
  takes up to 16% longer, 7.45 us at 10 ns a bit.
* 504 spare cells (84 of them scan flops) and 84 tie cells stand in 42
  clusters over the standard-cell area, named ``spare_*``. Their inputs are
  tied and their outputs open, and each spare flop hangs on a free-running
  ``core_clk`` leaf with D, SI and SE tied low, outside the chains. They are
  for small metal-only changes on ``core_clk``. No spare flop is on
  ``hclk``, so a change like release 1.1's, which needed 65 ``hclk`` flops,
  needs more than the spares.
* ``rule_check.txt`` of the grade reports no shape for rules 5(a), 5(b)
  and 5(c), so the reserved tracks are free.
* The clock tree has a delay buffer ahead of the row transform's clock gate
  (``u_dct_row_u_gate_u_icg_clock_delay``), which sets that gate's registers
  into the spread of the others. It is held against repair and must not be
  removed in an ECO.
* The latency from a slice's last sample to its first word is 258 cycles
  (release 1.1: 236), within the 400 of the specification. Every other cycle
  relation at the ports is release 1.1's.

The grade's figures, from its release run (``runs/release_2_0.rst``):

=====================================  ==========================================
Figure                                 Value
=====================================  ==========================================
Power at TT, ``test=workload``         107.3 mW, of it 87.3 mW in the SRAM macros
                                       (estimate, at 14.4 and 4.8 mW each)
Supply current, ``VDD`` and ``VSS``    153 mA each at 0.7 V
Block's own static drop                2.66% (18.6 mV)
``core_clk`` insertion, SS / TT / FF   272 / 204 / 167 ps
``hclk`` insertion, SS / TT / FF       150 / 112 / 92 ps
=====================================  ==========================================

Port slack of the grade, worst over each group, from the block's own timing
in the model check of the release run (setup at SS, hold at FF):

=====================================  ========  ==========  ===========  ==========
Ports                                  Clock     Budget      Setup slack  Hold slack
                                                 (max, ns)   SS (ps)      FF (ps)
=====================================  ========  ==========  ===========  ==========
``pix_valid``, ``pix_sof``,            core_clk  0.40 in     +156.6       +21.3
``pix_data``
``bs_valid``, ``bs_first``,            core_clk  0.45 out    +138.1       +48.5
``bs_last``, ``bs_data``
``frame_sync``                         core_clk  0.50 out    +100.4       +54.3
AHB inputs                             hclk      1.2 in      +626.3       +18.0
``hreadyout``, ``hresp``, ``hrdata``   hclk      1.2 out     +358.3       +61.8
=====================================  ========  ==========  ===========  ==========

The grade's timing models were checked against its routed block as release
1.0's were, in a top timed at 0.833 ns (``make grade-model-check``). The same
derate note holds for them.

Hand-off views
--------------

``make handoff`` builds the routed block from the committed files and writes
the views to ``build/handoff``; ``make signoff`` builds them too and then
checks them. The target fails if a view is missing, empty or unfinished.

=========================  ==============================================================
File                       Content
=========================  ==============================================================
``mezz_enc.gds``           Layout, with the kit's cell layouts merged. The six fakeram7
                           cells are empty black boxes of their outline: the kit has
                           only LEF views of them, so your merge must bring their
                           layouts.
``mezz_enc.lef``           Abstract, class BLOCK, 306.72 x 155.52 um, origin 0 0, to
                           be placed in R0 only (see Routing over the block).
``mezz_enc_ss.lib``        Timing model at SS (0.63 V, 100 C) with the routed
                           parasitics, from the functional constraints without
                           ``set_driving_cell``, written in a session of its own.
``mezz_enc_ff.lib``        The same at FF (0.77 V, 0 C), in a session of its own, so
                           that the fast model has the fast clock-to-output delays.
``mezz_enc.v``             Routed netlist, with scan.
``mezz_enc.spef``          Parasitics of the routed block.
``mezz_enc_func.sdc``      Functional constraints as written by the timer, every port
                           budget resolved to a number.
``mezz_enc_shift.sdc``     Scan shift constraints, the same way.
``pin_order.cfg``          The pin order as written for this block.
``scan_chains.json``       The 18 chains: clock, length and flops in shift order.
``rule_check.txt``         The rule check of rules 5(a), 5(b) and 5(c) on the routed
                           database.
=========================  ==============================================================

Outline and pins
----------------

The die is 306.72 x 155.52 um (47,701 um2), fixed at RTL freeze, and the
core sits 2.16 um inside it. North and south pins are on M5, east and west
pins on M4, each 0.024 um wide on a routing track. Positions are pin centres
from the block's origin, in um.

=====================================  =====  =====  ===================
Pins                                   Edge   Layer  Position
=====================================  =====  =====  ===================
``core_clk``                           north  M5     x 9.180
``core_rst_n``                         north  M5     x 45.996
``frame_sync``                         north  M5     x 82.812
``hclk``, ``hresetn``, ``hsel``        north  M5     x 190.188 to 192.636
``htrans``, ``hwrite``, ``hsize``      north  M5     x 193.884 to 200.028
``hready``, ``hreadyout``, ``hresp``   north  M5     x 201.276 to 203.724
``haddr[11:0]``                        north  M5     x 204.972 to 218.556
``hwdata[31:0]``                       north  M5     x 219.804 to 258.012
``hrdata[31:0]``                       north  M5     x 259.260 to 297.516
``pix_valid``, ``pix_sof``             west   M4     y 54.444, 58.668
``pix_data[9:0]``                      west   M4     y 62.892 to 101.100
``bs_valid``, ``bs_first``,            east   M4     y 9.324, 11.388,
``bs_last``                                          13.500
``bs_data[63:0]``                      east   M4     y 15.564 to 146.172
``scan_en``, ``test_mode``             south  M5     x 9.180, 11.436
``scan_in[17:0]``                      south  M5     x 13.644 to 279.132
``scan_out[17:0]``                     south  M5     x 49.356 to 297.516
=====================================  =====  =====  ===================

``flow/pin_order.cfg`` (``pin_order.cfg`` in the views) gives the order of
the pins within each stretch.

Routing over the block
----------------------

The block routes signals on M1 to M7. One M6 track and one M7 track in four
stay free of block wiring over the whole block for your nets that cross it:
from the block's origin, the reserved tracks lie 0.144 um and then every
0.256 um apart, in y on M6 and in x on M7. The rule check reports any block
shape on them (rule 5(c), 0 shapes in ``rule_check.txt``).

The abstract gives your router exactly that. M1 to M5 and the vias V1 to V5
are closed over the whole block, apart from a hole around each signal pin
(the pin grown by 0.024 um), so you reach a pin along its own track from
outside. M6 and M7 are closed in strips between the reserved tracks, each
reserved track open over the whole block with 0.032 um on each side, and V6
is open where two reserved tracks cross. The M1 to M7 obstructions carry a
design rule width of the layer's minimum width, so your router keeps only the
minimum spacing from them, and your wires over the block must be of minimum
width. V7, M8 and V8 are closed over the block, and M9 is closed between the
supply straps, 1.0 um clear of them. Place the block in R0 at an origin on a
multiple of 8.64 um with the kit's track offsets, so that your tracks fall on
the block's; a flipped block would put its M5 pins 0.024 um and its M6 tracks
0.032 um off your tracks.

In a test die of 622.08 x 311.04 um with the abstract placed at (155.52,
77.76) um, 20 nets crossing west to east and 20 crossing north to south
routed on one reserved M6 or M7 track each, with no router violation and no
shape over the block off a reserved track (``runs/abstract_trial.rst``).
``make abstract-trial`` repeats it.

Power
-----

``VDD`` and ``VSS`` are pins on the M9 straps (1.6 um wide, every 21.6 um,
14 straps of each). Connect them from above, or run your own M9 straps onto
them across the block's edge. M8 carries the block's horizontal mesh.

=====================================  ====================================
Figure                                 Value
=====================================  ====================================
Power at the workload, TT              86.1 mW, of it 72.9 mW in the SRAM
                                       macros (estimate)
Supply current, ``VDD`` and ``VSS``    123 mA each at 0.7 V
Block's own static drop, ``VDD``       2.22% (15.5 mV)
Block's own static drop, ``VSS``       2.09% (14.7 mV)
=====================================  ====================================

The power comes from the ``workload`` run's activity (a run without cell
delays, so glitch power is left out) at TT. The drop is the block's own,
computed with ideal supplies at its 14 M9 pin shapes per net; your grid's
drop to those straps comes on top, and the two must stay within your budget
together.

Timing
------

``core_clk`` runs at 1.0 GHz and ``hclk`` at 400 MHz, asynchronous to each
other, within the limits that *Mezzanine encoder interface* gives under its
port table. The port budgets of the functional constraints count from the mean
arrival of the block's own registers, so a register of yours clocked at that
arrival sees the budget below. The slack is the block's own, from the sign-off
run, at SS for setup and at FF for hold, worst over the group.

=====================================  ========  ==========  ===========  ==========
Ports                                  Clock     Budget      Setup slack  Hold slack
                                                 (max, ns)   SS (ps)      FF (ps)
=====================================  ========  ==========  ===========  ==========
``pix_valid``, ``pix_sof``,            core_clk  0.40 in     +344.1       +22.5
``pix_data``
``bs_valid``, ``bs_first``,            core_clk  0.45 out    +196.1       +87.7
``bs_last``, ``bs_data``
``frame_sync``                         core_clk  0.50 out    +222.1       +102.5
AHB inputs                             hclk      1.2 in      +709.5       +19.9
``hreadyout``, ``hresp``, ``hrdata``   hclk      1.2 out     +582.4       +66.7
=====================================  ========  ==========  ===========  ==========

The sign-off's tables list a port only where it ends an endpoint's worst
path; ``runs/timing_models.rst`` gives every port in the flow's timer.
``hresetn`` is timed as an ``hclk`` input too: its recovery slack is
+1,079 ps at SS and its removal slack +22.7 ps at FF, at the two flops of its
synchronizer. ``core_rst_n`` is bounded by a maximum delay of 1 ns to the
first flop of its synchronizer.

Clock insertion delay, as the sign-off measures it to the registers (the same
in ``func`` and ``shift``, which differ in period only):

==========  ======  ======  ======
Clock       SS      TT      FF
==========  ======  ======  ======
core_clk    262 ps  197 ps  161 ps
hclk        149 ps  112 ps  91 ps
==========  ======  ======  ======

The timing models match the routed block's own timing to within 1 ps at the
pixel, bitstream, ``frame_sync`` and AHB ports, at SS and at FF
(``make model-check``, ``runs/timing_models.rst``). Their setup and hold arcs
include the block's 5% derates, but their clock-to-output arcs do not, so
derate the ``mezz_enc`` instance's cell and net delays at the top as the
block does (``-early 0.95``, ``-late 1.05``). If you exempt the instance,
outputs read up to 37 ps early at SS, and output hold looks up to 27 ps (SS)
or 15 ps (FF) better than it is. Timed against the functional budgets with
your registers at the block's mean register arrival, the models give the
block's input slack to within 0.6 ps, and an output slack 5 to 25 ps below
the block's own, because a model cannot carry the clock path that the
block's launching register shares with its reference register. The models
cover the functional mode at SS and FF. They were checked at a 10 fF load and
the driving cell's slew; their clock tree paths, minimum period and pin
limits were not checked.

Resets
------

Both resets are active low.

``core_rst_n`` may change at any time: it enters a two-flop synchronizer on
``core_clk`` as data, the core is reset from the third rising edge that
samples it at 0, and ``bs_valid`` and ``frame_sync`` are 0 from the fourth.
Hold it low for at least 4 ``core_clk`` cycles. ``hresetn`` is an ``hclk``
input that your fabric releases on ``hclk``; hold it low for at least 4
``hclk`` cycles. The two may be asserted together, in any order and overlap,
and each may be asserted alone. The wait states of the first transfers after
``hresetn`` rises are given in *Mezzanine encoder interface*, section First
transfer after a reset.

Test
----

In scan shift both clocks run at 10 ns, and ``test_mode`` and ``scan_en`` are
driven as *Mezzanine encoder interface* gives under its port table. The 18
chains (16 on ``core_clk`` of 609 or 610 flops, 2 on ``hclk`` of 561 and 562)
enter at ``scan_in[17:0]`` and leave at ``scan_out[17:0]``;
``scan_chains.json`` lists each chain's flops from ``scan_in`` to
``scan_out``. The scan flops have only an inverting output, so each flop
passes its value on inverted; the shift simulation of the final netlist loads
a distinct pattern into every position, reads every flop back and compares it
with the position that ``scan_chains.json`` gives. While ``test_mode`` is 1
both reset synchronizers are bypassed, so the tester drives the registers'
resets from the reset ports; while ``scan_en`` is 1 every clock gate is open.
Capture is the functional logic with ``scan_en`` at 0; it is covered by the
equivalence proof of the final netlist and was not simulated.

Limits of the views
-------------------

* The SRAM macros have typical timing views only and abstract layouts, so
  their paths, their power and the IR drop are estimates, and DRC at their
  edges was judged against their outline alone. The GDS leaves out their
  layouts.
* The sign-off's DRC deck runs on a sample of the die's 10 um windows; the
  windows judged so far are listed in ``runs/drc_windows.rst``.
* One set of RC rules serves the slow and the fast corner.
