Mutants
=======

``signoff run signoff/mezz_enc.toml --only mutants`` draws 30 mutants over
all modules and 20 more in control logic, and each must make some bench run
fail or hang. Each survivor was answered with a better test where one exists.

First run (RTL of ``c730876``, NUM_CAND = 4)
--------------------------------------------

48 of 50 caught, in 248 s. Two survived:

* ``rtl/enc_quant.sv:40``, bit 6 of one reciprocal table entry (weight 170)
  inverted in lane 0. No case used a weight of 170. The commit case now has a
  third frame, and its second and third sets use every weight from 0 to 251
  over their used positions, with a scale of 0 on the first candidate
  (``a79373a``).
* ``rtl/enc_cost_lane.sv:143``, ``input_pos == 63`` stuck at 1 in the
  macroblock-end flag of lane 3. The lane then restarts its distortion scaling
  at every coefficient of block 7, but restarts it for the last time at
  position 63, so its entry holds the right value in the cycle in which the
  search takes it with lane 0's valid. No output can differ, so no test can
  catch it. It is listed here as a survivor.

Second run (RTL of ``ba0b181``, NUM_CAND = 3)
---------------------------------------------

The edits moved the draw. 48 of 50 were caught or set aside (29 of 30 over all
modules with one proved equivalent, 19 of 20 in control logic with one set
aside by rule), in 378 s. Two survived:

* ``rtl/enc_reg_sets.sv:93``, the armed flag loaded with its inverted next
  value. The flag then alternates while a commit request is high, so a commit
  that reaches the core between a ``pix_sof`` and the frame's first
  coefficient is loaded at that coefficient on every other cycle. The
  ``regs`` run committed 20 samples after a ``pix_sof`` only, on the phase that
  hides the fault. It now also commits 29 samples after one; with the mutant
  applied by hand the run fails, and without it the run passes.
* ``rtl/enc_dct_col.sv:121``, the held value of the column stage's frame-first
  tag inverted. The tag is read only at position 0, in the cycle after it is
  loaded, and the stage's clock gate stops the clock whenever the stage is
  idle, so the tag never holds for a second cycle at position 0. No output can
  differ, and it is listed here as a survivor.

Third run (RTL of ``f755247``, the frozen RTL)
----------------------------------------------

The reset synchronizer's rewrite moved the draw again. In the whole sign-off
run of commit ``96f3826`` 29 of 30 over all modules were caught (96.7%) and
19 of 20 in control logic (95%, one set aside by rule), in 1,232 s with the
other checks beside it. Two survived:

* ``rtl/enc_reset_sync.sv:42``, ``test_mode`` stuck at 0 in ``!test_mode`` in
  the ``hresetn`` synchronizer, so that its bypass cell always passes the
  synchronizer's last flop. That instance clears both flops at once when
  ``hresetn`` falls, so whenever ``hresetn`` is 0 the last flop is 0 too, and
  whenever it is 1 the bypass term already gives 1. The output is the same in
  every mode, and it is listed here as a survivor that no test can catch.
* ``rtl/enc_dct_col.sv:121`` again, as in the second run.

Fourth draw (seed 11, frozen RTL)
---------------------------------

``signoff run signoff/mezz_enc.toml --only mutants --seed 11`` drew 50 other
mutants on the frozen RTL and passed both bars in 749 s::

   86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
   85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

Seven survived. Each one was applied by hand to a copy of the RTL, in the
form that the command's netlist gives it, and run in lockstep with the
unchanged RTL under all 12 bench runs, with every output port compared at
every falling edge of its clock once both resets have acted (``hrdata`` only
while ``hreadyout`` is 1, its wait states counted apart). Where no port
differs, the bench sees the same outputs from the mutant as from the RTL and
passes. The mutant that does differ was also run under the bench alone. In
the four runs that start from random register values, 39 reads of
programmed registers before their first write differ between two unchanged
copies as well, because those registers have no reset. They are the only
differences in the table below where it says none.

========  ===============================================  ==========================
Mutant    Change, as applied by hand                       Lockstep, 12 runs
========  ===============================================  ==========================
7         output flop of the ``TRUNCATED`` synchronizer    none
          on ``hclk`` without its reset
