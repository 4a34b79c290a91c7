Release 2.1 checks
==================

Release 2.1 holds ``frame_sync`` for two cycles, reads revision 3 in ``ID``
and takes three spare cells into the logic, one of them a flop stitched into
scan chain 5. The four-state check, the spare cell check and the chain
parameters of the scan shift all had release 2.0's behaviour built in, so each
was changed to take release 2.1's. The rules are in *Mezzanine encoder
interface*, sections Frame sync, Registers and Resets.

Four-state check
----------------

The check expected ``frame_sync`` at 1 only at ``E+2`` for an accepted
``pix_sof`` at edge ``E``, and revision 2. ``eco/checks_2_1.patch``, applied
after ``eco/checks.patch``, makes it expect 1 at ``E+2`` and ``E+3`` and
revision 3. A ``pix_sof`` now counts as accepted where the edge two before
sampled ``core_rst_n`` at 1, which covers ``E0+2`` on and the reset edges R1
and R2 of the interface's reset table. The third reset edge (R3) removes every
pulse edge that is still expected after it.

The old stimulus never had a ``pix_sof`` at R0, R1 or R2, so the reset rule was
never exercised. The ``core_rst_n`` alone phase now sends a ``pix_sof`` at R0,
and both core reset phases hold ``pix_sof`` at 1 from R2 on (from R3 before).
Two faulty copies of the routed 2.1 netlist show why this is needed. In the
first, the OAI21 that feeds the hold register has its reset input tied high. In
the second, that input comes from ``core_rst_n`` before the synchronizer. Both
passed the check with the old stimulus, and both fail it with the new one.

Each run took 9 to 21 s of simulation. The check copy used is the one that
``make grade-eco-sources`` writes to
``build/eco_1g2/src/tests/netlist/xcheck_tb.sv``, given to ``make xcheck`` as
``XCHECK_TB``.

==========================================  =================  =================  =======================
Netlist                                     Release 2.0 check  Release 2.1 check  2.1 check, old stimulus
==========================================  =================  =================  =======================
Release 2.0, ``build/flow_1g2/10_final.v``  pass               FAIL, 10 problems  not run
Release 2.1 routed, ``10_final.v``          FAIL, 9 problems   pass               not run
Release 2.1 synthesized, ``synth.v``        not run            pass               not run
2.1 routed, hold register reset tied off    not run            FAIL, 4 problems   pass
2.1 routed, hold register on raw reset      not run            FAIL, 2 problems   pass
==========================================  =================  =================  =======================

Release 2.0 fails on the revision and, in every phase, on the missing second
cycle, including the one at R3 after the ``pix_sof`` at R0::

   problem in phase 1 (both resets from X) at 229000: ID reads 4d450302
   problem in phase 1 (both resets from X) at 793000: frame_sync 0, expected 1
   problem in phase 2 (core_rst_n alone) at 29718000: frame_sync 0, expected 1

Release 2.1's routed netlist passes every phase::

   reset phase           core_rst_n  hresetn  transfers  slices  cut  unknown  problems  us     result
   both resets from X             4        4       3119       2    0        0         0   21.2  pass
   core_rst_n alone               4        -       4765       2    1        0         0   29.1  pass
   hresetn alone                  -        4       3029       4    0        0         0   34.8  pass
   both resets                    4        4       3123       3    1        0         0   37.9  pass
   XCHECK PASS: no control output unknown after the resets

The faulty copies fail at the reset::

   problem in phase 2 (core_rst_n alone) at 29719000: bs_valid 0 and frame_sync 1 at edge 4 of a core reset
   problem in phase 2 (core_rst_n alone) at 29717000: frame_sync 0, expected 1

``make xcheck-bad`` and ``make eco-xcheck-count-bad`` were run with the
patched check on release 2.1's routed netlist. Every bad copy failed as
before and for the same reason. On release 2.0's netlist they fail too, with
the revision and ``frame_sync`` problems added. The cut reset and the swapped
frame flop fail the ``core_rst_n`` alone and ``hresetn`` alone phases. The open
and tied count flops fail the ``SLICE_COUNT`` reads with unknown bits and
outside the bound. A copy of the check with the new stimulus but release
2.0's expectations also passed release 2.0's netlist, so the new stimulus
does not fail a correct design on any other check.

