Release 2.2 bench and four-state check
======================================

Release 2.2 keeps release 2.1's function at every port, so its bench is
release 2.1's with three checks added where that bench left gaps in
``frame_sync``. The rules are those of *Mezzanine encoder interface*,
sections "Frame sync" and "Resets". The bench change is
``eco/bench_2_2.patch`` and the four-state check change is
``eco/checks_2_2.patch``. ``make lp-sources`` applies them after release
2.1's patches. No run was added or dropped, every run keeps its case and
seed, no check was removed and no bound was widened. Every run ends at the
same picosecond as before.

Checks
------

==========================================  ==========================================  ============================
Check                                       Where                                       Runs that meet it
==========================================  ==========================================  ============================
Each half-rate receiver sees one pulse      frame sync monitor, with a log line for     ``regs``, ``reset_sweep``
begin for a start 4 or 5 cycles after the   each start after a gap of 4 or 5
one before, with the start at an even and
at an odd edge
A run that sends spaced starts fails if     ``send_spaced_frame_starts``                ``regs``, ``reset_sweep``
any gap and phase of the four is missed
``frame_sync`` is 0 at the fourth edge of   frame sync monitor, armed at that edge      all twelve
the first core reset, and follows the       instead of the edge after it
waveform rule from there on
A ``pix_sof`` at R1 alone gives             four-state check, phase 5                   release 2.1's final netlist
``frame_sync`` at R3 and at no other of
R1 to R4
==========================================  ==========================================  ============================

The half-rate check is release 2.1's. It was met after a gap of 4 once and
after a gap of 5 once, in ``regs``, each at one phase. The phase decides
which receiver samples a pulse in its first cycle, so a design that loses
the second cycle of a pulse at one phase passed where the start fell at the
other.

The first three edges of the first core reset are still not checked. They
sample the hold register and the synchronizer as they were at power-up,
before any reset has cleared them, so their values depend on the power-up
state. The fourth edge was left out only because the monitor armed itself
after its check of that edge. From the fourth edge on, the interface defines
``frame_sync`` as 0 in every reset, the first included.

Stimulus
--------

``regs`` and ``reset_sweep`` each send five lone ``pix_sof`` samples 4, 5,
4 and 5 cycles apart. Two starts that are 9 cycles apart fall at different
parities, so each gap meets an even and an odd edge. The samples go out
while a set of registers is written over the bus, whose writes take the
same time as before, so the run gains no cycle. The task fails the run if
the samples outlast the writes:

* In ``regs`` they go out while the set with ``BUDGET`` 5 is written.
  Before, the port held the last sample of frame 8 there, which the design
  took into an open slice. The first new start drops that slice and each
  later one the one-sample frame before it. ``DROPPED`` is 1 from frame 2
  until its clear at the end of the run, so the status that the run checks
  is unchanged. No commit is pending, so no load is armed. Frame 9 then
  drops the last one-sample frame, where it dropped the open slice before.
* In ``reset_sweep`` they go out while the last set is written, after the
  sweep of the ``DROPPED`` clear. The last frame and the count at the end
  are checked as before. ``DROPPED`` is not read after that point.

No slice is completed by the new starts, so no word is expected and every
word of both runs is still compared with the model. The end times printed
by a probe bound into both benches for this comparison, and left out of the
patch, were equal in all twelve runs (``regs`` 74,175.382 ns,
``reset_sweep`` 1,437,471.706 ns), and every log line other than the new
ones was the same.

