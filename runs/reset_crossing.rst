Core reset crossing
===================

The whole sign-off run of commit 1642482 (``runs/signoff_full.rst``) failed
the crossings check on the core reset::

    fail reset/core_rst_n: core_rst_n reaches g_lane[0].u_cost_lane.u_gate.u_icg.ENA,
         which is no flip-flop, ... and 360 more

Diagnosis
---------

The sign-off configuration names ``core_rst_n`` as a crossing of scheme
``reset``: the raw reset may reach only the first flop of a synchronizer
chain. Two paths broke that.

1. The synchronizer cleared its two flops asynchronously, and the timer
   follows a flop's clear-to-output arc, so the raw reset reached every
   register that resets from the synchronizer's output, and the ten clock
   gates (cost lanes, transform, search, pass 2, packer, lane and pass-2
   sets) whose enables hold the term ``!rst_n``.
2. The test bypass ``test_mode ? rst_in_n : stages[1]`` was synthesized into
   one OA222 cell with the consensus term ``(rst_in_n | stages[1])``
   (``build/flow/10_final.v``, cell ``_49203_``). With ``test_mode`` held at
   0 by case analysis that term still passes the raw reset, so every
   register that resets saw it (1,446 registers in the crossing table).

The first fix alone, tried before the bypass cell and not committed, moved
the failure from 363 to 1,355 items, all through the OA222, which showed the
second path.

Fix
---

- ``enc_reset_sync`` takes a parameter ``ASYNC_ASSERT``. The core instance
  sets it to 0: ``core_rst_n`` enters the first flop as data, and the core's
  registers, which all reset synchronously, reset from the second. The
  clock gates' enable terms come from that flop. The ``hresetn`` instance
  keeps the asynchronous clear: ``hresetn`` is an ``hclk`` input, which the
  constraints time as such.
- The bypass is one kit cell, ``AO22x1_ASAP7_75t_R``, so that synthesis keeps
  its two terms apart and case analysis on ``test_mode`` cuts the raw reset.
- The constraints time ``core_rst_n`` against ``core_clk`` with the budget of
  the other core inputs (0 to 0.4 ns, hold cut), since it now reaches only a
  flop's D input and the maximum delay alone had left that endpoint
  unconstrained in the flow's setup check. The maximum delay of one period
  stays beside it (commit edbb52c), since sign-off's constrained check wants
  one on an asynchronous port whose hold is cut.
- The scan stitch marks the first flop as a synchronizer first stage, so no
  chain ends on it.
- The interface specification's section on resets gives the new timing: the
  core's registers take their reset values from the third rising edge of
  ``core_clk`` that samples ``core_rst_n`` at 0, samples at the first two
  edges are taken, words may leave up to the third, and ``bs_valid`` and
  ``frame_sync`` are 0 from the fourth. The first accepted sample after the
  release is still the one at ``E0+2``.

The bench follows the specification: it takes words at the first three reset
edges and checks the outputs from the fourth, and it fails on a core reset
shorter than the 4-cycle minimum. Its own mid-run core reset
(``core_reset_then_discard``) was 3 cycles long and is now 4. The new check
was seen to fail on that bad input: with the task held at 3 cycles, run
``+test=reset_core +seed=4`` printed
``core reset of 3 edges, below the 4-cycle minimum`` and failed.

Results
-------

=====================================  ==============  ===============
Figure                                 Before          After
=====================================  ==============  ===============
crossings, reset/core_rst_n            fail (363)      pass
Bench runs, Verilator and four-state   12 of 12 pass   12 of 12 pass
Setup WNS at SS (flow, routed)         +31.1 ps        +28.5 ps
Hold WNS at FF (flow, routed)          +12.7 ps        +13.1 ps
=====================================  ==============  ===============

The crossings result comes from ``signoff run --only crossings`` on the
routed layout of the fixed RTL; the flow figures from ``make -f
flow/Makefile final`` (``build/flow/10_timing_*.log``).
