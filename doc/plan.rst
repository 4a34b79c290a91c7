Mezzanine encoder specification
===============================

The mezzanine encoder (``mezz_enc``) codes one UHD channel of 4:2:2 10-bit
video into slices of a fixed size. It takes one sample a cycle in macroblock
order and codes every slice of 16 macroblocks to exactly its programmed budget
of 64-bit words. Coding takes two passes. The first pass transforms each 8x8
block, stores the coefficients and measures, for each macroblock, the coded
length and the distortion at every candidate quantizer. A bisection over the
Lagrange multiplier then picks one candidate for each macroblock so that the
slice fits. The second pass requantizes the stored coefficients with the chosen
candidates, codes them and pads the slice to its budget.

The block is one flat level on ASAP7. It runs at 1.0 GHz on ``core_clk`` and
takes its settings over a 32-bit AHB-Lite slave on ``hclk`` (400 MHz). The
ports, the register map and the reset behaviour are given in *Mezzanine encoder
interface*. This document defines what is coded, and the floorplan, power plan
and clock plan of the layout.

The number of candidate quantizers is the parameter ``NUM_CAND`` of
``mezz_enc`` (3 to 6). Everything below holds for any value in that range.

Samples, blocks and slices
--------------------------

A sample is the 10-bit unsigned value on ``pix_data`` in a cycle in which
``pix_valid`` is 1. ``pix_sof`` is read only together with ``pix_valid``.
Cycles with ``pix_valid`` at 0 carry nothing and can occur anywhere.

A block is 64 samples of one component in raster order (row ``y`` from 0 to 7,
column ``x`` from 0 to 7 within the row). A macroblock is eight blocks in the
order below. Luma and chroma therefore interleave block by block.

===========  ======  ======  ======  ======  ======  ======  ======  ======
Block index  0       1       2       3       4       5       6       7
===========  ======  ======  ======  ======  ======  ======  ======  ======
Component    Y0      Y1      Cb0     Cr0     Y2      Y3      Cb1     Cr1
Class        luma    luma    chroma  chroma  luma    luma    chroma  chroma
===========  ======  ======  ======  ======  ======  ======  ======  ======

A slice is 16 macroblocks (128 blocks, 8,192 samples). Within a slice, block
``b`` (0 to 127) is block ``b mod 8`` of macroblock ``b / 8``.

A frame is a whole number of slices. Its first sample carries ``pix_sof`` and
is sample 0 of slice 0. The product carries 2,025 slices a frame, but the block
needs no frame size and counts slices within a frame from 0 (16 bits,
wrapping).

Frame start and dropped slices
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A sample with ``pix_sof`` at 1 always starts a new frame. If the slice in
progress is incomplete (it has received from 1 to 8,191 samples), that slice
is dropped: its samples are discarded, nothing is sent for it, and the sticky
status bit ``DROPPED`` is set. The sample with ``pix_sof`` is sample 0 of
slice 0 of the new frame in every case.

After a core reset, samples are discarded until the first sample with
``pix_sof``. A dropped slice does not count as a slice of any frame, does not
change the bank bit, and is not counted in the slice number.

Transform
---------

Each block is level-shifted, ``s[y][x] = sample - 512``, and transformed by an
8x8 DCT in integer arithmetic. The basis matrix ``C[u][x]`` is
``round(4096 * a(u) * cos((2x+1) u pi / 16))`` with ``a(0) = sqrt(1/8)`` and
``a(u) = 1/2`` otherwise:

=====  =====  =====  =====  =====  =====  =====  =====  =====
u      x=0    x=1    x=2    x=3    x=4    x=5    x=6    x=7
=====  =====  =====  =====  =====  =====  =====  =====  =====
0      1448   1448   1448   1448   1448   1448   1448   1448
1      2009   1703   1138   400    -400   -1138  -1703  -2009
2      1892   784    -784   -1892  -1892  -784   784    1892
3      1703   -400   -2009  -1138  1138   2009   400    -1703
4      1448   -1448  -1448  1448   1448   -1448  -1448  1448
5      1138   -2009  400    1703   -1703  -400   2009   -1138
6      784    -1892  1892   -784   -784   1892   -1892  784
7      400    -1138  1703   -2009  2009   -1703  1138   -400
=====  =====  =====  =====  =====  =====  =====  =====  =====

The row transform and the column transform each round once, with ``>>`` an
arithmetic shift (floor):

.. code-block:: text

   R[y][u] = (sum over x of C[u][x] * s[y][x] + 512) >> 10
   F[v][u] = (sum over y of C[v][y] * R[y][u] + 8192) >> 14

``R`` lies within -5,792 to 5,792 and ``F`` within -4,096 to 4,096, so every
coefficient fits the 14-bit two's complement range of the banks. The sums are
exact, so the order in which the hardware forms them does not matter.

Coefficients leave the transform in zigzag order. Position ``i`` (0 to 63)
of the zigzag scan is the usual JPEG scan of ``F[v][u]``, starting
``(v,u) = (0,0), (0,1), (1,0), (2,0), (1,1), (0,2), (0,3), ...``. Below,
``c[i]`` is the coefficient at zigzag position ``i``. ``c[0]`` is the DC
coefficient.

Quantizer
---------

One quantizer, ``enc_quant``, serves the cost lanes and pass 2, so both passes
produce the same levels. Its inputs are a coefficient ``c``, a weight ``w`` and
a scale ``s`` (8 bits each). A weight or scale of 0 acts as 1.

The reciprocal table holds, for ``x`` from 1 to 255,
``recip[x] = (32768 + x / 2) / x`` in integer division (the rounded value of
32768 / x, from 32,768 down to 129). The quantizer then forms:

.. code-block:: text

   p = recip[w] * recip[s]                     (at most 2^30)
   m = min(p >> 14, 4096)
   t = abs(c) * m                              (at most 2^25)
   q = (t + 2048) >> 12                        (level magnitude, 0 to 8,192)
   f = t - (q << 12)                           (residual, -2,048 to 2,047)

The level is ``q`` with the sign of ``c``. The quantizer step is
``w * s / 16``, so a weight of 16 with a scale of 16 gives a step of 16. The
cap on ``m`` limits the step to 1 or more.

Levels and code
---------------

DC coefficient
~~~~~~~~~~~~~~

The DC coefficient has a fixed quantizer, ``dcq = (c[0] + 4) >> 3``, within
-512 to 512. It is predicted from the previous block of the same component
(Y, Cb or Cr) in coding order. Each of the three predictors is 0 at the first
block of every slice, so that each slice decodes alone. The difference
``d = dcq - predictor`` is coded, and the predictor then takes ``dcq``.

Because the DC quantizer is fixed, a macroblock's DC bits do not depend on any
candidate choice, and neither does the coded length of its neighbours.

AC coefficients
~~~~~~~~~~~~~~~

Positions 1 to 63 of a block are quantized with the weight of their position
in the matrix of the block's class (``LUMA_W[i]`` or ``CHROMA_W[i]``) and the
scale of the macroblock's candidate. The levels are coded in zigzag order as
(run, level) pairs, where run is the count of zero levels before a nonzero
level. Every block ends with an end-of-block symbol, also when position 63 is
nonzero.

Exp-Golomb codes
~~~~~~~~~~~~~~~~

``ue(v)`` for ``v >= 0``: with ``n = floor(log2(v + 1))``, write ``n`` zeros
and then ``v + 1`` in ``n + 1`` bits, most significant bit first. Its length is
``2n + 1``. ``se(d)`` is ``ue(2d - 1)`` for ``d > 0`` and ``ue(-2d)`` for
``d <= 0``.

Block syntax
~~~~~~~~~~~~

