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
       far side is cleared by its own domain's reset.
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
     - The flow's own SDC leaves ``scan_en`` and ``test_mode`` free. Only the
       sign-off modes set them by case analysis.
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
