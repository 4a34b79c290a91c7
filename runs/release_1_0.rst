Release 1.0
===========

Release 1.0 of ``mezz_enc`` is commit ``4a9251e`` (RTL of ``f755247``, the
RTL freeze). It was built once from a fresh clone with an empty build folder
and an empty home folder, as a new user would::

   git clone <repository> release && cd release
   make signoff FLOW_THREADS=8 SIGNOFF_ARGS=--record

The make target rebuilt the block from synthesis to GDS, ran the project's
own checks, wrote and checked the hand-off views, ran the whole sign-off in
the modes ``func`` and ``shift`` at SS, TT and FF, and then read the
gate-level workload figures and checked the timing models. It took 2,206 s
(36.8 minutes) on the 15-core machine and ended with status 0:

=========================================  ===========  ============
Step                                       Ended after  Result
=========================================  ===========  ============
Synthesis to the routed GDS                3 min        done
Own checks and hand-off views              10 min       pass
Whole sign-off (``build/signoff_full``)    36 min       SIGNOFF PASS
Gate-level figures, model check            37 min       pass
=========================================  ===========  ============

The routed DEF of the release is byte for byte the one of the whole sign-off
of the frozen RTL (``runs/signoff_frozen.rst``) and of the DRC seed runs
(``runs/drc_windows.rst``), because the flow repeats exactly at a fixed thread
count; the GDS differs only in its stream date.

Verdict
-------

An excerpt of the sign-off's summary, with its last line::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 59 s
    PASS  equiv        6 of 6 items passed, 206 s
    PASS  bench        16 of 16 items passed, 250 s
    PASS  crossings    6 of 6 items passed, 296 s
    PASS  slack        48 of 48 items passed, 350 s
    PASS  lvs          7 of 7 items passed, 459 s
    PASS  routing      5 of 5 items passed, 776 s
    PASS  power        4 of 4 items passed, 997 s
    PASS  ir           2 of 2 items passed, 1306 s
    PASS  gatesim      24 of 24 items passed, 1387 s
    PASS  drc          3 of 3 items passed, 1419 s
          note: the deck ran on 100 of the die's 496 windows; --seed draws others
    PASS  rtl          7 of 7 items passed, 1429 s
          note: not a full proof: 645 of 34322 compare points rest on 20000 random cycles
    PASS  mutants      2 of 2 items passed, 1589 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS mezz_enc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 28 passed checks are lock, placement, size, design, structure, grid,
equiv, bench, macros, crossings, parasitics, electrical, slack, corners,
coverage, lvs, routing, constrained, exceptions, clocks, sdc, power, ir,
gatesim, drc, rtl, mutants and goals. ``signoff/pending`` is empty. The
``--record`` run wrote its figures to ``runs/signoff.csv``; only the power
moved (86.08 to 86.07 mW), because each vector case of the bench now ends
with a write to ``CTRL``.

Figures
-------

Setup slack is the worst of register and output checks, as the sign-off
gives it.

======================================  ==========================================
Figure                                  Value
======================================  ==========================================
Setup slack, func, SS / TT / FF         +32.7 / +288.8 / +338.7 ps
Hold slack, func, SS / TT / FF          +37.2 / +23.0 / +13.7 ps
Setup slack, shift, SS / TT / FF        +7,282 / +7,491 / +7,599 ps
Hold slack, shift, SS / TT / FF         +37.2 / +23.0 / +13.7 ps
core_clk insertion, SS / TT / FF        262 / 197 / 161 ps
hclk insertion, SS / TT / FF            149 / 112 / 91 ps
Clock skew, port skew                   25.1 ps, 11.5 ps (core_clk, SS)
Clock pin slew at TT                    27.2 ps (limit 60)
Instances                               54,893: 48,859 cells, 6,028 taps, 6 macros
Utilization, routed                     49.1%
Power (workload, TT), of it macros      86.1 mW, 72.9 mW (estimate)
Static IR drop, VDD / VSS               2.22% (15.5 mV) / 2.09% (14.7 mV), estimates
DRC markers judged                      0 in 100 windows (29,392 in rules that stock
                                        blocks break)
Coverage                                100% of lines, 100% of branches
Mutants (default draw)                  96.7% (29 of 30), 95% (19 of 20, control)
Gate-level workload, final netlist      8,192 cycles a slice, latency 236 cycles
======================================  ==========================================

