Mezzanine encoder interface
===========================

This document gives what you see at the ports and registers of ``mezz_enc``:
port timing, the register map, the resets and the outcome wherever two
requests can meet. What is coded is defined in *Mezzanine encoder
specification*.

Ports
-----

All inputs are sampled and all outputs launched on the rising edge of their
clock. Budgets are for the ``func`` mode and count from the mean arrival of the
clock at the block's registers. Every input is driven by a BUFx4_ASAP7_75t_R
and every output drives 10 fF.

=================  =====  =====  ========  ======  ==================================
Port               Dir    Width  Clock     Edge    Budget outside the block
=================  =====  =====  ========  ======  ==================================
``core_clk``       in     1                north   1.0 ns period (0.833 ns in
                                                   release 2.0)
``core_rst_n``     in     1      core_clk  north   0.40 ns input, active low
``hclk``           in     1                north   2.5 ns period
``hresetn``        in     1      hclk      north   1.2 ns input, active low
``pix_valid``      in     1      core_clk  west    0.40 ns input
``pix_sof``        in     1      core_clk  west    0.40 ns input
``pix_data``       in     10     core_clk  west    0.40 ns input
``bs_valid``       out    1      core_clk  east    0.45 ns output
``bs_first``       out    1      core_clk  east    0.45 ns output
``bs_last``        out    1      core_clk  east    0.45 ns output
``bs_data``        out    64     core_clk  east    0.45 ns output
``frame_sync``     out    1      core_clk  north   0.50 ns output
``hsel``           in     1      hclk      north   1.2 ns input
``haddr``          in     12     hclk      north   1.2 ns input
``htrans``         in     2      hclk      north   1.2 ns input
``hwrite``         in     1      hclk      north   1.2 ns input
``hsize``          in     3      hclk      north   1.2 ns input
``hwdata``         in     32     hclk      north   1.2 ns input
``hready``         in     1      hclk      north   1.2 ns input
``hreadyout``      out    1      hclk      north   1.2 ns output
``hresp``          out    1      hclk      north   1.2 ns output
``hrdata``         out    32     hclk      north   1.2 ns output
``scan_en``        in     1      both      south   2.0 ns input in ``shift``
``test_mode``      in     1      both      south   none, held through a test
``scan_in``        in     18     both      south   0.40 ns input, 2.0 ns in ``shift``
``scan_out``       out    18     both      south   0.45 ns output, 2.0 ns in ``shift``
=================  =====  =====  ========  ======  ==================================

In functional operation ``scan_en`` and ``test_mode`` must be held at 0.
Both clocks then run without stopping, resets included, with ``hclk`` at
400 MHz or less and ``core_clk`` at its rated frequency or less, never slower
than ``hclk``.

In a test, ``test_mode`` is set to 1 before the first shift and held there
until the test ends, so it has no timing budget. ``scan_en`` is 1 in shift
and 0 in capture. In the ``shift`` mode both clocks run at 10 ns.

Pixel input
~~~~~~~~~~~

A sample is taken at every rising edge of ``core_clk`` with ``pix_valid`` at 1.
There is no backpressure. ``pix_sof`` and ``pix_data`` are ignored while
``pix_valid`` is 0.

Bitstream output
~~~~~~~~~~~~~~~~

A word is sent in every cycle with ``bs_valid`` at 1. ``bs_first`` marks the
first header word of a slice and ``bs_last`` its last word, and both are 0
when ``bs_valid`` is 0. The receiver has no backpressure and must take every
word.

Frame sync
~~~~~~~~~~

Releases 1.0 to 2.0: ``frame_sync`` is 1 for exactly one cycle for every
accepted ``pix_sof`` sample. If the edge that samples the ``pix_sof`` sample
is edge ``E``, ``frame_sync`` is set by edge ``E+1`` and cleared by edge
``E+2``, so a receiver samples it at 1 at edge ``E+2`` only.

Release 2.1: ``frame_sync`` is held for two cycles. For an accepted
``pix_sof`` sampled at edge ``E``, ``frame_sync`` is set by edge ``E+1`` and
cleared by edge ``E+3``, so a receiver samples it at 1 at edges ``E+2`` and
``E+3``. In general, outside a reset, a receiver samples ``frame_sync`` at 1
at edge ``N`` exactly when an accepted ``pix_sof`` was sampled at edge
``N-2`` or ``N-3``. The block's internal frame start stays one cycle long, so
for the same input every bitstream word is release 2.0's.

