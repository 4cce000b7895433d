===================
Moira-FDE interface
===================

This document specifies what is seen at the ports and registers of ``moira_fde``, fully enough to verify the block from
them. Arithmetic is defined in the specification and bit for bit by the reference model.

Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - main clock, 709 ps
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - reset of the ``clk`` domain, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock, 5 ns, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - asynchronous
     - reset of the ``reg_clk`` domain, active low
   * - ``adc_valid``
     - in
     - 1
     - ``clk``
     - the cycle's ADC word is valid; the global enable
   * - ``adc_data``
     - in
     - 32
     - ``clk``
     - four samples, sample 0 (earliest) in bits 7:0, two's complement
   * - ``b0_valid``, ``b1_valid``, ``b2_valid``
     - out
     - 1
     - ``clk``
     - a symbol of band 0, 1 or 2 is transferred in this cycle
   * - ``b0_sym_i``, ``b0_sym_q`` (``b1_``, ``b2_``)
     - out
     - 8 each
     - ``clk``
     - soft symbol, two's complement
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - access request, four-phase
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write
   * - ``reg_addr``
     - in
     - 10
     - ``reg_clk``
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - access acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - both
     - scan chains 0 to 7

ADC input
=========

A cycle in which ``adc_valid`` is high is an enabled cycle. Its word carries the next four samples of the stream, and the
block consumes exactly one word per enabled cycle. In a cycle with ``adc_valid`` low the word is ignored and every datapath
register, macro port and adaptation state of the block holds, so the outputs depend only on the sequence of valid words and
never on where ``adc_valid`` drops. ``adc_valid`` is ignored up to and including the second rising edge of
``clk`` after ``rst_n`` rises (the third if the reset synchronizer's first flop resolves late), so the source holds it low
until then. The next enabled cycle carries the first sample of hop 0.

Band outputs
============

Each band transfers one symbol every two enabled cycles once it is running, eight per block, symbol 0 first. ``b*_valid`` is
high only two cycles after a cycle with ``adc_valid`` high, so each symbol is transferred exactly once, and the three bands
transfer in the same cycles. ``b*_sym_i`` and ``b*_sym_q`` are 0 after reset until the first transfer, and change at most
once between two transfers of their band, when the next symbol is registered, so they hold each symbol until the next one.
Symbol ``i`` of block ``j`` (hops ``j - 1`` and ``j``) is transferred two cycles after the enabled cycle that carries word
``16 j + 99 + 2 i`` after reset, counting from word 0, which is 101 cycles after the block's first new word (word ``16 j``)
while ``adc_valid`` stays high. Block 0 never appears. A symbol is the derotated soft symbol of the specification.

Register port
=============

Handshake
---------

The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable and keeps them stable while
``reg_req`` is high. The block performs the access and raises ``reg_ack``, with ``reg_rdata`` valid for a read and held
while ``reg_ack`` is high. ``reg_rdata`` changes only in the ``reg_clk`` cycle in which ``reg_ack`` rises: it then takes
the read data of a read and 0 after a write, and holds that value until the next acknowledge (0 after reset). The host
then drops ``reg_req``, and the block drops ``reg_ack``. The host raises the next request only after ``reg_ack`` has
fallen, at the earliest at the first falling edge of ``reg_clk`` at which ``reg_ack`` is low. The block performs each
request once, as the access it requests, except where the resets below allow otherwise. A request is first registered in
``reg_clk``, crosses into ``clk`` through two flops, and its completion crosses back through two flops. For a
configuration, ``ID`` or ``STATUS`` access ``reg_ack`` therefore rises at the fifth or sixth rising edge of ``reg_clk``
after ``reg_req`` rises.

Register map
------------

``reg_addr`` is a word address. Addresses not listed read as 0 and ignore writes, and are acknowledged.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x000
     - ``ID``
     - read only
     - bits 31:16 0x4D46, bits 15:8 revision, bits 7:0 ``LANES``
     - 0x4D460102 with ``LANES`` = 2 (0x4D460106 with 6)
   * - 0x001
     - ``STATUS``
     - read, write 1 to clear
     - bits 2:0 refused tap access and bits 5:3 symbol clip, each of band 2 to 0 (sticky), bits 31:6 read 0
     - 0
   * - 0x010 to 0x012
     - ``BAND_CONFIG`` of band 0 to 2
     - read and write
     - bits 11:0 gain, bit 16 ``qam64``, bits 23:20 step, bit 28 freeze, other bits read 0 and ignore writes
     - gain 0x100, ``qam64`` 0, step 3, freeze 1 (0x10300100)
   * - 0x100 + 32 b + m
     - ``TAP`` of band ``b``, bin ``m``
     - read and write
     - write: bits 11:0 real part, bits 27:16 imaginary part; read: bits 23:12 of the accumulator's real and imaginary parts,
       sign-extended into bits 15:12 and 31:28
     - undefined

The revision is 0 in release 1.0 and 1 from release 1.1, so the host can tell whether ``STATUS`` has the clip bits. Release
1.0 reads 0x4D460002 with ``LANES`` = 2 (0x4D460006 with 6), and its ``STATUS`` has only bits 2:0. Writes to the bits of
``STATUS`` that read 0 are ignored.

``qam64`` selects 64-QAM when set and 16-QAM when clear. A ``BAND_CONFIG`` write takes effect at the next block boundary of
the stage that uses each field (specification, adaptation), so a block never mixes two settings. Which block first sees it
depends on where the write falls against the pipeline, within one block.

Tap access
----------

A ``TAP`` access is performed only when the band's freeze bit is set and the band has no update in progress or pending.
A write then loads the accumulator of bin ``m`` with the tap in bits 23:12 and zeros below, and the tap in both tap banks. A
read returns the accumulator's bits 23:12. Otherwise the access is refused: a write has no effect, a read returns 0, the
band's refused access bit in ``STATUS`` is set, and the access is acknowledged without waiting for ``adc_valid``.

An update latched before the freeze write ends its writes within 32 enabled cycles of that write, so a tap access whose
``reg_req`` rises 32 or more enabled cycles after the freeze write's ``reg_ack`` rose is performed.

A performed tap access uses the band's macros, which advance only in enabled cycles. Its acknowledge therefore waits while
``adc_valid`` is low and follows a few enabled cycles after the request reaches ``clk``. Configuration, ``ID`` and ``STATUS``
accesses never wait for ``adc_valid``.

Symbol clip
-----------

``STATUS`` bit 3 + ``b`` is set by every symbol of band ``b`` that leaves with its ``b*_valid`` high and was clipped on the
way to 8 bits (specification, band processing). A write with a 1 in a bit clears it, and a 0 leaves it. The bits mean
something only for symbols computed with the loaded taps and gain, so the host clears them after the last tap write and
after every gain write, once the wait that the specification gives has passed (band processing).

A ``STATUS`` access is performed in one ``clk`` cycle, which comes after ``reg_req`` rises, once the request has passed
the port's ``reg_clk`` registers and the two synchronizer flops, and before ``reg_ack`` rises. A read returns the bits as
they stand at the start of that cycle. A clear removes every clip transferred before that cycle, and a clip transferred in
that cycle or later leaves the bit set. At the ports, for a clipped symbol of the band:

.. list-table::
   :header-rows: 1

   * - Symbol transferred
     - Read
     - Clear
   * - before ``reg_req`` rises
     - sees it
     - removes it
   * - after ``reg_req`` rises and before ``reg_ack`` rises
     - may or may not see it
     - may or may not remove it
   * - after ``reg_ack`` rises
     - does not see it
     - does not remove it, so the bit is set after the clear

A read therefore returns 1 when the band transferred a clipped symbol after the last clear's ``reg_ack`` rose and before
the read's ``reg_req`` rose. It returns 0 when the band transferred none after the last clear's ``reg_req`` rose and before
the read's ``reg_ack`` rose, and either value otherwise. A refused tap access sets its bit before its own ``reg_ack`` rises,
so every later read sees it and every later clear removes it.

Meeting requests
----------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Host tap access and a lane update of the same band
     - Never meet: the access is refused unless the band is frozen and has no update in progress or pending, and no update
       is latched while the band is frozen.
   * - Host tap write and the multiply reading the same band's taps
     - The write lands in both banks at once, so blocks whose multiply overlaps the write may use old taps for some bins and
       new taps for others. Blocks whose multiply starts after the acknowledge use the new taps.
   * - ``BAND_CONFIG`` write and a block boundary of a stage
     - The new value applies from the next boundary of that stage; the current block keeps the old value.
   * - Freeze set while an update is in its 16-cycle write window
     - The update in progress completes, and the freeze governs the updates latched after it.
   * - ``STATUS`` write and a set of a ``STATUS`` bit in the same ``clk`` cycle
     - The bits written with 1 clear, and a bit set in that cycle stays set. This holds for every ``STATUS`` bit. A clipped
       symbol can meet any ``STATUS`` write (symbol clip). A refused access can meet one only while a
       tap access withdrawn by ``reg_rst_n`` is still finishing, since the port otherwise performs one access at a time.
       In release 1.0 a ``STATUS`` write performed while a withdrawn tap access was still pending left bits 2:0 unchanged.
   * - Two requests
     - Cannot meet: the handshake admits one access at a time.

Resets
======

Both resets must be asserted at power-up, since neither defines the other domain's registers. Each must be held for at
least three cycles of its own clock, which its two synchronizer flops and the first register behind them need.

``rst_n`` asserted (low) resets the ``clk`` domain: the datapath stops, ``b*_valid`` falls within three cycles and stays
low, every configuration register returns to its reset value, and ``STATUS`` clears with its clip bits. An access whose
``reg_ack`` rose before ``rst_n`` is asserted is never performed again, even while its request is still high. An access
whose ``reg_ack`` rises within three ``reg_clk`` cycles after ``rst_n`` is asserted may have been performed before the
reset, after it, or both. Every other request raised or pending during this reset is performed after the reset ends and
then acknowledged. Macro contents, including the taps, are undefined after the reset. Traffic starts again with hop 0
(ADC input), and symbols are valid from block 1 once taps are loaded.

``reg_rst_n`` asserted alone resets only the ``reg_clk`` side of the register port: ``reg_ack`` falls, a request in
flight is dropped without an acknowledge, and ``reg_req`` is ignored while the reset lasts. The datapath, the
configuration registers and the ``STATUS`` bits are untouched. A request still high when the reset ends starts a new
access, and a request raised in the first ``reg_clk`` cycle after it is served as usual. A request dropped by the reset
may or may not have been performed, but only as the access it requested, and the access before it is never performed
again. A clear of clip bits in flight may therefore take effect or not. A tap access whose request was dropped may or
may not be performed. One that waits for enabled cycles finishes in its band once they come, a later tap access waits
for it, and other accesses are served meanwhile. These rules hold while the period of ``clk`` is at most that of
``reg_clk``.

Scan
====

In scan shift (``scan_en`` = 1) both clocks come from the tester at 10 ns. Each ``scan_in`` pin feeds one of 8 chains whose
lengths differ by at most one flop, and ``scan_out`` gives its last flop. The chain that holds the ``reg_clk`` flops passes a
lockup latch where it enters them. In functional mode ``scan_out`` is driven by the chains' last flops and carries no
meaning.

.. list-table:: Scan chain lengths in flops
   :header-rows: 1

   * - Chain
     - Release 1.0
     - Release 1.1
   * - 0
     - 2,422
     - 2,426
   * - 1, 3, 7
     - 2,423
     - 2,427
   * - 2, 5, 6
     - 2,423
     - 2,426
   * - 4 (``clk`` flops, lockup latch, 77 ``reg_clk`` flops)
     - 2,422 (2,345 and 77)
     - 2,427 (2,350 and 77)
   * - All
     - 19,382
     - 19,412

Release 1.1's 30 new flops each sit after the nearest flop of the chains that were then the shortest, none behind the
lockup latch, so the chains still differ by at most one flop.