==================  ======================================  =======
Element             Code                                    Longest
==================  ======================================  =======
DC difference       ``se(d)``                               23 bits
(run, level) pair   ``ue(run + 1)``, ``ue(q - 1)``, sign    41 bits
                    bit (1 for a negative level)
End of block        ``ue(0)``, the single bit ``1``         1 bit
==================  ======================================  =======

A decoder reads ``ue(x)`` after the DC difference and after each pair. ``x = 0``
ends the block, and otherwise the run is ``x - 1``.

The longest pair has a run of 62 and a level of 8,192 (13 + 27 + 1 bits). A
pair with a run of 0 takes at most 31 bits, and 63 such pairs make the longest
block. The coded length of a block is the sum of its elements. The coded length
of a macroblock at a candidate is the sum over its eight blocks, at most 15,816
bits, so it fits the 16-bit length field of the cost word.

Cost lanes
----------

Lane ``k`` (0 to ``NUM_CAND - 1``) quantizes every coefficient of the slice at
scale ``SCALE[k]`` and accumulates, for each macroblock:

* ``L[k]``, the coded length of the macroblock (DC included), exactly as pass 2
  will write it;
* ``E[k]``, the sum of ``f * f`` over positions 1 to 63 of its eight blocks
  (below 2^31).

At the end of the macroblock the lane forms the distortion
``D[k] = min((E[k] * s * s) >> 20, 2^26 - 1)``, where ``s`` is ``SCALE[k]``
with 0 taken as 1. ``D`` is the squared quantization error of the coefficient
scaled by ``16 / w``, with four fraction bits. For example a coefficient of 8
at a weight and scale of 16 is quantized to level 1 with an error of 8, and
gives ``D = 1,024``.

The cost word of a macroblock holds entry ``k`` in bits ``42k+41`` to ``42k``:
``L[k]`` in the low 16 bits and ``D[k]`` in the high 26. Unused bits are 0.

Lambda search
-------------

The search starts once the cost word of a slice's last macroblock is
available. It uses the budget ``B`` of the slice's pass-2 register set. The
capacity for coded bits is ``CAP = 64 * (B - 2)``, since two header words come
first.

Lambda code
~~~~~~~~~~~

A lambda code ``lc`` has 12 bits: exponent ``e = lc[11:8]`` and mantissa
``mt = lc[7:0]``. The cost of candidate ``k`` at that code is

.. code-block:: text

   J[k] = (D[k] << 8) + (((256 + mt) * L[k]) << e)

which is ``D + lambda * L`` scaled by 256, with lambda from 1 to about 65,400.
Each macroblock takes the candidate of least ``J``. A tie goes to the smaller
``L``, and a further tie to the smaller ``k``. The tie rule makes the slice
total ``T(lc)``, the sum of the chosen lengths over the 16 macroblocks, never
increase as ``lc`` grows.

Bisection
~~~~~~~~~

The search evaluates twelve codes. Each evaluation reads all 16 cost words,
chooses a candidate for every macroblock and sums ``T``:

.. code-block:: text

   x = 0
   for j = 11 down to 0:
       trial = x | (1 << j)
       evaluate T(trial) and the choices at trial
       if T(trial) <= CAP: keep trial, its choices and T(trial)
       else:               x = trial

The result is the last evaluation that fitted. When none fits, the result is
the last evaluation, at code 4095, and the slice is truncated. In both cases
the result code equals ``min(x + 1, 4095)``. Code 0 is never evaluated.

Pass 2 and the packer
---------------------

Pass 2 reads the slice's coefficients from its bank and codes each macroblock
with its chosen candidate, using the weights and scales of the slice's pass-2
register set. The bits are exactly those that the lanes counted, so the
payload length is ``T`` of the result.

A slice is exactly ``B`` words on ``bs_data``. The first word carries
``bs_first`` and the last ``bs_last``.

Header words
~~~~~~~~~~~~

========  ========  =====================================================
Word      Bits      Field
========  ========  =====================================================
0         63:56     marker, 0xE5
0         55        first slice of a frame
0         54        truncated
0         53:48     0
0         47:32     slice number within the frame
0         31:20     result lambda code
0         19:0      payload bits ``P = min(T, CAP)``
1         63:60     0
1         59:48     budget ``B`` in words
1         47:0      chosen candidate of macroblock ``m`` in bits ``3m+2:3m``
========  ========  =====================================================

Payload, padding and truncation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The payload is the code of the 16 macroblocks in order, packed most
significant bit first from bit 63 of word 2. After ``P`` bits the slice is
padded with zero bits up to the end of word ``B - 1``. When ``T > CAP`` the
slice is truncated: only the first ``CAP`` bits of its code are sent, the
truncated bit of the header is 1 and the sticky status bit ``TRUNCATED`` is
set. Every slice is exactly its budget either way.

Words of one slice leave in order and never interleave with another slice's.
``bs_valid`` may be 0 between words of a slice.

Register sets
-------------

Three copies of the settings exist:

=================  ========  =================================================
Set                Domain    Role
=================  ========  =================================================
programmed set     ``hclk``  written by software over AHB; not reset
lane set           core      read by the cost lanes; reset values on core reset
pass-2 set         core      read by the search and pass 2; reset values on
                             core reset
=================  ========  =================================================

Each set holds ``LUMA_W[0..63]`` and ``CHROMA_W[0..63]`` (8 bits each, in
zigzag order), ``SCALE[0..5]`` (8 bits) and ``BUDGET`` (12 bits, 8 to 2,048
words). The lane and pass-2 sets use ``SCALE[0]`` to
``SCALE[NUM_CAND - 1]``. Their reset values are weights of 16, scales of 8,
12, 16, 24, 32 and 48, and a budget of 512 words.

Commit
~~~~~~

Software writes the programmed set and then sets ``COMMIT``. The request
crosses to the core through a synchronizer. The next frame whose ``pix_sof``
sample is accepted after the request arrives takes the new values: the load
is armed by that ``pix_sof`` and is taken when the first coefficient of that
frame enters the cost lanes. The lanes use the new set from that coefficient
on. If the frame is dropped before any of its coefficients reach the lanes,
the load stays armed for the next frame. The core then acknowledges, and the
pending bit clears. ``COMMIT_PENDING`` and ``CORE_DEFAULTS`` read 0 within 32
``core_clk`` cycles plus four ``hclk`` cycles after the edge that samples the
frame's 64th sample, and ``LOAD_BUSY`` within a further four ``hclk`` cycles
plus four ``core_clk`` cycles.

The pass-2 set loads from the lane set in the cycle in which a slice's last
coefficient enters the lanes. The lane set can change no earlier than the
cycle after that, so the search and pass 2 of a slice always see the values
that its first pass used.

The programmed set can be written only while no commit is pending and the
core holds no load outstanding. A write at any other time gets an ERROR
response and changes nothing. ``hresetn`` never changes the programmed set.

After a core reset the lane and pass-2 sets hold their reset values and the
status bit ``CORE_DEFAULTS`` is 1. No set is loaded until software commits.
``CORE_DEFAULTS`` clears when a commit is loaded, which tells software that
the programmed set is in use again.

Banks and memories
------------------

========================  ================  ====================================
Instances                 Macro             Contents
========================  ================  ====================================
``u_coef0``, ``u_coef1``  fakeram7_256x256  bank A of coefficients
``u_coef2``, ``u_coef3``  fakeram7_256x256  bank B of coefficients
``u_cost0``, ``u_cost1``  fakeram7_64x256   cost words, even and odd macroblocks
========================  ================  ====================================

