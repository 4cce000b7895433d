r05: macro clock pins ahead of their pin registers
==================================================

Hold repair in r04 added 11,544 buffers, nearly all on the 15 macros' 206
input pins, which need about 50 ps of hold at the fast corner. The macros'
clock pins had been hung on the leaf net of one of their own pin registers,
so a register and the macro input that it drives were clocked together and
the whole hold time had to come from buffers.

Each macro's clock pins now go back on the root of its own gated clock,
ahead of the leaf buffers that clock its pin registers. The pin registers
then launch a little after the macro captures. The macro's read data are
also launched earlier, and its read data register sits behind the leaf
buffers, so those paths gain time too.

The first try hung the macros straight on the gated root. The two clock
pins of a macro loaded that net enough to delay every register behind the
same clock gate, and paths out of the read data registers failed by up to
41 ps after the tree and 60 ps at the end. A buffer of its own in front of
each macro's clock pins cured that.

Both runs used the RTL and flow of r04, with only the clock stage changed.

================================  =========  ==========  ===========
Figure                            Leaf net   Gated root  Root with a
                                  (r04)                  buffer
================================  =========  ==========  ===========
hold buffers added                11,544     5,854       9,714
setup WNS after the tree (ps)     +12.5      -41.3       +18.8
setup WNS, final (ps)             +19.5      -60.1       +20.5
hold WNS, final (ps)              +3.7       -17.5       +6.8
cells, final                      125,248    n/a         123,510
router violations                 0          n/a         0
================================  =========  ==========  ===========

The flow now uses the root with a buffer (``BUFx4`` in LVT, placed 2 um in
front of the macro's pin edge and kept from repair).
