First placement of the RTL
==========================

This run took the RTL at NUM_CAND = 3 through synthesis, floorplan, power grid,
scan swap, global placement, scan stitching and detailed placement, then ran the
flow's checks, the equivalence check and the early sign-off run
(``make -f flow/Makefile ci-flow`` from a clean build folder, 5 minutes on 8
threads). The RTL was the committed text with its scan ports widened to 18 bits
and its default ``NUM_CAND`` set to 3, as the trial counts require. The layout
picture ``doc/figures/placed.png`` comes from this run.

Results
-------

=======================================  ====================================
Figure                                   Value
=======================================  ====================================
Core                                     302.40 x 151.20 um, starting utilization 45.8%
Placed utilization                       48.6% (cells, taps and macros)
Placed instances                         52,874 (52,868 cells, 6 macros)
SLVT share                               6.2% (cap 28%)
Global placement overflow                0.099
Setup WNS, TNS at SS (ideal clocks)      +15.4 ps, 0 ps
Hold WNS at SS (ideal clocks)            -5.3 ps, not yet repaired
Scan chains                              18: 16 on core_clk (609 to 610), 2 on hclk (561, 562)
Floorplan check                          all items pass
Equivalence                              exit 0 in 24 s
Early sign-off                           placement, constrained, exceptions, sdc pass
=======================================  ====================================

Timing includes scan flops, clock gates, 5% derates and the 30 ps setup
uncertainty, with ideal clocks and wires estimated from placement.

Worst paths by group
--------------------

===========================  ========  ======  ===================================================  ==================================================
Group                        Slack ps  Levels  Start                                                End
===========================  ========  ======  ===================================================  ==================================================
core_clk reg2reg             +15.4     27      ``g_lane[0].u_cost_lane.u_quant.product[12]``        ``g_lane[0].u_cost_lane.u_quant.scaled[17]``
core_clk reg2reg             +16.8     21      ``g_lane[2].u_cost_lane.end_square[2]``              ``g_lane[2].u_cost_lane.scaled[34]``
core_clk reg2reg             +17.4     23      ``u_dct_row.odd[1][1]``                              ``u_dct_row.product[1][15]``
hclk reg2reg                 +1748.5   8       ``u_ahb_regs.ready``                                 ``u_ahb_regs.phase_status``
hclk to core_clk (1 ns cap)  +767.1    2       ``u_ahb_regs.g_scale[2].scale_value[7]``             ``u_reg_sets.lane_scale_store[23]``
core_clk to hclk (1 ns cap)  +815.9    3       ``u_reg_sets.commit_ack``                            ``u_ahb_regs.u_commit_ack_sync.first``
in2reg                       +62.3     17      ``test_mode``                                        ``u_packer.bs_data[14]``
in2reg                       +147.0    15      ``scan_en``                                          ``u_ahb_regs.g_weight[2].luma_value[9]``
in2reg (bus)                 +693.6    9       ``haddr[5]``                                         ``u_ahb_regs.response``
reg2out                      +150.2    3       ``u_reg_sets.pass2_chroma_store[31]``                ``scan_out[14]``
reg2out                      +150.6    6       ``u_packer.bs_data[45]``                             ``bs_data[45]``
===========================  ========  ======  ===================================================  ==================================================

The late core paths are the quantizer's second product (``product`` to
``scaled`` in ``enc_quant`` inside each cost lane, 27 levels of full adders),
the lane's squared-error scaling (``end_square`` to ``scaled``) and the row
transform's multiply (``odd`` to ``product``). Each meets by about 15 ps before
the clock tree, so a further pipeline stage in ``enc_quant`` is the first RTL
change to make if the tree and routing take more than that. The ``test_mode``
and ``scan_en`` paths exist only in the flow's constraints, where both test
pins are free; in the functional mode they are held at 0.

Notes
-----

Repair swapped threshold voltages freely; the SLVT share stayed far under the
cap here, and ``flow/vt_cap.tcl`` would swap SLVT cells back to LVT by slack
above 27%. Placement leaves the west band beside the pixel pins and the
south-east corner almost empty at a target density of 0.62, so the density
setting is to be revisited once routing is in the flow.

Not checked
-----------

No clock tree, hold repair, routing, DRC, IR drop or parasitic timing yet. Hold
at the FF corner and the shift mode's hold through the clock gates wait for the
clock tree. The sign-off lock check was not applicable in the scratch project
that held the widened RTL.

Rerun on the committed RTL
--------------------------

The same flow was run again from an empty build folder on the committed RTL
(NUM_CAND = 3, 18 scan chains, the DC predictor without an out-of-range
index), as CI runs it (``make ci-flow``, 5.5 minutes on 8 threads).

=======================================  ====================================
Figure                                   Value
=======================================  ====================================
Placed instances                         52,450 (52,444 cells, 6 macros)
Utilization, area                        49%, 22,207 um2
Setup WNS, TNS at SS (ideal clocks)      +18.6 ps, 0 ps
Hold WNS at SS (ideal clocks)            -6.4 ps, not yet repaired
Global placement overflow                0.0993
SLVT share                               5.98% (cap 28%)
Scan chains                              18, 561 to 610 flops
Floorplan and scan check                 all items pass
Equivalence                              exit 0 with x values of the RTL free
Early sign-off                           lock, placement, constrained, sdc, exceptions pass
=======================================  ====================================

The worst core paths are now the search multiplier (``u_lambda_search.capture_odd`` to
``u_lambda_search.product``, +18.6 ps) and the column transform multiplier
(``u_dct_col.folded`` to ``u_dct_col.product``, +20.6 ps).
