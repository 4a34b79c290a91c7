Release 2.2 power recovery
==========================

Release 2.2 brings the logic's power in the workload run from release 2.1's
20.00 mW to 16.75 mW, under the 17.0 mW target. Each layout below was built
by ``make lp-final`` at 8 threads and judged by the sign-off's own power
check alone (``signoff run signoff/mezz_enc_1g2_lp.toml --only power -D
lp=build/lp_NAME``), which simulates ``test=workload`` on that layout's final
netlist. Setup slack is the flow's own routed timing at SS in the functional
mode (``10_timing_func_ss.log``), which uses the sign-off's constraints. The
layouts are kept under ``build/lp_NAME`` and are not committed.

The three measures that moved the figure were the clock gates in the RTL,
the core reset's bound for repair, and larger leaf clusters in the clock
tree. The router's power recovery and holding the pixel input still gave
nothing in this run.

Trials
------

=========  =============================  ======  =========  =======  =====  ========  =======
Layout     Change                         Clock   Registers  Combin.  Logic  Slack SS  Clock
                                          (mW)    (mW)       (mW)     (mW)   (ps)      buffers
=========  =============================  ======  =========  =======  =====  ========  =======
lp_base    release 2.1's RTL, grade flow  4.83    9.92       5.34     20.09  +2.9      631
lp_try1    first gates (lanes,            3.94    7.74       5.33     17.01  +35.5     611
           coefficient banks, row halves,
           pass 2 scale, slice counter)
lp_try2    all 17 gates                   4.91    7.74       5.32     17.98  -61.8     978
lp_v1      try2, leaf cells BUFx4 to x8   4.93    7.76       5.30     17.99  -68.7     1,177
lp_v2      try2, clusters within 30 um    4.11    7.72       5.30     17.13  -44.2     750
lp_v3      all gates, reset bound         4.26    7.70       5.12     17.08  +41.8     743
lp_v5      v3, clusters of 48 in 60 um    3.79    7.70       5.23     16.72  +45.8     563
lp_v6      v3, clusters of 64 in 80 um    3.57    7.74       5.18     16.49  +42.5     557
lp_v7      v5 without the row delay       3.79    7.70       5.28     16.76  +51.2     563
lp_v8      v6 without the row delay       3.57    7.72       5.16     16.44  +39.9     557
lp_v9      v7, clock pins 0.3 um from     3.79    7.70       5.27     16.75  +51.6     563
           the M5 straps
=========  =============================  ======  =========  =======  =====  ========  =======

``lp_v9``'s settings are release 2.2's (``LP_SETTINGS`` in ``flow/lp.mk``).
``build/lp`` from a clean start repeated ``lp_v7``'s routed DEF byte for
byte, and its routed rule check then found one shape against rule 5(a): 0.04
um of M4 on ``clknet_leaf_0_hclk``, where a buffer's input pin lay 0.235 um
from the centre of an M5 strap, just over the flow's clearance of 0.2 um, and
the router put the via stack 0.09 um off the pin. With the clearance at 0.3
um (``lp_v9``) the tree stage moved 156 cells in place of 136, the tree kept
its 563 buffers, and the rule check found no shape. ``build/lp`` repeated
``lp_v9``'s routed DEF byte for byte, and the power check of its whole
sign-off (``make lp-signoff``) gave the figures in the table, summed from that
check's instance table by ``flow/power_split.py``.
A fresh layout of release 2.1's RTL (``lp_base``) gave 20.09 mW, 0.5% above
the release run's 20.00 mW, so the trials compare with either.

Clock gates
-----------

The gates cut the registers from 9.92 to 7.70 mW, 2.22 mW, against 1.88 mW
predicted from the baseline (*Mezzanine encoder specification*, section
"Release 2.2: power recovery"). The leaf buffers behind the new gates stop
with their registers too, which shows in the clock group of ``lp_try1``
(3.94 mW against 4.83 mW). Combinational power barely moved (5.34 to 5.28
mW), because the gated banks were already still and their logic did not
toggle.

Clock tree
----------

The tree builder is sensitive to placement. In ``lp_try2`` it judged the
tree deep (message CTS-0995) and built it from pairs and fours of distant
cells, with 978 buffers and a latency about 45 ps longer than ``lp_try1``'s, which
cost 0.97 mW. Limiting the leaf cells to BUFx8 and below (``lp_v1``) made
it worse, because the builder then used more of them. Bounding the sink
clusters kept it out of that mode. Clusters of up to 48 registers within
60 um cut the tree from 743 to 563 buffers and the clock group by 0.47 mW
(``lp_v3`` to ``lp_v5``). Clusters of 64 within 80 um gave 0.22 mW more,
but left 52.1 ps of clock pin slew at SS against the 60 ps limit and 26.2
ps of skew against 30 ps by the project's clock check, against 40.6 ps and
21.3 ps for clusters of 48, so release 2.2 takes 48.

Release 2.0 delayed the row transform's gate by 15 ps (``CTS_LATE_GATES``),
because its registers came early. With the row halves behind a gate of
their own, the rest of the unit came 20 ps late instead, and the clock check
found 30.2 ps of skew in ``lp_v5``. Without the delay (``lp_v7``) the worst
skew is 21.3 ps.

Core reset bound
----------------

In ``lp_try2``, ``lp_v1`` and ``lp_v2`` the functional bound of 833 ps on
``core_rst_n`` to the bypass cell's input failed by 44 to 69 ps. The grade's
flow constraints bound that path by the shift period, so repair never saw
it, and a later tree and a pair of inverters that repair put on the long
wire to the bypass cell pushed it over. Release 2.2's flow constraints
(``constraints/mezz_enc_1g2_lp_flow.sdc``) bound it by 813 ps, the
functional bound less the 20 ps margin of the core clock, so that repair
keeps it short. ``lp_v3`` met it with the rest of the block.

What gave nothing
-----------------

* The router's power recovery (``repair_timing -recover_power 100
  -setup_margin 20``, with and without threshold swaps) on ``lp_v3``'s
  clock-tree database, with 40 ps of setup slack under the functional
  constraints, changed no cell and reported that it took its repair back.
  No downsizing or threshold change is in release 2.2, and the logic's
  leakage is under 0.1 mW, so threshold swaps could not have reached the
  target.
* The pixel input loads its data only with ``pix_valid``. The workload run
  streams without a gap, so this gains nothing there.
* ``lp_v4`` (``lp_v3`` with clusters within 30 um) failed the via-stack ECO
  with one dead end on an upper clock net, and was not pursued.