14        ``u_cost0`` address bit 3 tied to 1              none
24        lane 2 ``level_valid[2]`` without its reset      none
26        ``TRUNCATED`` clear decoded from bit 3 of any    ``hrdata`` in 4 runs
          write, not only of ``STATUS``
95        lane 1 clock gate always open                    none
106       lane 1 ``cost_valid`` 1 in every cycle out of    none
          reset
108       lane 2 ``scale_valid[3]`` without its reset      none
========  ===============================================  ==========================

Only 26 can be seen at the ports. No run wrote bit 3 to another register
while ``TRUNCATED`` was set. Every run of a vector case now ends by writing
``0xFFFF_FFFE`` to ``CTRL``, whose bits other than COMMIT ignore writes
(*Mezzanine encoder interface*, section Register map), and only then reads
the sticky bits. On the mutated copy ``budget_min`` and ``gaps`` fail::

   ERROR 10630.3 ns [budget_min]: TRUNCATED reads 0 after 1 truncated slices
   ERROR 41601.5 ns [gaps]: TRUNCATED reads 0 after 1 truncated slices

The same stuck term in the ``DROPPED`` clear, which no draw has picked yet,
was applied by hand as well and fails ``gaps`` (``DROPPED reads 0 after 2
dropped slices``).

===========================  =========================  =========================
Run on mutant 26             Bench before               Bench after
===========================  =========================  =========================
``test=budget_min``          BENCH PASS                 BENCH FAIL
``test=gaps,seed=2``         BENCH PASS                 BENCH FAIL
``test=truncate``            BENCH PASS                 BENCH PASS
other 9 runs                 pass (sign-off draw)       BENCH PASS
===========================  =========================  =========================

With the new bench the same check (``--seed 11 -j 4``) was run again, in
674 s, and now catches mutant 26 in ``test=budget_min``::

   90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
   85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

The others cannot reach an output, for these reasons:

* 7: the synchronizer's first flop still resets, so the output flop reaches
  0 one edge after ``hresetn`` is sampled low instead of at that edge. The
  bus flops reset at that edge too, so in the cycle between ``hrdata``
  shows no register, and from then on both copies hold the same values.
* 14: ``u_cost0`` keeps both banks' cost words at the same eight addresses.
  A slice's search reads its cost words before the next slice writes any
  (*Mezzanine encoder specification*, section Banks and memories), so the
  second half is never needed while the first is live.
* 24: the reset write of ``level_valid[2]`` lands on stage 3, so after a
  core reset lane 2 may send one stale element down its pipeline. It leaves
  the lane long before the first coefficient after the reset arrives, and
  that coefficient restarts what it touched: the sums at the macroblock
  start, the run at the DC position and the predictors at block 0. At most
  lane 2 loads a stale entry that the next macroblock overwrites before the
  search reads it on lane 0's strobe.
* 95 and 106: the lane's clock runs in every cycle. The lane's pipeline
  registers move together with their valid flags, and every register that
  holds a value across idle cycles (the sums, the run, the predictors and
  the entry) is loaded only with a valid flag, so the extra edges change
  nothing that is used. The search reads only lane 0's ``cost_valid``, and
  lane 1 still loads its entry on its own ``scale_valid[4]``.
* 108: as for 24, one stale entry may load lane 2's ``cost_entry`` after a
  core reset and is overwritten before it is read.

Fifth draw (seed 12, frozen RTL)
--------------------------------

With ``--seed 12`` the command passed both bars in 597 s::

   86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
   95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

Five survived, and each was applied by hand and run in lockstep as above.
The bench was not changed for them. The check was run again with the new
bench (``--seed 12 -j 4``, 622 s) and gave the same figures and the same five
survivors.

========  ===============================================  ==========================
Mutant    Change, as applied by hand                       Lockstep, 12 runs
========  ===============================================  ==========================
5         transpose entry (buffer 1, row 6, column 7)      none
          also written by row 4
15        first stage of the ``hresetn`` synchronizer      ``hrdata`` in 23 wait
          tied to 1, so it releases one edge early         states only
17        ``word_count > 12'd1`` in the packer read as     none
          ``word_count > 12'd0``
