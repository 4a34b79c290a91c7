DRC windows
===========

On a die of this size the sign-off's DRC check runs the kit's deck on a fifth
of the die's 10 um windows: 100 of 496 (31 columns of 9.89 um by 16 rows of
9.72 um). ``--seed N`` draws other windows. To judge more of the die, the
check was run on its own with sixteen further seeds, each in a folder of
its own::

   signoff run signoff/mezz_enc.toml --only drc --seed N -j 5..8 --out build/drc_seedN

All runs read the same routed GDS, ``build/flow/10_final.gds`` of the frozen
RTL, whose DEF equals the one that the whole sign-off of the frozen RTL and
the release run judged (the flow repeats exactly at a fixed thread count).
``flow/drc_windows.py`` places each window's GDS file of a run
(``drc/windowN.gds``) on the grid and counts the windows that each seed added.
A window's GDS holds every shape that touches the window, so the script takes
the window that the small layers cover most, and where two come close, the
one that the fewest shapes miss. It fails when two files land on one window
or when it finds fewer windows than the report gives.

Result
------

Every run passed, with no marker in a judged rule. The markers in the rules
that stock blocks break too are counted by the command and not judged.

==========  =====  ===========  ===========  ==============  ==========  ======
Run         Drawn  New windows  Judged so    Judged markers  Stock       Time
                                far                          markers
==========  =====  ===========  ===========  ==============  ==========  ======
default     100    100          100          0               29,392      1154 s
seed 1      100    43           143          0               27,646      1299 s
seed 2      100    28           171          0               29,321      1089 s
seed 3      100    19           190          0               29,187      1422 s
seed 4      100    12           202          0               26,753      1382 s
seed 5      100    14           216          0               26,811      1298 s
seed 6      100    6            222          0               28,832      1593 s
seed 7      100    6            228          0               26,614      1302 s
seed 8      100    9            237          0               27,574      1311 s
seed 9      100    10           247          0               27,933      1083 s
seed 10     100    7            254          0               26,804      1104 s
seed 11     100    5            259          0               27,855      1080 s
seed 12     100    7            266          0               25,997      1063 s
seed 13     100    3            269          0               27,678      1127 s
seed 14     100    6            275          0               28,129      1132 s
seed 15     100    2            277          0               28,705      1111 s
seed 16     100    5            282          0               27,443      1092 s
==========  =====  ===========  ===========  ==============  ==========  ======

The default draw is the one of the whole sign-off of the frozen RTL
(``build/signoff_full``). The times are wall times with other work on the
machine. ``flow/drc_windows.py`` ends with::

   282 of 496 windows judged at least once, 214 never drawn
   48389 of 48859 logic cells (99.0%) lie in windows judged at least once

No marker was found, so nothing in the flow was changed.

What remains
------------

214 windows were never judged. The draw is not uniform: it favours windows
with many cells. After the first seven runs, the windows drawn four times or
more held about 300 logic cells each, those drawn once about 65, and those
never drawn about 5; after all seventeen, those never drawn hold 2.2 on
average and 64 at most. Of the 214, 59 lie wholly over the SRAM macros (of
79 such windows, 20 were drawn), 50 partly, and 105 over no macro, 35 of
those on the die's edge. Each further seed took 18 to 27 minutes on five to
eight cores and the last eight added 2 to 10 new windows each, so closing
the rest by seeds would take many more hours. The 214 windows stay unjudged
by the deck; they hold 1.0% of the logic cells (470), the macros' outlines
and pins, straps and fill.

The windows over the macros hold the macros as black boxes (their LEF pins),
the power straps above them and the router's wires over them; the rule
check of the project (rules 5(a) to 5(c)) and the router's own check cover
those wires, the deck does not.
