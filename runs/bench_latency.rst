Locked bench against the grade's latency
========================================

The grade is judged by release 1.1's bench as it stands (``tb/`` with
``eco/bench.patch``), which is locked. Two of its twelve runs give verdicts
that follow the latency of the design and the clock period rather than what
the ports carry. At the grade's latency of 258 cycles both fail, and with
them the sign-off's coverage and mutants, which need every run to pass.

Release 1.1 at 0.833 ns
-----------------------

Release 1.1's RTL, unchanged, was run in the bench at several periods
(``build/grade/tb``, run ``reset_core`` with its seed 4)::

    period 1.0    BENCH PASS
    period 0.95   BENCH PASS
    period 0.9    BENCH PASS
    period 0.833  ERROR 33199.1 ns [reset_core]: reads met 1 changes of the count and the
                  first hclk cycle after the reset 0 times
                  (twice, once for each core reset across reads)

So the drop-in that the bench was meant to pass fails it at the grade's clock
before any stage is added.

Cause in ``reset_core``
-----------------------

The run resets the core between back-to-back reads of ``SLICE_COUNT`` and
requires that some read starts within the first ``hclk`` cycle after the
reset is released. The bench stamps both events with its function
``now_ps()``, which returns ``$realtime * 1000`` rounded. An instrumented copy
of the bench, built in a scratch folder, printed both clocks beside the stamps::

    DBGR realtime 33176.5200 now_ps 33176001          (release of core_rst_n)
    DBGT realtime 33176.6440 now_ps 33176001          (read start at posedge hclk)
    DBGT realtime 33179.1440 now_ps 33179001          (next read start)

Under the simulator, ``$realtime`` inside that function is whole
nanoseconds, so the read that starts 124 ps after the release gets the same
stamp and does not count as after it, and the next one lies 2,624 ps later,
past the window of one ``hclk`` cycle. Neither event is driven by the
design: the bench releases the reset on a ``core_clk`` edge and starts the
reads on ``hclk`` edges with no wait state. Whether the rounding hides the
read depends on the fraction of a nanosecond at which the release falls,
which follows the absolute time at which the run reaches that step, and so
the design's latency. At 1.0 ns every ``core_clk`` edge falls on a whole or
half nanosecond and the run passes.

Cause in ``workload``
---------------------

The run reads ``SLICE_COUNT`` across the end of each slice. It waits until
the slice on ``bs_data`` has 16 words or fewer left, then takes the bus and
reads until the count has changed. When one of the case's register events
holds the bus at that moment, the reads begin only after the count has
changed, and the run reports ``the count changed 0 times during the reads,
not once``. The bench skips a slice end when an event falls due within 2,000
samples of the input, which moves with the input and not with the output, so
a longer latency brings a slice end under an event. An instrumented copy of
the bench at a latency of 261 cycles showed the reads wanted at 12,266 ns,
the bus taken at 12,282 ns and the count changed at 12,279 ns.

Verdicts against the latency
----------------------------

``tests/grade/latency/run.sh`` builds the bench on a copy of the grade's RTL
in which ``search_done`` passes a delay line of 0 to 15 cycles, the only
change, and runs both runs at each delay::

    delay  latency  workload  reset_core
    0      258      FAIL      FAIL
    1      259      FAIL      FAIL
    2      260      FAIL      FAIL
    3      261      FAIL      FAIL
    4      262      FAIL      FAIL
    5      263      FAIL      pass
    6      264      FAIL      FAIL
    7      265      FAIL      FAIL
    8      266      FAIL      FAIL
    9      267      FAIL      FAIL
    10     268      FAIL      FAIL
    11     269      pass      pass
    12     270      pass      FAIL
    13     271      pass      FAIL
    14     272      pass      FAIL
    15     273      pass      FAIL

The same table on the grade's RTL before two lane stages were taken out
(latency 260 at delay 0) gave the same verdicts at the same latencies. While
the units were pipelined one at a time, the bench passed every run at 240
and failed ``reset_core`` at 236, 239, 243 and 250. ``reset_core`` passes at
one latency in six, since six ``core_clk`` cycles are two ``hclk`` cycles
less 2 ps. Every other run of the bench, and the data of these two (every
word of every slice), passed at every latency tried.

