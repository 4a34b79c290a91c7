Scan flop order
===============

The routed block has 10,872 scan flops (SDFH, which has only QN) in 18 chains:
16 on ``core_clk`` of 609 or 610 flops and 2 on ``hclk`` of 561 and 562. The
chain list ``6_scan_chains.json``, which goes into the hand-off as
``scan_chains.json``, gives each chain's clock, length and flops in shift
order. The scan shift check (``make scan-sim``) used to prove only each
chain's length and polarity at ``scan_out``, so a list with two flops in the
wrong order passed it.

Check
-----

The shift simulation now runs in two parts on one netlist, both clocks at
10 ns with ``scan_en`` and ``test_mode`` at 1:

1. The length and polarity check, unchanged: 778 cycles of a fixed pattern
   from X, with each chain's delay and inversion found at ``scan_out``.
2. The order check: 21 loads of a position code, each as long as the
   longest chain of its clock. After load *k* the flop at position *p* must
   hold bit *k* of *p* (loads 0 to 9), its complement (loads 10 to 19) or 0
   (load 20). Every flop therefore gets its own sequence, sees both values,
   and an inverted flop cannot pass as another position. Because every SDFH
   stores the inverse of its SI, the bit for an even position is shifted in
   inverted. At the falling edge after each load the testbench reads the QN
   pin inside every listed flop instance by hierarchical reference and
   compares it with the code of the flop's listed position.

Before the simulation, the chain list is matched to the netlist: every listed
flop must be an SDFH instance of the netlist, none may be listed twice, and
every SDFH of the netlist must be listed. The testbench reports, for each
chain, the flops checked, unknown and mismatched, names the first four
mismatches of each chain with the position whose code the flop holds, and
prints ``SCAN PASS`` only when both parts pass on every chain.

Result on the final netlist
---------------------------

``make scan-sim NETLIST=build/flow/10_final.v CHECKS_BUILD=build/checks_scan``
on the routed netlist of the frozen RTL and ``build/flow/6_scan_chains.json``
passed in 6 s (5 s of simulation). The hand-off copies of the netlist and the
chain list are byte for byte the same files (``cmp``). The length table is
unchanged from earlier runs (every chain found at its listed length and
polarity), and the order table reads::

   flop states after 21 loads of the position code
   chain     clock  flops  checked  unknown  mismatched  result
       0  core_clk    609      609        0           0  pass
       1  core_clk    609      609        0           0  pass
       2  core_clk    609      609        0           0  pass
       3  core_clk    610      610        0           0  pass
       4  core_clk    609      609        0           0  pass
       5  core_clk    609      609        0           0  pass
       6  core_clk    610      610        0           0  pass
       7  core_clk    609      609        0           0  pass
       8  core_clk    609      609        0           0  pass
       9  core_clk    610      610        0           0  pass
      10  core_clk    609      609        0           0  pass
      11  core_clk    609      609        0           0  pass
      12  core_clk    610      610        0           0  pass
      13  core_clk    609      609        0           0  pass
      14  core_clk    609      609        0           0  pass
      15  core_clk    610      610        0           0  pass
      16      hclk    561      561        0           0  pass
      17      hclk    562      562        0           0  pass
   10872 flops checked in 18 chains, 0 mismatched
   SCAN PASS: 18 chains

The first version read the state net inside the kit's flop model instead of
QN. The same simulation then ran more than fifty times slower and passed the
check's 1,200 s limit after 15 of 21 loads, so the check failed on time. QN
follows that net by the models' 20 ps, and it is read 5 ns after the edge.

The release run (``runs/release_1_0.rst``) repeated ``make scan-sim`` and
``make scan-sim-bad`` on its final netlist with the same result lines.

Bad inputs
----------

``make scan-sim-bad NETLIST=build/flow/10_final.v
CHECKS_BUILD=build/checks_scan`` ran five bad inputs in 34 s, and the check
failed on each, as it must:

==========================================  ===================  ======================
Bad input                                   Length and polarity  Flop order
==========================================  ===================  ======================
Netlist, SI nets of positions 100 and 300   chain 3 fails        chain 3, 510 flops
of chain 3 swapped (loop)                   (found 410)          (200 unknown)
List, chain 5 length 610                    chain 5 fails        chain 5 fails (length)
List, positions 250 and 251 of chain 7      all pass             chain 7, 2 flops
swapped
Netlist, flops at positions 400 and 401     all pass             chain 12, 2 flops
of chain 12 exchanged (three SI nets)
List, first flop of chain 16 left out       not simulated        not simulated
==========================================  ===================  ======================

The two exchanges of neighbours pass the length and polarity check and fail
only on the order::

   first mismatches (at most 4 a chain):
     chain 7 position 250 u_lambda_search.product\[95\]$_DFF_P_ holds the code of position 251
     chain 7 position 251 u_lambda_search.capture_odd\[13\]$_DFF_P_ holds the code of position 250
   ERROR: tests/scan/scan_shift_tb.sv:292: SCAN FAIL: 0 of 18 chains in length or polarity, 1 in flop order

   first mismatches (at most 4 a chain):
     chain 12 position 400 u_reg_sets.lane_luma_store\[260\]$_SDFF_PP1_ holds the code of position 401
     chain 12 position 401 u_reg_sets.pass2_luma_store\[508\]$_DFF_P_ holds the code of position 400
   ERROR: tests/scan/scan_shift_tb.sv:292: SCAN FAIL: 0 of 18 chains in length or polarity, 1 in flop order

The list with a flop left out stops before the simulation::

   FAIL: 1 scan flops of the netlist are in no chain, the first u_ahb_regs.g_weight[11].luma_value[10]$_DFF_P_

Not covered
-----------

Capture mode is not simulated. That every scan flop takes its functional D
input with ``scan_en`` at 0 rests on the equivalence proof of the final
netlist with ``scan_en`` held at 0, which is recorded in *Equivalence of the
final netlist* and was not run here.

The simulation runs the kit's functional models without timing (specify
blocks off, no SDF), so shift timing and hold on the scan hops rest on the
timing sign-off of mode ``shift``. Both resets are held inactive and
``test_mode`` at 1 throughout, so the reset bypass of test mode and shifting
with a reset asserted are not exercised. The SRAM macros are stubs. The check
reads the netlist, and that the layout matches the netlist rests on LVS in
the sign-off. Flops that are not SDFH (the two ``hresetn`` synchronizer
flops) are outside the check, as they are outside the chains.
