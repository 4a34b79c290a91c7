Design review
=============

The plan of the mezzanine encoder was reviewed from the requirements and the
plan alone, by readers with no part in it, who worked concrete cases through
it step by step. A second reading of the plan added cases S1 and S2. The table
keeps each finding that held, its severity, the fix, and the test or run that
covers it. Runs of the testbench are named by their plusargs
(``test=commit_b2b``), and the bench's test plan is in ``tb/README.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Back-to-back frames with a commit pending: the next frame's first
       coefficient reloaded the lane set while the last slice of the frame
       before was still in the lanes, and its search and pass 2 used the new
       budget and matrices.
     - high
     - The pass-2 set loads in the cycle in which a slice's last coefficient
       enters the lanes. Each lane reads its weight and scale in its first
       stage and carries them with the coefficient.
     - ``test=commit_b2b``, with the bit-count check on every slice
   * - R2
     - Banks chosen by slice index collided at frame boundaries (2,025 slices
       a frame is odd), and a dropped slice used up an index.
     - high
     - A bank bit flips when a slice's last sample is accepted. ``pix_sof``
       does not move it and a dropped slice does not flip it.
     - ``test=odd_frames``, ``test=gaps`` and the bank hazard check in the
       bench's coefficient macro models
   * - R3
     - A reset of one domain left the commit handshake out of step, so that
       the core could copy a torn programmed set.
     - high
     - The programmed set changes only while no commit is pending and no load
       is outstanding, and ``hresetn`` never changes it. Every synchronizer's
       far side is cleared by its own domain's reset, but for the core's half
       of each sticky clear handshake (M1).
     - ``test=reset_crossing``
   * - R4
     - The first AHB access after ``hresetn`` was lost but completed with
       OKAY, and a ``pix_sof`` in the first two cycles after ``core_rst_n``
       dropped the frame.
     - high
     - The slave's bus flops take ``hresetn`` directly and add wait states
       until the synchronizers settle. The first accepted sample after a core
       reset is stated in *Mezzanine encoder interface*.
     - ``test=reset_core``, ``test=reset_fabric``
   * - R5
     - Sixteen chains of 600 flops did not hold the flops of
       ``NUM_CAND = 6``.
     - medium
     - The chain count is fixed with ``NUM_CAND`` after the first synthesis,
       with no chain over 650 flops.
     - the floorplan and scan check of the placed design (``make
       check-floorplan``): 18 chains of 561 to 610 flops, and the scan shift
       simulation through every chain of the routed netlist (``make
       scan-sim``, run ``signoff_full``)
   * - R6
     - The padding query missed every scan flop, because their clock pin has
       the use CLOCK.
     - medium
     - The query counts every pin that is not a supply.
     - the floorplan and scan check, which fails on a layout without padding
       (``make check-floorplan-bad``), and the rule check on the routed
       layout: 0 missing sides of 24,977 padded cells (run ``signoff_full``)
   * - R7
     - Shift-mode hold through the clock gates went unrepaired, because the
       timer passes no edge through a gate whose test enable is held at 1.
     - medium
     - The flow's own SDC leaves ``scan_en`` and ``test_mode`` free. The
       sign-off's functional mode holds both at 0, and its shift mode holds
       ``test_mode`` at 1 and times ``scan_en`` (M3).
     - sign-off hold slack in the mode ``shift`` at the fast corner, +13.0 ps
       (run ``signoff_full``)
   * - R8
     - The cost of each further candidate was understated.
     - medium
     - ``NUM_CAND`` is set from the cell counts of the first synthesis.
     - the run record ``num_cand_trials``: each candidate costs about 6,300
       to 7,000 cells, and ``NUM_CAND = 3`` was chosen
   * - S1
     - After a core reset alone, the plan loaded the programmed set "as if a
       commit were pending", so a frame could start with a set that software
       was still writing.
     - high
     - No set is loaded without a COMMIT. After a core reset the lane and
       pass-2 sets keep their reset values and ``CORE_DEFAULTS`` tells
       software to commit again.
     - ``test=reset_core``
   * - S2
     - The routing obstructions that reserve every fourth M6 and M7 track
       would be written into the LEF abstract as obstructions, so the chip
       router could use none of the reserved tracks.
     - high
     - The reservation obstructions are released before the LEF abstract is
       written, and the abstract is written without bloat, so that its M6 and
       M7 obstructions are the block's own shapes. With the obstructions kept
       the abstract covered the whole of both layers, and with the default
       bloat the via stacks' pads still covered 60 reserved tracks. The
       abstract is now written by the project's own script, with M6 and M7
       closed in strips between the reserved tracks and M1 to M5 closed
       apart from pin access.
     - ``make check-abstract`` on the placed design, ``make
       check-abstract-bad`` with a covered track, a hole and a buried pin,
       which must fail, and ``make abstract-trial`` (runs
       ``abstract_reserved_tracks`` and ``abstract_trial``)

