First clock tree
================

These runs took the placed database (52,450 instances, setup +18.6 ps with
ideal clocks) through ``make -f flow/Makefile cts`` in a separate build folder.
The tree builder had a skew bound of 30 ps, a sink slew aim of 80 ps, LVT
buffers and clock wires priced as M5. The six SRAM clock pins were taken off
``core_clk`` before the tree and hung on their own buffers afterwards. Each
stage run took under a minute on 8 threads.

Results
-------

==============================  =====================  =====================
Figure                          First run              Timed taps
==============================  =====================  =====================
Setup WNS at SS (flow SDC)      -141.5 ps              +25.4 ps
Setup TNS at SS                 -127,251 ps            0 ps
Worst core register path        +5.9 ps                +25.4 ps
Hold WNS at SS after repair     +11.3 ps               +10.8 ps
SRAM clock lead                 -69.6 to -8.0 ps       45.4 to 63.1 ps
core_clk insertion              298 to 377 ps          300 to 326 ps
hclk insertion                  165 to 176 ps          166 to 177 ps
==============================  =====================  =====================

The first insertion range takes in the SRAM pins, which arrived late.

Scan enable setup
-----------------

The worst path ran from ``scan_en`` to the scan enable of an ``hclk`` register
in ``u_ahb_regs``::

    400.0  746.1 v input external delay
           ...   17 inverters and buffers of the scan_en tree
          1083.4   data arrival time
   1000.0 1000.0   max_delay
              -137.5   slack (VIOLATED)

Once the tree is built the input delay counts from the reference register's
latency (346 ps), so the one-period crossing bound from ``core_clk`` to
``hclk`` leaves the scan enable tree about 250 ps to reach over 9,000 loads.
The same bound, and the 1 GHz clock on the core gates' ``SE`` pins, exist only
in the flow's constraints, which free ``scan_en`` and ``test_mode`` so that
hold repair sees the shift paths. The functional mode holds both pins at 0,
and the shift mode times them at 100 MHz. Repair judged the target out of
reach and took fewer steps, so the register paths were left at +5.9 ps.

Fix: ``flow/test_pin_setup.tcl`` sets ``set_false_path -setup`` from both test
pins after the constraints are read again behind the tree. Hold on those paths
is still timed and repaired. The same line belongs in
``constraints/mezz_enc_flow.sdc``, after which the flow file can go.

SRAM clock taps
---------------

The first run chose each SRAM's tap by its arrival plus a guessed buffer
delay and 0.08 ps per micron of wire, with no bound on distance. The long
wires to far taps made the pins 8 to 70 ps late rather than early. The stage now
tries every ungated tree buffer within 100 um of the pin that arrives before
the target (register mean less 60 ps), times the SRAM pin with each one, and
keeps the closest. Within 60 um the cost macros found only one tap each and
missed by up to 45 ps. The coefficient macros lead by 60 to 63 ps and the cost
macros by 45 to 46 ps. The worst hold slack into an SRAM input was then
+97.9 ps at SS before routing, so no hold buffers are needed at the macros.

Unloaded input
--------------

``htrans[0]`` has no load. Once its input delay counts from a register pin,
``check_setup`` reports it as an unconstrained endpoint. The tree stages list
such ports and pass them.

Not checked
-----------

The fast corner, routing and parasitics came in later runs. The 60 ps lead
target was not swept.