26        ``TRUNCATED`` clear request held for one         none
          ``hclk`` cycle instead of until the
          acknowledge
106       transpose entry (buffer 0, row 0, column 7)      none
          written by every column of row 0
========  ===============================================  ==========================

None of them can be caught by a bench that checks what the interface
specifies:

* 5 and 106: rows are written in order and each row's columns in order, so
  the right value reaches the entry last, before the column reads of its
  block start at the block's last row. The earlier block in the same buffer
  finishes its 64 reads before the next block writes its first row there,
  and gaps in ``pix_valid`` only widen that margin.
* 15: the status synchronizers on ``hclk`` hold real values one edge sooner
  after ``hresetn``. The slave still holds ``hreadyout`` at 0 until the
  fourth edge, when both copies agree, so only ``hrdata`` in the wait states
  of the first transfer differs (2 cycles in ``reset_fabric``, 21 in
  ``reset_sweep``). The interface defines read data only in the last cycle
  of a data phase, so the bench does not read it there, and the mutant is
  listed as a survivor.
* 17: ``word_count`` is 1 only in the second cycle after the packer starts,
  and the start has cleared the placement and flush flags that the term
  needs. The mutant is equivalent from every reset state.
* 26: at the rated clocks the request of one ``hclk`` cycle (2.5 ns) spans
  at least two ``core_clk`` edges, so the core still sees every clear. A
  clear with no other one in flight starts at the same edge as on the RTL
  and lands at the same ``core_clk`` edge. A clear written while another is
  in flight starts as soon as the request and its synchronized acknowledge
  are both 0, instead of after the whole four-phase handshake, so it lands
  sooner than on the RTL, never later, and never before its own write. The
  two differ only when a slice is truncated between those two landings,
  which lie inside the bound of that write, and *Mezzanine encoder
  interface* (section Meeting requests) leaves the bit's value free for a
  slice truncated inside a clear's bound. On the mended RTL of releases 1.1.1 and 2.1.1 no
  run that checks only the interface can therefore tell the mutant apart,
  and it stays a survivor. On the frozen RTL a clear written during a long
  core reset lands after its bound, as the next section shows.

Mutant 26 and clears in a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the frozen RTL, and up to release 2.1, the core reset also resets the
core's half of each clear handshake. A clear written during a core reset
longer than a handshake waits for the reset to end, and a second clear
written behind it lands about two handshakes after the end of the reset,
long after its bound, where it erases a flag that a slice set after that
bound. ``test=clear_reset`` (*Mezzanine encoder testbench*, section Runs),
whose steps ``test=reset_core`` also takes after its own because the sign-off
allows twelve runs, writes two clears of ``DROPPED`` early in a core reset of 120 cycles and
drops a slice at ``E0+4``, then does the same for ``TRUNCATED`` with a
truncated slice from ``E0+2``. Mutant 26 changes only the ``TRUNCATED``
request. On the frozen RTL its pulse falls while the core's synchronizer is
held in reset, so a ``TRUNCATED`` clear written there is lost, which the
reset makes harmless, where the RTL lands it late. No slice can be truncated
sooner than 8,192 samples after ``E0+2``, long after a late clear has
landed, so the ``TRUNCATED`` half passes on every copy, and the run cannot
tell the mutant from the RTL on the frozen RTL either, where both fail in
the ``DROPPED`` half.

Each copy was made in a scratch folder outside the repository, as ``make
eco-sources`` and ``make grade-eco-sources`` make theirs, with
``eco/rtl_1_1_1.patch`` or ``eco/rtl_2_1_1.patch`` applied for the mended
copies. The mutant copies then have, in ``enc_ahb_regs.sv``, the condition
``truncated_clear_ack_sync`` under which ``truncated_clear_request`` falls
replaced by ``1'b1``, so the request falls one ``hclk`` cycle after it
rises. Each was run with ``DESIGN_JSON=COPY/design.json TB_BUILD=COPY/tb
tb/run.sh``, with ``+test=clear_reset +seed=8 +verilator+rand+reset+2
+verilator+seed+8`` added to the copy's list:

======================================  ==========  ==================  ==============
Sources                                 Period      ``clear_reset``     Other 12 runs
======================================  ==========  ==================  ==============
Release 1.0 (frozen RTL)                1.0 ns      BENCH FAIL          pass
Release 1.0 with mutant 26              1.0 ns      BENCH FAIL          pass
Release 1.1                             1.0 ns      BENCH FAIL          pass
Release 1.1.1                           1.0 ns      BENCH PASS          pass
Release 1.1.1 with mutant 26            1.0 ns      BENCH PASS          pass
Release 2.1                             0.833 ns    BENCH FAIL          pass
Release 2.1.1                           0.833 ns    BENCH PASS          pass
Release 2.1.1 with mutant 26            0.833 ns    BENCH PASS          pass
======================================  ==========  ==================  ==============

Every failing run stops in the ``DROPPED`` half, on release 1.0, its mutant
and release 1.1 with::

   ERROR 229.4 ns [clear_reset]: DROPPED reads 0 again 28.6 ns after it was set, with no clear written since the core reset

and on release 2.1 with the same line at 21.7 ns. With seeds 1 to 24 the run
failed every time on releases 1.1 and 2.1 and passed every time on 1.1.1 and
2.1.1.

A scratch probe, a copy of the bench with hierarchical references that is
not kept, recorded the ``core_clk`` edge at which each ``TRUNCATED`` clear
takes effect, for two writes 1 and 3 to 12 ``hclk`` cycles apart, at three
core offsets and eight seeds (264 pairs for each grade). Times are from the
end of each write's data phase:

==============================  ============  ============  ============  ========
Mended RTL                      First clear   Second, RTL   Second,       Bound
                                (both)                      mutant
==============================  ============  ============  ============  ========
Release 1.1.1 at 1.0 ns         2.0 to 2.9    2.0 to 20.4   2.0 to 7.9    24.0
Release 2.1.1 at 0.833 ns       1.7 to 2.5    1.7 to 15.0   1.7 to 5.0    23.3
==============================  ============  ============  ============  ========

In every pair the first clear landed at the same edge on both copies and the
second landed on the mutant at the same time or up to 15.0 ns (1.0 ns) and
10.0 ns (0.833 ns) sooner. An earlier scratch sweep on the frozen RTL, with
the truncation forced inside the design, saw the synchronized bit fall at
most 22.5 ns after the second write on the RTL and 12.5 ns on the mutant.

Bench times
~~~~~~~~~~~

The vector case runs gain one write and 12 ``hclk`` cycles each. CPU
seconds per run in Verilator on the real RTL, with the bench before and
after the change run one after the other, four runs at a time:

======================  ================  ================
Run                     Bench before      Bench after
======================  ================  ================
``workload``            0.91              0.91
``budget_min``          0.18              0.17
``budget_max``          0.27              0.27
``truncate``            0.37              0.41
``gaps``                0.64              0.63
``odd_frames``          0.64              0.63
``commit_b2b``          0.49              0.50
``regs``                1.29              1.34
``reset_core``          1.00              0.95
``reset_fabric``        0.75              0.77
``reset_both``          1.80              1.67
``reset_sweep``         24.84             24.36
Total                   33.2              32.6
======================  ================  ================

The change costs no measurable time. The spread between passes comes from
the machine's load: earlier passes took from 16 to 26 s for ``reset_sweep``
alone. Under load the whole list comes within about 7 s of the 40 s that
``design.json`` allows the bench.

Not checked
-----------

The survivors listed as unreachable rest on reading the RTL, not on a
proof, since the command's own proof did not settle them within its time.
For the fourth and fifth draws the lockstep simulation adds evidence but no
proof either: it covers only the stimulus of the 12 runs, and its wrapper and
hand-mutated copies were scratch builds that are not kept in the repository.
The hand copies follow the command's netlist form of each mutant, which was
read from its ``mutated.v``, but were not proved equal to it. The landing
times of mutant 26 were measured in scratch sweeps alone, and the bench has
no case that truncates a slice inside a clear's bound, because the interface
leaves the outcome free there. A late ``TRUNCATED`` clear after a core reset cannot
be seen at the ports, so ``test=clear_reset`` shows that fault on
``DROPPED`` only. The four-state runs of the
bench (``make bench-4state``) were not repeated after the change.