Word ``w = 4b + n`` of a slice holds zigzag positions ``16n`` to ``16n + 15``
of block ``b``, position ``16n + j`` in bits ``14j+13`` to ``14j``. Bits 255
to 224 are 0. Even words go to the bank's first macro and odd words to its
second, at address ``w >> 1``. A slice writes a word every 16 cycles and pass 2
reads one every 8.

The bank bit selects the bank of a slice. It is 0 after core reset and flips
when a slice's last sample is accepted. A dropped slice never receives its last
sample, so its bank is reused by the next slice, and ``pix_sof`` does not move
the bit. Slices therefore alternate banks across frame boundaries.

The cost word of macroblock ``m`` goes to ``u_cost0`` for even ``m`` and to
``u_cost1`` for odd ``m``, at address ``8 * bank + m / 2``. The search reads
both macros at the same address, two macroblocks a cycle.

Two hazards are excluded by timing and asserted by the testbench:

* A bank is written again only by the second completed slice after its own.
  That slice's first word comes more than 8,192 cycles after the bank's pass 2
  started, and pass 2 ends within 6,208 cycles.
* The search of a slice ends about 306 cycles after its last sample, and the
  next cost word is written at least 512 cycles after that sample, so a cost
  write never meets a search read.

Latency and throughput
----------------------

The first pass runs at one sample a cycle with no stall. Gaps in ``pix_valid``
pass through as bubbles.

Pass 2 reads a word every eight cycles and codes two coefficients a cycle,
so it needs 4,096 cycles for a slice's coefficients. With the header, padding
and the packer's own delay, a slice of budget ``B`` leaves within
``4,096 + B + 64`` cycles of its first word, at most 6,208 cycles for the
largest budget, against the 8,192 cycles in which the next slice arrives.

The latency of a slice is the number of ``core_clk`` cycles from the edge that
samples its last input sample to the edge that samples its first output word
(``bs_valid`` and ``bs_first``). It must be at most 400 cycles. The planned
budget is:

====================================================  ======  =============
Step after a slice's last input sample                Cycles  Running total
====================================================  ======  =============
input register and row transform of the last row      12      12
column transform of the last block, zigzag out        68      80
cost lanes finish the last macroblock                 8       88
cost word written or bypassed to the search           2       90
lambda search, 12 steps of 8 reads and a loop         216     306
first header word on ``bs_data``                      4       310
====================================================  ======  =============

The measured figures are ``latency_cycles``, the largest latency over the
slices of the workload run, and ``cycles_per_slice``, the cycles from the first
to the last slice's first output word divided by the number of slices between
them.

Measured on the RTL, a slice's last coefficient leaves the transform 73 cycles
after its last sample, its last cost entry follows 12 cycles later, the
search ends 147 cycles after that and the first header word leaves 2 cycles
later. The workload run of the testbench (``test=workload``) measures a
latency of 236 cycles and 8,192 cycles a slice.

Reference model
---------------

``model/mezz_enc.py`` computes, bit for bit, the words that the block sends for
a sequence of samples and register writes, and ``model/slice_decoder.py``
decodes a coded slice from the code syntax alone. ``model/make_cases.py``
writes the testbench's vectors into ``tests/cases`` and decodes every slice it
writes. ``model/README.rst`` gives the vector formats and the cases.

Floorplan
---------

The block is laid out flat. Its outline is a rectangle twice as wide as it is
tall, sized from the synthesized cell area at a starting utilization of 46%,
with the macros counted in.

=========================================  ===============
Quantity                                   Value
=========================================  ===============
standard cells after synthesis             6,708 um2
macros (4 x 33.25 x 84, 2 x 33.25 x 46.8)  14,284 um2
core area at 46%                           45,635 um2
core, snapped to rows and sites            302.40 x 151.20 um
die (2.16 um margin)                       306.72 x 155.52 um
starting utilization                       45.9%
=========================================  ===============

The outline follows the synthesized area until RTL freeze, when it is fixed.
The coefficient macros stand across the west-to-east data flow, flush with the
south edge of the core, and the cost macros flush with the north edge, so that
no short row beside a macro goes without taps. Macros whose pins face a
channel are mirrored (their pins are on the left edge in R0).

==========  ================  ===========  ====================  =========================
Macro       Master            Orientation  Lower left (um)       Role of the neighbourhood
==========  ================  ===========  ====================  =========================
u_coef0     fakeram7_256x256  MY           (90.882, 2.160)       bank A, pins east
u_coef1     fakeram7_256x256  R0           (136.134, 2.160)      bank A, pins west
u_coef2     fakeram7_256x256  MY           (183.600, 2.160)      bank B, pins east
u_coef3     fakeram7_256x256  R0           (228.852, 2.160)      bank B, pins west
u_cost0     fakeram7_64x256   MY           (90.882, 106.560)     cost table, pins east
u_cost1     fakeram7_64x256   R0           (149.148, 106.560)    cost table, pins west
==========  ================  ===========  ====================  =========================

This gives a 12.0 um channel between the two macros of each bank, where the
bank's staging word, read word and address counter are placed at the macro
pins, a 14.2 um gap between the banks, a 25.0 um search channel between the
cost macros, and a corridor of 20.4 um between the top of the coefficient row
and the cost macros. M5 to M7 also cross the macros, which block only M1 to M4.
Each macro has a halo of 1.08 um. The plan puts the pixel input and the
transform in the west band, the lanes beside ``u_cost0``, the register block
in the north-east under the AHB pins, and pass 2 and the packer in the east
band next to the bitstream pins. No fence holds any unit: the placer arranges
the logic by its connections to these pins and macros.

Pins are placed from ``flow/pin_order.cfg``, which is handed off with the
views: the pixel input on the west edge (M4), the bitstream on the east edge
(M4), the clocks, resets, ``frame_sync`` and the AHB slave on the north edge
(M5), and the test pins on the south edge (M5), clear of the macros.

Manufacturability rules
~~~~~~~~~~~~~~~~~~~~~~~

* Every master with five or more pins that are not supplies gets one site
  (0.054 um) of placement padding on each side. The query counts the clock pin,
  whose LEF use is CLOCK, so the scan flops are included.
* Every fourth M6 and M7 track carries a routing obstruction over the whole
  die (607 M6 and 1,198 M7 tracks on the current outline). The LEF abstract
  closes M1 to M5 over the whole block apart from pin access, and M6 and M7
  in strips between the reserved tracks, so that the chip router sees the
  reserved tracks open and nothing else.
* Every clock net above the last buffer level is set to M5 to M7 once the
  tree is built.

Power plan
----------

=====  ==========  ========  ===========  ==============================================
Layer  Direction   Width     Pitch        Role
=====  ==========  ========  ===========  ==============================================
M1     horizontal  0.018 um  row          rails along the cell rows
M2     horizontal  0.018 um  row          rails, joined to M1
M5     vertical    0.12 um   10.752 um    straps, also joined to the macros' M4 pins
M8     horizontal  0.8 um    10.24 um     mesh
M9     vertical    1.6 um    21.6 um      mesh and the block's supply pins
=====  ==========  ========  ===========  ==============================================

M6 and M7 carry no straps. Each crossing of an M5 and an M8 strap gets up to
three single-cut via stacks (V5, V6, V7) whose M6 and M7 pads are one track
wide and stand on free tracks, because the kit's wide via rules would leave an
M6 pad taller than the three free tracks between two reserved ones. The M5
pitch is 42 groups of four M7 tracks and the M8 pitch 40 groups of four M6
tracks, so every stack lands between reserved tracks.

The static IR drop must stay within 3% of the supply on each rail, with 12 mW
for each 256x256 macro and 4 mW for each 64x256 macro, as estimates because the
macro models are abstract.