Points raised without a failing case
------------------------------------

These were suspected and not shown. The specification now states each.

* DC prediction restarts at each slice, so a truncated slice cannot harm the
  next ones.
* The lambda code has an exponent and a mantissa, so that twelve steps span
  the distortion-per-bit slopes.
* Each macro clock pin has its own last-level buffer beside it, so the net
  into the pin is a leaf net under rule 5(a).
* The reset opens every clock gate, so that gated flops reset.
* An armed load is taken by the first coefficient of the frame, so a frame
  dropped before any coefficient does not strand it.

Still open to be shown by a run: IR drop with the via landing pads kept
between the reserved tracks, the local density of the cost-lane region at
the chosen ``NUM_CAND``, and whether the lane multipliers close at SS in LVT.

Release 1.1: slice counter
--------------------------

The change that adds ``SLICE_COUNT`` was read twice before its RTL was
written: the change request itself (E1 to E4), then the request with the plan
of the change and a first draft of its RTL (F1 to F14), each by a reader with
no part in it. Findings are kept with their fix and the test or run that
covers them. The ECO's own runs are recorded in the release 1.1 run record.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A core reset at a count of 2 (Gray 0011) clears two bits at one edge,
       and an ``hclk`` edge between them reads 3 or 1.
     - high
     - ``enc_count_sync`` takes a value only when two successive
       synchronized samples agree. A read that meets a core reset returns the
       old count or 0.
     - ``make count-sync`` (resets at 2, 5, 10, 21, 0x5555 and random counts
       with skewed bits), ``make count-sync-bad``, and the bench's reset runs
       at counts 2 and 5
   * - E2
     - The nearest clock driver of a new ``hclk`` flop is a write-enable
       gate, so the synchronizer would tick only on writes.
     - high
     - Each new flop takes the nearest free-running leaf of the clock that
       the patched netlist gives it.
     - ECO placement stage report ``eco_2_clocks.rpt``, the sign-off's
       ``clocks`` and ``crossings`` on the ECO
   * - E3
     - The frozen placement check fails on any start cell removed, and the
       address decode and read multiplexer must change.
     - medium
     - The start is release 1.0's routed DEF; the replaced cells are named
       from the netlist difference in the plan and listed under ``except``.
     - sign-off ``frozen`` and its goals on the ECO
   * - E4
     - CI left the changed RTL without coverage and mutants.
     - medium
     - CI runs coverage and mutants for the ECO configuration, and lock,
       design and bench for release 1.0.
     - ``make ci``
   * - F1
     - Simulation of the whole design changes all Gray bits at one instant,
       so the reset tests pass even without the agreement filter.
     - high
     - A unit bench of ``enc_count_sync`` gives each Gray bit its own delay
       and a random value near the edge, and walks all 65,536 values. It is
       a simulation, not a proof.
     - ``make count-sync``, and ``make count-sync-bad``, in which a copy
       without the filter lets torn values through
   * - F2
     - The ECO adds scan hops and synchronizer stages, the short paths that
       set hold at FF, with no hold repair.
     - high
     - The ECO's route stage repairs slew, setup and hold on the nets of the
       change, with the flow's hold margin.
     - the sign-off's ``slack`` on the ECO at FF in both modes
   * - F3
     - The nearest net named as a leaf drives clock gates, buffers or SRAM
       clock buffers, and one leaf would take every new flop.
     - high
     - A leaf must drive only flop clock pins and keeps to 24 sinks; the
       choice is made after placement and leaves out the latest leaves.
     - ``eco_2_clocks.rpt``, rule 5(a), the sign-off's ``clocks``, the spread
       at the registers in ``10_clock_tree.rpt``
   * - F4
     - The read data written last in the priority chain is not what an
       OR-ed patch of ``hrdata`` gives from an unreachable state.
     - medium
     - ``hrdata`` ORs the count, gated by ``phase_count``, after the chain.
     - equivalence of the ECO's final netlist
   * - F5
     - The Gray assertions fire from a random start, and a check of
       ``count_held`` would reach inside the design.
     - medium
     - Both assertions are inductive, from the reset on. The bench checks
       each read at the ports against its own count.
     - the bench's reset runs with random starts
   * - F6
     - A last word taken at the third edge of a core reset was neither
       counted nor excluded by the interface.
     - medium
     - The interface says it is not counted, and words at the first two
       edges are counted and then cleared.
     - ``test=reset_sweep`` and the four-state check's own count model
   * - F7
     - After power-up the count is undefined, X in four-state runs.
     - medium
     - The interface says so, until the bound after the first core reset.
       The four-state check reads it after the bound and requires no X.
     - ``make xcheck`` on the ECO's netlist, ``make eco-xcheck-count-bad``
   * - F8
     - The four-state check and the bench expected revision 1, an ERROR at
       0x028 and no new first stages in the chain list.
     - medium
     - Patches for the bench and the four-state check; the chain list gains
       the synchronizer's first stages; unmapped neighbours of 0x028 get
       ERROR.
     - ``make xcheck``, ``make scan-sim`` on the ECO, ``test=regs``
   * - F9
     - The bench has twelve runs, the most allowed, and a case at count 5
       first sends five slices.
     - medium
     - The new cases are folded into the existing runs.
     - bench run times in the run record
   * - F10
     - CI in series would pass its 20-minute aim.
     - medium
     - The two configurations' function checks run side by side.
     - CI's log
   * - F11
     - The synchronizer was written inline.
     - low
     - ``enc_count_sync`` holds it, with no reset.
     - ``crossings`` on the ECO
   * - F12
     - A crossing entry for a merged top bit is not needed.
     - low
     - Only ``u_slice_count.count_gray`` is listed.
     - ``crossings`` on the ECO
   * - F13
     - The bound rests on the routed delay, and ``phase_count`` does take
       ``hresetn``.
     - low
     - The interface takes edges at the register clock pins; the plan gives
       the routed delay and corrects the statement.
     - the sign-off's crossing delay on the ECO
   * - F14
     - A draft patch held a file with local paths.
     - low
     - Removed.
     - ``make signoff`` from a fresh clone

