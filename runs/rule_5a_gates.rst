Rule 5(a) on nets into clock gates
==================================

Rule 5(a) allows no clock wire below M5 above the last buffer level, apart
from the via stacks to the pins, and *Mezzanine encoder specification*,
sections "Manufacturability rules" and "Clock plan", set every such net to M5
to M7. The flow finds these nets in ``flow/clock_layers.tcl``: it walks the
tree from ``core_clk`` and ``hclk`` through buffers, inverters and clock
gates, takes a net for a leaf only when it reaches a pin of a sequential
master or of a macro, and holds every other net to M5 to M7 by name.

Cause
-----

The rule check (``flow/check_rules.py``) counted the CLK pin of an ``ICG*``
cell as a sink, like a register's. A net that fed only clock gates, or clock
gates and buffers, was therefore a leaf there and its wire below M5 was
never measured, although the router had been free to route it on M5 to M7
only. The check also made a net an upper one as soon as any of its sinks was
not a clock pin, so that a net into a buffer and registers would have been
upper in the check and a leaf in the flow. None of the four blocks has such
a net.

Change
------

The check now classes the nets as the flow does. A clock gate, buffer or
inverter (``ICG``, ``BUF``, ``INV``, ``HB``, ``CKINV``, ``CKBUF``) passes the
clock on to every net on its outputs. A net is a leaf when one of its inputs
is on a block macro or on a sequential core cell, and an upper net
otherwise. The check reads only LEF, so it takes as sequential the core
cells with a pin of use CLOCK, which in the kit are the flops, the latches
and the clock gates, and the gates are passed before that test. The pin
zones of 0.1 um and rules 5(b) and 5(c) are unchanged.

On all four released blocks the check's upper nets now equal the flow's
``reports/clock_upper_nets.txt`` net for net:

=======  ======================================  ============  ===========  ===========
Release  Routed DEF                              Upper before  Upper after  Flow's list
=======  ======================================  ============  ===========  ===========
1.0      ``build/flow/10_final.def``             124           161          161
1.1      ``build/eco/flow/10_final.def``         124           161          161
2.0      ``build/flow_1g2/10_final.def``         138           167          167
2.1      ``build/eco_1g2/flow/10_final.def``     138           167          167
=======  ======================================  ============  ===========  ===========

Bad input
---------

``flow/bad_rule_defs.py`` writes a fourth copy of the placed DEF,
``gate_feed.def``. It takes the CLK pin of a clock gate off its clock net,
places a ``BUFx4`` on that net in a free gap of the gate's row, one site
clear of each neighbour, and joins the buffer to the gate by a net wired on
M4. ``make rule-check-bad`` requires the check to fail on it with
``result  FAIL 5(a)``. On release 1.0's ``7_detail_place.def`` the gate was
``g_lane\[0\].u_cost_lane.u_gate.u_icg`` on ``core_clk``::

    5(a)        1  clock wire below M5 above the last buffer level: 1 shapes below M5 outside pin via stacks (19.63 um) on 1 wired upper clock nets, 0 upper nets unwired, 179 leaf nets
      bad_gate_feed_clock M4 (125.376 120.003) (145.002 120.027) 19.626 um
    result  FAIL 5(a)

The check as it was before this change passed the same copy (``5(a) 0``,
``result  PASS``), because the new net was a leaf to it.

While this was run, the unpadded copy passed the check. Its scan flop had
been pushed onto a tap cell, which the check takes as a neighbour that needs
no gap. The copy now counts the taps as row neighbours, so that the flop is
pushed against a logic cell. The four bad copies of release 1.0's placed DEF
gave:

===========================  ============================================  =========
Copy                         First entry                                   Verdict
===========================  ============================================  =========
``unpadded.def``             SDFH flop at 0.000 um from ``rebuffer4625``   FAIL 5(b)
``reserved_wire.def``        ``_00058_`` on the reserved M6 track at       FAIL 5(c)
                             y 20.112