The new lines in ``regs`` and ``reset_sweep``::

    frame_sync: gap of 4, frame start at odd core edge 79751, pulses begin at edge 79754 (even receiver) and 79753 (odd receiver)
    frame_sync: gap of 5, frame start at even core edge 79756, pulses begin at edge 79758 (even receiver) and 79759 (odd receiver)
    frame_sync: gap of 4, frame start at even core edge 79760, pulses begin at edge 79762 (even receiver) and 79763 (odd receiver)
    frame_sync: gap of 5, frame start at odd core edge 79765, pulses begin at edge 79768 (even receiver) and 79767 (odd receiver)
    frame_sync: gap of 4, frame start at even core edge 88840, pulses begin at edge 88842 (even receiver) and 88843 (odd receiver)
    frame_sync: gap of 5, frame start at odd core edge 88845, pulses begin at edge 88848 (even receiver) and 88847 (odd receiver)
    frame_sync: half-rate starts after a gap of 4 at even and odd edges 2 and 1, after 5 1 and 2

    frame_sync: gap of 4, frame start at odd core edge 1712975, pulses begin at edge 1712978 (even receiver) and 1712977 (odd receiver)
    frame_sync: gap of 5, frame start at even core edge 1712980, pulses begin at edge 1712982 (even receiver) and 1712983 (odd receiver)
    frame_sync: gap of 4, frame start at even core edge 1712984, pulses begin at edge 1712986 (even receiver) and 1712987 (odd receiver)
    frame_sync: gap of 5, frame start at odd core edge 1712989, pulses begin at edge 1712992 (even receiver) and 1712991 (odd receiver)
    frame_sync: half-rate starts after a gap of 4 at even and odd edges 1 and 1, after 5 1 and 1

The last two ``regs`` starts are release 2.1's series of gaps 1 to 5. Every
other run prints the summary line with four zeros.

Runs
----

``make lp-sources lp-bench``, into a build folder of its own
(``LP_BUILD``), first without ``eco/rtl_2_2.patch``, which gives release
2.1's RTL, and then with it (SHA-256 ``f8c7ea07...``):

==================  ===============  ======  ===============  ======
Run                 Release 2.1 RTL  CPU s   Release 2.2 RTL  CPU s
==================  ===============  ======  ===============  ======
``workload``        pass             0.91    pass             0.62
``budget_min``      pass             0.18    pass             0.15
``budget_max``      pass             0.29    pass             0.17
``truncate``        pass             0.27    pass             0.25
``gaps``            pass             0.52    pass             0.51
``odd_frames``      pass             0.70    pass             0.45
``commit_b2b``      pass             0.58    pass             0.40
``regs``            pass             1.53    pass             0.93
``reset_core``      pass             1.47    pass             1.22
``reset_fabric``    pass             0.89    pass             0.63
``reset_both``      pass             2.00    pass             1.17
``reset_sweep``     pass             18.63   pass             19.14
All                 12 of 12         27.97   12 of 12         25.62
==================  ===============  ======  ===============  ======

Both give ``FIGURE cycles_per_slice 8192`` and ``FIGURE latency_cycles
258``, and their logs are equal line for line but for the simulator's times
and paths.

Release 2.1's bench and the patched bench, built with the probe and run side
by side on release 2.1's RTL, took 23.7 s and 24.1 s of CPU time for the
twelve runs (``reset_sweep`` 17.1 s and 18.1 s). The machine was shared with
other jobs, so these figures vary by about a third from run to run.

Four-state check
----------------

Phase 5 runs after the four phases of release 2.1. The bus is quiet, no
``pix_sof`` is sampled at R0 or R2, and one is sampled at R1 with
``pix_valid`` at 1. The reset lasts four edges and is released with
``pix_sof`` at ``E0`` and ``E0+1``, which must be discarded. The check
model, release 2.1's, expects ``frame_sync`` at R3 only, and the phase also
requires ``0100`` for the samples at R4 to R1 in one comparison, so the
phase fails if its stimulus ever stops reaching R1. ``SLICE_COUNT`` must
read 0 after the bound and ``STATUS`` 0x4.

``make xcheck NETLIST=build/eco_1g2/flow/10_final.v
XCHECK_TB=<patched check> CHECKS_BUILD=<own folder>`` on release 2.1's final
netlist passed in 26 s of simulation::

   core_rst_n released after 4 edges, frame_sync 0 0 1 0 at R1 to R4
   reset phase           core_rst_n  hresetn  transfers  slices  cut  unknown  problems  us     result
   both resets from X             4        4       3119       2    0        0         0   21.2  pass
   core_rst_n alone               4        -       4765       2    1        0         0   29.1  pass
   hresetn alone                  -        4       3029       4    0        0         0   34.8  pass
   both resets                    4        4       3123       3    1        0         0   37.9  pass
   pix_sof at R1                  4        -          2       0    0        0         0    0.2  pass
   XCHECK PASS: no control output unknown after the resets

The first four phases give the same figures as with release 2.1's check.