Clock plan
----------

``core_clk`` enters on the north edge and drives a tree through the clock gates
of the register sets, the transform (one gate for each transpose entry), the
lanes, the search, pass 2 and the packer. ``hclk`` enters beside it and drives
a small tree in the north-east register block. Clock nets are estimated on M5,
whose resistance is far below the platform's default estimate. Each SRAM clock
pin is driven by its own last-level buffer beside the pin, and the macros are
clocked ahead of the registers by a measured lead that pays their 50 ps input
hold, so that hold is met by clock timing rather than by delay buffers on some
1,600 macro inputs. Every clock net above the last buffer level is routed on
M5 to M7. The buffers and clock gates of those nets are kept 0.2 um clear of
the M5 supply straps, so that each via stack finds a free M5 track above its
pin, and an ECO stage on the routed database moves any M5 riser that the
router still set beside a free track. The tree is built in the clock-tree
stage of the flow, after detailed placement, with a skew bound of 30 ps. On
the routed block of the frozen RTL (``runs/signoff_frozen.rst``) the mean
insertion delay of ``core_clk`` at the registers is 259 ps at SS and 161 ps at
FF, the skew 25 ps, and the SRAM clock pins lead the registers by 45 to
91 ps, so that the worst hold slack into an SRAM is +96 ps with no delay
buffer at a macro input.

In the ``shift`` mode both clocks run at 10 ns and ``test_mode`` is 1. There
are 18 scan chains, stitched by location after global placement: 16 on
``core_clk`` and 2 on ``hclk``, none longer than 650 flops and none crossing
clocks. The ``hresetn`` synchronizer's flops, which
the reset clears asynchronously, stay out of the chains. The ``core_rst_n``
synchronizer takes the reset as data, so its flops are scan flops, and no
chain ends on its first stage.

Resets
------

``core_rst_n`` enters a two-flop synchronizer on ``core_clk`` as data, and
only that chain sees it. The core's registers reset synchronously from the
chain's last flop, all but the core's half of each sticky clear handshake,
which *Mezzanine encoder interface* describes under Resets. Every clock gate
in the core opens during reset through an enable term from that flop, so the
gated registers take their reset values on the same edge as the free-running
ones, and ``core_rst_n`` reaches no clock gate without a flip-flop between.
The reset therefore takes two edges to act, as the interface specification's
section on resets gives. ``hresetn`` is an ``hclk`` input released by the
fabric on ``hclk``; its synchronizer clears at once and releases on the second
edge. In ``test_mode`` both synchronizers are bypassed, so the tester drives
the registers' resets directly.

Release 1.1: slice counter
--------------------------

Release 1.1 adds ``SLICE_COUNT`` (0x028) and sets the ``ID`` revision to 2, as
the interface specification's register map gives. The chip's floorplan, pins
and abstract are built around release 1.0, so the change is made as a
functional ECO on release 1.0's routed database. Release 1.0's RTL,
constraints, layout scripts and sign-off configuration stay as they are, and
``make`` still builds release 1.0's routed database. The RTL, bench and
four-state check changes are the patches in ``eco/``, which ``make
eco-sources`` applies to a copy in ``build/eco/src``.

Design
~~~~~~

``enc_slice_count`` (``u_slice_count``, on ``core_clk``) holds a 16-bit
binary count and its Gray code, both loaded at each edge that samples
``bs_valid`` and ``bs_last`` at 1 and both reset from the core reset
synchronizer, so the Gray code changes in one bit at an increment and in
several only at a reset. Two assertions check the code and the one-bit step
from the first reset on.

