Rule 5(a) in the grade's layout
===============================

Rule 5(a) allows clock wire below M5 above the last buffer level only in the
via stacks to the pins. The grade's first release run (commit ``53d02b8``,
``make signoff``) left five such shapes, 0.57 um in all, which the project's
rule check (``flow/check_rules.py``) reported as a failure. Its classification
of upper nets and its margin of 0.1 um around each pin are unchanged here.

Shapes before
-------------

Rule check of the release run's ``10_final.def``::

    5(a)        5  ... 5 shapes below M5 outside pin via stacks (0.57 um) on 137 wired upper clock nets
      _014680_ M4 (28.032 71.616) (28.173 71.640) 0.141 um
      _014680_ M4 (28.021 71.616) (28.067 71.640) 0.046 um
      clknet_2_3__f__014674_ M4 (278.736 117.888) (278.877 117.912) 0.141 um
      clknet_2_3__f__014674_ M4 (278.725 117.888) (278.771 117.912) 0.046 um
      clknet_leaf_8_hclk M3 (258.264 111.618) (258.282 111.813) 0.195 um

=========================  ================================  ===========================================
Net                        Where                             Cause
=========================  ================================  ===========================================
``_014680_``               stack to ``clkbuf_leaf_11``       M4 jog of 0.117 um to an M5 riser at the
                           (28.161, 71.628)                  point where two M6 wires of the net meet
``clknet_2_3__f__014674_`` stack at (278.865, 117.900)       the same pattern
``clknet_leaf_8_hclk``     ``clkbuf_leaf_8_hclk`` and the    M3 link of 0.177 um from the buffer's stack
                           ``hclk`` clock gate of weight 12  down to the gate's CLK rail on M2, one row
                                                             below the buffer
=========================  ================================  ===========================================

The stack ECO (``flow/stack_eco.py``) had reported the first two as kept,
because it moved a riser only when a single M6 wire met it at the top
(``riser is not a single M5 segment under one M6 wire``). The third is no
jog at all: ``clknet_leaf_8_hclk`` feeds three ``hclk`` buffers and three
clock gates, so it is an upper net, and the CLK pin of an ``ICGx8DC`` cell is
an M2 rail across the whole cell. With the gate placed one row below the
buffer and under its output pin, 0.10 um apart, the router joined the two
pins on M3 rather than lifting each to M5.

Fixes
-----

Both are set for the grade alone (``flow/grade.mk``), so that release 1.0
and the ECO build as recorded.

1. ``STACK_ECO_JUNCTIONS=1``: the stack ECO also moves a riser whose top is
   where two M6 wires of the net meet end to end, when the new track lies
   under them. The M6 wires then need no change, and the router's check
   still judges the result. On the release run's routed database this moved
   the two risers, and the router's check found no violation; the rule check
   then counted only the ``hclk`` link.
2. ``CLOCK_PIN_SEPARATION=0.5``: in the clock tree stage, a clock gate whose
   CLK pin lies within 0.5 um of another pin of a clock net that also feeds
   buffers moves by whole sites until it is clear, away from the M5 straps
   as before, and is held there. It moved 15 gates, and every one found a
   place.

Shapes after
------------

The grade's flow was run again from the clock tree stage with both fixes and
the chosen clock tree settings (``runs/clock_skew_1g2.rst``), on 8 threads, in
a scratch folder (``build/flow_1g2_s3``)::

    5(a)        0  ... 0 shapes below M5 outside pin via stacks (0.00 um) on 138 wired upper clock nets

=========================  ==============  ==================  ==========
Net                        Release run     Junction ECO alone  Both fixes
=========================  ==============  ==================  ==========
``_014680_``               2 (0.187 um)    0                   0
``clknet_2_3__f__014674_`` 2 (0.187 um)    0                   0
``clknet_leaf_8_hclk``     1 (0.195 um)    1 (0.195 um)        0
Every other upper net      0               0                   0
=========================  ==============  ==================  ==========

With the tree rebuilt, the router placed no jog that the stack ECO had to
move, and the ECO kept two risers as before (neither a fault). The release
run (``runs/release_2_0.rst``) rebuilt the same layout byte for byte from a
fresh clone, and its rule check gave 0 shapes on 138 wired upper clock nets.

Release 1.0 was rebuilt from its clock tree stage with the changed scripts
and their default settings, in a scratch folder on 8 threads. Its routed DEF
and final netlist equal the recorded sums (``49081b0a...`` and
``60d44643...``). The ECO starts from that database and does not run these
stages.

Not checked
-----------

The separation applies to clock gates only. A buffer under another pin of
its own upper net could still be linked on a lower layer; none was in this
layout.