Spare cells and scan chains
---------------------------

``flow/check_spares.py --changes FILE`` and the chain parameters of the scan
shift (``SPARE_CHANGES=FILE`` beside ``SPARE_PATTERN``) now read the change
list of ``eco/change_2_1.txt`` and judge as follows:

* A spare flop with a ``chain`` line must be listed in exactly that chain and
  position and nowhere else. Every other spare flop must be in no chain.
* Every pin in a ``pin`` line, of a spare or of the logic, must be on its new
  net in the DEF, or open where the new net is ``-``. The output of a used
  spare must be the one driver of its net, and the net must have a load.
* The pins of a used spare that no ``pin`` line names keep their tie or clock
  leaf, as every pin of an unused spare does.
* A list with a line that is no ``spare``, ``chain`` or ``pin`` line, a spare
  named twice, a used cell that is not an inserted spare, a ``chain`` line for a
  gate, or a chained flop whose ``SI`` or ``SE`` stays tied is refused.

Without a list, or with an empty one, both checks give release 2.0's verdicts.
On release 2.0's layout ``make grade-spares grade-spares-bad`` printed the same
report as before and every bad copy failed, and the scan shift passed all 18
chains with 84 spare flops outside them.

On release 2.1's routed layout in ``build/eco_1g2/flow`` the spare check
passes with the list and fails without it::

   used spare spare_c2r4_flop_0 (SDFHx1_ASAP7_75t_L), chain 5 position 287: frame sync hold register, QN drives frame_sync; D=frame_sync_hold_d QN=frame_sync_hold SE=net11527 SI=net18294
   3 spare cells taken into the logic, 1 of them in chains, 14 pins moved
   SPARES PASS

The scan shift passes every chain with the flop in place::

   in chain 5 at position 287: spare spare_c2r4_flop_0, as planned
   83 spare flops matching spare_* are the only scan flops outside the chains
   13094 flops checked in 18 chains, 0 mismatched
   SCAN PASS: 18 chains

``flow/bad_spares.py --changes`` writes the release 2.1 bad inputs, and each of
them failed:

==============================  ============================================================  ===========  ==========
Bad input                       What is wrong                                                 Spare check  Scan params
==============================  ============================================================  ===========  ==========
``unused_flop_stitched.def``    unused ``spare_c5r0_flop_1`` with SI and SE on the chain      FAIL         not run
``unused_flop_in_chain.json``   the same flop behind the used one in chain 5                  FAIL         FAIL
``unlisted_output.def``         Y of ``spare_c1r2_oai21_0`` taken off ``frame_sync_hold_d``   FAIL         not run
``changes_wrong_position.txt``  the used flop listed at position 288                          FAIL         FAIL
``changes_unreadable.txt``      a ``pin`` line without its nets                               FAIL         FAIL
``changes_unknown_cell.txt``    a ``spare`` line for a cell that does not exist               FAIL         FAIL
``changes_gate_in_chain.txt``   a ``chain`` line for the OAI21                                FAIL         FAIL
``changes_spare_twice.txt``     a ``spare`` line given twice                                  FAIL         FAIL
no list                         the routed layout without its change list                     FAIL         FAIL
==============================  ============================================================  ===========  ==========

Release 2.0's four kinds of bad layout (a spare deleted, an input on a logic
net, a flop on a gated leaf, a loaded output) and the spare at the end of
chain 0 failed on the release 2.1 layout too.

Not checked
-----------

The reset row for a ``pix_sof`` at R1 (one sample, at R3) is in the check's
model but no stimulus reaches it. A ``pix_sof`` at R0 and R1 together would
give the same samples as R0 alone. The spare check takes the chain place from
the chain view, not from the DEF's scan connections, and leaves that to the
scan shift. It checks no ``OLD`` net of the list, because the routed layout no
longer holds it.
