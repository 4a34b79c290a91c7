Power grid stacks from M5 to M8
===============================

The grid has M1 and M2 rails, vertical M5 straps that also reach the macros' M4
pins, a horizontal M8 and vertical M9 mesh, and no straps on M6 or M7. The first
grid asked the grid builder to join M5 to M8 itself. It built the rails and the
M5 straps and then stopped::

   [WARNING PDN-0178] Remaining channel (2.1600, 2.1510) - (295.9200, 149.0490) on M5 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

Cause
-----

No M8 or M9 shape was left. The kit's via rules from M5 to M6 take either an M5
wire of exactly 0.024 um or an M6 wire of exactly 0.288 um, so no stack through
M6 and M7 could be generated for a 0.12 um M5 strap, the upper mesh stayed
floating and was removed. Fixed vias, minimum-width pads and a single cut row
gave the same result. The wide rule would in any case leave an M6 pad 0.288 um
tall, wider than the 0.224 um between two reserved M6 tracks.

Fix
---

The grid is built without trimming, and ``flow/3_pdn.tcl`` places the stacks
itself from the kit's single-cut vias (VIA56, VIA67, VIA78). Their M6 and M7
pads are one track wide. M5 straps are centred on the middle free M7 track of a
reserved group and M8 straps on the middle free M6 track, with pitches that are
whole multiples of the group (10.752 um and 10.24 um), so every stack stands on
a free track. Each crossing of an M5 and an M8 strap gets up to three stacks, on
the free middle tracks that the 0.8 um M8 strap covers.

======================================  ==================  =====================
Figure                                  First grid          Grid with own stacks
======================================  ==================  =====================
M8 and M9 straps                        none                built
Supply shapes connected (check_power_grid)  failed          all, both nets
M6 and M7 pads on reserved tracks       not built           0 of 10,260
======================================  ==================  =====================

Not checked
-----------

The single-cut stacks have not been through the DRC deck or the IR drop
analysis, which come with routing. Their count (2,565 on the 302 x 151 um core of the first placement) was chosen for connectivity and the reserved tracks, not yet for a drop
budget of 3%.