A receiver clocked at half the core rate, in phase with ``core_clk`` (each of
its rising edges is a rising edge of ``core_clk``), samples every pulse of
two cycles once, whichever phase it has. It counts one pulse for each frame
start when accepted ``pix_sof`` samples are 4 or more cycles apart. Frame
starts fewer than 4 cycles apart give pulses that join, or that are parted
by a single 0 that only one phase sees, so a half-rate receiver cannot tell
them apart. The samples at 1 for two accepted ``pix_sof`` samples at ``E``
and ``E+g``:

===  ==========================================  =============================
Gap  Edges that sample ``frame_sync`` at 1       Pulses seen at full rate
===  ==========================================  =============================
1    ``E+2`` to ``E+4``                          one, three cycles long
2    ``E+2`` to ``E+5``                          one, four cycles long
3    ``E+2``, ``E+3``, ``E+5``, ``E+6``          two, parted by one 0 at ``E+4``
4    ``E+2``, ``E+3``, ``E+6``, ``E+7``          two, parted by 0 at ``E+4``
                                                 and ``E+5``
===  ==========================================  =============================

At a gap of 3 a half-rate receiver whose edges fall on ``E+2``, ``E+4`` and
``E+6`` sees two pulses, and one whose edges fall on ``E+3``, ``E+5`` and
``E+7`` sees one. The pulse is launched from a register on ``core_clk``, as
before, and its output budget is unchanged. The reset rule for ``frame_sync``
is in the reset section below.

AHB-Lite slave
~~~~~~~~~~~~~~

The slave follows AHB-Lite. A transfer starts when ``hsel`` is 1, ``htrans``
is NONSEQ or SEQ and ``hready`` is 1 at a rising edge of ``hclk`` (the address
phase). IDLE and BUSY transfers get a zero-wait OKAY. Only word transfers are
supported.

Normally every transfer completes with zero wait states: ``hreadyout`` is 1 in
its data phase, read data is valid on ``hrdata``, and write data is taken
from ``hwdata`` at the end of the data phase. A read that follows a write to
the same register returns the new value.

An ERROR response takes two cycles, the first with ``hresp`` 1 and
``hreadyout`` 0, the second with both 1. A transfer gets ERROR, and changes
nothing, when:

