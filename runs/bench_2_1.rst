Release 2.1 bench
=================

Release 2.1 holds ``frame_sync`` for two cycles and reads revision 3 in
``ID``, as *Mezzanine encoder interface* gives in its sections "Frame sync",
"Register map" and "Resets". The bench change is ``eco/bench_2_1.patch``,
which ``make grade-eco-sources`` applies after ``eco/bench.patch``. No run
was added or dropped, every run keeps its case and seed, and no bound was
widened. Only ``regs`` grows, by the 24 cycles of its new frame starts. The
check of the one-cycle pulse of release 2.0 is replaced by the two-cycle
rule below, which also covers the first three reset edges.

Checks
------

=====================================  ===============================================  ==========================
Check                                  Where                                            Runs that meet it
=====================================  ===============================================  ==========================
``frame_sync`` is 1 at edge ``N``      frame sync monitor, every ``core_clk`` edge      all twelve
exactly when an accepted ``pix_sof``   from the first core reset on
was sampled at ``N-2`` or ``N-3``,
and 0 from the fourth reset edge
Each half-rate receiver, at either     frame sync monitor, checked four edges after     all twelve, and gaps of 4
phase, sees one pulse begin for a      the start                                        and 5 in ``regs``
frame start with no other start
within three cycles
``pix_sof`` at R0, R1 and R2 gives 2,  frame sync monitor, a log line for each case     ``reset_sweep``
1 and 0 samples at 1                   met
``ID`` bits 7:0 read 3                 ``read_id`` and the ``ID`` read at ``H0``        all twelve
A vector case reads across at least    ``count_watch``                                  every vector case
one slice end that no register event
excused
=====================================  ===============================================  ==========================

Two runs carry new stimulus:

* ``regs`` sends six lone ``pix_sof`` samples 1, 2, 3, 4 and 5 cycles apart
  after frame 9, before the ``DROPPED`` clear. Each start drops the frame
  before it, and ``DROPPED`` was already 1 from the frame dropped before its
  first coefficient, so the status that the run checks next is unchanged. No
  commit is pending and no slice is completed, so no word is expected. The
  task fails the run if any of the five gaps or either half-rate check after
  the gaps of 4 and 5 is missed.
* ``reset_sweep`` gives each core reset in its sweep of a ``DROPPED`` clear a
  lone ``pix_sof`` at R0, R1 or R2 in turn. The reset falls at the same edge
  as before. The sample drops the one-sample frame that the preceding drop
  left open, and the core reset clears ``DROPPED`` whatever the order, which
  the sweep checks as before. The run fails if any of the three cases is
  missed.

Other resets meet these cases only by chance. The sweep of the commit
handshake in ``reset_sweep`` met R0 and R2 once each, with the first sample
of the slice that it sends beside the reset, and the random samples of
``reset_both`` met none with seed 6.

Runs
----

``make grade-eco-sources`` and ``make grade-eco-bench`` on the release 2.1
grade, with every run of ``design_1g2.json``:

==================  ======  =======  ======================  ===========  ===============
Run                 Result  CPU s    Accepted ``pix_sof``    Gaps 1 to 5  Starts checked
                                                                          at half rate
==================  ======  =======  ======================  ===========  ===============
``workload``        pass    0.97     1                       0 0 0 0 0    1
``budget_min``      pass    0.18     1                       0 0 0 0 0    1
``budget_max``      pass    0.27     1                       0 0 0 0 0    1
``truncate``        pass    0.38     1                       0 0 0 0 0    1
``gaps``            pass    0.68     3                       1 0 0 0 0    1
``odd_frames``      pass    0.80     2                       0 0 0 0 0    2
``commit_b2b``      pass    0.50     3                       0 0 0 0 0    3
``regs``            pass    1.48     16                      1 1 1 1 1    12
``reset_core``      pass    1.81     6                       0 1 1 0 0    3
``reset_fabric``    pass    0.92     6                       0 1 1 0 0    3
``reset_both``      pass    1.41     10                      0 0 0 0 0    10
``reset_sweep``     pass    22.91    608                     0 144 0 0 0  267
==================  ======  =======  ======================  ===========  ===============

Every vector case read across all of its slice ends, as in release 2.0
(``workload`` 6 of 6, ``commit_b2b`` 3 of 3, ``odd_frames`` 4 of 4,
``truncate`` and ``gaps`` 2 of 2, ``budget_min`` and ``budget_max`` 1 of 1).
``regs`` and ``reset_sweep`` print::

    frame_sync: 16 accepted pix_sof, 1 1 1 1 1 of them 1, 2, 3, 4 and 5 cycles after the one before
    frame_sync: half-rate receivers counted 13 and 14 pulses, one at each phase for each of 12 frame starts checked (1 after a gap of 4, 1 after 5)
    frame_sync: pix_sof at R0 of a core reset, samples at 1 on R2 R3, 2 expected
    frame_sync: pix_sof at R1 of a core reset, samples at 1 on R3, 1 expected
    frame_sync: pix_sof at R2 of a core reset, samples at 1 on no edge, 0 expected
    frame_sync: pix_sof at R0, R1 and R2 of a core reset 18, 17 and 18 times