placed DEF, ``--routed``     none of 179 clock nets has wiring             FAIL 5(a)
``gate_feed.def``            19.626 um of M4 into the clock gate           FAIL 5(a)
===========================  ============================================  =========

The same target on release 2.0's placed DEF also failed each copy as
required (``gate_feed.def`` with 19.248 um of M4).

Results
-------

Each block was checked with the release's own target arguments::

    make rule-check ROUTED=1 DEF=<routed DEF> RULE_REPORT=<report>

The four DEFs equal the recorded release sums.

=======  ==============  ==============  ====  ====  ==========
Release  5(a) before     5(a) after      5(b)  5(c)  Verdict
=======  ==============  ==============  ====  ====  ==========
1.0      0               2 (0.33 um)     0     0     FAIL 5(a)
1.1      0               2 (0.33 um)     0     0     FAIL 5(a)
2.0      0               0               0     0     PASS
2.1      0               0               0     0     PASS
=======  ==============  ==============  ====  ====  ==========

Both shapes of release 1.0 lie on ``hclk`` nets into clock gates alone, and
release 1.1 keeps them as they were::

    5(a)        2  clock wire below M5 above the last buffer level: 2 shapes below M5 outside pin via stacks (0.33 um) on 161 wired upper clock nets, 0 upper nets unwired, 506 leaf nets
      clknet_leaf_4_hclk M3 (251.892 118.476) (251.910 118.629) 0.153 um
      clknet_leaf_6_hclk M3 (252.612 116.787) (252.630 116.964) 0.177 um

======================  ======================================  ===============================================
Net                     Driver                                  Sinks (CLK of ``ICGx8DC_ASAP7_75t_SL``)
======================  ======================================  ===============================================
``clknet_leaf_4_hclk``  ``clkbuf_leaf_4_hclk``                  ``u_ahb_regs`` chroma gates of weights 4, 7
                        (``BUFx12f_ASAP7_75t_L``)               and 1, luma gate of weight 3
``clknet_leaf_6_hclk``  ``clkbuf_leaf_6_hclk``                  ``u_ahb_regs`` luma gates of weights 6, 0, 1
                        (``BUFx12f_ASAP7_75t_L``)               and 4
======================  ======================================  ===============================================

Each is an M3 link from the buffer's output to the CLK rail of a gate placed
in the next row, under the output pin: from y 118.476 to 118.629 into the
chroma gate of weight 4, and from y 116.787 to 116.964 into the luma gate of
weight 0. This is the pattern that ``CLOCK_PIN_SEPARATION`` removes in the
grade, where it is set alone. The final stage's own measure reports no wire
below M5 on these blocks, because it counts a shape as wire only when it is
longer than 0.2 um.

Release 1.1.1
-------------

Release 1.1.1 (``runs/release_mend.rst``) routes both nets again in its
metal-only change, with a keepout on M3 between each buffer's output pin and
the gate's CLK rail below it for that route alone (``eco/change_1_1_1.txt``).
The router then lifts each pin to M5 by a via stack, and the check of the
routed DEF gives::

    5(a)        0  clock wire below M5 above the last buffer level: 0 shapes below M5 outside pin via stacks (0.00 um) on 161 wired upper clock nets, 0 upper nets unwired, 506 leaf nets
    result  PASS

The bad copies of release 2.2's placed DEF (``make rule-check-bad
FLOW_BUILD=build/lp/flow``) each fail as they must, and CI runs them there.

Not checked
-----------

* Releases 1.0 and 1.1 keep the two shapes, so both blocks fail rule 5(a)
  (``make rule-check-releases``). Release 1.1.1 takes their place.
* Release 2.2's routed DEF after the mend, built in the working checkout,
  passes the corrected check (0 / 0 / 0 on 172 upper clock nets), but its
  whole sign-off was not repeated.
* Sequential masters are found from the LEF. That they match the router's
  own test was seen only through the equal upper-net lists of the four
  blocks.