Release 1.1
-----------

The patched RTL of release 1.1 (``eco/rtl.patch``) and its patched bench
(``eco/bench.patch``) were run with ``signoff run signoff/mezz_enc-eco1.toml
--only design,bench,coverage,mutants``, once with the default draw and once
with ``--seed 11``, each with its own output folder, on four cores:

================  ============  ==================  ===========================
Draw              Coverage      All mutants         Control mutants
================  ============  ==================  ===========================
default           100%, 100%    96.7% (29 of 30)    95% (19 of 20)
seed 11           100%, 100%    90% (27 of 30)      85% (17 of 20)
================  ============  ==================  ===========================

Both draws put mutants into the new code: two in the default draw (caught
by ``budget_min`` and ``regs``) and four in seed 11, all caught. Every
survivor lies in release 1.0's RTL, which the change leaves alone, and is
the same mutant that the third run and the fourth draw above explain (the
``hresetn`` synchronizer's bypass term and the column stage's frame-first
hold value for the default draw). No new test was added for them.

The bench was also run on bad inputs, all 12 runs each. The patched bench on
release 1.0's RTL, a copy with the ``ID`` revision left at 1, a count that
the core reset does not clear, the Gray code passed through without its
conversion, three extra synchronizer stages and a write to 0x028 that gets
OKAY each failed one or more runs. Two faults passed every run: a held count
taken from one sample with no agreement (zero-delay simulation never samples
the Gray bits while they change, so ``make count-sync`` covers that case) and
synchronizer flops cleared by ``hresetn`` (the slave's four wait states after
the fabric reset outlast the three cycles in which the count is wrong). These
bad inputs were scratch copies and are not kept in the repository.

The bench's runs reach at most 9 slices between core resets, so bits 4 to 15
of the count never read 1 in the bench and the wrap at 65,536 is only seen in
``make count-sync``.

Release 2.0: the grade
----------------------

With the corrected bench (``runs/bench_latency.rst``), ``make grade-function``
ran ``signoff run signoff/mezz_enc_1g2.toml --only
lock,design,bench,coverage,mutants`` on the grade's RTL with the default
draw. Every run passed, coverage was 100% of lines (1,166) and branches
(373), and the mutants were caught at 96.7% (29 of 30) and 95% in control
logic (19 of 20), with 3 proved equivalent and one set aside by rule. The
draw stays as the sign-off makes it. Two survived.

``u_bus_reset_sync.test_mode`` stuck at 0 in ``!test_mode``
    The bypass cell then computes ``test_mode & hresetn | stages[1]`` in
    place of ``test_mode & hresetn | !test_mode & stages[1]``. The two differ
    only while ``test_mode`` is 1, ``hresetn`` is 0 and ``stages[1]`` is 1.
    The stages are cleared by ``hresetn`` itself, and the clear of a flop
    acts for as long as its input is low, so that state cannot be reached,
    and no test at the ports can tell the two apart. In simulation the state
    appears only before the first ``hclk`` edge of a run that starts with
    ``hresetn`` already low, because the clear there sees no falling edge; a
    run of 200,000 random steps of ``hresetn`` and ``test_mode`` on both
    copies side by side found no other difference. A test built on that
    start would check the simulator, not the design, so none was written.
    ``tests/grade/reset_sync/run.sh`` proves the equivalence instead: it
    adds a second bypass cell with B1 tied to 1 to a copy of the RTL, beside
    the original on the same stages, models the clear as level-sensitive and
    proves both outputs equal in every state by induction. Its ``bad`` copy,
    with B1 tied to 0, gives a counterexample. Both run in ``make
    grade-unit-tests``.

``u_dct_col.read_bank`` inverted
    Every slice is then written to the other coefficient bank and read back
    from that bank, including the first slice after a core reset, so every
    word at the ports and its timing are unchanged. The mutant is equivalent
    at the ports. The grade's unit test of the transform chain
    (``tests/grade/dct/run.sh``) compares the bank bit beside every
    coefficient with release 1.1's, and a copy of the grade's RTL with
    ``fold_bank <= !read_bank`` fails it with 132,855 differences (run in
    this release's session, ``build/mut_read_bank``).