Points raised without a failing case: the ``hrdata`` output hold falls but
still meets, chains stay within 650 flops, an increment one core cycle before
a reset gives one mixed sample at most, and writes to 0x028 are refused.
Each is measured in the release 1.1 run record.

Release 2.0: 1.2 GHz grade
--------------------------

The request for the grade was read once before it was filed, and its faults
G1 to G5 were fixed in the request, the plan and the locked limits. The plan
of the grade was then reviewed from the requirements, the plan, the baseline
run *Release 1.1 timed at 1.2 GHz* and the spare trial *Spare cells on
release 1.1* alone, by a reader with no part in it, who worked the cases by
hand and ran nothing. That reading gave H1 to H11.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Port timing was allowed to move with added stages, and a bench
       failure could have been listed as pending. One stage in the input
       path moves ``frame_sync`` to the third edge after ``pix_sof``.
     - high
     - Every cycle relation at the ports stays as in release 1.1, and only
       the latency grows. ``enc_pix_in`` keeps every register.
     - every run of the locked bench on the grade's RTL and netlists, and
       the transform's unit test, which compares ``enc_pix_in``'s outputs
       with release 1.1's in every cycle
   * - G2
     - A spare flop with a tied clock leaves an unconstrained endpoint, and
       one in a chain toggles and changes the chain file when used.
     - high
     - A spare flop hangs on a free-running leaf of ``core_clk``, with D, SI
       and SE tied and QN open, and stays out of the chains. A trial on
       release 1.1's database chose insertion in the layout.
     - the spare trial, ``make grade-spares grade-spares-bad``, the scan
       check with the spare pattern
   * - G3
     - Chains of 650 leave room for about 620 new flops, fewer than one cut
       through the quantizers needs.
     - high
     - Chains of up to 750 flops. The first synthesis gave 12,235
       ``core_clk`` flops, and two lane stages came out again (11,905).
     - the scan stitch and the floorplan check with a limit of 750
   * - G4
     - Changes of the grade in shared scripts could move release 1.0 and the
       ECO without any check noticing.
     - high
     - The grade's differences sit behind its own variables, and ``make
       signoff`` compares the releases' routed DEF and netlists with
       recorded sums.
     - ``make release-checksums release-checksums-bad``
   * - G5
     - A third heavy bench run would overrun CI's 20 minutes, while the
       grade's flow, the likeliest source of an unconstrained endpoint or an
       open supply, went untested.
     - medium
     - The frozen releases keep ``lock,design,bench`` in CI. The grade gets
       coverage, mutants, its flow through placement and the equivalence
       proof of that netlist.
     - ``make ci`` and its time in the README
   * - H1
     - The lanes' squared error (``residual`` to ``error_square``, 23 cells,
       -136.9 ps in the baseline) lost its stage when the sum of partial
       squares came out, on a figure that the plan did not trace to a run.
     - high
     - The plan now gives the run: at the grade's own placement the path
       meets by +2.5 ps with ideal clocks and LVT cells. The chains leave no
       room for the stage (95 flops to spare), so repair at the tree and
       routing must hold it.
     - the grade's routed timing at SS and the sign-off's slack
   * - H2
     - The kept lambda code appeared to be copied a cycle after ``trial``
       took the next code, which would report ``r - 2^(j-1)`` for every
       even result code.
     - medium
     - The plan now names ``evaluated``, which takes the code at the
       decision edge. The RTL had it already.
     - ``test=workload`` and the other vector runs, which compare header
       words bit for bit, and the search's unit test against release 1.1
   * - H3
     - 41 failing endpoints of the baseline and four units (slice count,
       pixel input, packer, ``bs_data``) had no planned remedy.
     - medium
     - The plan gives every group of the baseline with its remedy. The slice
       count gets no register, since one would break the interface's bound.
     - the endpoint summary of the grade's placement and the sign-off's port
       budgets
   * - H4
     - Each spare tie net carries 15 pins, which repair flagged, and the
       sign-off's electrical check was not part of the trial.
     - medium
     - None before the grade's sign-off. The electrical check on the
       grade's routed database decides, and a failure there splits the tie
       nets.
     - ``electrical`` in the grade's whole sign-off
   * - H5
     - The in-flow evidence for the spares was taken on the grade's first
       copy, before any added stage.
     - medium
     - The grade's flow is run with the spares on the complete RTL through
       routing.
     - the grade's release run: stitch report, scan check, rule 5(b), spare
       check on the routed DEF, equivalence
   * - H6
     - No spare flop is on ``hclk``, while release 1.1's change needed 65
       ``hclk`` flops.
     - low
     - Not fixed in this release. The spares serve small ``core_clk``
       changes, and the integration notes say so.
     - none
   * - H7
     - The macro write budget derated the setup time the wrong way, and the
       read ignored the block's own SS to TT ratio.
     - low
     - The plan takes 60.5 ps of setup and about 290 ps of read.
     - the sign-off's slack at the macro pins, as estimates
   * - H8
     - The cycle budget left out the clock paths' derate, and its cells per
       stage disagreed with the baseline's 47 ps a cell.
     - low
     - About 690 ps and about 14 cells a stage.
     - the grade's placement at 0.833 ns
   * - H9
     - The plan emptied the pipelines at the synchronizer's second edge,
       the interface at the third.
     - low
     - The plan uses the interface's edge count.
     - ``test=reset_core`` and ``test=reset_sweep``
   * - H10
     - Latency, bank margin and shift time figures did not add up.
     - low
     - The latency table is given by parts that add to the measured
       236 and 258, the bank margin is given to pass 2's last read and to the
       last word, and the shift against the 642-flop chain.
     - ``latency_cycles`` of the workload run
   * - H11
     - The interface specification had no entry for the grade: period, ``ID``
       and the ``SLICE_COUNT`` bound in time.
     - low
     - The interface specification now gives the grade's period, its
       ``ID`` (revision 2, as release 1.1, since the register map is
       the same) and the bound of 13.3 ns.
     - ``test=regs`` and ``make count-sync`` at 0.833 ns

