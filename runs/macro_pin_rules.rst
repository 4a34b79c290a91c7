SRAM pins in the GDS
====================

The whole sign-off run of commit 1642482 (``runs/signoff_full.rst``) failed
two DRC rules, both at the edges of fakeram7 macros::

    fail rule/M4.S.2: 126 of 'Min. horizontal spacing between M4 : 40nm'
         at (136.18, 85.88) ...
    fail rule/M4.W.5: 170 of 'Min. horizontal width of M4 : 44nm'
         at (124.13, 115.88) ...

Diagnosis
---------

The markers were read from ``drc/violations.txt`` and the shapes around them
from the GDS with KLayout.

* M4.S.2: all markers lay 0.024 to 0.048 um inside the pin edge of a
  ``fakeram7_256x256`` (``u_coef0`` at x 124.1 um, ``u_coef1`` at x 136.2 um).
  The kit's LEF draws each signal pin as a 0.024 x 0.024 um M4 square at the
  macro's edge and starts the M4 supply straps 0.048 um from it, so a pin in
  line with a strap stands 0.024 um from it, against 0.040 um.
* M4.W.5: the markers lay on pins of ``u_cost0`` (a ``fakeram7_64x256``, whose
  LEF pins are 0.036 um wide) and on one pin of ``u_coef1``, each an unused
  output (for example ``rd_out[193]`` of ``u_cost0``, a net with no wire). The
  pin shape alone is narrower than 0.044 um.

Both come from the kit's abstract alone: the GDS merge had drawn the fakeram7
masters as their LEF pins and straps, because the kit has no layout for them,
and sign-off judged those drawn shapes as metal. Sign-off's note on stock
blocks says that none breaks these rules; the stock flow leaves masters
without a layout empty.

Fix
---

``flow/gds_merge.py`` leaves the fakeram7 masters as empty cells of their
outline, as the stock flow does. Sign-off then takes them as black boxes with
their LEF pins (its note: "black boxes with no layout, taken as their LEF
pins"), the router's check still holds the block's wiring to their LEF pins
and obstructions, and LVS traces the block's metal to their LEF pins.

Results
-------

In the whole sign-off run of commit 96f3826 the DRC check found no marker in
M4.S.2 or M4.W.5 and passed every judged rule (the pending rows of both rules
then failed as empty and were removed); LVS passed.

Not checked: the deck ran on 100 of the die's 496 windows, as sign-off draws
them; the shapes inside the SRAMs are not in the GDS and were not judged.