``enc_count_sync`` (``u_ahb_regs.u_count_sync``, on free-running ``hclk``)
samples each Gray bit through two flops, keeps the previous sample, and takes
the binary value of a sample only when it equals the previous one. A core
reset changes several bits at one ``core_clk`` edge, and only one ``hclk`` edge
can fall among them, so a mixed value appears in one sample at most and is
never taken. None of these flops has a reset, so ``hresetn`` keeps the count.
``phase_count`` holds the decode of 0x028 through the data phase and, like the
other phase flops, resets on ``hresetn``. The read multiplexer ORs
``{16'd0, count & {16{phase_count}}}`` onto its result, outside the priority
chain, and a write to 0x028 is refused as a write to ``ID`` is.

A new value reaches the held count at the fifth ``hclk`` edge after the Gray
bits change: the first edge may resolve either value, the second takes it
into the first stage, and the agreement needs two more samples. The Gray
flops are loaded at the core edge and reach the first stage in about 0.2 ns
in the layout, within one ``core_clk`` cycle, which gives the interface's
bound of five ``hclk`` cycles plus one ``core_clk`` cycle with edges taken at
the register clock pins. The constraints bound that path as every crossing
is bounded.

ECO
~~~

========================  =========================================================
Stage (database)          Work
========================  =========================================================
``eco_target.v``          The patched RTL is synthesized with release 1.0's
                          script. Every flop that release 1.0 holds takes its
                          1.0 scan cell and chain connections, so that only the
                          change differs from the routed netlist.
``eco_1_netlist``         The router's netlist update takes the target on.
                          New loads of input ports move behind the ports'
                          buffers. New flops become scan flops, take the
                          ``scan_en`` net of the nearest release scan flop, and
                          go into one chain of their clock as a segment, in
                          the link whose ends lie nearest.
``eco_2_place``           Every release cell is fixed. Each new cell moves to
                          the mean place of the cells on its nets, fill within
                          2 um and a row of it is removed, and the new cells are
                          legalized; a release cell that moved fails the stage.
                          Each new flop then takes its clock leaf (below).
``eco_3_route``           Slew, setup (20 ps margin) and hold (the flow's
                          margin) are repaired on the nets of the change only,
                          with every release cell and net held. The wires of
                          every net that reaches a new cell are removed and
                          routed again. Removed fill whose sites stayed free
                          returns under its own name and place, and new fill
                          takes the gaps.
``10_final``              Release 1.0's final step: timing at each corner and
                          mode, the GDS and the picture.
========================  =========================================================

The netlist update, before placement, gave the difference that sets the
targets below: 97 new flops (32 on ``core_clk``, 65 on ``hclk``) and 338 new
gates, 697 nets with other pins, and 48 release cells replaced:

* 40 cells of the ``hrdata`` read multiplexer (``_47295_`` to ``_47620_``),
  which now also takes the count and the ``ID`` revision;
* one cell of the refusal logic into ``u_ahb_regs.active`` (``_79232_``),
  which now refuses writes to 0x028;
* 7 cells of the product cone of ``u_dct_row``, whose RTL did not change,
  which the netlist update rebuilt from the patched netlist (see the tools'
  notes). The equivalence check of the ECO's final netlist against the
  patched RTL covers them.

``signoff/mezz_enc-eco1.frozen.toml``, written by ``make eco-frozen-list``
from the netlist stage's change list, names these 48 under ``except``. The
fill and decap cells that new cells displace are not listed, because the
frozen placement check does not count fill and rejects names that match no
change.

The ECO's sign-off configuration ``signoff/mezz_enc-eco1.toml`` starts its
frozen check from release 1.0's routed DEF, keeps ports, pins, pin order,
outline and placement, and holds these goals:

===================  ======  ===================================================
Figure               Bound   Derivation
===================  ======  ===================================================
``cells_moved``      0       no release cell moves
``cells_added``      600     435 cells of the netlist update, with a third more
                             for repair buffers and resized new cells
``cells_removed``    48      the replaced cells named above
``nets_rerouted``    1,200   697 nets of the update, the clock leaves and
                             ``scan_en`` nets that take new flops, the broken
                             chain links, and repair
===================  ======  ===================================================

Each new flop's clock comes from a leaf of the tree's last buffer level that
drives flop clock pins only, keeps to 24 sinks, and reaches the clock port
through buffers alone. Among those, a flop takes the leaf whose nearest
register lies nearest its legal place. Leaves whose latest register arrives
within 10 ps of the clock's latest, timed on the placed wires, are left out
while others have room, because new load there widens the skew: in a first
release run, leaves chosen before placement put the new Gray flops on such a
leaf, and the ``core_clk`` spread at the registers grew from 25.4 to 41.7 ps.
``hclk`` has six free-running leaves, since most of the bus registers sit
behind write-enable gates, so the 65 new ``hclk`` flops spread over four of
them. The 32 new ``core_clk`` flops go into chain 9 (642 flops)
and the 65 ``hclk`` flops into chain 16 (626 flops), and the chain list gains
the 16 first stages of the synchronizer.

Release 2.0: 1.2 GHz grade
--------------------------

``mezz_enc_1g2`` is release 1.1's encoder at 1.2 GHz: the same function,
register map, ports and cycle relations at the ports, with ``core_clk`` at
0.833 ns at SS 0.63 V 100 C, 5% OCV, 30 ps of setup and 8 ps of hold
uncertainty. It is a drop-in for release 1.1, so it keeps the outline
(306.72 x 155.52 um), the macro places and orientations, the pins and their
order, the power grid and the reserved tracks, and its LEF abstract equals
release 1.1's in pins, outline and obstructions. Only the latency grows, and
it must stay within 400 cycles. The grade's sources are in ``rtl_1g2/``,
which started as a copy of release 1.1's patched RTL, so that the history
shows each change against release 1.1. ``rtl/`` and ``eco/`` do not change,
and releases 1.0 and 1.1 still build and sign off from the same checkout.

Cycle budget
~~~~~~~~~~~~

Of the 833 ps, the setup uncertainty takes 30 ps, the register setup time
about 20 ps and the skew bound of the tree up to 30 ps. The 5% late derate on
cells and wires takes 5% of what remains, and the derates on the launch and
capture clocks past their common point take up to about 25 ps of the 260 ps
insertion delay at SS. That leaves about 690 ps of logic and wire a cycle,
against about 850 ps at 1.0 GHz. The release's failing paths ran at about
47 ps a cell with their wire at SS, so a stage holds about 14 cells.

The run record *Release 1.1 timed at 1.2 GHz* gives the starting point:
release 1.1's routed database fails at 0.833 ns on 753 endpoints, with a
worst slack of -151.7 ps. The table gives each group of failing endpoints of
that run and what the grade does about it.

=================================================  =========  ======  =====================================
Group (start to end)                               Endpoints  Worst   Remedy
=================================================  =========  ======  =====================================
quantizer reciprocal product and scaling,          about 190  -148.1  two registered halves of each multiply
lanes and pass 2                                                      (below)
lane squared error (``residual`` to                16         -136.9  synthesis at 0.833 ns; the grade's
``error_square``)                                                     first placement must show it met
lane distortion scaling (``end_square`` to         26         -127.5  four digit steps of two multiples
``scaled``)
row and column transform products and sums         about 180  -151.7  operand stage, partial products,
                                                                      transpose read register
search products, costs and choices                 about 270  -138.9  carry-save costs, split compares
pixel input counters (``u_pix_in``)                5          -73.6   increments from the counter flops
slice count (``count`` to ``count_gray``)          8          -130.5  synthesis at 0.833 ns with repair;
                                                                      a register would break the
                                                                      interface's bound, so none is added
packer (``u_packer``) and ``bs_data``              2          -4.4    synthesis and repair at 0.833 ns; the
                                                                      bitstream flops stay at the east pins
=================================================  =========  ======  =====================================

The 40 endpoints at depths of 10 to 14 cells are the search's choice and
remainder registers and the lanes' weight reads, which the release placed
far from their sources. They are left to synthesis at 0.833 ns and repair.
The ``bs_data`` output has 833 - 450 - 30 = 353 ps from the clock at the
bitstream flops to the pin, which one flop and its wire to the east edge
meet.

Added stages
~~~~~~~~~~~~

Each multiply is cut between its partial products and their sum, and each
wide compare between its parts. The table gives the stages that each unit
gains and the cycles of latency that they spend.

======================  =====================================================  ======
Unit                    Stages added                                           Cycles
======================  =====================================================  ======
``enc_quant``           The reciprocal product is formed as two registered     (2)
                        halves of the scale's reciprocal and added in the
                        next stage with the cap at 4,096. The magnitude is
                        scaled as two registered halves of the multiplier and
                        added in the next stage. The quantizer takes 6 cycles
                        instead of 4.
``enc_dct_row``         An operand stage selects the even or odd butterfly     1
                        term, applies the constant's sign and looks up its
                        11-bit magnitude. The multiply becomes two partial
                        products, by the low six and the high five magnitude
                        bits, which the pair stage adds.
``enc_dct_col``         A register on the 16-to-1 read of the transpose        2
                        buffers, and a partial-product stage. Negative
                        products enter the pair adder inverted with a carry
                        of one.
``enc_pix_in``          The sample and slice counters increment from their     0
                        own flops, ahead of the frame-start multiplexer.
``enc_cost_lane``       The quantizer's two cycles, a stage that copies        5
                        ``E``, ``L`` and ``s * s`` at the macroblock's end, a
                        stage that forms ``3E``, and the scaling of ``E`` by
                        ``s * s`` in four digit steps of two multiples each,
                        with the product and the running sum in stages of
                        their own.
``enc_pass2``           The quantizers' two cycles on the fragments, with the  0
                        flags and the DC code delayed to match. The DC
                        predictor is selected a stage early, and a one-hot
                        ring of the position selects the weights.
``enc_lambda_search``   The cost ``J`` of each entry is carried in carry-save  14
                        form: four levels of 3:2 compressors reduce ``(256 +
                        mt) * L``, shifted by ``e``, a new stage adds ``D <<
                        8`` and the lower 21 bits, and each compare of two
                        candidates is split into a lower and an upper part
                        with a new winner stage. A step takes 13 cycles
                        instead of 12, and the decision loads the next code
                        directly, which saves release 1.1's copy cycle.
======================  =====================================================  ======

The quantizer's two cycles count once, inside the lane. Pass 2's fragments
leave two cycles later, but the first header word still leaves two edges
after ``search_done``, so pass 2 adds no latency.

Latency
~~~~~~~

=========================================================  ===========  =====  =====
Part of the latency (cycles)                               Release 1.1  Grade  Added
=========================================================  ===========  =====  =====
last sample to the slice's last coefficient out of the     73           76     3
transform
last coefficient to the last cost entry (lanes)            12           17     5
search, from its start to ``search_done``                  147          161    14
input register, search start and the packer's two edges    4            4      0
latency measured by ``test=workload``                      236          258    22
=========================================================  ===========  =====  =====

The grade spends 22 of the 164 cycles that release 1.1 leaves, and the twelve
search steps account for twelve of them. Throughput stays one sample a cycle,
because every added stage takes a new input each cycle and nothing stalls.

What the stages touch
~~~~~~~~~~~~~~~~~~~~~

*Register sets.* The lane set still loads in the cycle in which a frame's
first coefficient enters the lanes, and the pass-2 set in the cycle in which
a slice's last coefficient does, both now three cycles later after the
samples. The load is still armed by the accepted ``pix_sof``, which does not
move, so a commit applies to the same frame as in release 1.1, and
``LOAD_BUSY`` stays high three cycles longer. A lane reads the lane set in one
stage only, its read stage, and carries the weight, the scale and ``s * s``
with the coefficient. A macroblock of the old frame that is still in the
added stages therefore finishes with its own scale and weights.

*Bank interlocks.* The coefficient banks are written three cycles later, one
word every 16 cycles as before. Pass 2 of a slice starts after its search, so
both ends of the bank-reuse margin move. A bank is still written again only
by the second completed slice after its own, about 3,900 cycles after pass 2's
last read of it and about 1,800 cycles after that slice's last word at the
largest budget. A cost write of the next slice comes at least 512
cycles after the last one, and the search now ends 161 cycles after its start,
so a cost write never meets a search read.

*Pass 2's bound.* The slice's words leave within ``4,096 + B + 64`` cycles of
its first word, at most 6,208 cycles, because the added cycles of the
fragments (two) and of the packer (none) fit the 64 cycles of the bound.

*Search loop.* Each step needs the previous step's total. A step issues its
eight reads in cycles 0 to 7, its pairs reach the pair stage in cycles 7 to
14, and in cycle 14 the step is decided and the next code loaded into
``trial`` and every ``lambda`` copy, while ``evaluated`` takes the code that
the step evaluated. The next step issues its first read in
cycle 13 and reads ``lambda`` first in cycle 15, when its first pair enters
the partial stage, so no step reads a stale code, total or choice. The
running remainder is reloaded from the capacity in every cycle without a
pair. When the step fits, the cycle after the decision copies ``evaluated``,
the step's choices and its remainder into the result registers, before a
choice of the next step arrives.

*Resets.* Every valid, last and control flop of an added stage resets
synchronously from the core reset synchronizer, with its neighbours. Wide
data flops have no reset, because a reset valid flop qualifies each of them.
Every clock gate's enable holds the valid flops of its module's added stages,
so a gate stays open while a stage holds data, and it opens during reset. The
core's registers, the added stages among them, take their reset values from
the third edge that samples ``core_rst_n`` at 0, as the interface
specification gives, and no coefficient, cost word or ``search_done`` of a
lost slice follows.

*Interface.* ``enc_pix_in`` keeps every register and its cycle behaviour, so
``frame_sync`` stays two edges after an accepted ``pix_sof``, the first
sample accepted after a core reset stays the one at ``E0+2``, and the outputs
during and after reset do not change. The packer still sends the first word
two edges after ``search_done``. The commit's lead over its ``pix_sof`` is
decided by ``sof_accepted``, which does not move. The register block on
``hclk`` does not change.

Macro access
~~~~~~~~~~~~

The macros' timing views are typical only, so the figures here are
estimates, and the sign-off adds a 10% derate to the macros' arcs. A read
takes 218 ps in the view, 240 ps with the derate, and would take about 290 ps
if the macro slowed from TT to SS as the block's clock tree does (263 against
198 ps). That leaves about 490 ps, after the 5% OCV, for the two 2:1
multiplexers and the wire from ``rd_out`` to the read register of each bank
and to the search's capture registers. A write must meet a setup of 55 ps,
60.5 ps with the derate, at a macro clock that leads the registers by up to
about 90 ps, which leaves about 650 ps for the clock-to-output and the wire.
Every address, enable and write word stays registered at the macro pins, as
in release 1.1.

