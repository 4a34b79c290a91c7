Release 2.2 lockstep with release 2.1
=====================================

Release 2.2 must behave as release 2.1 at every functional port. The
lockstep simulation checks this in the locked bench itself. The bench, with
every bench patch up to release 2.2's, drives release 2.2's ``mezz_enc`` as
in ``make lp-bench`` and keeps checking it. A checker bound into
``mezz_enc`` holds a copy of release 2.1's patched RTL whose modules carry
the prefix ``release_2_1_``, and the checker feeds that copy from the same
input ports. Neither the bench nor either RTL tree is edited.

``make lockstep`` copies the sources, renames release 2.1's modules, builds
the bench once in Verilator with the options of ``tb/run.sh`` (``-j 4``)
and runs the twelve runs of ``design_1g2.json`` four at a time, with their
seeds and ``+verilator+rand+reset`` options. A run passes when the bench
prints ``BENCH PASS`` and the checker prints ``LOCKSTEP PASS``. ``make
lockstep-bad`` runs the bad copies below. Both write to
``build/lp/lockstep``.

Compared edges
--------------

A reset has acted at the edge at which its registers take their reset
values, as *Mezzanine encoder interface* gives them in its section
"Resets":

* the core reset at the third rising edge of ``core_clk`` that samples
  ``core_rst_n`` at 0, because the reset passes the two flops of its
  synchronizer first;
* the fabric reset at the first rising edge of ``hclk`` that samples
  ``hresetn`` at 0, at which the bus flops reset.

The first compared edge of each clock is its first rising edge later than
both. Before it, the reset runs start each copy from its own random state,
and the interface defines no output. From it on, ``bs_valid``, ``bs_first``,
``bs_last``, ``bs_data`` and ``frame_sync`` are compared at every rising edge
of ``core_clk``, and ``hreadyout``, ``hresp`` and ``hrdata`` at every rising
edge of ``hclk``. Each output is sampled on its own clock, as a receiver
does. ``scan_out`` is not compared.

Later resets are compared through, with no window left out. The interface
defines the outputs in them, and where it leaves the outcome free (a read of
``SLICE_COUNT`` that meets a core reset, a COMMIT close to a ``pix_sof``),
both copies see the same edges, so release 2.2 must choose as release 2.1
does. ``bs_data`` is compared while ``bs_valid`` is 0 as well. It resets to
0 and holds its last word in release 2.1.

The one exception is ``hrdata`` before the programmed set has been written.
The programmed set has no reset, so each copy holds its own random value,
and the slave shows a register on ``hrdata`` in the data phase of any
transfer to it. Until all 39 registers of the set have been written with
OKAY since power-up, ``hrdata`` is compared only at the edges that end an
OKAY read of a register that holds a defined value. Without this rule, 2.1
against itself failed the four runs with random start states at the first
write of ``BUDGET``::

    LOCKSTEP MISMATCH 54.144 ns, hclk edge 21 after both resets: hrdata release 2.1 d51, release 2.2 f9e

The run stops at the first edge with a difference and prints every port
that differs there, with both values.

Runs
----

``make lockstep`` on ``eco/rtl_2_2.patch`` with gates in the lanes, the
coefficient banks, the row transform, pass 2, the pixel input and the slice
counter (SHA-256 beginning ``baf8c8f0b84e``):

==================  =====  ========  ===============  ===========  ===================  =====
Run                 Bench  Lockstep  ``core_clk``     ``hclk``     ``hrdata`` left out  CPU s
                                     edges compared   edges