The gate-level figures are the ``FIGURE`` lines of the sign-off's four
``test=workload`` runs on the final routed netlist
(``build/signoff_full/gatesim/final``), read by ``make gate-figures``::

    netlist  run                              cycles_per_slice latency_cycles
    final    test=workload.ones                           8192            236
    final    test=workload.seed1                          8192            236
    final    test=workload.seed2                          8192            236
    final    test=workload.seed3                          8192            236
    PASS every gate-level workload run within 8192 cycles a slice and 400 cycles of latency

Own checks
----------

Every own check passed in the same run, and each check's bad inputs failed it
as they must:

=====================================  ======================================================
Check                                  Result
=====================================  ======================================================
Scan shift and flop order              ``SCAN PASS: 18 chains``, 10,872 flops at their listed
(``scan-sim``)                         positions; 5 bad inputs failed it
Four-state resets (``xcheck``)         ``XCHECK PASS`` in all four phases; 3 bad netlists
                                       failed it
Equivalence of the final netlist       ``EQUIVALENT (exit 0)``, every point proved
(``equivalence-final``)
Rule check 5(a) / 5(b) / 5(c)          0 / 0 / 0
SLVT share                             4.91% (limit 28%); a lower limit failed it
Floorplan, pins, reserved tracks       every line PASS (``check-routed``)
(``check-routed``)
LEF abstract (``abstract``)            reserved tracks open, M1 to M7 closed elsewhere,
                                       every pin open from outside
Abstract in a test die                 40 crossing nets on reserved tracks, 0 router
(``abstract-trial``)                   violations, 0 shapes off a reserved track
Hand-off list (``handoff``)            11 views; cut-short views failed it
Timing models (``model-check``)        arcs and port slack within 1 ps at SS and FF; 2
                                       bad models failed it
Gate-level figures                     as above; a log without figures failed it
=====================================  ======================================================

Hand-off views
--------------

``make signoff`` wrote these to ``build/handoff`` in the release run:

=========================  ============  ================================================
View                       Bytes         Check
=========================  ============  ================================================
``mezz_enc.gds``           72,281,896    drc and lvs of the sign-off
``mezz_enc.lef``           154,756       ``flow/check_abstract.py``, test die
``mezz_enc_ss.lib``        521,268       ``make model-check`` at SS
``mezz_enc_ff.lib``        525,831       ``make model-check`` at FF
``mezz_enc.v``             11,944,876    equivalence proof, scan and four-state checks
``mezz_enc.spef``          54,061,066    the same file as the flow's; model check
``mezz_enc_func.sdc``      91,596        written by the timer from the functional mode
``mezz_enc_shift.sdc``     91,046        written by the timer from the shift mode
``pin_order.cfg``          734           ``check-routed`` against the routed DEF
``scan_chains.json``       656,353       scan shift and flop order on the netlist
``rule_check.txt``         523           rules 5(a) to 5(c), 0 each
=========================  ============  ================================================

``flow/handoff_list.py`` checked that each view is there, whole and of its
kind (``PASS 11 hand-off views``).

Not checked, and open
---------------------

* The SRAM macros have typical timing views only and abstract layouts: their
  paths, power and IR drop are estimates, they are black boxes in the GDS,
  the DRC and the LVS, and the GDS leaves out their layouts.
* The DRC deck of this run judged 100 of the 496 windows; with sixteen further
  seeds, 282 windows (99.0% of the logic cells) have been judged, none with a
  marker (``runs/drc_windows.rst``). 214 windows were never judged.
* The sign-off's ``rtl`` check leaves 645 compare points of the synthesized
  netlist to random cycles; the project's own proof covers the final netlist
  against the RTL (``runs/equivalence_final.rst``).
* Mutant survivors of the default draw and of seeds 11 and 12 that no port
  can show rest on reading and lockstep simulation, not on proof
  (``runs/mutants.rst``).
* Scan capture is not simulated; it rests on the equivalence proof with
  ``scan_en`` at 0.
* The timing models' clock-to-output arcs carry no derate; the top must
  derate the instance as the block does (``runs/timing_models.rst``).
* One set of RC rules serves the slow and the fast corner.
