=====================
Moira-FDE integration
=====================

Moira-FDE is delivered as one flat hard block, ``moira_fde``, built with two adaptation lanes. The chip places four of them,
one per lane, between the ADC rate-matching FIFO on the west and the demapper and FEC on the east. This document lists what
the chip receives and what it must provide. The ports and registers are specified in the interface document. Every figure
below comes from the clean-checkout sign-off run r13 of commit 1074a3c (``runs/``), unless another run is named.

Views
=====

``make handoff`` builds every view from the final database of the signed-off flow into ``build/moira_fde/handoff``, with a
manifest that gives each file's size, its SHA-256 and the commit that built it, and a ``README.txt`` that repeats the points
below. ``make check-views`` holds the views against each other, the floorplan and the port budgets.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents and what it rests on
   * - GDS
     - ``moira_fde.gds``
     - the routed block with the kit's cell layouts merged in. The register files have no layout in the kit, so their
       cells are empty, and the chip's merge must allow empty ``fakeregfile_64x64`` and ``fakeregfile_128x64`` cells.
   * - LEF
     - ``moira_fde.lef``
     - outline of 251.424 x 127.980 um, signal pins on M4 (west and east) and M5 (south), supply pins on M9, obstructions
       over the whole outline on M1 to M9
   * - Liberty
     - ``moira_fde_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - one timing model per corner (SS 0.63 V 100 C, TT, FF), each written in a session of its own with the block's
       ``func`` constraints and no port drivers. The register files have typical views only, derated by 10%, so the arcs
       through them are estimates. Setup and hold arcs carry the 5% OCV derates, the clock-to-output arcs carry none.
   * - Mean clock arrival
     - ``moira_fde_<corner>_arrival.txt``
     - the mean arrival of ``clk`` and ``reg_clk`` at the block's registers, from which the port budgets count
   * - Netlist
     - ``moira_fde.v``, ``moira_fde_supply.v``
     - the routed netlist with the scan chains stitched, and the same with the supply connections
   * - SPEF
     - ``moira_fde.spef``
     - the one extraction of the routed block. The kit has one set of RC rules, so it serves all three corners, and the
       timing models were written with it.
   * - SDC
     - ``moira_fde_<mode>_<corner>.sdc``
     - the ``func`` and ``shift`` constraints at the ports, resolved for each corner, since the port delays count from a
       clock arrival that differs by corner. They name only ports and clocks. The register files' derates and the shift
       mode's hold exceptions between the two clocks' registers act inside the block and are left out. Each file was read
       back on the routed netlist without a message.
   * - Reference model
     - ``model/mfmodel``
     - the bit-exact Python model of the block, which needs NumPy

No timing model was written for the ``shift`` mode. The ``func`` models carry the arcs of ``scan_in`` and ``scan_out`` but
none of ``scan_en``, which ``func`` holds at 0. The chip must time the ports with its own drivers and loads, apply its own
derates to the clock-to-output arcs, and balance its clock tree against the models' clock insertion.

Clocks and timing budgets
=========================

``clk`` runs at 709 ps with 21 ps of setup and 8 ps of hold uncertainty, and ``reg_clk`` at 5 ns, asynchronous to it. The
block's port budgets count from the mean clock arrival at its registers. The chip's tree must therefore reach the block's
clock pin earlier than the FIFO's and the demapper's registers by the block's mean arrival, so that the block's registers
are clocked with theirs. The insertion delays below are the models' clock-tree arcs at the fastest input edge, and the mean
arrival is that of the views' sessions at an ideal edge.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` tree, min to max (ps)
     - ``clk`` mean arrival (ps)
     - ``reg_clk`` tree, min to max (ps)
     - ``reg_clk`` mean arrival (ps)
   * - SS, 0.63 V, 100 C
     - 224 to 308
     - 240
     - 57 to 60
     - 59
   * - TT
     - 163 to 218
     - 178
     - 43 to 46
     - 44
   * - FF
     - 128 to 172
     - 142
     - 35 to 37
     - 36

The spread of ``clk`` over the block's registers comes from its gated branches (73.1 ps of skew at SS), while the
registers at the ports lie within 8.3 ps of the mean at every corner (sign-off ``clocks``).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget inside the block
     - Left to the neighbour
   * - ``adc_valid``, ``adc_data``
     - ``clk``
     - input delay up to 284 ps (40%)
     - the FIFO's register and wire, 284 ps
   * - ``b*_valid``, ``b*_sym_i``, ``b*_sym_q``
     - ``clk``
     - output delay up to 319 ps (45%)
     - the demapper's wire and setup, 319 ps
   * - ``reg_*``
     - ``reg_clk``
     - 2.5 ns in and out
     - 2.5 ns
   * - ``scan_*``
     - tester clock, 10 ns
     - 40% in, 45% out
     -

