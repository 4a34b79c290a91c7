Timing models against the routed block
======================================

The hand-off timing models ``mezz_enc_ss.lib`` and ``mezz_enc_ff.lib`` were
compared with the full timing of the routed block that they were written
from. ``make model-check`` (``flow/models.mk``) was run on ``build/flow`` and
``build/handoff`` as the whole sign-off of the frozen RTL left them (record
*Whole sign-off of the frozen RTL*), at commit ``4b3390a`` with the files of
this record added. It ran eight sessions of the router's timer, one at a
time with two threads, and took 33 to 38 seconds. The target first checks
that the hand-off SPEF and netlist equal ``10_final.spef`` and ``10_final.v``
and that the models' constraints equal the functional constraints without
``set_driving_cell``. It ended with::

    PASS model arcs and port slack within 1 ps at ss, ff

Arcs
----

At each corner the routed database and its SPEF were read with the
constraints that wrote the model (``flow/model_arcs.tcl``). The model counts
its arcs from the edge at the block's clock port and leaves the clock
uncertainty to the top, so the port delays were moved to the clock ports at
0 ps and the uncertainty was cleared. Setup and hold of an input and the
clock-to-output delays of an output then follow from the worst slack at each
port. The model was read as the cell ``u_encoder`` of ``flow/model_top``
under the same conditions (ideal clocks at the ports, no driving cell,
10 fF on every output). ``flow/compare_models.py`` lines up the two for every
port and arc, and fails where the model has no arc for a path of the block or
is optimistic by more than 1 ps.

The tolerance of 1 ps covers the 0.01 ps rounding of the Liberty tables and
the interpolation of their slew and load axes, which left the model up to
0.96 ps pessimistic here. It also covers the driving cell, which sees the
model's pin capacitance at the top rather than the port's net, and which
moved input slack by up to 0.6 ps. It is an eighth of the hold uncertainty
and a twentieth of the least hold slack at the ports (20.6 ps at FF).

The setup and hold arcs agree with the full timing to within 0.12 ps, and
none is more than 0.005 ps optimistic. The clock-to-output arcs are 0.0 to
0.96 ps pessimistic, but only because the top derates cell and net delays by
5% as the block does. The model's clock-to-output arcs are written without
the derates, while its setup and hold arcs carry them, and ``-cell_delay``
derates leave check arcs alone. The column "bare" below gives the model timed
without derates, which is how a top that exempts the block from its derates
would read it.

The table gives, for each group, the worst value of the block and the least
margin of the model over all bits (model minus block, and block minus model
for the minimum clock-to-output delay, so that a negative margin is
optimistic). All figures are in ps. Every bus is listed on its own in
``build/models/compare.txt``.

==================  ==================  =======  ======  =====  =======  ======  =====
Ports               Arc                 SS       Margin  Bare   FF       Margin  Bare
==================  ==================  =======  ======  =====  =======  ======  =====
Pixel inputs        setup               -51.9    -0.0    -0.0   -57.3    -0.0    -0.0
Pixel inputs        hold                159.7    -0.0    -0.0   111.7    -0.0    -0.0
Bitstream outputs   clock to out, max   596.2    0.2     -27.9  327.6    0.1     -15.3
Bitstream outputs   clock to out, min   420.2    0.1     -26.8  238.7    0.0     -14.9
``frame_sync``      clock to out, max   521.8    0.5     -24.4  292.0    0.2     -13.7
``frame_sync``      clock to out, min   444.4    0.1     -23.3  254.3    0.1     -13.3
AHB inputs          setup               365.8    -0.0    -0.0   173.6    -0.0    -0.0
AHB inputs          hold                78.5     -0.0    -0.0   51.2     -0.0    -0.0
AHB outputs         clock to out, max   804.9    0.2     -37.4  423.0    0.1     -19.8
AHB outputs         clock to out, min   275.3    0.0     -21.2  154.5    0.0     -11.0
==================  ==================  =======  ======  =====  =======  ======  =====

``htrans[0]`` has no path in the block and no arc in the model, since only
``htrans[1]`` is read. No input reaches a register of the other clock.

Top level
---------

