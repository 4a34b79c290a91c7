Release 2.0: 1.2 GHz grade
==========================

Release 2.0 of ``mezz_enc``, the 1.2 GHz grade ``mezz_enc_1g2``, is commit
``baf411f``. It was built once from a fresh clone placed beside the working
checkout, so that the lock check runs, with an empty build folder and an empty
home folder, together with releases 1.0 and 1.1::

   git clone <repository> release_run && cd release_run
   HOME=$(mktemp -d) make signoff FLOW_THREADS=8 SIGNOFF_ARGS=--record

The run took 100 minutes on the 15-core machine. Its last line::

   make signoff exit status 0 after 100 minutes

====================================================  ==========================================
Step                                                  Result
====================================================  ==========================================
Release 1.0: flow, own checks, views                  pass
Release 1.0: whole sign-off (``build/signoff_full``)   SIGNOFF PASS, 28 checks, lock passed
ECO: own checks, release 1.1 views                    pass
ECO: whole sign-off (``build/signoff_eco``)            SIGNOFF PASS, 29 checks, lock passed
Release 1.0 and ECO DEF and netlists against sums     4 of 4 match, bad copy fails
Grade: flow, synthesis at 0.833 ns to GDS             done, DEF and netlist equal to the build
                                                      of ``runs/clock_skew_1g2.rst`` attempt 1
Grade: own checks                                     pass, rule 5(a) at 0 shapes
Grade: whole sign-off (``build/signoff_1g2``)          SIGNOFF PASS, 28 checks, lock passed
Grade: gate-level figures, model check                pass
====================================================  ==========================================

The grade's sign-off::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  placement    4 of 4 items passed, 59 s
    PASS  size         2 of 2 items passed, 66 s
    PASS  structure    7 of 7 items passed, 85 s
    PASS  design       14 of 14 items passed, 96 s
    PASS  grid         7 of 7 items passed, 99 s
    PASS  crossings    7 of 7 items passed, 197 s
    PASS  bench        16 of 16 items passed, 232 s
    PASS  equiv        6 of 6 items passed, 257 s
    PASS  macros       11 of 11 items passed, 257 s
    PASS  parasitics   3 of 3 items passed, 330 s
    PASS  electrical   13 of 13 items passed, 331 s
    PASS  slack        48 of 48 items passed, 343 s
    PASS  corners      11 of 11 items passed, 360 s
    PASS  coverage     3 of 3 items passed, 380 s
    PASS  lvs          7 of 7 items passed, 473 s
    PASS  routing      5 of 5 items passed, 701 s
    PASS  constrained  19 of 19 items passed, 755 s
    PASS  exceptions   3 of 3 items passed, 755 s
    PASS  clocks       16 of 16 items passed, 755 s
    PASS  sdc          21 of 21 items passed, 756 s
    PASS  rtl          7 of 7 items passed, 1102 s
    PASS  power        4 of 4 items passed, 1111 s
    PASS  drc          3 of 3 items passed, 1223 s
    PASS  ir           2 of 2 items passed, 1345 s
    PASS  gatesim      24 of 24 items passed, 1377 s
    PASS  mutants      2 of 2 items passed, 1417 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS mezz_enc_1g2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff/pending`` was empty. The rule check of the grade's routed layout::

    5(a)        0  clock wire below M5 above the last buffer level: 0 shapes below M5 outside
                   pin via stacks (0.00 um) on 138 wired upper clock nets, 0 upper nets unwired, 735 leaf nets
    5(b)        0  missing padding: 0 sides under one site (0.054 um) of 28701 cells of 273 padded masters

Against the first build, the grade differs in the bench (``runs/bench_latency.rst``),
in two fixes for rule 5(a) (``runs/rule_5a_1g2.rst``), in a delay buffer ahead of
the row transform's clock gate (``runs/clock_skew_1g2.rst``), and in the activity
that its power is taken from. Its RTL, constraints and placement are the
first build's.

Bench, coverage and mutants
---------------------------

Every one of the twelve bench runs passed on the RTL, and the workload run
on the synthesized and final netlists. Lines and branches were covered to
100%. The default draw of mutants caught 29 of 30 (96.7%) and 19 of 20 in
control logic (95%), with one proved equivalent over all modules, two in
control logic and one set aside by rule. The two survivors are explained in
``runs/mutants.rst``. The gate-level figures (``make gate-figures``) from the
final netlist::

    netlist  run                              cycles_per_slice latency_cycles
    final    test=workload.ones                           8192            258
    final    test=workload.seed1                          8192            258
    final    test=workload.seed2                          8192            258
    final    test=workload.seed3                          8192            258
    PASS every gate-level workload run within 8192 cycles a slice and 400 cycles of latency

Figures
-------

Release 1.1's figures are from its release run (``runs/release_1_1.rst``).

