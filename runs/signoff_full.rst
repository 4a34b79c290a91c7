First whole sign-off
====================

``make signoff`` was run at commit ``1642482``. It rebuilt the routed block
and its GDS in ``build/flow``, ran the project's own checks, and ran
``signoff run signoff/mezz_enc.toml`` whole, in the modes ``func`` and
``shift`` at SS, TT and FF (``build/signoff_full``, 23 minutes).

Verdict
-------

::

    SIGNOFF FAIL mezz_enc (not signed off): 26 passed; failed: crossings, drc,
    record; not applicable: frozen, antenna, rebuilt, levels, faults

    FAIL  crossings    5 of 6 items passed, 278 s
          fail reset/core_rst_n: core_rst_n reaches
          g_lane[0].u_cost_lane.u_gate.u_icg.ENA, which is no flip-flop, ...
          and 360 more
    FAIL  drc          3 of 5 items passed, 1165 s
          fail rule/M4.S.2: 126 of 'Min. horizontal spacing between M4 : 40nm'
          fail rule/M4.W.5: 170 of 'Min. horizontal width of M4 : 44nm'
    ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for mezz_enc

Figures
-------

======================================  ==========================================
Figure                                  Value
======================================  ==========================================
Setup slack, func, SS / TT / FF         +37.9 / +295.4 / +354.9 ps
Hold slack, func, SS / TT / FF          +32.8 / +20.3 / +13.0 ps
Setup slack, shift, SS / TT / FF        +7,233 / +7,447 / +7,569 ps
Hold slack, shift, SS / TT / FF         +32.8 / +20.3 / +13.0 ps
core_clk insertion at SS / FF           263 / 162 ps (mean at the registers)
Clock skew, port skew                   21.0 ps, 9.2 ps
Clock pin slew at TT                    26.3 ps (limit 60)
Die, core                               306.72 x 155.52 um, 302.40 x 151.20 um
Placed cells, utilization               49,211 cells and 6 macros, 49.2%
Wire length, vias                       311,126 um, 487,711
Power (workload), of it macros          86.1 mW, 72.9 mW (estimate)
Static IR drop                          2.22% (15.5 mV), an estimate
DRC markers judged                      296 (28,210 more in rules that stock blocks break)
Bench, gate-level runs, coverage        all pass; 100% lines, 99.7% branches
Mutants                                 100% and 95% (control) caught
======================================  ==========================================

Diagnosis
---------

*Crossings.* The reset synchronizer asserts its output at once, so
``core_rst_n`` reaches the enable of every clock gate (which the reset opens)
without passing a flip-flop, 363 gates in all. A clock gate's latch can take an
enable that changes near the clock's falling edge. The fix is an RTL change
before RTL freeze: drive the gates' reset term from a register of the
synchronized reset. It is listed in ``signoff/pending``.

*DRC.* Every marker lies on the pin edge of ``u_cost0`` or ``u_coef1`` and
comes from the macros' LEF pins (see ``routed_signoff``). Listed in
``signoff/pending``.

*Record.* A second whole run with ``--record`` (``build/signoff_record``)
gave the same figures and the same two failing checks, and wrote
``runs/signoff.csv``, which is committed.

Once ``signoff/pending`` listed them, a run of ``--only crossings,drc``
(``build/signoff_pending_check``) read both checks as OPEN, with each failing
item matched by its row.

Own checks
----------

================================  ============================================
Check                             Result on ``build/flow/10_final``
================================  ============================================
Scan shift, 18 chains             SCAN PASS, lengths 561 to 610
Four-state after both resets      XCHECK PASS, no control output unknown
Rule 5(a)                         28 shapes below M5 (2.52 um) at via stacks
Rule 5(b)                         0 missing sides of 24,977 padded cells
Rule 5(c)                         0 of 34,193 M6 and M7 shapes on reserved tracks
SLVT share                        5.81% of 55,239 cells and taps; the script first counted fill too (4.19%)
Floorplan, pins and chains        all items pass on the routed DEF
================================  ============================================

Not checked
-----------

The DRC deck ran on 100 of the 496 windows of the die. The SRAMs have only
typical timing views and abstract power, so their paths, the power and the IR
drop are estimates. IR drop was fed over the block's M9 pins, not over chip
bumps.