In the grade's release run (``runs/release_2_0.rst``) the lanes' squared
error met by +53.5 ps at SS after routing (H1), the sign-off's electrical
check passed with the spare tie nets as they are (H4), and the flow with
the spares ran on the complete RTL through routing, with the stitch, scan,
rule, spare and equivalence checks passing (H5).

Points raised without a failing case: the search's decision cycle, which
loads 84 flops with the next code (the grade's placement shows it as the
search's worst path), the bank bit and macroblock index through the added
stages (the bench's bit-exact checks cover them), hold at FF with about 2,100
more flops, IR drop at the scaled power (about 2.77% by the reviewer's
estimate), the SLVT cap, CI's time on 15 cores, the crossing bound of the
slice count, ``NUM_CAND`` (3 for the grade), a commit or slice that arrives
while the added stages hold the last one, and the first cycle after each
reset. Each is measured in the grade's run record where a run can show it.

Release 2.0 sign-off
--------------------

The grade's first release run was signed off at every level but its own.
Its records and logs were read again after it, and gave S1 to S6.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The bench stamped time through an integer cast of ``$realtime``, which
       the simulator gives in whole nanoseconds there. At 0.833 ns a read
       124 ps after a core reset's release got the release's stamp, and
       ``reset_core`` failed on release 1.1's unchanged RTL.
     - high
     - Stamps are ``$time`` from a package whose unit is 1 ps.
     - ``tests/grade/latency/stamp.sh`` (124 ps apart, and its copy with the
       old expression fails), the latency probe at 16 latencies, release 1.1
       at 1.0 and 0.833 ns, ``test=reset_core`` in every sign-off
   * - S2
     - The reads across a slice end waited for a free bus behind the
       workload's own reads, so they began after the count had changed at
       latencies 258 to 268.
     - high
     - The bench claims the bus while 48 words are left and starts the reads
       at 16, and counts a slice end whose first read cannot start in time
       as passed over. ``workload`` reads across all six slice ends.
     - the latency probe, the count faults of ``tests/grade/latency/bad.sh``
       (10 cycles late and 12 early fail), ``test=workload``
   * - S3
     - Rule 5(a) failed with five shapes in the logs of the grade's first
       sign-off and of its release run, and was missed when those logs were
       read. Two were M4 jogs at risers under joined M6 wires, one an M3
       link from a buffer to the clock gate below it.
     - medium
     - The via stack ECO moves risers under joined M6 wires, and clock
       gates keep 0.5 um from the pins of a clock net that feeds buffers.
       The release run's exit status is read and quoted in its record.
     - ``make rule-check`` in ``make signoff`` (0 shapes), the rule record
       ``runs/rule_5a_1g2.rst``
   * - S4
     - ``core_clk`` skew was 33.3 ps against the grade's 30 ps, because the
       row transform's gated branch reached its registers 15 ps before the
       mean once routed.
     - medium
     - A buffer ahead of that gate's clock pin, sized for 15 ps. A second
       attempt, upsizing loaded BUFx4 leaves, was measured and not taken.
     - the sign-off's clocks check, the skew record
       ``runs/clock_skew_1g2.rst``
   * - S5
     - The release run's clone had no lock folder beside it, so the lock
       check reported N/A in all three sign-offs.
     - medium
     - The release run's clone lies beside the checkout.
     - the lock check of each sign-off in the release run
   * - S6
     - The grade's power and IR drop came from ``test=budget_max`` while the
       workload run failed.
     - low
     - Power takes the workload run's activity, as release 1.1's does.
     - the sign-off's power and ir checks in the release run

Release 2.1
-----------

The request for release 2.1 was read against the interface and the grade's
checks before the work began, which gave Q1 to Q4, each fixed in the request
itself. The records of release 2.0 were read again, which gave T1 to T3.
Release 2.1's first release run, at commit ``13c3d1b``, gave T4 and T5.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - The four-state check expects ``frame_sync`` only at ``E+2`` and
       revision 2, so it would fail a correct release 2.1 netlist.
     - high
     - ``eco/checks_2_1.patch`` expects 1 at ``E+2`` and ``E+3``, cut short
       by the third reset edge, and revision 3, and drives a ``pix_sof`` at
       the edge before a core reset.
     - ``make xcheck`` on release 2.1's netlist, and
       ``make grade-eco-xcheck-release-bad``, in which release 2.0's netlist
       fails it on ``frame_sync`` and ``ID``
   * - Q2
     - The scan and spare checks failed any spare in a chain or with a
       loaded output, so they would fail a correct change.
     - high
     - Both take the change list: a used flop must sit at its planned chain
       place, a used gate must drive its listed net, and every other spare
       stays tied, unloaded and out of the chains.
     - ``make grade-eco-spares grade-eco-spares-bad`` and
       ``grade-eco-scan-sim grade-eco-scan-sim-bad``, with an unused spare
       flop stitched into a chain among the bad inputs
   * - Q3
     - "Cleared by ``E+3``" conflicted with the reset rule for a ``pix_sof``
       at the first or second reset edge.
     - medium
     - The third reset edge ends any pulse, so a ``pix_sof`` at R0, R1 and
       R2 gives 2, 1 and 0 samples at 1 (interface, "Resets").
     - the reset runs of release 2.1's bench (``runs/bench_2_1.rst``) and the
       four-state check's core reset phases
   * - Q4
     - Frame starts fewer than 4 cycles apart cannot be told apart at half
       rate, so a receiver that counts pulses there would fail correct RTL.
     - medium
     - The half-rate receiver counts pulses only at gaps of 4 and 5, at both
       phases. Gaps of 1 to 3 are judged by the waveform check alone.
     - the half-rate check of release 2.1's bench (``runs/bench_2_1.rst``)
   * - T1
     - The README was 318 lines, ordered by history, and its targets table
       was release 1.0's.
     - low
     - The README now gives the block, one picture, one table of targets
       against each signed-off level, what is open and how to build. The
       release narratives stay in the run records.
     - the README
   * - T2
     - A vector case of release 2.0's bench passed even when it read across
       none of its slice ends, because a late slice end is skipped without
       failing.
     - medium
     - Release 2.1's bench fails a case that reads across none of the slice
       ends that no register event excused.
     - ``runs/bench_latency.rst``, section on the missing check, and its bad
       copy in ``tests/grade/frame_sync``
   * - T3
     - The grade's workload power (107.3 mW) exceeded ``budget_max``'s
       (99.7 mW), and the difference was not analysed.
     - low
     - Power is given by group for both activities on one layout.
     - ``make grade-eco-power-groups`` in release 2.1's sign-off, recorded in
       ``runs/release_2_1.rst``
   * - T4
     - The floorplan check on the routed DEF left every spare flop out of its
       chain check, so it failed a correct release 2.1, whose used spare flop
       sits in chain 5.
     - high
     - The check takes the change list (``SPARE_CHANGES``), and a used spare
       flop is checked like any other chain flop.
     - ``make check-routed`` with the change list in release 2.1's sign-off,
       and ``make grade-eco-check-routed-bad``, in which the check without
       the list fails
   * - T5
     - The proof of release 2.1's final netlist against the patched RTL found
       no answer in one step, since the spare flop holds the complement of
       the RTL's register.
     - high
     - The claim is proved in two steps by the same checker and job: the
       patched RTL against its synthesized netlist, and that netlist against
       the final one. The one-step proof stays in as a listed miss.
     - ``make grade-eco-equivalence``, whose bad copy with an AND in place of
       the revision NAND fails with the difference found, and
       ``make grade-eco-equivalence-direct``

Release 2.2
-----------

The request for release 2.2 was read against the interface, the sign-off's
power check and release 2.1's records before the work began, which gave V1
to V5, each fixed in the request itself. U1 and U2 are open items of release
2.1's records that the request takes up.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - A lockstep simulation of releases 2.1 and 2.2 cannot pass the reset
       runs, which start every register from a random value drawn apart for
       each copy.
     - high
     - The comparison starts at the first edge after both resets have acted
       (R3 of the core reset and H1 of the fabric reset), and ``hrdata``
       is compared only for registers with a defined value until every
       programmed register has been written.
     - ``make lockstep`` (``runs/lockstep_2_2.rst``)
   * - V2
     - The power target had no check and a miss had no path to release, and
       release 2.1's activity would show no gain from gating, because the
       sign-off simulates the netlist that it judges.
     - high
     - A goal holds ``power_mw`` at most 104.34 in release 2.2's
       configuration, the activity is that of ``test=workload`` on release
       2.2's own final netlist, and ``flow/power_target.py`` fails when the
       macros differ from release 2.1's by more than 0.05 mW.
     - the sign-off's power check and goals, ``make lp-power`` and
       ``make lp-power-bad``
   * - V3
     - CI did not run release 2.2's flow, mutants or chain count, and release
       2.1's chains leave about 90 flops of room.
     - medium
     - Release 2.2 takes release 2.0's place in CI.
     - ``make ci``: ``lp-function`` and ``lp-ci-flow``, whose floorplan
       check counts every chain against 750 flops
   * - V4
     - The scan outputs cannot equal release 2.1's in functional mode, since
       each shows the last flop of a chain that is stitched anew.
     - medium
     - Sameness is required of the functional ports only, with the scan
       inputs held.
     - ``make lockstep``, which leaves ``scan_out`` out
   * - V5
     - A bench patch cannot reach the four-state check, which has patches of
       its own.
     - medium
     - ``eco/checks_2_2.patch`` drives a ``pix_sof`` at R1.
     - the four-state check of release 2.2's sign-off
       (``runs/bench_2_2.rst``)
   * - U1
     - Release 2.1's record did not say whether the DRC windows that hold
       its changed shapes were ever judged.
     - medium
     - The sign-off's DRC was run alone on release 2.1's GDS with further
       seeds, and each changed window is recorded with the seed that judged
       it.
     - ``runs/drc_windows.rst``, section "Release 2.1's changed shapes"
   * - U2
     - Release 2.1's routed DEF and final netlist had no recorded sums, so a
       rebuild was not held to its release.
     - medium
     - Their sums from release 2.1's release run are in
       ``signoff/release_checksums.sha256``.
     - ``make release-checksums`` in ``make signoff``

Releases 1.1.1 and 2.1.1
------------------------

Three findings against releases 1.1 and 2.1, each with a case that fails
there, are mended by metal-only changes on their routed databases (releases
1.1.1 and 2.1.1). Release 2.2's sources take the same RTL mend.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Two W1C clears of ``DROPPED`` written during a core reset of 120
       cycles, then a slice dropped at E0+4: ``DROPPED`` read 1 and then 0
       again with no write in between, about two handshakes after E0 and
       long after both writes' bound. The core's half of each clear
       handshake was reset with the core, so the second clear waited out the
       reset. ``TRUNCATED`` failed alike, at both grades.
     - high
     - The core's half of each sticky clear handshake (two synchronizer
       flops and the acknowledge flop) takes no reset, so the handshake runs
       through a core reset. In the layouts, the six gates that fed the core
       reset into those flops take a tie net instead.
     - ``test=reset_core``, which takes the steps of ``test=clear_reset``,
       in the benches of releases 1.1.1, 2.1.1 and 2.2, and ``make
       mend-run-before``, in which it fails on releases 1.1 and 2.1. The
       record of mutant 26 in ``runs/mutants.rst``
   * - M2
     - The rule check took a clock gate's CLK pin for a sink, so a clock net
       that feeds only gates was never measured for rule 5(a), while the flow
       holds it to M5 to M7. Releases 1.0 and 1.1 carry two such nets with a
       short M3 link from the buffer to a gate in the row below.
     - medium
     - The check classes nets as the flow does. Release 1.1.1 routes the two
       nets again with a keepout on M3 between the two pins.
     - ``make rule-check-bad`` (the copy ``gate_feed.def``) and the rule
       check of releases 1.1.1 and 2.1.1 in ``make signoff``, and
       ``runs/rule_5a_gates.rst``
   * - M3
     - ``scan_en`` and ``test_mode`` were timed in no mode: the shift mode
       held both at 1 and the functional mode at 0, and the flow cut setup
       from both.
     - medium
     - The shift mode times ``scan_en`` on both clocks with the shift budget
       of 2.0 ns. ``test_mode`` is held constant through a test, as the port
       table of *Mezzanine encoder interface* states, and stays under case
       analysis.
     - the sign-off's timing checks of releases 1.1.1 and 2.1.1 in the mode
       ``shift`` (``runs/release_mend.rst``)
