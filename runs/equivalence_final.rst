Equivalence of the final netlist
================================

The project's equivalence job had run only on the stitched netlist
(``6_scan_stitch.v``), before the clock tree, timing repair, hold buffers,
fill and the via-stack ECO. ``make equivalence-final`` now runs the same job
on ``10_final.v``, and ``make signoff`` calls it. The job compares the netlist
with a reference built from the RTL, with ``scan_out`` removed from both,
``scan_en`` held at 0, both resets asserted at the start and the synthesis
stages as hints. Tap, fill and decap instances have no logic and are ignored.

Result
------

On the final netlist of the frozen RTL (commit ``81f13b5``, the routed
database that the whole sign-off of the frozen RTL judged) the job proved
every point, in about 40 s on four threads::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace,
    with registers free (not paired one to one), assuming inputs held at constants: scan_en=0;
    ... boxes, compared at their pins alone: 6; instances dropped: 0 in the golden, 132771 in the candidate
    PASS equivalence: build/flow/10_final.v equals the RTL with scan_en held at 0

The 132,771 dropped instances are the 84,142 decaps, 42,601 fillers and
6,028 taps. The six SRAM macros are compared at their pins.

With one XOR2 changed to XNOR2 in a copy of the final netlist
(``make equivalence-final-bad``) the job named 29 differing points and gave no
proof within its 600 s budget, so the check failed, as it must::

    diagnosis: points that differ, with registers paired by name or behaviour (29): _3916_[25]:data, ...
    FAIL equivalence: exit 2 (only 0 passes)
    PASS the check failed on the bad input, as it must

The 645 points of the sign-off note
-----------------------------------

The sign-off's ``rtl`` check compares the RTL with the synthesized netlist by
its own engine, and left 645 of 34,322 compare points to 20,000 random
cycles. They are all registers behind multipliers and squares, listed in
``build/signoff_full/rtl/points.txt``:

=================================================  ======
Registers                                          Points
=================================================  ======
``u_lambda_search.product``                        126
``u_cost_lane.scaled`` and ``u_quant.scaled``      192
Products of the quantizers, lanes and pass 2       85
``u_cost_lane.error_square`` and ``end_square``    59
``u_dct_row.product`` and ``u_dct_col.product``    155
``u_cost_lane.read_weight`` (three lanes)          20
``choice``, ``choice_length``, ``zz_coef``         8
=================================================  ======

The sign-off's separate ``equiv`` check proved all 10,874 registers and 102
outputs of the final netlist equal to the synthesized netlist. The project's
job proves the final netlist equal to the RTL directly, with the synthesis
stages guiding the multipliers, so those 645 points are proved by the
project's job, while the sign-off's ``rtl`` note stands as its own engine
reports it.

What the proof leaves out
-------------------------

* Capture and shift with ``scan_en`` at 1 are not in the proof. Shift is
  simulated through every chain by ``make scan-sim``, and capture, which is
  the functional logic with ``scan_en`` at 0, is covered by this proof; it is
  not simulated.
* The proof starts from both resets asserted together, and does not judge
  glitches on clocks and resets (``control_rule: off``).
* The SRAM macros are compared at their pins only.