Coverage and mutants with the race out of the way
-------------------------------------------------

To see what the sign-off's coverage and mutants make of the grade's RTL when
neither race fires, the same three checks were run on a scratch copy of the
grade's RTL in which ``search_done`` passes a fixed delay line of 11 cycles
(latency 269), with a copy of the grade's configuration pointing at it
(``signoff run ... --only bench,coverage,mutants``, in a scratch build
folder). This is not the grade, and its figures are not the grade's
sign-off::

    bench        every run passes, 8,192 cycles a slice, latency 269
    coverage     passes (nothing in uncovered.txt)
    mutants      29 of 30 (96.7%) and 19 of 20 in control logic (95%)

Its two survivors were ``u_bus_reset_sync.test_mode`` stuck at 0, in a
module that the grade took unchanged from release 1.1, and ``read_bank``
inverted in ``enc_dct_col``, which sends every slice to the other
coefficient bank and reads it back from there, so that no port shows it.
The grade's own unit test of the transform (``tests/grade/dct/run.sh``)
compares the bank bit beside every coefficient with release 1.1's, and a
copy of the RTL with that inversion fails it with 132,855 differences.

Outcome
-------

The design was not given cycles that serve no function to land on a latency
at which the bench passes. At 258 cycles the runs ``workload`` and
``reset_core`` fail, the sign-off's coverage and mutants stop because a run
fails with no mutant on, and the gate-level runs fail on the same two runs.
These items stand in ``signoff/pending`` with the reason, and they can
close only once the bench stamps time in picoseconds and starts its reads
across a slice end from a free bus.

Correction of the bench
-----------------------

Both faults are mended in ``eco/bench.patch``, which the ECO and the grade
share. No check was removed, no bound was widened, and every run keeps its
case, length and seed. *Mezzanine encoder testbench*, section "Slice count",
describes the new behaviour.

Time stamps
~~~~~~~~~~~

``now_ps()`` evaluated ``longint'($realtime * 1000.0 + 0.5)``. Inside that
integer cast the simulator takes ``$realtime`` in whole nanoseconds, while
the same ``$realtime`` in a ``$display`` gives picoseconds. The function now
returns ``$time`` from a package of its own whose time unit is 1 ps, so a
stamp no longer depends on where it is read. ``tests/grade/latency/stamp.sh``
builds that package with the bench's flags and stamps two events 124 ps
apart::

    release at 33176.520 ns: now_ps 33176520, realtime cast 33176001
    read at    33176.644 ns: now_ps 33176644, realtime cast 33176001
    now_ps apart by 124 ps, realtime cast apart by 0 ps
    STAMP PASS

Given a package with the old expression (``STAMP_PACKAGE=...``), the same
script stops with ``FAIL the stamps are not 124 ps apart``.

Reads across a slice end
~~~~~~~~~~~~~~~~~~~~~~~~

The reads now start from a free bus. When 48 words of the slice are left,
the bench claims the bus: transfers that are waiting give way, the one in
progress ends (at most four ``hclk`` cycles, 12 words at 0.833 ns), and the
bus stays idle until 16 words are left, where the reads begin as before. A
slice end whose first read still cannot start before the last word (only
possible in a slice shorter than 48 words) is passed over and counted like
those with a register event due, and the log gives both counts. In ``regs``
and ``reset_both``, where the reads have the bus to themselves, such a slice
end fails the run. In the instrumented failure above the bus was wanted at
12,266 ns and taken at 12,282 ns, because the workload's background reads of
``ID`` and ``SLICE_COUNT`` took it, each in the time step in which the one
before released it. A register event cannot have held it there, since an
event in progress makes the bench pass over the slice end.

Verdicts after the correction
-----------------------------

The latency probe (``PROBE_BUILD=build/h_bench/probe``) on the corrected
bench passes both runs at every delay. The last column gives the slice ends
of ``workload`` read across, before and after the correction:

=====  =======  ========  ==========  ==================
Delay  Latency  workload  reset_core  Slice ends read
                                      across (of 6)