Scan chains
~~~~~~~~~~~

The scan pins stay, so the chains stay 16 on ``core_clk`` and 2 on ``hclk``.
Release 1.1 has 9,781 ``core_clk`` scan flops, and chains of 650 would leave
room for 619 more, fewer than the quantizers alone add. The grade's chains
may therefore hold up to 750 flops, 12,000 on ``core_clk``, which makes the
shift up to 17% longer than release 1.1's longest chain of 642 flops.

The first synthesis of all added stages gave 12,235 ``core_clk`` flops, 235
too many. Two lane stages were taken out again: the pre-select of four
weights ahead of the weight read, and the sum of partial squares of the
residual. Both paths met at the grade's own placement without them, at
synthesis for 0.833 ns (weight read +47.4 ps, residual square +2.5 ps, ideal
clocks, LVT only), while every other added stage cuts a path that misses
there. The grade then has 11,905 ``core_clk`` flops, in chains of 744 and
745, and 1,188 ``hclk`` flops in two chains of 594.

==============================  ===========  ======  ===========
Flops                           Release 1.1  Grade   Added
==============================  ===========  ======  ===========
transform                       --           --      501
five quantizers                 --           --      about 500
lanes outside the quantizers    --           1,530   about 300
pass 2                          --           --      about 90
search                          1,353        2,154   801
``core_clk`` in total           9,781        11,905  2,124
==============================  ===========  ======  ===========

Spare cells
~~~~~~~~~~~

The grade carries spare cells for later metal-only changes, placed and fixed
before global placement in 42 clusters, one at the centre of each
30.24 um cell of a 10 by 5 grid over the core that is at least a quarter rows
(grid cells under the macros get none). A cluster holds two inverters, two
NAND2, two NOR2, one AOI21, one OAI21, one AOI22, one AO22 (with an inverter,
a 2:1 multiplexer, since the library has none) and two scan flops, all LVT,
with one tie cell of each level. That is 504 spares (84 flops) and 84 tie
cells, about 1% of the cells. Inputs are tied and outputs open. A spare
flop's D, SI and SE are tied low and its QN is open, and its clock pin joins
``core_clk`` before the tree, so that the tree builder hangs it on a
free-running leaf. The scan stitch leaves every spare out of the chains.
Names follow ``spare_*`` with the cluster and the kind. The run record *Spare
cells on release 1.1* gives the trial that chose insertion in the layout over
instances in the RTL: the sign-off's early, structure, equivalence, crossing
and RTL checks pass with the spares in release 1.1's database and need no
entry for them.

Layout
~~~~~~

The grade is laid out by the flow's own stages with release 1.0's floorplan,
pins, power grid and rule scripts, behind its own variables in
``flow/grade.mk`` (folder ``build/flow_1g2``). Synthesis maps to LVT cells,
apart from the RVT cells that the reset synchronizers and clock gates
instantiate. Repair may then take SLVT cells where a path needs them, within
the flow's cap of 27% and the specification's 28%. The flow's constraints add
20 ps to the setup uncertainty of ``core_clk`` for synthesis, placement and
repair, because synthesis spends all slack on area and placement moves each
path by about 12 ps either way. Sign-off reads the functional constraints,
without that margin.

The tree keeps release 1.0's bound of 30 ps. Once routed, the registers
behind the row transform's clock gate, with one level of buffers below it,
arrive about 15 ps before the mean of the others, so the gate's clock pin
hangs on a buffer sized for that delay in the tree stage
(``CTS_LATE_GATES``). Clock gates keep 0.5 um from the other pins of a clock
net that also feeds buffers (``CLOCK_PIN_SEPARATION``), and the via stack
ECO also moves risers where two M6 wires meet (``STACK_ECO_JUNCTIONS``), so
that no clock wire of the upper tree stays below M5.

The power at 1.2 GHz is about 1.2 times release 1.1's 86 mW, and the macro
estimates scale with the clock to 14.4 and 4.8 mW. With the same grid, the
static drop grows from 2.22% to about 2.7%, within the 3% limit.

Release 2.1: metal-only change
------------------------------

Release 2.1 holds ``frame_sync`` for two cycles and reads revision 3 in
``ID``, as *Mezzanine encoder interface* defines them. It is made on
release 2.0's routed database with three of the grade's spare cells, so only
metal and via shapes on M1 to M7 change. No cell is added, removed, moved,
resized or swapped, fill and tie cells included, and M8, M9, the power grid,
the pins and the clock tree stay as they are. The RTL change is
``eco/rtl_2_1.patch`` on a copy of ``rtl_1g2/``, and the netlist change is
``eco/change_2_1.txt``, one connection a line.

