Integration notes
=================

These notes are for the chip team that places ``mezz_enc`` as a hard block.
The ports, the register map, the resets and the crossings are specified in
*Mezzanine encoder interface* (``doc/interface.rst``); the floorplan, power
plan and clock plan in *Mezzanine encoder specification* (``doc/plan.rst``).

Hand-off views
--------------

``make handoff`` builds the routed block from the committed files and writes
the views to ``build/handoff``. It fails if a view is missing, empty or
unfinished.

=========================  ==============================================================
File                       Content
=========================  ==============================================================
``mezz_enc.gds``           Layout, with the kit's cell layouts merged. The six fakeram7
                           cells are empty black boxes of their outline: the kit has
                           only LEF views of them, so the chip's merge must bring their
                           layouts.
``mezz_enc.lef``           Abstract, class BLOCK, 306.72 x 155.52 um. Written without
                           bloat, so that every reserved M6 and M7 track stays open
                           (``check_abstract.py`` proves it on every build). Its
                           obstructions follow the block's own wiring shape by shape,
                           which makes the file large.
``mezz_enc_ss.lib``        Timing model at SS (0.63 V, 100 C) with the routed
                           parasitics, from the functional constraints without
                           ``set_driving_cell``, written in a session of its own.
``mezz_enc_ff.lib``        The same at FF, in a session of its own, so that the fast
                           model has the fast clock-to-output delays.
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

The die is 306.72 x 155.52 um (47,701 um2), fixed at RTL freeze; the core
sits 2.16 um inside it. ``flow/pin_order.cfg`` gives each edge's stretches:
``core_clk``, ``core_rst_n`` and ``frame_sync`` at the west end of the north
edge, the AHB-Lite slave and ``hclk`` at its east end, the pixel input on the
west edge, the bitstream on the east edge, and the test ports on the south
edge. North and south pins are on M5, east and west pins on M4, all
0.024 um wide on the routing tracks.

Supply and routing
------------------

``VDD`` and ``VSS`` are block pins on the M9 straps (1.6 um every 21.6 um);
M8 carries the horizontal mesh. Signals use M1 to M7. One M6 and one M7 track
in four is kept free of block wiring over the whole die for chip nets that
cross the block; the rule check reports any block shape on them.

Clocks and resets
-----------------

``core_clk`` (1.0 GHz) and ``hclk`` (400 MHz) are asynchronous to each other.
The timing models carry the block's insertion delays; the figures of the last
routed run are in ``README.rst`` and ``runs/``. The SRAM clock pins are
clocked ahead of the registers on purpose, which pays the SRAMs' input hold.

``core_rst_n`` may change at any time: it enters a two-flop synchronizer on
``core_clk`` and takes effect from the third rising edge that samples it at
0. ``hresetn`` is an ``hclk`` input that the fabric releases on ``hclk``; it
asserts at once. Both resets last at least four cycles of their clock, with
both clocks running.

Test
----

``test_mode`` and ``scan_en`` are 0 in the functional mode. In scan shift both
are 1 and both clocks run at 10 ns; the 18 chains (16 on ``core_clk``, 2 on
``hclk``) enter at ``scan_in[17:0]`` and leave at ``scan_out[17:0]``. While
``test_mode`` is 1 both reset synchronizers are bypassed, so the tester drives
the registers' resets from the reset ports; while ``scan_en`` is 1 every clock
gate is open.

Limits of the views
-------------------

* The SRAM macros have typical timing views only and abstract layouts, so
  their paths, their power and the IR drop are estimates, and DRC at their
  edges was judged against their outline alone.
* The DRC deck ran on a sample of the die's windows, as sign-off draws them.
