Power baseline for release 2.2
==============================

Release 2.2 starts from release 2.1's routed layout as it was signed off in
the release run at commit ``7f9305f``. The figures below come from that run's
power check (``test=workload``) and from the power check of the same layout
with ``test=budget_max`` (``make grade-eco-power-groups``). Both are at TT,
with the sign-off's own activity from the final netlist. The logic is the
sum of the clock tree, the registers and the combinational cells. The
macros' 87.35 mW are the limits' estimates and do not depend on the layout.

``flow/power_split.py`` splits the sign-off's instance table
(``power/instances.tsv``) by cell class and kind. The classes sum to the
sign-off's groups: clock buffers and clock gates make ``clock_power_mw``,
flops and the spare cells ``sequential_power_mw``, and the data cells
``combinational_power_mw``.

Groups
------

==============  =========  ==========
Group (mW)      workload   budget_max
==============  =========  ==========
Clock tree      4.70       3.67
Registers       9.94       6.32
Combinational   5.37       2.38
Logic           20.00      12.37
Macros          87.35      87.34
==============  =========  ==========

By cell class and kind
----------------------

=============  ======  ========  =========  =======  ======  ==========
Class (mW)     Cells   Internal  Switching  Leakage  Total   budget_max
=============  ======  ========  =========  =======  ======  ==========
Flops          13,095  8.919     0.855      0.036    9.811   6.195
Clock gates    177     0.128     0.064      0.006    0.198   0.163
Clock buffers  694     1.780     2.715      0.003    4.499   3.507
Data cells     47,115  2.007     3.321      0.037    5.366   2.378
Spares         588     0.126     0.000      0.001    0.127   0.127
All logic              12.961    6.955      0.083    19.999  12.369
=============  ======  ========  =========  =======  ======  ==========

Nearly all of the flops' power is internal power at the clock pin, which a
flop spends whenever its clock runs, whether or not its value changes. The
clock buffers' switching power is mostly the capacitance of the register
clock pins that they drive. Leakage is under 0.1 mW, so threshold swaps
cannot reach the target.

By unit
-------

Data cells and clock buffers carry no unit in the flat netlist, so the unit
table holds the registers and clock gates alone.

==================  ========  =========  =======  ======  ==========
Unit (mW)           Internal  Switching  Leakage  Total   budget_max
==================  ========  =========  =======  ======  ==========
Lanes (three)       3.196     0.263      0.006    3.465   1.827
Column transform    1.284     0.277      0.002    1.563   0.904
Row transform       0.888     0.177      0.001    1.066   0.599
Coefficient bank A  0.803     0.046      0.001    0.850   0.860
Coefficient bank B  0.803     0.045      0.001    0.849   0.724
Pass 2              0.741     0.065      0.003    0.809   0.420
Transpose           0.632     0.008      0.007    0.647   0.397
Packer              0.327     0.022      0.001    0.351   0.261
Pixel input         0.146     0.010      0.000    0.156   0.143
Others              0.226     0.006      0.019    0.251   0.220
==================  ========  =========  =======  ======  ==========

Register banks
--------------

``flow/power_banks.py`` gives each bank's power in the sign-off's run, and
the bank activity probe (``make bank-probe``, ``tests/power``) gives the
share of the workload's 55,729 ``core_clk`` cycles in which the bank takes
new data (any bit changes) and the share in which its clock runs. The table
lists the banks of 0.04 mW or more. Lane banks are summed over the three
lanes, and their shares are the mean of the three.

================================  =====  =====  ======  ======  ====================
Bank                              Flops  mW     Data    Clock   Gate
================================  =====  =====  ======  ======  ====================
transpose ``value``               1,792  0.566  0.007   0.007   128 entry gates
coefficient ``staging`` (x2)      448    0.853  0.441   1.000   none
coefficient ``read_word_data``    448    0.746  0.221   1.000   none
(x2)
column ``column``                 112    0.258  0.799   0.882   column unit gate
column ``product``                104    0.242  0.882   0.882   column unit gate
column ``low_product``            84     0.204  0.882   0.882   column unit gate
column ``high_product``           80     0.196  0.882   0.882   column unit gate
lane ``error_sum``                93     0.185  0.854   0.882   lane unit gate
column ``folded``                 60     0.163  0.882   0.882   column unit gate
row ``history``                   70     0.159  0.882   0.882   row unit gate
lane ``cost_entry``               126    0.158  0.002   0.882   lane unit gate
row ``low_product``               68     0.157  0.882   0.882   row unit gate
lane ``error_square``             69     0.156  0.868   0.882   lane unit gate
row ``high_product``              64     0.150  0.882   0.882   row unit gate
lane ``partial``                  105    0.140  0.004   0.882   lane unit gate
lane quantizer ``scaled``         78     0.140  0.870   0.882   lane unit gate
lane ``predictor``                108    0.134  0.013   0.882   lane unit gate
lane ``scaled``                   96     0.128  0.017   0.882   lane unit gate
column ``pair_sum``               54     0.127  0.882   0.882   column unit gate
row ``operand``                   48     0.121  0.882   0.882   row unit gate
lane ``error_triple``             99     0.121  0.002   0.882   lane unit gate
lane ``error_total``              93     0.114  0.002   0.882   lane unit gate
packer ``acc``                    136    0.102  0.396   0.444   packer unit gate
packer ``place_data``             136    0.101  0.428   0.444   packer unit gate
lane ``square_digits``            48     0.064  0.006   0.882   lane unit gate
lane quantizer ``scale_recip``    48     0.064  0.000   0.882   lane unit gate
lane ``scaled_length``            48     0.060  0.002   0.882   lane unit gate
row ``odd``, ``even``             88     0.117  0.110   0.882   row unit gate
pass 2 ``frag_data``              72     0.054  0.420   0.443   pass 2 unit gate
lane ``scale_square_high/low``    72     0.096  0.000   0.882   lane unit gate
================================  =====  =====  ======  ======  ====================

Every unit behind one gate runs its clock whenever any coefficient is in
flight, so banks that take new data once a macroblock or once a lane set
load are clocked 88% of the cycles. The coefficient banks have no gate at
all. The busy datapaths of the transforms and the lanes take new data in
nearly every cycle that they are clocked, and gating cannot help them.

Predicted gains
---------------

Banks that are clocked in at least 40% of the cycles but take new data in
under 5% of them cost 2.3 mW in the routed layout, 1.4 mW of it in the
lanes. The coefficient banks' staging and read words cost 1.6 mW at a data
share of 0.44 and 0.22. The measures and their predicted gains are listed
in *Mezzanine encoder specification*, section "Release 2.2: power recovery".

A fresh layout of release 2.1's patched RTL with release 2.2's flow, before
any measure (``build/lp_base``), gave 20.09 mW of logic in the sign-off's
power check (``--only power``): clock 4.83, registers 9.92, combinational
5.34. It differs from the release run's 20.00 mW by 0.5%, so the release
2.2 figures below compare with either.