=====  =======  ========  ==========  ==================
0      258      pass      pass        5, then 6
1      259      pass      pass        5, then 6
2      260      pass      pass        5, then 6
3      261      pass      pass        5, then 6
4      262      pass      pass        5, then 6
5      263      pass      pass        5, then 6
6      264      pass      pass        5, then 6
7      265      pass      pass        5, then 6
8      266      pass      pass        5, then 6
9      267      pass      pass        5, then 6
10     268      pass      pass        5, then 6
11     269      pass      pass        6, then 6
12     270      pass      pass        6, then 6
13     271      pass      pass        6, then 6
14     272      pass      pass        6, then 6
15     273      pass      pass        6, then 6
=====  =======  ========  ==========  ==================

Every run of the corrected bench passes on release 1.1's RTL at both periods
and on the grade. The bench runs the core clock from half periods rounded to
1 ps, so a period of 0.833 ns is applied as 0.834 ns (the sign-off's bench
check reports the same).

==================  ==================  ==================  =================
Run                 Release 1.1, 1.0    Release 1.1, 0.833  Grade, 0.833
==================  ==================  ==================  =================
``workload``        pass                pass                pass
``budget_min``      pass                pass                pass
``budget_max``      pass                pass                pass
``truncate``        pass                pass                pass
``gaps``            pass                pass                pass
``odd_frames``      pass                pass                pass
``commit_b2b``      pass                pass                pass
``regs``            pass                pass                pass
``reset_core``      pass                pass                pass
``reset_fabric``    pass                pass                pass
``reset_both``      pass                pass                pass
``reset_sweep``     pass                pass                pass
==================  ==================  ==================  =================

Before the correction the same three columns failed ``reset_core`` at
0.833 ns on both designs, and ``workload`` on the grade.

The slice ends read across in each run that reads across them, before and
after the correction, with no slice end passed over in any of them:

==================  ==================  ==================  =================
Run                 Release 1.1, 1.0    Release 1.1, 0.833  Grade, 0.833
==================  ==================  ==================  =================
``workload``        6, then 6           6, then 6           5, then 6
``budget_min``      1, then 1           1, then 1           1, then 1
``budget_max``      1, then 1           1, then 1           1, then 1
``truncate``        2, then 2           2, then 2           2, then 2
``gaps``            2, then 2           2, then 2           2, then 2
``odd_frames``      4, then 4           4, then 4           4, then 4
``commit_b2b``      3, then 3           3, then 3           3, then 3
``regs``            1, then 1           1, then 1           1, then 1
``reset_both``      3, then 3           3, then 3           3, then 3
==================  ==================  ==================  =================

Faults of the slice count
-------------------------

``tests/grade/latency/bad.sh`` copies the grade's RTL, adds two faults of
the slice count behind plusargs (``bad_copy.py``) and runs the corrected
bench on the copy and on the grade unchanged:

==========================================  ============  ============
Design                                      Run           Verdict
==========================================  ============  ============
grade unchanged                             reset_core    pass
grade unchanged                             workload      pass
count cleared 1 core cycle late             reset_core    pass
count cleared 10 core cycles late           reset_core    fails
count changed 1 core cycle early            workload      pass
count changed 12 core cycles early          workload      fails
==========================================  ============  ============

Given shifts that stay inside the bound (``CLEAR_LATE=3 COUNT_EARLY=4``),
the script reports that both runs passed and fails itself. The failures
above are read in the window checks of the reads across a core reset and
across a slice end::

    ERROR 33231.6 ns [reset_core]: reads across a core reset at count 2, read 8: SLICE_COUNT reads 00000002, the count held 0 in the 13.3 ns before the read
    ERROR 12289.1 ns [workload]: reads across the end of slice 0, read 3: SLICE_COUNT reads 00000001, the count held 0 in the 13.3 ns before the read