==================  =====  ========  ===============  ===========  ===================  =====
``workload``        pass   pass      55,759           18,601       215                  1.34
``budget_min``      pass   pass      10,717           3,575        215                  0.33
``budget_max``      pass   pass      16,517           5,510        215                  0.58
``truncate``        pass   pass      23,196           7,738        215                  0.54
``gaps``            pass   pass      41,686           13,906       13,846               1.76
``odd_frames``      pass   pass      39,614           13,215       215                  0.99
``commit_b2b``      pass   pass      31,175           10,400       215                  1.02
``regs``            pass   pass      88,936           29,669       145                  2.08
``reset_core``      pass   pass      94,950           31,675       133                  4.24
``reset_fabric``    pass   pass      58,056           19,367       133                  1.37
``reset_both``      pass   pass      110,750          36,946       137                  3.05
``reset_sweep``     pass   pass      1,723,583        574,987      133                  43.80
==================  =====  ========  ===============  ===========  ===================  =====

The ``gaps`` run codes its slices with the reset values and writes no
register of the programmed set, so ``hrdata`` is compared there only at the
ends of its reads. The same twelve runs also passed with release 2.1 on both
sides, and with two earlier versions of the patch.

Bad copies
----------

``tests/lockstep/bad_copy.py`` edits a copy of release 2.2's RTL and fails
when its edit does not apply. Both copies are built side by side, and each
must fail the lockstep in at least one run. Each copy was also run through
the locked bench alone (``tests/lockstep/run.sh bad-bench``).

===================  =============================================  ==============  ==============
Copy                 Edit                                           Lockstep fails  Bench fails
===================  =============================================  ==============  ==============
``stuck_enable``     enable of ``u_entry_gate`` in cost lane 1      12 of 12 runs   12 of 12 runs
                     tied to 0 (sums, scaling and cost entry)
``late_enable``      enable of ``u_staging_gate`` in coefficient    12 of 12 runs   12 of 12 runs
                     bank a delayed by one flop
===================  =============================================  ==============  ==============

The first difference in ``workload``::

    stuck_enable  LOCKSTEP MISMATCH 8810.793 ns, core_clk edge 10562 after both resets: bs_data release 2.1 e580000000109403, release 2.2 e580000000100000
    late_enable   LOCKSTEP MISMATCH 8827.473 ns, core_clk edge 10582 after both resets: bs_valid release 2.1 1, release 2.2 0

Both show in the first words of the first slice, so every run that codes a
slice catches them, and the bench does too.

Two stand-ins on release 2.1, made before the patch existed, are kept in the
script. You run them with ``LOCKSTEP_BAD="standin_revision
standin_idle_data"``. ``standin_revision`` (``ID`` reads 4) failed every run
on ``hrdata``. ``standin_idle_data`` (``bs_data`` resets to 1) failed every
run at the first compared edge, while the locked bench passes it in all
twelve runs, because the bench reads ``bs_data`` only with ``bs_valid`` at 1.

A copy whose entry gates in the lanes lost their ``!rst_n`` term passed
every run of both the lockstep and the bench, on the first version of the
patch. The term is redundant there. The only registers behind that
gate that reset are the seven ``scale_valid`` flags, and the gate is open
whenever one of them is 1, so the copy was dropped.

Time
----

On four jobs, ``make lockstep`` took 274 s of wall time and ``make
lockstep-bad`` 296 s, with the machine shared with other jobs. The build
takes about 230 s of each, almost all of it in the C++ compiler, and
``reset_sweep`` takes 35 to 62 s of CPU time, as the load of the machine
varies. ``tests/lockstep/run.sh bad-bench`` took 257 s.

What is not checked
-------------------

* Outputs are compared only at the rising edges of their own clock.
* The non-reset runs start both copies from all zeros, so only the four
  reset runs show that release 2.2 does not depend on its start state.
* No rule leaves out the window after power-up in which ``SLICE_COUNT`` is
  undefined. No run failed there, but a run that reads the count in that
  window would fail.
* The lockstep runs with ``scan_en`` and ``test_mode`` at 0. The forcing of
  the new gates in shift, their enable timing and the gate-level netlist are
  not checked here.
* Both copies use the same clock gate, reset bypass and memory models, so a
  fault in one of those models cannot show as a difference.
* Of the three faults of the new gates that were tried, two are caught by
  the bench as well, at the first slice, and one has no effect at all. No
  fault of a new gate was found that only the lockstep catches.
