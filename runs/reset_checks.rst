Resets alone and together
=========================

The four-state check of the netlist (``make xcheck``) used to run one
sequence: both resets together from X at their minimum lengths, then one
slice. A fault that only a reset of one domain shows, such as a core flop that
misses the core reset or takes the fabric's, passed it. The check now runs
four phases in one simulation of the routed netlist, each at the minimum
lengths of *Mezzanine encoder interface*, section Resets (4 ``core_clk``
edges for ``core_rst_n``, 4 ``hclk`` edges for ``hresetn``). The three new
phases start while a slice is sent and a second slice comes in, with bus
transfers running. The reset sweep of the bench, which took every 4th ``hclk``
and 8th ``core_clk`` cycle of the wait for a frame's first coefficient, now
takes every cycle.

Four-state check
----------------

In every phase, ``bs_valid``, ``bs_first``, ``bs_last``, ``frame_sync``,
``hreadyout`` and ``hresp`` must be known at every edge, ``bs_data`` with
``bs_valid`` at 1, and ``hrdata`` at the end of every read. ``bs_valid`` and
``frame_sync`` must be 0 from the fourth edge that samples ``core_rst_n`` at 0,
and ``hreadyout`` 1 and ``hresp`` 0 in each cycle after an edge that samples
``hresetn`` at 0. ``frame_sync`` must be 1 at the second edge after every
accepted ``pix_sof`` and at no other edge. Every slice must run from
``bs_first`` to ``bs_last`` with exactly the budget of the set that the
interface gives for its frame, and every transfer must end with zero wait
states (at most four after ``H0``) and the right response and data.

The run of ``make xcheck NETLIST=build/flow/10_final.v
CHECKS_BUILD=build/checks_reset`` on the routed netlist of the frozen RTL
passed in 13 s (12 s of simulation)::

   reset phase           core_rst_n  hresetn  transfers  slices  cut  unknown  problems  us     result
   both resets from X             4        4       3064       2    0        0         0   21.2  pass
   core_rst_n alone               4        -       4692       2    1        0         0   29.2  pass
   hresetn alone                  -        4       2981       4    0        0         0   34.9  pass
   both resets                    4        4       3074       3    1        0         0   38.9  pass
   XCHECK PASS: no control output unknown after the resets

==================  ===========================  ===========================================  ================================================  ======  ==========
Phase               Reset and length             Traffic when the reset falls                 Checked besides the outputs above                 Result  Simulated
==================  ===========================  ===========================================  ================================================  ======  ==========
Both from X         both, 4 and 4 edges          quiet inputs, every register unknown         ``ID``, ``STATUS`` 0x4, an ERROR, all 39          pass    21.2 us
                                                                                              programmed registers read back, COMMIT, two
                                                                                              slices of 64 words
``core_rst_n``      ``core_rst_n``, 4 edges      sample 279 of slice 1 in, 2 of 64 words of   ``pix_sof`` at reset edges 3 and 4, at ``E0``     pass    29.2 us
alone                                            slice 0 sent, reads and ERROR writes on      and ``E0+1`` and 600 samples without
                                                 the bus                                      ``pix_sof`` not taken; slice 0 cut, slice 1
                                                                                              lost; every transfer zero-wait with the right
                                                                                              data; ``STATUS`` 0x4 and the set kept; the
                                                                                              next frame coded with the reset values (512
                                                                                              words a slice) and ``DROPPED`` still 0
``hresetn`` alone   ``hresetn``, 4 edges         sample 284 of slice 1 in, 5 of 64 words of   a ``BUDGET`` write presented while held is not    pass    34.9 us
                                                 slice 0 sent, first cycle of an ERROR        taken; read at ``H0`` with at most 4 wait
                                                 response, a COMMIT pending                   states, ``COMMIT_PENDING``, ``LOAD_BUSY`` and
                                                                                              ``CORE_DEFAULTS`` 0; the set kept; the core
                                                                                              goes on (three slices of 64 words, none cut);
                                                                                              the pending commit is cancelled, so the next
                                                                                              frame still has 64-word slices
Both in traffic     both at one instant, 4 and   sample 288 of slice 1 in, 6 of 64 words of   ``STATUS`` 0x4 at ``H0``; ``pix_sof`` at ``E0``   pass    38.9 us
                    4 edges                      slice 0 sent, data phase of a read           and ``E0+1`` discarded and at ``E0+2`` starting
                                                                                              a frame of 512-word slices; the set kept; a
                                                                                              COMMIT then loads it (a 96-word slice)
==================  ===========================  ===========================================  ================================================  ======  ==========

The same check on the placed netlist, the target's default input, passed
with the same phase figures in 11 s.

The release run (``runs/release_1_0.rst``) repeated ``make xcheck`` and
``make xcheck-bad`` on its final netlist: all four phases passed, and every
bad netlist failed as it must.

Bad inputs
----------

``make xcheck-bad`` runs the check on three netlist copies through
``flow/expect_failure.py``, and fails unless the phase named below fails. It
took 3 min 3 s and 2 min 25 s in two runs. Alone, the first copy took 116 s,
since its unknowns slow the simulation.