The minimum input and output delays are 0 at the mean arrival. The block's hold repair meets that at every input, which
costs about three buffers on each ADC input. Every input is timed with a ``BUFx4_ASAP7_75t_R`` driver and every output with
a 5 fF load. The smallest margins that ``make check-views`` found in the models against these budgets are:

.. list-table::
   :header-rows: 1

   * - Corner
     - Input setup
     - Input hold
     - Clock to output, late
     - Clock to output, early
   * - SS
     - 173.7 ps (``scan_in[7]``)
     - 54.5 ps (``reg_req``)
     - 153.2 ps (``b2_valid``)
     - 83.4 ps (``scan_out[3]``)
   * - TT
     - 255.5 ps (``scan_in[7]``)
     - 31.6 ps (``reg_wdata[1]``)
     - 221.4 ps (``b2_valid``)
     - 50.7 ps (``scan_out[3]``)
   * - FF
     - 298.2 ps (``scan_in[7]``)
     - 21.3 ps (``reg_wdata[1]``)
     - 260.5 ps (``b2_valid``)
     - 32.3 ps (``scan_out[3]``)

Pins
====

Pins are on M4 on the west and east edges and on M5 on the south edge. Positions are pin centres in um from the die's
lower left corner.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Position
   * - ``adc_data[31:0]``
     - west
     - M4
     - y = 29.964 to 48.204
   * - ``adc_valid``
     - west
     - M4
     - y = 79.308
   * - ``b0_valid``, ``b0_sym_i``, ``b0_sym_q``
     - east
     - M4
     - y = 86.604 to 88.140
   * - ``b1_valid``, ``b1_sym_i``, ``b1_sym_q``
     - east
     - M4
     - y = 45.420 to 46.956
   * - ``b2_valid``, ``b2_sym_i``, ``b2_sym_q``
     - east
     - M4
     - y = 39.756 to 41.292
   * - ``reg_wdata[31:0]``
     - south
     - M5
     - x = 18.348 to 83.820
   * - ``reg_write``, ``reg_rst_n``, ``reg_req``, ``reg_rdata``, ``reg_clk``, ``reg_addr``, ``reg_ack``
     - south
     - M5
     - x = 81.420 to 88.236
   * - ``scan_en``, ``clk``, ``rst_n``
     - south
     - M5
     - x = 100.428 to 103.212
   * - ``scan_in[i]``
     - south
     - M5
     - x = 4.236, 35.052, 65.964, 96.876, 127.788, 158.604, 189.516, 220.428 for i = 0 to 7
   * - ``scan_out[i]``
     - south
     - M5
     - x = 19.980, 59.244, 77.100, 106.956, 147.276, 160.812, 191.148, 229.836 for i = 0 to 7

Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, at 0.7 V nominal (0.63 V at the slow corner). Its grid runs from the M1
and M2 rails through straps on M5 to M7, and it carries the chip grid's straps on M8 and M9 (2.0 um every 6.0 um), which are
the block's supply pins. The router takes signals on M2 to M7 and the clock trees on M4 to M7, so M8 and M9 hold only the
grid straps. The LEF abstract obstructs every layer from M1 to M9 over the whole outline, so the chip router keeps its wires
off the block. No run has checked chip wires over the block between the straps.

The static drop limit of 3% is shared between the levels. The block's analysis fed the grid at the bump sites above it: each
rail has a bump every 50 um both ways, ``VSS`` offset from ``VDD`` by 25 um, the pattern centred on the die, and every bump
feeds the M9 straps of its net under its 16 um pad (91 feed points for ``VDD`` and 98 for ``VSS``). Each register file was
taken at 3 mW. On that pattern the block drops 1.26% (8.8 mV) on ``VDD`` and 1.39% (9.7 mV) on ``VSS``. The chip's own
drop from the bumps to the block's M9 straps adds to this and must stay within the rest of the 3%.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Activity
     - Power
   * - ``func``, SS
     - bench run ``workload``
     - 150.1 mW, of which 107.3 mW in the register files, 6.5 mW in the clock tree and 3.41 mW of leakage
   * - ``func``, TT
     - bench run ``workload``
     - 158.3 mW, of which 107.3 mW in the register files, 8.0 mW in the clock tree and 2.15 mW of leakage
   * - ``func``, FF
     - bench run ``workload``
     - 173.9 mW, of which 107.3 mW in the register files, 10.5 mW in the clock tree and 2.07 mW of leakage

Power was computed by the sign-off command on the ``func`` mode, at TT in run r13 and at SS and FF by ``make
power-corners`` on the same build, with the activity of the bench run ``workload``, which streams ADC data with ``adc_valid`` low one cycle in 64 and every band adapting once its taps are
loaded. The ``shift`` mode was not computed, since no bench run gives a shift workload. The register files' share rests on their
typical Liberty views and is an estimate. It comes to 7.2 mW a macro, more than the 3 mW that the drop analysis takes, so
the drop near the macros is an estimate on the low side.

Reset and bring-up
==================