==========================================  ========================  ========================
Figure (SS / TT / FF)                       Release 1.1               Release 2.0
==========================================  ========================  ========================
``core_clk`` period                         1.0 ns                    0.833 ns
Setup slack, func (ps)                      +20.1 / +289.4 / +336.7   +38.2 / +142.6 / +197.7
Hold slack, func and shift (ps)             +28.8 / +16.6 / +8.5      +34.4 / +19.2 / +12.0
Setup slack, shift (ps)                     +7,204 / +7,442 / +7,569  +7,097 / +7,365 / +7,514
Clock skew at the registers                 28.3 ps                   25.8 ps (target 30)
Port skew                                   16.6 ps                   8.1 ps
Clock pin slew at TT (limit 60 ps)          52.6 ps                   26.9 ps
``core_clk`` insertion (ps)                 263 / 198 / 161           272 / 204 / 167
``hclk`` insertion (ps)                     151 / 113 / 92            150 / 112 / 92
Synthesized cells                           43,425                    49,482
Placed cells                                49,284                    61,669
Registers                                   10,971                    13,095
Spare cells, of them flops                  none                      504, 84
Cell area                                   8,071 um2                 9,765 um2
Utilization, routed                         49.3%                     53.0%
SLVT share (limit 28%)                      4.94%                     3.73%
Wire length                                 321,200 um                365,139 um
Power at TT, ``test=workload``              86.22 mW                  107.34 mW
IR drop (limit 3%)                          2.218%                    2.656% (18.6 mV)
Latency, cycles a slice                     236, 8,192                258, 8,192
Chains on ``core_clk``, on ``hclk``         609 to 642, 562 and 626   744 and 745, 594 and 594
Shift time, longest chain at 10 ns          6.42 us                   7.45 us
Rules 5(a) / 5(b) / 5(c)                    0 / 0 / 0                 0 / 0 / 0
Routing and DRC violations                  0, 0                      0, 0
==========================================  ========================  ========================

Of the grade's 107.34 mW, 87.35 mW are the SRAM macros' estimate (14.4 and
4.8 mW each, from the limits), 4.70 mW the clock tree and 0.86 mW leakage.
The first build took 99.71 mW from the activity of ``test=budget_max``.
Which part of the workload's activity makes the difference was not
analysed.

Not checked
-----------

* The spare cells are checked for connection and place, but no metal-only
  change was tried on them, and none is on ``hclk``.
* Power and IR drop rest on the SRAMs' estimated power and on a run without
  cell delays, as the sign-off notes.
* The bench applies a period of 0.833 ns as 0.834 ns, because its clock
  generator rounds each half period to 1 ps. That generator is in the locked
  part of the bench.
* The sign-off's ``rtl`` check leaves 659 of 40,985 compare points of the
  synthesized netlist to random cycles. The project's proof of the final
  netlist covers every point.
* ``make ci`` at ``baf411f`` passed in a fresh clone with an empty home
  folder in 641 s (10.7 minutes), while this run's first stages ran beside it.

First build
-----------

The first build of release 2.0, commit ``53d02b8``, was not signed off. It
was built once from a fresh clone with an empty build folder and an empty
home folder, together with releases 1.0 and 1.1::

   git clone <repository> release && cd release
   make signoff FLOW_THREADS=8 SIGNOFF_ARGS=--record

The run took 5,731 s (96 minutes) on the 15-core machine and ended with
status 2, because the rule check found five clock-wire shapes below M5 in the
grade's layout (below). The clone had no lock folder beside it, so the lock
check was not applicable in all three sign-offs; in the working checkout the
lock check passes with every pending row on the locked list.

====================================================  ==========================================
Step                                                  Result
====================================================  ==========================================
Release 1.0: flow, own checks, views                  pass
Release 1.0: whole sign-off (``build/signoff_full``)   SIGNOFF PASS, 27 checks
ECO: own checks, release 1.1 views                    pass
ECO: whole sign-off (``build/signoff_eco``)            SIGNOFF PASS, 28 checks
Release 1.0 and ECO DEF and netlists against sums     4 of 4 match, bad copy fails
Grade: flow, synthesis at 0.833 ns to GDS             done, DEF equal to the earlier build
Grade: own checks                                     pass but rule 5(a) (5 shapes)
Grade: whole sign-off (``build/signoff_1g2``)          SIGNOFF OPEN, 22 passed, 5 open
Grade: gate-level figures, model check                pass
====================================================  ==========================================