A shift of one core cycle cannot fail at the ports, because it stays inside
the interface. *Mezzanine encoder interface*, section "Slice count", lets a
read return any value that the count held within five ``hclk`` cycles plus
one ``core_clk`` cycle (13.3 ns) before its data phase, and sets no lower
limit on the delay. The synchronizer passes a new value to reads that start
at the fourth ``hclk`` edge after the change, 7.5 to 10 ns later. A count
that leads ``bs_last`` by k cycles can therefore be read early only when k
cycles exceed 7.5 ns, from k = 9 at a favourable phase and at every phase
from k = 12. A clear that comes k cycles late leaves the old value readable
by reads that start up to k cycles plus 5 to 7.5 ns after the third reset
edge, which passes the bound from k = 7 at the most favourable phase and at
every phase from k = 10. A sweep on the copy agreed. The late clear failed
``reset_core`` at 8 to 12 cycles and passed at 1 to 7. The early count
failed ``workload`` at 9 cycles (one slice end of six) and at 10 to 15, and
passed at 1, 2, 4, 6 and 8.

With the old bench the grade itself failed both runs, so neither fault
could be told apart from it. On a count 10 cycles early, the old bench's
``workload`` reported only the missed slice end that the grade shows too,
and no read fell early enough to be judged.

Sign-off with the corrected bench
---------------------------------

=================  ===============================  ===============================
Check              ECO (release 1.1)                Grade
=================  ===============================  ===============================
bench              pass, 12 runs                    every run passes
coverage           lines 100% (1,001), branches     lines 100% (1,166), branches
                   100% (358)                       100% (373)
mutants            29 of 30 (96.7%), control 19     29 of 30 (96.7%), control 19
                   of 20 (95%)                      of 20 (95%)
verdict            SIGNOFF PARTIAL, 5 passed        SIGNOFF FAIL
=================  ===============================  ===============================

The grade's bench, coverage and mutants fail only on their rows in
``signoff/pending``, which no longer cover a failure::

    fail pending/run/test=workload: nothing fails under the pending row mezz_enc_1g2:bench:run/test=workload: remove the row
    fail pending/*: nothing fails under the pending row mezz_enc_1g2:coverage: remove the row

The ECO's survivors are ``u_bus_reset_sync.test_mode`` stuck at 0 and
``u_dct_col.frame_first`` inverted (``enc_dct_col.sv`` line 121), and the
grade's are the same ``test_mode`` mutant and ``read_bank`` inverted. The
``test_mode`` mutant changes nothing in hardware. With ``test_mode`` at 0,
which every run applies, the mutated input of the bypass cell is 1 as
before. With ``test_mode`` at 1 the reset output becomes ``hresetn`` or
the last stage, and the last stage is held at 0 by its asynchronous clear
while ``hresetn`` is 0. A simulation differs only before the first ``hclk``
edge when ``hresetn`` is low from time zero, because the clear then sees no
falling edge, so a test of it would check the simulator and not the design.

Case without a read across a slice end
--------------------------------------

The corrected bench still passed a vector case that read across none of its
slice ends. ``count_watch`` passes over a slice end when a register event of
the case falls due, and also when the first read could not start before the
slice's last word. It counts both reasons in the log and fails on neither, so
a case whose slice ends were all late passed on its other checks alone. The
log then said ``0 of 1 slice ends read across``, and a count that changed at
the wrong edge of a slice end could not show in that case.

Release 2.1's bench patch fails such a case. A slice end that no register
event excused may still be late, but at least one of them must be read
across, or the case fails with ``none of the N slice ends without a register
event due was read across``. A case whose every slice end falls under a
register event still passes, and none of the twelve runs has one.

``tests/grade/frame_sync/run.sh bad`` shows the difference on a copy of the
bench in which the reads wait until one word of the slice is left instead of
16 (``late_reads.py``), so that every slice end counts as late. Each bench
copy runs ``budget_min`` on the design that it was written for:

==========================  ==================  ========  ===========================================
Bench copy                  Design              Verdict   Log
==========================  ==================  ========  ===========================================
release 2.0, late reads     release 2.0         pass      ``1 slice ends not read across, because the
                                                          bus was not free before the last word``,
                                                          ``0 of 1 slice ends read across``
release 2.1, late reads     release 2.1         fails     ``none of the 1 slice ends without a
                                                          register event due was read across``
release 2.1                 release 2.1         pass      ``1 of 1 slice ends read across``
==========================  ==================  ========  ===========================================

Every vector case of the twelve runs reads across all of its slice ends on
the release 2.1 grade, as it did before, so the new rule changes no verdict
of the grade.
