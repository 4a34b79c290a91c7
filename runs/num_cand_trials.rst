Trial counts for NUM_CAND
=========================

The first synthesis of the full RTL was run at every allowed count of candidate
quantizers, and the flow was taken to detailed placement at 3 and 4, to set
``NUM_CAND`` so that the placed count comes nearest 50,000 instances.

Synthesis ran at the SS corner with LVT named first, registers kept one to one,
and the placement trials used a copy of the RTL whose only change was a 20-bit
``scan_in`` and ``scan_out``, because 16 chains cannot hold the flops (see below).

Counts
------

========  =================  =========  ======================  ================
NUM_CAND  Synthesized cells  Registers  Placed instances        Setup WNS placed
========  =================  =========  ======================  ================
3         43,082             10,802     52,242                  +16.2 ps
4         49,355             11,686     59,109                  -0.7 ps
5         56,193             12,570     not placed              
6         63,188             13,454     not placed              
========  =================  =========  ======================  ================

Placed instances count every cell of the detailed placement (taps, end caps,
repair buffers) and the six macros, before the clock tree. Each further
candidate adds about 6,300 to 7,000 synthesized cells, about twice the plan's
estimate of 3,000, because each lane carries its own quantizer with its two
multipliers and the search gains two multipliers.

Decision
--------

``NUM_CAND = 3`` gives 52,242 placed instances against 59,109 at 4, so 3 is the
nearest to 50,000. The clock tree and hold repair will add some hundreds of
cells more.

At NUM_CAND = 3 there are 10,802 registers: 4 reset synchronizer flops with an
asynchronous reset, which stay out of the chains, 1,123 scan flops on ``hclk``
and 9,675 on ``core_clk``. Sixteen chains of at most 650 hold 10,400, so the
chain count rises to 18: 16 chains on ``core_clk`` (about 610 each after the
later RTL edits) and 2 on ``hclk`` (561 and 562). The RTL's scan ports must
therefore be 18 bits wide, and the top's default ``NUM_CAND`` must be 3, so that
sign-off reads the same design as the flow.

Not checked
-----------

NUM_CAND 5 and 6 were synthesized but not placed; at 6 even 20 chains would
be over 650 flops on ``core_clk``. Synthesis counts move by a few percent with
any edit of the RTL, and the RTL changed between these runs (the count at 4 was
53,134 on an earlier text).