The grade's sign-off::

    PASS  placement    4 of 4 items passed, 46 s
    PASS  size         2 of 2 items passed, 51 s
    PASS  structure    7 of 7 items passed, 70 s
    PASS  equiv        6 of 6 items passed, 223 s
    PASS  crossings    7 of 7 items passed, 254 s
    OPEN  coverage     1 of 2 items passed, 264 s
    OPEN  bench        14 of 16 items passed, 265 s
    PASS  electrical   13 of 13 items passed, 279 s
    PASS  slack        48 of 48 items passed, 291 s
    OPEN  mutants      0 of 1 items passed, 333 s
    PASS  lvs          7 of 7 items passed, 419 s
    PASS  routing      5 of 5 items passed, 689 s
    PASS  clocks       16 of 16 items passed, 734 s
    PASS  power        4 of 4 items passed, 1030 s
    PASS  rtl          7 of 7 items passed, 1216 s
    PASS  drc          3 of 3 items passed, 1237 s
    PASS  ir           2 of 2 items passed, 1261 s
    OPEN  gatesim      20 of 24 items passed, 1317 s
    OPEN  goals        6 of 8 items passed, 0 s
    SIGNOFF OPEN mezz_enc_1g2 (not signed off): 22 passed; open: bench, coverage, mutants, gatesim, goals

Every open item is one of the bench's two runs ``workload`` and
``reset_core``, which fail on the bench's own timing at the grade's clock and
latency (``runs/bench_latency.rst``), or a check that needs them: coverage
and mutants stop because a run fails with no mutant on, the gate-level runs
fail on the same two runs, and the goals on throughput and latency take
their figures from the workload run only. The failing workload run itself
prints 8,192 cycles a slice and 258 cycles of latency on the RTL and on every
gate-level start (``make gate-figures`` reads them).

The rule check of the grade's routed layout::

    5(a)        5  clock wire below M5 above the last buffer level: 5 shapes below M5 outside
                   pin via stacks (0.57 um) on 137 wired upper clock nets
    5(b)        0  missing padding: 0 sides under one site (0.054 um) of 28701 cells
    5(c)        0  block wiring on reserved tracks: 0 of 38277 M6 and M7 shapes

      _014680_ M4 (28.032 71.616) (28.173 71.640) 0.141 um
      _014680_ M4 (28.021 71.616) (28.067 71.640) 0.046 um
      clknet_2_3__f__014674_ M4 (278.736 117.888) (278.877 117.912) 0.141 um
      clknet_2_3__f__014674_ M4 (278.725 117.888) (278.771 117.912) 0.046 um
      clknet_leaf_8_hclk M3 (258.264 111.618) (258.282 111.813) 0.195 um

These are jogs at the via stacks of two upper ``core_clk`` nets and a short
M3 segment of an ``hclk`` net, which the release's stack ECO does not
straighten. They were found in this run's log; the earlier build of the same
layout printed the same failure, which was missed while that run was read.
No attempt to clear them was made, so rule 5(a) stands open in
``signoff/pending``.

Figures of the first build
~~~~~~~~~~~~~~~~~~~~~~~~~~

==========================================  ========================  ========================
Figure (SS / TT / FF)                       Release 1.1               Release 2.0
==========================================  ========================  ========================
``core_clk`` period                         1.0 ns                    0.833 ns
Setup slack, func (ps)                      +20.1 / +289.4 / +336.7   +35.8 / +138.8 / +194.6
Hold slack, func and shift (ps)             +28.8 / +16.6 / +8.5      +34.2 / +19.0 / +11.8
Setup slack, shift (ps)                     +7,204 / +7,442 / +7,569  +7,216 / +7,441 / +7,567
Clock skew at the registers                 28.3 ps                   33.3 ps (target 30)
Port skew                                   16.6 ps                   17.8 ps
Clock pin slew at TT (limit 60 ps)          52.6 ps                   26.8 ps
``core_clk`` insertion (ps)                 263 / 198 / 161           272 / 204 / 167
``hclk`` insertion (ps)                     151 / 113 / 92            150 / 112 / 91
Synthesized cells                           43,425                    49,482
Placed cells                                49,284                    61,300
Registers                                   10,971                    13,095
Spare cells, of them flops                  none                      504, 84
Cell area                                   8,071 um2                 9,740 um2
Utilization, routed                         49.3%                     52.9%
SLVT share (limit 28%)                      4.94%                     3.70%
Wire length                                 321,200 um                365,099 um
Power at TT, IR drop (limit 3%)             86.22 mW, 2.218%          99.71 mW, 2.652% (1)
Latency, cycles a slice                     236, 8,192                258, 8,192 (2)
Chains on ``core_clk``, on ``hclk``         609 to 642, 562 and 626   744 and 745, 594 and 594
Shift time, longest chain at 10 ns          6.42 us                   7.45 us
Rules 5(a) / 5(b) / 5(c)                    0 / 0 / 0                 5 / 0 / 0
Routing and DRC violations                  0, 0                      0, 0
==========================================  ========================  ========================

