Equivalence of the stitched netlist
===================================

The equivalence check compares the netlist written after scan stitching
(``build/flow/6_scan_stitch.v``, with ``scan_out`` removed) with a reference
written from the RTL at NUM_CAND = 3, holding ``scan_en`` at 0.

First run
---------

The first job named both clocks, turned the control rule off and required the
netlist to agree whatever value an x of the reference held. It ended after
780 s without an answer (exit 2), found no relation between the registers and
asked for the resets to be named. ``tools/README.rst`` quotes its lines.

With both resets named it still ended without an answer, at its 1,500 s
budget, and the same job on the synthesized netlist did the same in 600 s.

Cause and fix
-------------

The reference holds x where the RTL can read past the end of an array
(``enc_cost_lane.sv`` line 221, the DC predictor indexed over ``[0:2]``), and
synthesis is free to choose any value there. Many registers of the datapath and
the programmed set have no reset. The job now starts from both resets, lets
registers without a reset take their value after the reset, and lets an x of the
reference take any value.

=============================  ==================  ====================
Job                            Synthesized netlist  Stitched netlist
=============================  ==================  ====================
x must match, no reset         not run              exit 2 after 780 s
x must match, resets           exit 2 after 600 s   exit 2 after 1,119 s
x free, resets                 exit 0 in 25 s       exit 0 in 24 s
=============================  ==================  ====================

A copy of the stitched netlist with one XOR2 changed to XNOR2
(``make -f flow/Makefile equivalence-bad``) was not proved: the checker named the differing registers
behind the changed gate and ended with exit 2 at its 600 s budget, so the check
failed, as it must.

Follow-up
---------

The RTL's DC predictor now selects among its three registers without an
out-of-range index. With that RTL (NUM_CAND = 3, 18 scan chains) the job with
x values of the reference as free inputs proved the stitched netlist equal in
about 25 s (exit 0), so ``golden_x: free`` is now the setting in CI.

Not checked
-----------

The check does not cover shift mode, the scan paths, or glitches on the clocks
and resets (control rule off).