Bad copies
----------

``tests/grade/frame_sync/run.sh`` builds the bench from the patched sources
and runs every run on the grade. With ``bad`` it builds four copies and runs
only the runs that each must fail, in 17 minutes, most of them spent in the
four builds. ``bad_copy.py`` puts two faults of the hold register into a copy
of the patched RTL behind plusargs, and ``bench_copy.py`` edits a copy of the
bench:

==========================================  ================  ========
Copy                                        Run               Verdict
==========================================  ================  ========
release 2.0 RTL, one-cycle pulse and        ``budget_min``    fails
revision 2
patched RTL with both faults off            ``budget_min``    pass
hold of three cycles (``+hold_three``)      ``budget_min``    fails
hold register without reset                 ``reset_sweep``   fails
(``+hold_no_reset``)
release 2.0 bench with the reads held back  ``budget_min``    pass
to the last word, on release 2.0 RTL
release 2.1 bench with the reads held back  ``budget_min``    fails
and without the new stimulus of ``regs``
and ``reset_sweep``
the same                                    ``regs``          fails
the same                                    ``reset_sweep``   fails
==========================================  ================  ========

The failures, in the order of the table, with the messages that the script
requires::

    ERROR 1766.8 ns [budget_min]: frame_sync=0 at core edge 2119, expected 1 (accepted pix_sof 2 and 3 edges back: 0 1, reset edge 0)
    ERROR 55.3 ns [budget_min]: ID reads 4d450302
    ERROR 1767.7 ns [budget_min]: half-rate receivers: frame start at core edge 2116 gives pulses from edges 2118 and -1, expected 2118 and 2119
    ERROR 1767.7 ns [budget_min]: frame_sync=1 at core edge 2120, expected 0 (accepted pix_sof 2 and 3 edges back: 0 0, reset edge 0)
    ERROR 449837.5 ns [reset_sweep]: frame_sync=1 at core edge 539374, expected 0 (accepted pix_sof 2 and 3 edges back: 0 0, reset edge 4)
    ERROR 449837.5 ns [reset_sweep]: pix_sof at R2 of a core reset gives 1 samples of frame_sync at 1, not 0
    ERROR 8842.1 ns [budget_min]: none of the 1 slice ends without a register event due was read across
    ERROR 74091.7 ns [regs]: no accepted pix_sof 1 cycles after the one before
    ERROR 74091.7 ns [regs]: the half-rate receivers were not checked on the starts after gaps of 4 and 5
    ERROR 1428616.7 ns [reset_sweep]: no core reset in a DROPPED clear met a pix_sof at R0

The release 2.0 bench with the reads held back passed with ``1 slice ends
not read across, because the bus was not free before the last word`` and
``0 of 1 slice ends read across``.

A hold of three cycles still gives each half-rate receiver one pulse per
frame start, so only the waveform check fails on it. The hold register
without reset shows only where a ``pix_sof`` falls at R1 or R2, so only
``reset_sweep`` fails on it for certain.

Sign-off of the function
------------------------

``make grade-eco-function`` (``--only lock,design,bench,coverage,mutants``
on the release 2.1 configuration) gave ``SIGNOFF PARTIAL``, 5 passed, with
every other check not run by choice:

=========  ======  ==================================================
Check      Result  Figures
=========  ======  ==================================================
lock       pass    2 of 2 items
design     pass    14 of 14 items
bench      pass    16 of 16 items, 8,192 cycles a slice, latency 258
coverage   pass    lines 100% (1,171), branches 100% (375)
mutants    pass    29 of 30 (96.7%), control 19 of 20 (95%)
=========  ======  ==================================================

The two survivors are those of release 2.0::

    survivor 10 (all): enc_reset_sync.sv:42: u_bus_reset_sync.test_mode stuck at 0 in '!test_mode', in the logic of u_bus_reset_sync.functional
    survivor 97 (control): enc_dct_col.sv:152: u_dct_col.read_bank inverted

The bench check noted ``the runs took 42 s in all; over 40 s makes gatesim and
mutants slow``. The new checks add almost no simulated time. Run side by side
on the same machine, ``reset_sweep`` took 25.5 s of CPU time in release 2.0's
bench on release 2.0's RTL and 24.1 s in release 2.1's bench on the grade, so
the figure follows the load of the machine.

What is not checked
-------------------

* ``frame_sync`` is not checked during the first core reset of a run,
  because the design starts from a random state there.
* The half-rate receivers are checked only on starts with no other start
  within three cycles. At gaps of 1 to 3 the interface gives pulses that a
  half-rate receiver cannot tell apart, so only the waveform applies.
* A ``pix_sof`` at R0 that is itself ``E0+1`` of an earlier reset, and a core
  reset longer than four edges with a ``pix_sof`` at R1 or R2, are not
  driven.
* A vector case whose every slice end falls under a register event still
  passes without a read across a slice end. None of the twelve runs has
  such a case.
* The sign-off's mutants put none on the hold register of ``frame_sync``,
  so only the bad copies above show that the bench sees its faults.