Logic
~~~~~

The pixel input gains a hold register that drives the port. Its next state
is ``rst_n AND (start OR frame_sync)``, where ``start`` is an accepted
``pix_sof`` and ``frame_sync`` is the one-cycle register of release 2.0,
which stays the internal frame start. The register is 1 after the edges
``E+1`` and ``E+2`` and is cleared with the rest of the core by the third
reset edge.

The spare flop has only an inverted output, so it holds the complement. Its
D input takes ``NOT(rst_n AND (start OR frame_sync))`` from a spare OAI21,
whose inputs are the nets that already carry ``start``, ``frame_sync`` and
the core reset into the old register's D input (``net688``, ``net11749`` and
``net5550``). QN then drives the port buffer of ``frame_sync`` directly.
The sign-off's equivalence proof matches the inverted register to the RTL's.

The read data of ``ID`` is a constant, so the only change for revision 3 is
bit 0, which must be 1 in an ``ID`` read. Synthesis made ``hrdata[0]`` the
complement of ``_014869_`` through an inverter, and ``net11883`` is 0 exactly
when the ``ID`` phase decides the read data. A spare NAND2 of the two
replaces the inverter at the port buffer, and the inverter is left without a
load.

Spare cells
~~~~~~~~~~~

Each spare is the one nearest to the pins of the nets it joins. The hold
flop sits beside the port buffer, since its output path has the least slack.

==================  =======  ========================================  ==================================
Spare               Cluster  Role                                      Loads (distance)
==================  =======  ========================================  ==================================
``oai21_0``         c1r2     next state of the hold register           hold flop D (89.4 um)
``flop_0``          c2r4     hold register                             ``frame_sync`` port buffer
                                                                       (11.0 um), next flop's SI (3.4 um)
``nand2_0``         c9r4     ``hrdata[0]`` with ``ID`` bit 0           ``hrdata[0]`` port buffer (24.1 um)
==================  =======  ========================================  ==================================

Of the 504 spares 501 are left, 83 of them flops, and each of the three
clusters keeps its other eleven. ``make grade-eco-spare-usage`` lists them.

Scan
~~~~

The hold flop joins chain 5, the nearest, by wiring alone, which takes it
from 744 to 745 flops. The spare's clock leaf reaches it about 32 ps after
the gated leaves of the lane flops around it at FF. Between the two nearest
lane flops its scan input had 3.8 ps of hold, so it takes its input behind
the hold buffer of a hop 6 um away, at position 287, and keeps 16 ps.
``flow/chain_insert.py`` writes the chain view of release 2.1 from the
change list, and the scan and spare checks take the list too.

Timing budget
~~~~~~~~~~~~~

The output budget of ``frame_sync`` is 0.50 ns outside the block, so the
path inside has 833 - 500 - 30 = 303 ps from the mean clock arrival at the
registers. At SS the spare flop's clock arrives at 296 ps and the
constraints' reference, a register's clock pin, at 246 ps. Its clock-to-QN
(73 ps) and the port buffer (44 ps) leave 144 ps of setup slack, 45 ps more
than release 2.0's path through an inverter and a buffer. Hold at the port is 33.7 ps at FF. The D input has
344 ps of setup slack at SS and 62 ps of hold at FF. ``hrdata[0]`` keeps
451 ps of setup slack at SS.

Flow
~~~~

``make grade-eco-final`` (``flow/grade_eco.mk``) rebuilds release 2.0 from
its scripts and then runs two stages on its routed database. The first
applies the change list and checks that every cell, master, place and
orientation stays. The second removes the wires of the 13 nets that the list
touches, routes them within incremental global routing, and then puts the
start wiring back on every other net that the router moved while making way,
after which the rule check must find the block clean. The grade's final
stage then writes the database, netlist, parasitics, timing and GDS.

Releases 1.1.1 and 2.1.1: sticky clear mend
-------------------------------------------

Releases 1.1.1 and 2.1.1 let a sticky clear run through a core reset, as
*Mezzanine encoder interface* gives under Resets. Each is a metal-only change
on the routed database of the release before it (1.1 and 2.1), so no cell is
added, removed, moved, resized or swapped, and the pins, outline, power grid
and clock tree stay. The RTL change is ``eco/rtl_1_1_1.patch`` and
``eco/rtl_2_1_1.patch``, which also add ``test=clear_reset`` to the bench
runs, and the netlist change is ``eco/change_1_1_1.txt`` and
``eco/change_2_1_1.txt``. Release 2.2 is built on release 2.1.1's sources.

Logic
~~~~~

The six flops of the core's half of the two clear handshakes (two
synchronizer stages and one acknowledge flop for each bit) lose their
synchronous reset. Synthesis had put the reset into each of them through one
gate ahead of D: an AND with ``rst_n`` or a NOR with its complement. That
gate input moves to the net of an existing tie cell, so the gate passes the
data input alone. In release 2.1.1 two NOR gates take the complement from an
inverter of their own, so the inverter's input moves to a tie-high net
instead and its output stays loaded. No spare cell is used.

Layout
~~~~~~

Both changes run release 2.1's two metal-only stages on their own change list
(``flow/mend.mk``). The route stage removes the wires of every net whose pins
changed and routes them again within incremental global routing. Release
1.1.1 also routes again the two upper ``hclk`` nets that joined a buffer and a
clock gate on M3 (rule 5(a)), with a keepout on M3 between the two pins for
that route alone, and keeps the wiring of the neighbours that the router
moved to make room. Release 2.1.1 keeps every other net's start wiring.

Targets
~~~~~~~

Each release has its own sign-off configuration (``signoff/mezz_enc-eco2.toml``
and ``signoff/mezz_enc_1g2-eco2.toml``) with the grade's limits. Its
``[frozen]`` table holds the base layers, clock tree, ports, pins, pin order
and outline of the release before, and the goals allow no cell added,
removed, resized or moved. The abstract must equal that of the release
before line for line.

Release 2.2: power recovery
---------------------------

Release 2.2 keeps release 2.1's function at every port and cuts the logic's
power in the workload run. Its RTL change is ``eco/rtl_2_2.patch``, applied
after ``eco/rtl_2_1.patch`` by ``make lp-sources``. The patch adds 17 clock
gates and 2 flops. Each gate stops the clock of register banks that hold
their value for many cycles, and each takes its enable from flops through
a few levels of logic. Every new gate is an ``enc_clock_gate`` with
``scan_en`` on its test enable, so it is open in shift. Like the existing
gates, each opens during reset through ``!rst_n``, so that the banks behind
it take their reset values on the same edge as before.

Gated banks
~~~~~~~~~~~

The flops are release 2.1's synthesized counts for one instance of the
unit. The clock share is the share of ``core_clk`` cycles of the workload
run in which the banks' clock runs, in release 2.1 and then in release 2.2,
and the data share is the share in which their value changes. Both come
from the bank activity probe below.

