Clock skew of the grade
=======================

The grade's target for ``core_clk`` skew at the registers is 30 ps at SS.
The first release run (commit ``53d02b8``) measured 33.3 ps with the tree
bound of 30 ps that release 1.1 uses, and a bound of 20 ps gave 32.4 ps at a
cost of 29 ps of setup slack (``runs/release_2_0.rst``). The two attempts
below were aimed at causes read from the register clock arrivals, and no
global bound or setting was swept.

Arrivals of the first release run
---------------------------------

``make register-arrivals`` (``flow/register_arrivals.tcl``) times every
register clock pin of the routed database at SS and names its leaf buffer
and clock gate; ``flow/arrival_summary.py`` groups them by gate. The sign-off's
own list of sinks (``timing/func/SS``) gave the same ends::

    earliest  u_dct_row.pair_sum[1][9]            252.8 ps   behind u_dct_row.u_gate
    latest    u_coef_bank_b.staging[158], spares  286.1 ps   free tree, 8 buffer levels

The 491 registers behind the row transform's clock gate arrived at 252.8 to
256.3 ps, and every other register at 261.4 to 286.1 ps (24.7 ps). That gate
drives one level of 19 BUFx8 leaves, while the free tree has eight levels. In
the clock tree stage its registers were timed at 307.6 ps against 307.4 ps
for the others, so the tree builder had balanced them there, and the 15 ps
lead appeared only with routed wires.

The skew figures of the earlier layout with a bound of 20 ps (311.5 ps at
the bank staging registers, 344.8 ps behind lane 0's gate) came from that
other layout. In the release run's layout the bank staging registers are at
the late end, and lane 0's registers lie inside the spread.

Attempt 1: delay the row transform's gated branch
-------------------------------------------------

``CTS_LATE_GATES=u_dct_row.u_gate.u_icg:15``: after the tree is built, the
gate's CLK pin is hung on a new buffer from its old leaf net, and of BUFx2,
BUFx3, BUFx4 and BUFx6f the size whose delay in this stage comes nearest to
15 ps is kept (BUFx6f, 17.9 ps). The buffer is held against repair. The
offset of 15 ps is the routed lead of the branch over the mean of the other
registers (254.5 ps against 269.6 ps in the flow's timing).

Attempt 2: upsize heavily loaded small leaves
---------------------------------------------

After attempt 1 the latest registers were the coefficient bank staging
registers on ``clkbuf_leaf_42`` and ``clkbuf_leaf_45`` (281 to 282 ps in the
flow's timing). Across the tree, BUFx4 leaves that drive 14 or more
registers arrived last (271 to 282 ps), while BUFx8 and BUFx12f leaves lay
at 259 to 278 ps. ``CTS_LEAF_UPSIZE_SINKS=14`` makes each such BUFx4 a BUFx8
once the tree is built, on top of attempt 1. It upsized 16 leaves.

Results
-------

Each attempt ran the grade's flow again from the clock tree stage on 8
threads, with the rule 5(a) fixes (``runs/rule_5a_1g2.rst``), in a scratch
folder (``build/flow_1g2_s2`` and ``build/flow_1g2_s3``). Skew, insertion
and clock slew come from ``signoff run --only clocks``, slack from
``signoff run --only slack,electrical`` on each layout.

==========================  ==============  ===========  ===========
Figure                      First release   Attempt 1    Attempt 2
==========================  ==============  ===========  ===========
Skew at the registers, SS   33.3 ps         25.8 ps      26.3 ps
Insertion, SS / TT / FF     272 / 204 /     271.8 /      270.9 /
                            167 ps          204.0 /      203.4 /
                                            166.6 ps     166.1 ps
Setup, func, SS             +35.8 ps        +38.2 ps     +40.9 ps
Setup, func, FF             +194.6 ps       +197.7 ps    +198.3 ps
Hold, func, SS              +34.2 ps        +34.4 ps     +34.5 ps
Hold, func, FF              +11.8 ps        +12.0 ps     +12.0 ps
Port skew                   17.8 ps         8.1 ps       6.7 ps
Clock slew at TT            26.8 ps         26.9 ps      26.9 ps
Earliest register, SS       252.8 ps        260.0 ps     259.0 ps
Latest register, SS         286.1 ps        285.8 ps     285.3 ps
==========================  ==============  ===========  ===========

Both attempts meet the target with setup and hold met. In the sign-off's
timing attempt 2 moved the bank staging registers earlier, but the latest
register of both layouts is a spare flop of cluster ``c5r2`` on its own
leaf, which the upsizing does not reach, and the earliest moved 1 ps earlier.
The release layout takes attempt 1, whose skew is the lower. The release
run (``runs/release_2_0.rst``) rebuilt it byte for byte and measured the
same 25.8 ps. Attempt 2's
setting stays in the flow at its default of 0.

What limits the skew now: the spare flops of the clusters farthest from the
root (``c5r2``, ``c2r2``) at the late end and the clock gates of the
transpose buffer entries, each driving 14 registers with no buffer below it,
at the early end.
