DRC windows of release 2.2
==========================

The sign-off's DRC judges 100 of the die's 496 windows in each run, drawn by
its seed. Release 2.2's routed GDS (``build/lp/flow/10_final.gds``, the layout
of commit ``266394a``) was judged by the check alone with two further seeds beside the default draw,
each in a folder of its own, two at a time with three jobs each::

   signoff run signoff/mezz_enc_1g2_lp.toml --only drc --seed N -j 3 --out build/drc22_seedN

``flow/drc_windows.py`` places each run's windows on the grid (see
``runs/drc_windows.rst``).

=========  =====  ===========  ===========  ==============  ==========  ======
Run        Drawn  New windows  Judged so    Judged markers  Stock       Time
                               far                          markers
=========  =====  ===========  ===========  ==============  ==========  ======
default    100    100          100          0               29,483      in the
                                                                        whole
                                                                        sign-off
seed 1     100    51           151          0               27,678      3046 s
seed 2     100    36           187          0               28,267      3073 s
=========  =====  ===========  ===========  ==============  ==========  ======

Every run passed with no marker in a judged rule. The default draw is the
one of the whole sign-off of ``make lp-signoff`` on the same GDS
(``build/signoff_lp``). The times are wall times on a machine that ran a
whole sign-off and other simulations beside them. ``flow/drc_windows.py``
ends with::

   187 of 496 windows judged at least once, 309 never drawn
   50166 of 61309 logic cells (81.8%) lie in windows judged at least once

The request asks for at least 200 windows over release 2.2's seeds, so at
least one more seed is still to be run.