.. list-table::
   :header-rows: 1
   :widths: 16 34 26 8 8 8

   * - Unit (gates)
     - Banks
     - Enable
     - Flops
     - Clock share
     - Data share
   * - lane (3)
     - ``error_total``, ``scaled_length``, ``error_triple``,
       ``square_digits``, ``partial``, ``scaled``, ``scale_valid``,
       ``cost_entry``
     - ``sum_valid`` or any ``scale_valid``
     - 212
     - 0.882, 0.014
     - 0.017 or less
   * - lane (3)
     - ``predictor``, ``dc_length``, ``scale_square_high``,
       ``scale_square_low``
     - a macroblock's last read, or a DC level in stage 2 or 4
     - 65
     - 0.882, 0.029
     - 0.013 or less
   * - lane (3)
     - ``read_scale``, ``read_square_scale``, the quantizer's
       ``scale_recip``
     - ``lane_set_new``, the two cycles after a lane set load
     - 32
     - 0.882, 0.000
     - 0.000
   * - coefficient bank (2)
     - ``staging``
     - ``take``
     - 224
     - 1.000, 0.441
     - 0.441
   * - coefficient bank (2)
     - ``read_word_data``, ``pair_valid``, ``pair_phase``
     - ``load_pending`` or ``pair_valid``
     - 228
     - 1.000, 0.221
     - 0.221
   * - row transform (1)
     - ``even``, ``odd``, ``row_index``, the block tags
     - ``load``, the last sample of a row
     - 100
     - 0.882, 0.110
     - 0.110
   * - pass 2 (1)
     - ``quant_scale``, both quantizers' ``scale_recip``
     - ring positions 0 and 1
     - 40
     - 0.443, 0.028
     - 0.001
   * - slice counter (1)
     - ``count``, ``count_gray``
     - ``bs_valid`` and ``bs_last``
     - 32
     - 1.000, 0.000
     - 0.000
   * - pixel input (1)
     - ``slice_index``, ``slice_number``, ``slice_first``, ``bank``
     - a frame start, or a valid sample in a slice's last block
     - 34
     - 1.000, 0.007
     - 0.000

The pixel input also loads ``input_data`` and ``input_sof`` only with
``pix_valid``, so that the transform's inputs stay still in a gap between
samples. The workload run streams without a gap, so this gains nothing
there.

Held values
~~~~~~~~~~~

A gated bank either holds exactly the value that it would have loaded, or
holds a value that nothing reads until the bank is loaded again. The second
kind is noted here, because a lockstep comparison of the two releases sees
only the ports.

*Lane entry stages.* The sums are loaded in the sum cycle, and the entry
leaves seven cycles later, so the gate is open from ``sum_valid`` to
``scale_valid[7]``. The digits of ``s * s`` reach zero after the fourth shift,
in the cycle of ``scale_valid[5]``, and the triple of the total is settled a
cycle after the load, so outside the window both hold what they would load.
``scaled`` no longer decays to zero between macroblocks, but it is loaded
from ``partial`` in the cycle of ``scale_valid[3]`` before it is read. A
short reset can leave a digit in ``square_digits``, which the next sum cycle
overwrites before it is used.

*Once-a-block registers.* The predictors, the DC length and the scale
square keep their own enables inside the gate, so the gate changes only
when their clock runs.

*Lane scale registers.* The lane set changes only on a load or in reset. The
read stage takes the new scale in the cycle after the load and the
reciprocal in the cycle after that, and at any other edge both would load
the value they hold. A coefficient in the read stage therefore sees the same
scale as in release 2.1.

*Coefficient staging.* The gate opens on ``take`` and in reset. What reset
shifts in is never written, because the first word after a reset is written
after 16 takes, from position 0 of a block.

*Coefficient read word.* The eighth shift after a load empties the word,
and the gate then holds the zeros. After a reset shorter than eight cycles
the word keeps what is left of it instead of draining it. Pass 2 reads the
pair only with ``pair_valid``, which is low until the next load.

*Row halves.* The halves and the row index are read only while the row is
stepped through its outputs, and the row is loaded in the cycle that starts
it. Their enable muxes are removed, so they take arbitrary values in reset,
which no valid stage reads.

*Slice registers of the pixel input.* They change only at a frame start or
at a slice end, and a slice ends at sample 8,191, in the last block, so the
gate opens for the 64 samples of that block. They keep their own enables
inside it.

*Pass-2 scale.* The scale changes only with the macroblock, whose first pair
is at ring position 0, and the reciprocals follow a cycle later. The choices
and the pass-2 set do not change during a slice's pass 2, because they are
loaded at most once in 8,192 cycles and pass 2 ends within about 4,400.

Enables and timing
~~~~~~~~~~~~~~~~~~

A gate's enable must settle before the clock reaches the gate, ahead of the
tree below it. Every new enable is an OR of reset, valid or strobe flops,
with at most one AND ahead of it. The deepest are the lane entry gate (eight
flops and the reset), the row gate (``load`` is ``sample_valid`` and three
position bits) and the pixel input's slice gate (``input_valid`` and the
seven high bits of ``sample_count``). The lane scale gates take the
two ``lane_set_new`` flops of the register sets through one OR, and that
net runs to all three lanes.

Scan and clock tree
~~~~~~~~~~~~~~~~~~~

The two ``lane_set_new`` flops are the only added flops, and they take two
places in the scan chains. The gates and the flops behind them are listed
below. Every gate takes ``core_clk`` from the tree, none hangs below another
gate, and each adds a branch point that the tree must balance within the
30 ps bound.

==========================================  =====  =================
Gate                                        Count  Flops behind each
==========================================  =====  =================
``g_lane[k].u_cost_lane.u_entry_gate``      3      212
``g_lane[k].u_cost_lane.u_block_gate``      3      65
``g_lane[k].u_cost_lane.u_scale_gate``      3      32
``u_coef_bank_a/b.u_staging_gate``          2      224
``u_coef_bank_a/b.u_shift_gate``            2      228
``u_dct_row.u_row_gate``                    1      100
``u_pass2.u_scale_gate``                    1      40
``u_slice_count.u_gate``                    1      32
``u_pix_in.u_slice_gate``                   1      34
==========================================  =====  =================

Bank activity probe
~~~~~~~~~~~~~~~~~~~

``tests/power/run.sh TREE`` builds the testbench of a patched source tree
with a probe module beside it, runs ``test=workload`` and prints one line
per bank of ``tests/power/banks.txt``: its bits, the share of cycles in
which its value changes, the share in which its gate is open, and the gate.
The probe finds each bank's gate from the tree's RTL, by following the
bank's clock through the module ports, and stops on a bank that it cannot
find. ``make bank-probe`` prints the tables of release 2.1
(``build/eco_1g2/src``) and release 2.2 (``build/lp/src``), and
``make bank-probe-bad`` checks that a misspelled bank stops the probe.

Predicted gain
~~~~~~~~~~~~~~

A flop whose clock runs costs about 1.2 uW at 1.2 GHz, so a bank saves
``flops x (old share - new share) x 1.2 uW``. The leaf buffers of a gated
branch stop with it. Release 2.1's tree takes 4.70 mW for about 4,760
flops at full clock duty, and the leaf level is taken here as half of that,
0.5 uW a flop.

======================  =====  =============  ==========  ==========
Gates                   Flops  Share saved    Registers   Leaf tree
======================  =====  =============  ==========  ==========
lane entry (3)          636    0.868          0.66 mW     0.28 mW
lane once a block (3)   195    0.853          0.20 mW     0.08 mW
lane scale (3)          96     0.882          0.10 mW     0.04 mW
coefficient staging     448    0.559          0.30 mW     0.13 mW
coefficient read word   456    0.779          0.43 mW     0.18 mW
row halves              100    0.772          0.09 mW     0.04 mW
pass-2 scale            40     0.415          0.02 mW     0.01 mW
slice counter           32     1.000          0.04 mW     0.02 mW
pixel input slices      34     0.993          0.04 mW     0.02 mW
total                   2037                  1.88 mW     0.78 mW
======================  =====  =============  ==========  ==========

The 17 gates themselves run at the full clock rate, and the removed enable
muxes of the staging words and the row halves save some combinational
power, neither of which is counted here.
