Routed sign-off
===============

This run built the clock tree, routing and final stages from the placed
database (``make -f flow/Makefile cts route final`` in a separate build
folder, 2 minutes and 55 s on 8 threads with the GDS and the picture) and ran
the sign-off command on the routed DEF and GDS. The configuration was a copy
of ``signoff/mezz_enc.toml`` whose ``[files]`` named the routed results. The
layout picture ``doc/figures/routed.png`` comes from this run.

Results
-------

========================================  ==================================
Figure                                    Value
========================================  ==================================
Instances                                 55,245 (49,211 cells, 6,028 taps, 6 macros), 126,191 fill and decap cells
Utilization                               49.2% (cells, taps and macros)
Global route overflow                     0
Detailed route violations                 0
Setup WNS, TNS at SS (sign-off)           +37.9 ps, 0 ps
Hold WNS at SS, TT, FF (sign-off)         +32.8, +20.3, +13.0 ps
core_clk insertion at SS (flow)           248 to 271 ps, mean 261 ps
hclk insertion at SS (flow)               153 to 162 ps, mean 156 ps
Clock pin slew at TT (sign-off)           26.3 ps
Port register skew at SS (sign-off)       9.2 ps (core_clk), 5.3 ps (hclk)
SRAM clock lead at SS (flow)              57.0 to 61.4 ps (coefficients), 48.4 to 48.8 ps (cost tables)
Worst hold slack into an SRAM at SS       +98.3 ps (flow)
Hold buffers                              about 2,070
========================================  ==================================

Sign-off passed every check it was asked for: placement, grid, macros,
parasitics, electrical, corners, slack, routing, constrained and clocks.

Port buffers
------------

The first sign-off run of the routed layout passed slack (setup +36.5 ps,
hold +12.7 ps) and failed electrical::

    fail port_buffers: 25 ports meet logic with no buffer or pad between:
         haddr[0], haddr[10], haddr[11], haddr[1], haddr[3] and 20 more

Placement buffers only the ports whose nets repair had to split. The clock
tree stage now runs ``buffer_ports`` on inputs and outputs before the tree
(78 input and 120 output buffers). The second run passed electrical, with
setup +37.9 ps and hold +13.0 ps.

Rule check
----------

``make -f flow/Makefile check-routed`` passes padding, reserved tracks, pins
and chains on the routed DEF. The final stage counts one M4 segment of
0.225 um on a clock net above the last buffer level, at a buffer pin. A rule
checker that counts every M1 to M4 shape more than 0.1 um from a pin found 28
such shapes (2.52 um, the longest 0.177 um), all at the via stacks down to
buffer and clock gate pins, and none on padding or reserved tracks.

GDS
---

The GDS is merged by KLayout from the routed DEF, the kit's cell layouts and
the platform's layer map. The kit has only LEF views of the fakeram7 macros,
so they stay abstracts in the GDS: an outline and their LEF pins on the pin
datatype, with no drawn contents.

A second sign-off run of ``drc`` and ``lvs`` on this GDS passed LVS (metal
and vias traced to every pin, the macros to their pins) and failed DRC on
two rules that stock blocks do not break::

    fail rule/M4.S.2: 126 of 'Min. horizontal spacing between M4 : 40nm'
    fail rule/M4.W.5: 170 of 'Min. horizontal width of M4 : 44nm'

Every marker lies on the pin edge of ``u_cost0`` (x 124.1 um) or ``u_coef1``
(x 136.1 um). The fakeram7 LEF pins there are 24 to 36 nm wide, under the
44 nm width of M4, and the pins of ``u_coef1`` stand 24 nm from the macro's
own M4 supply strap, under the 40 nm spacing. They come from the macro views, not from the
routing, and drawing the LEF pins as M4 metal in the GDS changed no count.
The deck ran on 100 of the 496 windows of the die, so the other macro edges
were not looked at. A run-time copy of the two LEFs with pins at the kit's
width and the straps held 40 nm clear is the likely fix. It was not tried.

Not checked
-----------

IR drop, power, equivalence of the routed netlist and the gate-level bench
were not part of these runs. The kit has no antenna rules. The SRAM timing
uses the typical-only views of the macros.