* its address is not in the register map, or ``haddr[1:0]`` is not 0;
* ``hsize`` is not a word (``3'b010``);
* it writes ``ID`` or ``SLICE_COUNT``;
* it writes the programmed set (``BUDGET``, ``SCALE*``, ``LUMA_W*``,
  ``CHROMA_W*``) while ``COMMIT_PENDING`` or ``LOAD_BUSY`` is 1, or when its
  address phase falls in the data phase of a write of 1 to ``COMMIT`` that
  gets OKAY.

From the first rising edge of ``hclk`` that samples ``hresetn`` at 0, and for
as long as it stays 0, ``hreadyout`` is 1 and ``hresp`` is 0. The bus flops
reset on that edge, so before it the outputs keep their values. A write
whose data phase ends at that edge may or may not take effect.

Register map
------------

Addresses are byte addresses in ``haddr``. Bits not listed read 0 and
ignore writes.

========  ===========  ======  ======  ==========  ==================================================
Address   Name         Bits    Access  Reset       Description
========  ===========  ======  ======  ==========  ==================================================
0x000     CTRL         0       R/W     0           write 1: COMMIT; reads ``COMMIT_PENDING``
0x004     STATUS       0       RO      0           ``COMMIT_PENDING``: a commit awaits the core
0x004     STATUS       1       RO      1           ``LOAD_BUSY``: the core holds a load outstanding
0x004     STATUS       2       RO      1           ``CORE_DEFAULTS``: the core uses reset values
0x004     STATUS       3       W1C     0           ``TRUNCATED``: a slice was truncated
0x004     STATUS       4       W1C     0           ``DROPPED``: a slice was dropped
0x008     ID           31:0    RO      see text    ``0x4D45`` in 31:16, ``NUM_CAND`` in 15:8, revision in 7:0
0x00C     BUDGET       11:0    R/W     none        slice budget in words, clamped to 8 to 2,048 when written
0x010     SCALE0       7:0     R/W     none        candidate scale 0 (0 acts as 1)
...       ...
0x024     SCALE5       7:0     R/W     none        candidate scale 5
0x028     SLICE_COUNT  15:0    RO      0           slices sent since the core's last reset (release 1.1)
0x100     LUMA_W0      31:0    R/W     none        luma weights 0 to 3, weight ``4n+j`` in bits ``8j+7:8j``
...       ...
0x13C     LUMA_W15     31:0    R/W     none        luma weights 60 to 63
0x140     CHROMA_W0    31:0    R/W     none        chroma weights 0 to 3
...       ...
0x17C     CHROMA_W15   31:0    R/W     none        chroma weights 60 to 63
========  ===========  ======  ======  ==========  ==================================================

``BUDGET``, ``SCALE*``, ``LUMA_W*`` and ``CHROMA_W*`` form the programmed set.
They have no reset and hold their values through ``hresetn``, so you must
write every one of them before the first COMMIT after power-up. Weights are
in zigzag order, and weight 0 (the DC position) is not used.

A COMMIT written while ``COMMIT_PENDING`` or ``LOAD_BUSY`` is 1 has no effect.
The reset values of STATUS bits 1 and 2 are those shown while ``hresetn`` is
0; after the fabric reset they follow the core within four ``hclk`` cycles.

The revision in ``ID`` bits 7:0 is 1 in release 1.0 and 2 in release 1.1.
Release 2.0, the 1.2 GHz grade, has release 1.1's register map and reads 2
too. A chip holds one grade or the other, so software needs no way to tell
them apart. Release 2.1, the grade with the two-cycle ``frame_sync``, reads
3. Everything else in its register map is release 2.0's.

``DROPPED`` is set two ``core_clk`` cycles after the edge that samples the
``pix_sof`` that drops the slice, and ``TRUNCATED`` before the truncated
slice's first word leaves. Either reads 1 within three ``hclk`` cycles after
that. Writing 1 to either bit clears it. The clear crosses to the core, so
the bit reads 0 within eight ``hclk`` cycles plus four ``core_clk`` cycles
after the end of the write's data phase. A slice truncated or dropped after
that sets it again.

Slice count
~~~~~~~~~~~

``SLICE_COUNT`` is available from release 1.1. It counts the slices whose last
word has left the block, that is the rising edges of ``core_clk`` that sample
``bs_valid`` and ``bs_last`` at 1, modulo 65,536. ``core_rst_n`` clears it,
together with the other core registers. ``hresetn`` alone keeps it, and the
first read after a fabric reset returns the count as if no reset had happened.
Bits 31:16 read 0.

The count crosses to ``hclk``, so a read sees it with a delay. Edges are taken
at the clock pins of the registers. Let an increment happen at a ``core_clk``
edge ``C``. Every read whose data phase begins at an ``hclk`` edge more than
five ``hclk`` cycles plus one ``core_clk`` cycle after ``C`` returns the new
value or a later one. In general, a read returns a value that the count held
at some time within five ``hclk`` cycles plus one ``core_clk`` cycle before
the last cycle of its data phase begins. A read that meets an increment
returns the old or the new value, never another. The bound is 13.5 ns at
1.0 GHz and 13.3 ns in release 2.0.

A read that meets a core reset returns the count from before the reset (as
the bound above allows) or 0, never another value, even where the reset
clears several bits at once. Counting the edges that sample ``core_rst_n`` at
0 as in the reset table below, a last word taken at the first or second edge
is counted and then cleared at the third, and a last word taken at the third
edge is not counted. Every read whose data phase begins more than the bound
after the third edge returns 0 until the next slice is sent.

After power-up, ``SLICE_COUNT`` is undefined until the bound has passed after
the first core reset has taken effect (its third edge). Reads before that may
return any value.

Resets
------

Each reset is active low and enters through a reset synchronizer on its own
clock. ``core_rst_n`` enters a two-flop synchronizer as data: counting the
rising edges of ``core_clk`` that sample it at 0, the core's registers take
their reset values from the third edge on, samples at the first two edges are
taken as before the reset, words may leave up to the third edge, and
``bs_valid`` and ``frame_sync`` are 0 from the fourth. A ``pix_sof`` sampled
at the second edge therefore gets no ``frame_sync``, because the third edge
clears the pulse before a receiver can sample it. In release 2.1 the third
edge ends any ``frame_sync`` pulse. Counting the edges that sample
``core_rst_n`` at 0 as R1, R2 and R3, and the edge before R1 as R0:

==========================  ============================================
``pix_sof`` sampled at      Edges that sample ``frame_sync`` at 1
==========================  ============================================
R0                          R2 and R3 (two)
R1                          R3 (one)
R2                          none
==========================  ============================================

A ``pix_sof`` sampled at R3 or later, while the reset lasts, is discarded,
as are the samples at ``E0`` and ``E0+1`` after it. The core's registers
reset synchronously, and their clock gates open from the synchronizer's last
flop, never from ``core_rst_n`` itself. The ``hresetn`` synchronizer asserts
at once and releases on ``hclk``; the fabric releases ``hresetn`` on ``hclk``.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Reset
     - Minimum length
     - Effect of this reset alone
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles
     - Stops the core. A slice being sent is cut off without ``bs_last``.
       All slices in progress are lost. The lane and pass-2 sets take their
       reset values, ``CORE_DEFAULTS`` is set, the bank bit is 0, the sticky
       bits clear, ``SLICE_COUNT`` clears (release 1.1), and samples are
       discarded until a ``pix_sof``. A commit still pending is taken by the
       first frame after the reset.
   * - ``hresetn``
     - 4 ``hclk`` cycles
     - Clears ``COMMIT_PENDING`` and any clear of a sticky bit in flight. A
       load that the core has armed but not taken is cancelled. The
       programmed set and ``SLICE_COUNT`` are kept. The core goes on coding.

In releases 1.1.1, 2.1.1 and 2.2 the core's half of each sticky clear
handshake (the two flops of its synchronizer on ``core_clk`` and its
acknowledge flop) takes no reset. A clear therefore keeps running through a
core reset, and the bit reads 0 within the bound counted from its own write,
however long the core reset lasts. ``hresetn`` holds both clear requests at
0, which clears that half within three ``core_clk`` edges. In releases 1.0
to 2.1 that half resets with the core, so a second clear written during a
core reset longer than a handshake lands about two handshakes after the
reset ends and can erase a flag that a slice set after the write's bound.

Both resets may be asserted together, in any order and overlap.

First transfer after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Let ``E0`` be the first rising edge of ``core_clk`` at which ``core_rst_n``
is sampled 1. Samples at ``E0`` and ``E0+1`` are discarded. The sample at
``E0+2`` is the first that is accepted, so a ``pix_sof`` there starts a frame.

Let ``H0`` be the first rising edge of ``hclk`` at which ``hresetn`` is
sampled 1. An address phase at ``H0 + k``, for ``k`` from 0 to 3, gets
``4 - k`` wait states, and a later one gets none.

Clock-domain crossings
----------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Scheme
   * - commit request
     - hclk to core
     - two-flop synchronizer, four-phase handshake
   * - commit acknowledge and armed load
     - core to hclk
     - two-flop synchronizer (``LOAD_BUSY``)
   * - programmed set
     - hclk to core
     - held stable while the request is high (qualified by the request)
   * - ``CORE_DEFAULTS``
     - core to hclk
     - two-flop synchronizer
   * - ``TRUNCATED``, ``DROPPED``
     - core to hclk
     - two-flop synchronizers of sticky core flags
   * - sticky clear requests
     - hclk to core
     - two-flop synchronizer, four-phase handshake each
   * - slice count (release 1.1)
     - core to hclk
     - Gray code, a two-flop synchronizer on each bit, and a held copy that
       takes a value only when two successive samples agree

Meeting requests
----------------

===============================================  ===========================================================
Case                                             Outcome
===============================================  ===========================================================
COMMIT against ``pix_sof``                       A COMMIT whose data phase ends at least 4 ``hclk`` plus 4
                                                 ``core_clk`` cycles before the edge that samples a
                                                 ``pix_sof`` applies to that frame. A closer COMMIT applies
                                                 to that frame or to the next one (the order is free).
Write to the programmed set during a commit      ERROR, nothing changes.
or an outstanding load
COMMIT while a commit is pending                 No effect, OKAY.
Cost write against a search read                 Cannot meet: the search ends before the next slice's first
                                                 cost write. The testbench asserts it.
Bank write against a pass-2 read of that bank    Cannot meet: a bank is rewritten only by the second slice
                                                 after its own. The testbench asserts it.
``pix_sof`` inside a slice                       The slice is dropped, ``DROPPED`` is set, and the sample
                                                 starts slice 0 of a new frame.
``pix_sof`` while the core discards after reset  Starts a frame, from ``E0+2`` on.
``hresetn`` in any cycle of the commit           ``COMMIT_PENDING`` clears. The core cancels an armed load
handshake                                        unless it has already taken it (the order is free).
                                                 ``LOAD_BUSY`` clears once the core has seen the request
                                                 fall, and writes get ERROR until then.
``core_rst_n`` in any cycle of the commit        The core forgets the request. If ``COMMIT_PENDING`` is
handshake                                        still 1 when the core leaves reset, the first frame after
                                                 the reset takes the commit. Otherwise the commit had
                                                 completed and ``CORE_DEFAULTS`` shows that it is lost.
Either reset in a sticky-bit clear               The bit is cleared or stays set (the order is free). A core
                                                 reset clears it in any case.
A slice truncated or dropped within a sticky     The bit reads 1 or 0 after the clear's bound (the order is
clear's bound                                    free). A slice set after the bound keeps it at 1.
===============================================  ===========================================================
