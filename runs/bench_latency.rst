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
