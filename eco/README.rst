Release 1.1 patches
===================

Release 1.1 adds the ``SLICE_COUNT`` register by a functional ECO on release
1.0's routed database, so release 1.0's sources stay as they are and these
patches hold the change. ``make eco-sources`` copies ``rtl/``, ``tb/``,
``tests/netlist/`` and ``design.json`` to ``build/eco/src``, applies the
patches there in this order with ``patch -p1`` and writes
``build/eco/design.json`` with paths from the repository's root.

=================  ==================================================================
Patch              Content
=================  ==================================================================
``rtl.patch``      ``enc_slice_count`` and ``enc_count_sync``, the decode of 0x028,
                   the read multiplexer and the ``ID`` revision
``bench.patch``    the testbench's reads of ``SLICE_COUNT`` in every run
``checks.patch``   the four-state check's reads of ``SLICE_COUNT`` and the bad
                   netlist script ``cut_count.py``
=================  ==================================================================

The reference model covers the coded bitstream, which the change leaves
alone, so it has no patch. The ECO itself, its sign-off configuration and its
targets are described in *Mezzanine encoder specification*, section
"Release 1.1: slice counter".