Both resets must be asserted at power-up, each for at least three cycles of its own clock. ``rst_n`` and ``reg_rst_n`` are
asynchronous and each enters a two-flop synchronizer, so the chip may drive them from any clock. After reset every band is
frozen with unknown taps. The host then:

#. releases both resets with both clocks running,
#. loads all 96 taps while ``adc_valid`` runs, since tap accesses wait for enabled cycles,
#. writes each band's gain, QAM order and step with freeze still set,
#. from release 1.1, waits as the specification gives for the clip bits (band processing) and writes ``STATUS`` with
   0x38 to clear them,
#. releases freeze.

Symbols are valid from the first block after the taps are loaded. With the 200 MHz handshake one access takes about 65
cycles of ``clk``, and the host must wait for ``reg_ack`` to fall before the next request. ``adc_valid`` is the block's only
flow control: the FIFO may drop it in any cycle, and the demapper must accept a symbol in every cycle with ``b*_valid``
high, because the block cannot stall.

Blocks computed before the taps and gains are in place can clip, so the clip bits may read 1 until that clear. While the
bands are still frozen the host can time the wait with ``TAP`` reads, which it cannot once freeze is released. After every
later gain write the host waits the same before it clears a clip bit.

Scan
====

The block has 8 scan chains, from ``scan_in[i]`` to ``scan_out[i]``, shifted at 10 ns with ``scan_en`` high and both clocks
pulsed together from the tester. Chain 0 holds 2,422 flops and chains 1 to 3 and 5 to 7 hold 2,423 each. Chain 4 holds 2,345
``clk`` flops, then a lockup latch (``scan_lockup_4``, on the clock of the flop before it) and the 77 ``reg_clk`` flops,
2,422 flops in all. Chains invert, since the kit's scan flop has only an inverted output. The shift simulation of
``tests/scan`` traces each chain's polarity from the netlist. Release 1.1's chains are 30 flops longer in all: chains 0,
2, 5 and 6 hold 2,426 flops and chains 1, 3, 4 and 7 hold 2,427, chain 4 with 2,350 ``clk`` flops ahead of the latch
(interface document, scan).

Release 1.1
===========

Release 1.1 is made as an ECO on the routed database of release 1.0. The outline, pins, LEF abstract, placement of the
existing cells, clock tree and power grid are those of release 1.0. It adds symbol clip flags to ``STATUS`` and the
block's revision to ``ID`` (interface document, register map):

.. list-table::
   :header-rows: 1

   * - Register
     - Release 1.0
     - Release 1.1
   * - ``ID``
     - 0x4D460000 plus ``LANES``, 0x4D460002 as built
     - bits 31:16 0x4D46, bits 15:8 revision 1, bits 7:0 ``LANES``, 0x4D460102 as built
   * - ``STATUS``
     - bits 2:0 refused tap access of band 2 to 0, bits 31:3 read 0
     - bits 2:0 as before, bits 5:3 symbol clip of band 2 to 0, bits 31:6 read 0

``make handoff`` builds release 1.1's folder from the ECO database (``make handoff-1.0`` release 1.0's); its manifest names
the release and the commit. The views are checked as release 1.0's were (``make check-views`` passed in run r21), the
models come from the ECO layout, and the reference model is the patched one, with ``model/mfmodel/registers.py`` for
``ID`` and ``STATUS``. Timing at the block's ports did not move by more than a few picoseconds: setup slack +24.5 ps at
SS and hold slack +7.4 ps at FF inside the block, the ``clk`` tree's latency 266.7 ps at SS (266.5 ps in release 1.0).

The chip must check again:

- firmware that compares ``ID`` whole or takes ``LANES`` as ``ID`` minus 0x4D460000. It must compare bits 31:16 with
  0x4D46, take ``LANES`` from bits 7:0, and use the clip bits only where bits 15:8 are 1 or more.
- firmware that reads ``STATUS``. A driver that compares ``STATUS`` with 0 after tap loading can now read up to 0x38 and
  report refusals that never happened, so it must test bits 2:0 for refused accesses, or read the revision first.
- the bring-up sequence, which gains the clear of the clip bits (reset and bring-up).
- flat timing, DRC and LVS of the block in the chip with the 1.1 netlist, SPEF, Liberty models and GDS, and the chip's
  scan patterns with the 1.1 chains, which hold 30 more ``clk`` flops.

Not checked at block level
==========================

The chip must check:

- flat timing of the block in the chip, including hold at the ports against the FIFO's and demapper's registers, with the
  chip's clock tree, drivers and loads
- the chip's static drop from its bumps to the block's M9 straps, added to the block's own
- chip-level DRC, LVS and density with the block's GDS, including the register files' layouts, which this kit lacks
- the timing and power of the register files against their real views, since the block used typical-only views
- scan shift at chip level through the chip's scan controller, and any ATPG, which the block did not run
- dynamic drop and electromigration, which no run of the block covered
