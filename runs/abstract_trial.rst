LEF abstract and its trial in a test die
========================================

The hand-off abstract was written by the router's own abstract writer at zero
bloat from the routed database in ``build/flow`` (``10_final.odb`` of the
frozen RTL). It kept every block shape as an obstruction: 88,033,864 bytes and
2,066,349 rectangles. ``flow/abstract.tcl`` now writes the abstract itself
from the same database, and ``flow/check_abstract.py`` holds it to the routed
DEF, the technology LEF and the pin order.

Abstract
--------

M1 to M5 and V1 to V5 are closed over the whole block, apart from a hole
around each of the 208 signal pins, which is the pin grown by the layer's
spacing (0.024 um on M4 and M5). M6 and M7 are closed in strips between the
reserved tracks, each reserved track open over the whole block with the
layer's spacing (0.032 um) on each side. V6 is closed between the reserved M6
tracks, 0.034 um (the kit's cut spacing) clear of each crossing of reserved
tracks. V7, M8 and V8 are closed over the block, and M9 between the supply
straps, 1.0 um clear of them. ``VDD`` and ``VSS`` are pins on the 28 M9
straps. The M1 to M7 obstructions carry a ``DESIGNRULEWIDTH`` of the layer's
minimum width, and the LEF has no ``SYMMETRY``: a flipped block would put its
M5 pins 0.024 um and its M6 tracks 0.032 um off the chip's tracks.

=====================================  ======================  ======================
Abstract                               Router's writer         ``flow/abstract.tcl``
=====================================  ======================  ======================
Size                                   88,033,864 bytes        154,756 bytes
Obstruction rectangles                 2,066,349               2,746
Check (``flow/check_abstract.py``)     fails                   passes
=====================================  ======================  ======================

``make abstract`` wrote the new abstract in 0.5 s and checked it in 16 s
(2,162,116 wiring shapes read from the routed DEF)::

    checked 607 reserved M6 tracks: 0 covered
    checked 1198 reserved M7 tracks: 0 covered
    checked 727186 crossings of reserved tracks on V6: 0 obstructions too close
    checked 2162116 block wiring shapes: 0 in openings, 0 wide ones near the edge
    PASS abstract: reserved M6 and M7 tracks open, M1 to M7 closed elsewhere, every pin open from outside

The same check on the router's abstract failed on its size, on the missing
``ORIGIN``, on 207 of the 208 pins (the block's own wire of each pin net
stands as an obstruction on the pin's track) and on every layer from M1 to M8,
which are open between the block's shapes; V1 to V5, V7 and V8 had no
obstruction at all.

``make check-abstract-bad`` writes three bad copies of the placed design's
abstract with ``flow/bad_abstracts.py`` and runs the check on each through
``flow/expect_failure.py``. Each failed as it must::

    FAIL abstract: 1 reserved M6 tracks are covered by, or closer than the layer's spacing to, an obstruction
    FAIL abstract: M3 has 1 openings beyond the pins and reserved tracks
    FAIL abstract: pin bs_data[0] on M4 is covered by, or closer than the layer's spacing to, obstruction (306.38, 146.06, 306.72, 146.284)

Trial
-----

``make abstract-trial`` places the abstract in R0 at (155.52, 77.76) um in a
test die of 622.08 x 311.04 um (twice the block in each direction), with the
kit's tracks. 20 nets run from M4 pins on the die's west edge to M4 pins on its
east edge and 20 from M5 pins on the north edge to the south edge, spread over
the block's span, each far pin 1.5 um along the edge from the near one. Eight
more nets join block pins (two on each side) to die pins on the same side.
The router routed M2 to M7 globally and in detail on 4 threads, and the script
measured every shape that overlaps the block's outline. The trial was also run
on the router's abstract and on the new abstract with ``DESIGNRULEWIDTH``
removed (``sed 's/ DESIGNRULEWIDTH [0-9.]*//'``).

=========================================  ==================  ==============  ==================
Result                                     Router's abstract   New abstract    New, without
                                                                               design rule width
=========================================  ==================  ==============  ==================
Router violations                          0                   0               not reached
Crossing nets wholly on reserved tracks    0 of 40             40 of 40        not reached
Crossing nets never on a reserved track    20 of 40            0               not reached
Shapes over the block off track or pin     456                 0               not reached
Nets run on M5 across the block            6                   0               not reached
Detailed routing time                      21 s                0.6 s           not reached
=========================================  ==================  ==============  ==================

With the new abstract each west-to-east net crossed on one reserved M6 track
and each north-to-south net on one reserved M7 track, and every net to a block
pin stayed on its pin's layer inside the pin::

    cross_we_00     yes       M6         M6:27 (7.056)
    cross_ns_00     yes       M7         M7:37 (9.616)
    ...
    pin_scan_out_17 yes       M5         pin
    PASS trial: router violations 0, lines in the rule check report 0, unrouted 0, nets with no shape on a reserved track or pin 0, shapes over the block off a reserved track or pin 0

With the router's abstract the chip nets went into the gaps between the
block's own shapes on M2 to M7 (169 shapes on M5, 69 on M6, 49 on M4), and the
router saw no fault there. This is the
hazard that the new abstract removes.

Without the design rule width the router kept the kit's wide-metal spacing
(0.072 um, since the technology LEF sets ``USEMINSPACING OBS OFF``) from the
0.16 um strips beside each reserved track, so it found no room on any of them.
Its M6 resources fell from 4,314,264 to 3,986,013, and M7 from 4,302,650 to
3,978,571, which is the reserved tracks' whole capacity over the block, and
global routing stopped with overflow on 546 gcell edges. The width stays in
the abstract. It is true of the block, because every M6 and M7 shape of the
block is 0.032 um wide and the check finds no wider shape on M1 to M7 within
the wide spacing of the die's edge.

In the release run (``runs/release_1_0.rst``) ``make signoff`` wrote the
abstract again from its own routed database, 154,756 bytes, and the check
and the trial gave the same result lines.

Not checked
-----------

* No trial net turned over the block, so a V6 via at a crossing of reserved
  tracks was never routed. The check only shows that the V6 obstructions stay
  0.034 um clear of every crossing and that no block cut comes closer.
* The supply pins were not connected in the trial, and 8 of the 208 signal
  pins were reached.
* Only this router was tried. The kit's V6 cut spacing (0.034 um) stands in a
  LEF58 table that neither script reads, so it is typed into both.
* The check reads the block's wiring and vias from the DEF but not its cells
  and macros. It holds every pin's opening outside the rows instead.