``flow/model_top/model_top_func.sdc`` times the model in the top level against
the budgets of the functional constraints, with the same uncertainty,
driving cell, load and derates. The budgets count from the block's reference
register, so the registers outside are virtual clocks whose latency is that
register's early and late arrival in the routed block, measured in the
block's own session at each corner (``flow/model_slack.tcl``). At SS these are
239.3 and 278.4 ps for ``core_clk`` and 134.0 and 162.1 ps for ``hclk``, at FF
147.3 and 169.9 ps and 82.4 and 98.2 ps. The worst slack of each group, in ps:

==================  =====  ======  ======  ========  ======  ======  ========
Ports               Check  SS      SS top  Sign-off  FF      FF top  Sign-off
==================  =====  ======  ======  ========  ======  ======  ========
Pixel inputs        setup  346.0   346.2   344.1     458.6   458.7   457.1
Pixel inputs        hold   65.7    65.5    63.4      24.8    24.7    22.5
Bitstream outputs   setup  175.4   150.7   196.1     348.6   334.2   360.7
Bitstream outputs   hold   166.9   142.8   182.9     79.0    65.0    87.7
``frame_sync``      setup  189.6   175.2   222.1     328.2   319.8   347.4
``frame_sync``      hold   180.8   167.1   203.3     88.6    80.6    102.5
AHB inputs          setup  699.2   699.3   709.5     954.4   954.4   960.5
AHB inputs          hold   41.6    41.4    40.9      20.6    20.5    19.9
AHB outputs         setup  553.2   542.2   582.4     884.7   879.1   899.2
AHB outputs         hold   124.7   114.1   139.0     57.9    52.5    66.7
==================  =====  ======  ======  ========  ======  ======  ========

The columns SS and FF are the block under its functional constraints in the
same timer. At the inputs the top agrees with them to within 0.6 ps either
way. At the outputs the top is 5 to 25 ps worse, because the block's output
checks take credit for the clock path that the launching register shares
with the reference register, and the model cannot carry that credit. The
sign-off column comes from the sign-off run's tables
(``build/signoff_full/timing/func``), which list a port only where it is the
worst path of an endpoint (34 of 51 AHB inputs for setup, 40 for hold, every
other port). Sign-off extracts its own parasitics and picked other reference
registers (``u_packer.bs_data[33]`` for ``core_clk``), which is why its output
slack reads 9 to 33 ps better than the flow's timer.

The release run (``runs/release_1_0.rst``) repeated ``make model-check`` and
``make model-check-bad`` on its own build, and the comparison came out the
same, line for line.

Bad input
---------

``make model-check-bad`` scaled the late clock-to-output tables of
``bs_valid`` in a copy of the SS model by 0.9, and dropped both arcs of
``hresp`` in a copy of the FF model. The comparison failed on both, as it
must (5 seconds)::

    FAIL ss bs_valid clock to output max: model 551.8, block 577.5, optimistic by 25.7
    FAIL ff hresp clock to output max: missing from the model (block 180.7)
    FAIL ff hresp clock to output min: missing from the model (block 154.5)

The scaled arc reads 551.8 ps, not 520 ps, because the timer takes the
largest of the pin's two arcs and the early arc was left as it was.

Not checked
-----------

* The model's clock-to-output arcs carry no derate. A top that exempts
  ``mezz_enc`` from its cell derates reads the outputs up to 37 ps early for
  setup at SS and the minimum delays up to 27 ps late for hold (20 and 15 ps
  at FF). The check assumes a top that derates the instance as the block does.
* Only the listed ports were compared. ``core_rst_n``, ``hresetn``, the scan
  ports and the test pins were not, nor the shift mode, for which no model is
  written, nor the typical corner.
* The arcs were compared at one point of their tables: an input slew of 0 (or
  the driving cell's at the top) and a load of 10 fF. Other slews and loads
  rest on the tables.
* The clock tree path arcs, the minimum period and pulse width, the pin
  capacitances and the slew and capacitance limits of the models were not
  compared.
* Both sides are the flow's timer on the flow's extraction.
* The SRAM macros have typical timing views only. No compared port path ends
  or starts at a macro, but the models' minimum period and clock tree paths
  also cover the macros and rest on those views, so they are estimates, as in
  the block's own sign-off.
* No crosstalk is modelled on either side.