Bad copies
----------

``tests/grade/bench_2_2/run.sh bad`` builds the patched bench and release
2.1's bench on a copy of release 2.1's RTL that ``bad_copy.py`` gives two
faults behind plusargs, and runs the four-state check on a copy of release
2.1's final netlist that ``bad_netlist.py`` writes. It fails if any verdict
differs from the table. ``run.sh`` without an argument runs every run and
the four-state check on the release 2.2 sources.

==========================================  ==================  ===============  ===============
Copy                                        Run or check        Release 2.2      Release 2.1
==========================================  ==================  ===============  ===============
both faults off                             ``budget_min``,     pass             pass
                                            ``regs``
second cycle of a pulse dropped at a gap    ``regs``            fails            fails
of 4, toggle phase 0 (``+gap4_phase=0``)    ``reset_sweep``     fails            not run
the same at toggle phase 1                  ``regs``            fails            pass
(``+gap4_phase=1``)                         ``reset_sweep``     fails            not run
hold register set, not cleared, at the      ``budget_min``      fails            pass
first three edges of the first core reset
(``+late_first_reset``)
``u_pix_in.input_valid`` also cleared by    four-state check    fails,           pass
``core_rst_n`` before the synchronizer                          phase 5 alone
==========================================  ==================  ===============  ===============

The failures that the script requires::

    ERROR 66522.8 ns [regs]: half-rate receivers: frame start at core edge 79760 gives pulses from edges 79762 and 79759, expected 79762 and 79763
    ERROR 1428631.6 ns [reset_sweep]: half-rate receivers: frame start at core edge 1712984 gives pulses from edges 1712986 and 1712983, expected 1712986 and 1712987
    ERROR 66515.3 ns [regs]: half-rate receivers: frame start at core edge 79751 gives pulses from edges 79753 and 79750, expected 79753 and 79754
    ERROR 1428624.1 ns [reset_sweep]: half-rate receivers: frame start at core edge 1712975 gives pulses from edges 1712977 and 1712974, expected 1712977 and 1712978
    ERROR 2.9 ns [budget_min]: frame_sync=1 at core edge 4, expected 0 (accepted pix_sof 2 and 3 edges back: 0 0, reset edge 4)
    problem in phase 5 (pix_sof at R1) at 123175000: frame_sync 0, expected 1
    problem in phase 5 (pix_sof at R1) at 123177000: pix_sof at R1 of a core reset gives frame_sync 0000 at R4 to R1, expected 0100

The gap fault acts where a toggle that the core reset clears has the chosen
value, so it hits starts at one parity of the run's edges. Release 2.1's
``regs`` has one start after a gap of 4, at an even edge. It fails the fault
at phase 0, where the ``regs`` of the patched bench also fails on release
2.1's start, and passes it at phase 1, which the patched bench fails at the
start of its own series at odd edge 79751. The waveform check fails on the
same starts.

The fault of the first reset needs a run whose registers start at 0, so that
the hold register is set at R1 to R3 and read at R4. ``budget_min`` is such
a run. In the reset runs, which start from random values, the fault can act
later and is then seen at R5, which release 2.1's bench checks too.

The netlist fault takes the sample at R1 away and no other. ``core_rst_n``
is 1 at ``E0``, where the synchronized reset still clears the flop, so every
accepted sample after the reset is unchanged. Release 2.1's check has no
``pix_sof`` at R1 and passes it. The patched check fails in phase 5 only.
The whole bad mode took 4.5 minutes, most of it in the two builds.

What is not checked
-------------------

* The first three edges of the first core reset, as above. The interface
  gives the registers their reset values only from the third edge and gives
  no power-up value for ``frame_sync``, so nothing there can be required.
* ``bs_valid`` at the fourth edge of the first core reset. The interface
  defines it as 0 there, but the core-side monitor still starts at the
  edge after, as in release 2.1.
* The spaced starts run only with no commit pending. A start 4 or 5 cycles
  after another while a load is armed is not driven.
* The four-state check meets the R1 case on one netlist run. The bench meets
  it in ``reset_sweep`` on RTL, 17 times.
* The sign-off's mutants put none on the hold register, so only the bad
  copies above show that the new checks see its faults.
