Reserved tracks in the LEF abstract
===================================

Rule 5(c) keeps every fourth M6 and M7 track free for top-level nets. The flow
reserves those tracks with routing obstructions from the floorplan on. The
question was whether a LEF abstract written from the block keeps them open for
the chip router. The placed design of ``first_placement`` (NUM_CAND = 3, 18
chains) was used, since no routed database exists yet, and each abstract was
held to the reserved tracks by ``flow/check_abstract.py``.

Results
-------

=============================================  ===========================  =========================
Abstract                                       M6 and M7 obstructions       Reserved tracks covered
=============================================  ===========================  =========================
obstructions kept, default bloat               one rectangle each, the      1,805 of 1,805
                                               whole layer
obstructions released, default bloat           855 each, 0.544 um tall on   60 of 1,805
                                               M6
obstructions released, ``-bloat_factor 0``     the via stacks' own pads     0 of 1,805
=============================================  ===========================  =========================

With the obstructions kept, the abstract merges them into one obstruction over
the whole of M6 and of M7, so no top-level net could cross the block on either
layer. With them released, the default bloat still widens each single-track pad
of the supply via stacks by four tracks a side, which covers the reserved tracks
next to 60 of the stacks.

Fix
---

``flow/abstract.tcl`` releases the reservation and writes the abstract with
``-bloat_factor 0``. ``make check-abstract`` runs it on the placed design and
checks that every reserved track is open. ``make check-abstract-bad`` writes an
abstract with the obstructions kept and expects the check to fail, which it
does (1,805 tracks covered). Both run in CI.

Not checked
-----------

The abstract of a routed block also carries the block's signal wires. The check
will be repeated on the routed database, where it also shows any block wire on a
reserved track.