(1) From the activity of ``test=budget_max``, which the grade's configuration
names because its workload run fails on the bench's timing. Release 1.1's is
from ``test=workload``. (2) Printed by the failing workload run.

The worst routed paths at SS, counted by ``flow/endpoint_summary.py`` over
the endpoints under +60 ps (59 endpoints, none failing)::

    unit                 endpoints  worst ps     depth
    u_pass2                     15      45.1   11-17
    g_lane[2]                   11      44.1   16-18
    g_lane[1]                   11      45.6   16-18
    u_dct_col                    8      39.6   15-19
    g_lane[0]                    8      48.4   15-17
    u_dct_row                    3      49.1   13-16
    u_lambda_search              2      57.6   10-14
    u_core_reset_sync            1      35.6    4-4

        1     35.6    4  core_rst_n -> u_core_reset_sync.u_bypass
        2     39.6   19  u_dct_col.high_product[*][*] -> u_dct_col.product[*][*]
       17     44.1   18  g_lane[*].u_cost_lane.u_quant.scale_recip[*] -> g_lane[*].u_cost_lane.u_quant.recip_high[*]
        5     45.1   17  u_pass2.u_quant_even.scale_recip[*] -> u_pass2.u_quant_even.recip_high[*]
        2     53.5   16  g_lane[*].u_cost_lane.u_quant.residual[*] -> g_lane[*].u_cost_lane.error_square[*]

Layout runs
~~~~~~~~~~~

The grade's RTL went through the flow several times on its way to this run.
Each row is the grade's own flow (``make grade-final``, ``FLOW_THREADS=8``)
unless it says otherwise. Setup and hold are at SS and FF in ``func``, from
the flow's timer with the functional constraints.

===========================  ==============================  ========  =======  ======  ===========
Run                          Change                          Stage     Setup    Hold    Skew
===========================  ==============================  ========  =======  ======  ===========
release 1.1 at 0.833 ns      none (routed release 1.1)       final     -151.7   --      --
grade, LVT only              all stages, no SLVT cells       placed    -47.5    --      --
grade, first route           the flow's 20 ps margin         final     -63.7    +12.5   --
grade, reset bound           ``core_rst_n`` bound without    final     +35.8    +11.8   33.3 ps
                             clock latency
grade, tree bound 20 ps      ``CTS_MAX_SKEW`` 20             final     +7.2     +12.1   32.4 ps
===========================  ==============================  ========  =======  ======  ===========

The placed rows are ideal-clock timing with placement parasitics (the LVT
row from a scratch run with RVT and SLVT barred in every stage), the final
rows the sign-off's figures at SS and FF where a sign-off ran on them
(``reset bound``, ``tree bound 20 ps``) and the flow's own timer otherwise.
The release run repeated the ``reset bound`` layout byte for byte.

At the first synthesis of every added stage the core clock had 12,235 flops,
235 over the 16 chains of 750, and the scan stitch stopped (``FAIL
6_scan_stitch: 12235 flops on core_clk need 17 chains, 16 are assigned``).
Two lane stages came out again, as the plan describes, which left 11,905.

The first routed layout missed setup by 63.7 ps on one path only, from
``core_rst_n`` to the reset synchronizer's bypass cell. That path is an
endpoint only because ``test_mode`` is held at 0, and its maximum delay of one
period counted the clock latency into the input delay (716.7 ps before the
pin). The functional constraints now bound ``core_rst_n`` with
``-ignore_clock_latency``, as the crossings are bounded, and the flow's
constraints bound the bypass path by the shift period.

With the release's tree bound of 30 ps, the sign-off measured 33.3 ps of
``core_clk`` skew at the registers, against the grade's target of 30 ps. A
bound of 20 ps built a tree of 12.8 ps, but routing added as much as before
(32.4 ps at sign-off), the insertion delay grew from 272 to 312 ps at SS and
the setup slack fell from +35.8 to +7.2 ps. A timing of the registers' clock
arrivals put the spread between the coefficient bank staging registers
(311.5 ps) and the registers behind lane 0's clock gate (344.8 ps), with the
spare flops of cluster ``c5r2`` earliest of all (309.2 ps). The release's
bound stays, and the skew stays open.

Not checked in the first build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The grade's coverage and mutants were not measured by the sign-off, and its
  bench goals have no figure from it, because of the bench's two runs. The
  scratch probe in ``runs/bench_latency.rst`` is the only measure of them.
* Power and IR drop rest on ``test=budget_max`` and on the SRAMs' estimated
  14.4 and 4.8 mW.
* The spare cells are checked for connection and place, but no metal-only
  change was tried on them.
* CI is not part of this run. With release 1.0's flow still in it and a
  whole sign-off running beside it, ``make ci`` took 21.7 minutes, and without
  that flow, at commit ``bec81be`` on an idle machine, 8.3 minutes, both
  passing in a fresh clone with an empty home folder.