=======================  ====================================================  ===========================  =======
Copy                     Change                                                Phases failed                Time
=======================  ====================================================  ===========================  =======
``cut_reset.v``          ``hresetn`` tied off in the D cone of                 all four                     116 s
                         ``u_ahb_regs.ready``
``cut_frame.v``          the core reset tied off at the D input of             ``core_rst_n`` alone only    14 s
                         ``u_pix_in.in_frame``
``swapped_frame.v``      that input taken from ``hresetn`` instead (an         the three in traffic, not    13 s
                         inverter added), a core flop reset by the fabric      the one from X
=======================  ====================================================  ===========================  =======

The failing lines::

   cut_reset.v
   problem in phase 1 (both resets from X) at 4000: hreadyout x and hresp x after 1 edges of hresetn
   cut_frame.v
   problem in phase 2 (core_rst_n alone) at 50284000: STATUS after the frame that followed core_rst_n:
       0x004 reads 0000001c, expected 00000004 under mask fffffff7
   swapped_frame.v
   problem in phase 3 (hresetn alone) at 82965000: 2 slices still expected after 8000 cycles
   problem in phase 4 (both resets) at 141860000: slice of 96 words, expected 512

In ``cut_frame.v`` the input flop keeps its frame after a core reset, so the
samples that must be discarded start a slice, and the next ``pix_sof`` drops
it. In ``swapped_frame.v`` ``hresetn`` alone stops the core from taking
samples, which loses two slices. The both-together phase fails there too,
because ``hresetn`` is still held when the core leaves reset and takes the
frame's first sample. The previous testbench, run by hand on both copies,
ended with ``XCHECK PASS``.

Reset sweep in every cycle
--------------------------

``reset_sweep`` now asserts ``hresetn`` at every ``hclk`` offset and
``core_rst_n`` at every ``core_clk`` offset of the commit handshake, up to two
cycles past its end, with a frame after each. With seed 7 the handshake took
45 ``hclk`` and 112 ``core_clk`` cycles. The run stays in ``design.json``
under its old plusargs, so the number of runs is unchanged and no separate
target was needed. The figures come from ``tb/run.sh`` in
``build/bench_reset`` (``TB_JOBS=4``) on a machine shared with other jobs.

==========================================  ==============  ==============
Figure                                      Before          After
==========================================  ==============  ==============
``hresetn`` offsets (frames)                33              48
``core_rst_n`` offsets (frames)             59              115
``reset_sweep`` CPU time, Verilator         15.6 s          24.2 s
All 12 runs, CPU time                       24.6 s          32.7 s
``tb/run.sh`` wall time, with the build     204 s           205 s
``reset_sweep`` in the four-state           not run         6.5 s, pass
simulator (``make bench-4state``'s script)
==========================================  ==============  ==============

The sign-off bench check was not run. From the wall times of its last run (22
s for the twelve runs, 13.7 s of them ``reset_sweep``) the bench check should
grow by about 8 s to about 30 s, inside the 40 s that the sign-off asks for
all runs together. Coverage repeats the run once, and in the last mutant run
5 of 52 mutants reached ``reset_sweep``, so CI should grow by about a minute
at most. The netlist runs of ``make signoff`` (outside CI) took 195 to 214 s
for this run on the routed netlist from each start, and should take about
1.55 times that. These are estimates.

Not checked
-----------

* Each phase takes its reset at one point of the traffic only. The sweep of
  every cycle of the commit handshake runs in the bench, on RTL and in the
  sign-off's netlist runs, not in the four-state check.
* The clocks keep the fixed 2.5 ratio with the same phase in every phase.
* ``hreadyout`` and ``hresp`` are checked from the first ``hclk`` edge that
  samples ``hresetn`` at 0. The bus flops reset synchronously, so in the part
  of a cycle between the fall of ``hresetn`` and that edge they keep their
  values. *Mezzanine encoder interface* says that they are 1 and 0 while
  ``hresetn`` is 0, which holds only from that edge.
* No ``pix_sof`` is driven at the first two edges of a core reset. Read in the
  RTL, not simulated: a ``pix_sof`` at the second edge is taken, but its
  ``frame_sync`` would be set by the third edge, where the register resets,
  so no pulse leaves for it.
* ``bs_data`` is checked only for unknown bits (the bench compares the words),
  ``hrdata`` not while ``hresetn`` is 0, and ``scan_out`` not at all.
* A commit pending across a core reset, a load that the core has armed when
  ``hresetn`` falls, sticky clears in flight and resets longer than the
  minimum are left to the bench. The memory models' hazard checks are off in
  the four-state check.
* ``cut_reset.py`` ties one gate input, and that gate can feed the logic of
  several flops. In ``cut_reset.v`` the gate before ``u_ahb_regs.ready`` also
  feeds ``response`` and ``active``. The bus flops that were looked at
  (``ready``, ``response``, ``commit_request``, ``settle_count``) stay unknown
  after the first phase when their ``hresetn`` is cut, so a cut there fails the
  first phase already and cannot show the ``hresetn`` phase alone. That phase
  is shown failing by the swapped copy instead.
