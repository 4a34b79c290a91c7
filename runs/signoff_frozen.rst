Whole sign-off of the frozen RTL
================================

``make signoff FLOW_THREADS=8 SIGNOFF_ARGS=--record`` was run at commit
``cc61413`` (RTL of ``f755247``, the RTL freeze). It rebuilt the block from
synthesis to GDS in ``build/flow`` (the constraints had changed), ran the
project's own checks, built the hand-off views in ``build/handoff``, and ran
``signoff run signoff/mezz_enc.toml --record`` whole, in the modes ``func``
and ``shift`` at SS, TT and FF (``build/signoff_full``). The make target took
26 minutes and ended with status 0.

Verdict
-------

::

    PASS  placement    4 of 4 items passed, 47 s
    PASS  crossings    6 of 6 items passed, 329 s
    PASS  constrained  19 of 19 items passed, 695 s
    PASS  routing      5 of 5 items passed, 715 s
    PASS  gatesim      24 of 24 items passed, 1068 s
    PASS  drc          3 of 3 items passed, 1154 s
          note: black boxes with no layout, taken as their LEF pins: fakeram7_256x256, fakeram7_64x256
          note: the deck ran on 100 of the die's 496 windows; --seed draws others
          note: 29392 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1258 s
    PASS  rtl          7 of 7 items passed, 1272 s
          note: not a full proof: 645 of 34322 compare points rest on 20000 random cycles
    PASS  ir           2 of 2 items passed, 1282 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mezz_enc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 28 passed checks are lock, design, bench, coverage, mutants, gatesim,
size, equiv, rtl, structure, crossings, placement, macros, grid, routing,
power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions and goals. ``signoff/pending`` is empty.

Figures
-------

======================================  ==========================================
Figure                                  Value
======================================  ==========================================
Setup slack, func, SS / TT / FF         +32.7 / +306.6 / +409.5 ps
Hold slack, func, SS / TT / FF          +37.2 / +23.0 / +13.7 ps
Setup slack, shift, SS / TT / FF        +7,409 / +7,571 / +7,661 ps
Hold slack, shift, SS / TT / FF         +37.2 / +23.0 / +13.7 ps
Output setup, func, SS                  +196.1 ps
core_clk insertion at SS                262 ps (sign-off clock latency); 245 to 271 ps,
                                        mean 259 ps at the registers (flow)
hclk insertion at SS (flow)             145 to 154 ps, mean 148 ps
Clock skew (sign-off), port skew        25.1 ps, 11.5 ps (core_clk, SS)
Clock pin slew at TT                    27.2 ps (limit 60)
SRAM clock lead at SS (flow)            45 to 91 ps ahead of the register mean
Die, core                               306.72 x 155.52 um, 302.40 x 151.20 um
Instances                               54,893: 48,859 cells, 6,028 taps, 6 macros;
                                        126,743 fill and decap cells
Utilization                             49.1% (cells, taps and macros over the core)
Wire length, vias                       314,302 um, 491,590
Power (workload, TT), of it macros      86.1 mW, 72.9 mW (estimate)
Static IR drop, VDD / VSS               2.22% (15.5 mV) / 2.09% (14.7 mV), estimates
DRC markers judged                      0 (29,392 in rules that stock blocks break)
Bench, gate-level runs                  12 runs pass on RTL, synthesized and final netlists
Coverage                                100% of 984 lines, 100% of 353 branches
Mutants                                 96.7% (29 of 30) and 95% (19 of 20, control)
======================================  ==========================================

Own checks
----------

================================  ============================================
Check                             Result on ``build/flow/10_final``
================================  ============================================
Scan shift, 18 chains             SCAN PASS, lengths 561 to 610
Four-state after both resets      XCHECK PASS, no control output unknown
Rule 5(a)                         0 shapes below M5 outside via stacks, 124 upper clock nets
Rule 5(b)                         0 missing sides of 24,854 padded cells
Rule 5(c)                         0 of 36,599 M6 and M7 shapes on reserved tracks
SLVT share                        4.91% of instances (limit 28%)
Floorplan, pins and chains        all items pass on the routed DEF
Abstract                          every reserved M6 and M7 track open
Hand-off views                    11 views written and read back
================================  ============================================

After this run the SLVT count and the hand-off list were run on bad inputs
(``make slvt-count-bad handoff-bad``, now part of ``make signoff``): the count
failed with a limit of 1% (``SLVT share 4.91% is over 1.0%``), and the list
failed on a folder with five views missing and the SS model cut to 4,000
bytes (``FAIL 6 hand-off views``). The other own checks have their bad-input
targets from earlier runs (``scan-sim-bad``, ``xcheck-bad``,
``rule-check-bad``, ``check-floorplan-bad``, ``check-abstract-bad``).

The via stack ECO moved one M5 riser (``build/flow/reports/9_stack_eco.rpt``);
the router's check found no violation after it.

First run of the frozen RTL
---------------------------

The run before, ``make signoff`` at commit ``96f3826`` (the same RTL, the
SRAMs already black boxes, constraints with ``core_rst_n``'s input delay
alone), gave SIGNOFF FAIL with 26 checks passed::

    FAIL  constrained  18 of 19 items passed
          fail port_hold: 1 ports are timed against a clock for setup, with hold cut
               (give an asynchronous one a set_max_delay): core_rst_n
    FAIL  drc          3 of 5 items passed
          fail pending/rule/M4.S.2: nothing fails under the pending row ...: remove the row
          fail pending/rule/M4.W.5: nothing fails under the pending row ...: remove the row
    FAIL  record       14 of 17 items passed
          fail excepted_endpoints: 5727, recorded as 10072
          fail exceptions: 12, recorded as 14
          fail wire_length_um: 3.2044e+05, recorded as 3.1113e+05

Setup was +39.5 ps and hold +12.9 ps, and rule 5(a) counted 49 shapes. The
fixes are in ``runs/reset_crossing.rst`` (the maximum delay),
``runs/macro_pin_rules.rst`` (the empty DRC rows) and
``runs/clock_via_stacks.rst``; the record was renewed by this run.

Not checked
-----------

The DRC deck ran on 100 of the 496 windows of the die. The SRAMs are black
boxes of their LEF: their insides are in neither the GDS nor the checks, they
have only typical timing views, and their power is the stated estimate, so
their paths, the power and the IR drop are estimates. IR drop was fed over
the block's M9 pins, not over chip bumps. 645 of 34,322 compare points of the
final netlist against the RTL rest on 64 random runs of 20,000 cycles, not on
a proof. The scan check verifies chain lengths and polarity, not the order of
the flops, and capture mode is not simulated. The four-state check covers one
sequence, both resets together at their minimum length.
