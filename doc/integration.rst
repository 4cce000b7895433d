=====================
Moira-FDE integration
=====================

Moira-FDE is delivered as one flat hard block, ``moira_fde``, built with two adaptation lanes. The chip places four of them,
one per lane, between the ADC rate-matching FIFO on the west and the demapper and FEC on the east. This document gives what
release 1.4 hands to the chip and what the chip must provide. The ports and registers are specified in the interface
document. Every figure names the run that made it.

Release 1.4 is built again from the RTL with release 1.3's flow. It carries release 1.1's function, with a clock gate
for each register-file port (specification, port clock gates), those gates on an earlier node of the clock tree so that
each macro is clocked ahead of its pin registers, and spare cells. Its register port performs each request once, with
the fields taken at the edge that registers it, and never again once acknowledged before ``rst_n`` (interface document,
handshake and resets). Release 1.3 could perform the previous access again when ``reg_rst_n`` dropped a request raised
just after ``reg_ack`` fell, and release 1.2 could perform a dropped request with later fields or an acknowledged access a
second time. Its sign-off holds its power to a goal at TT and to release 1.1's figures at SS and FF (power). Its register
map is release 1.1's, ``ID`` reads 0x4D460102 as in releases 1.1 to 1.3, and firmware written for release 1.2 or 1.3
needs no change.

The outline (a die of 251.424 x 127.980 um), the ports, the pins and their order are those of releases 1.0 and 1.1. The
sign-off configuration holds release 1.4's ports, pins, pin order and outline to release 1.0's final layout, and ``make
check-views`` holds every LEF pin to its floorplan edge and layer and the LEF size to the frozen die. The power grid is
built by the same script as in the earlier releases. The chip can therefore drop release 1.4 into its floorplan with the
LEF abstract that it holds. The netlist, placement, clock tree and timing models are new.

Views
=====

``make handoff`` builds every view of release 1.4 from the final database into ``build/moira_fde/handoff``, with a
manifest that gives each file's size, its SHA-256, the release and the commit that built it, and a ``README.txt`` that
repeats the points below. ``make check-views`` holds the views against each other, the floorplan and the port budgets.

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
       mode's hold exceptions between the two clocks' registers act inside the block and are left out. Each file is read
       back on the routed netlist, and any message fails the build.
   * - Spare cells
     - ``spare_cells.txt``
     - every spare cell by kind and location (spare cells)
   * - Reference model
     - ``model/mfmodel``
     - the bit-exact Python model of the block, which needs NumPy

No timing model is written for the ``shift`` mode. The ``func`` models carry the arcs of ``scan_in`` and ``scan_out`` but
none of ``scan_en``, which ``func`` holds at 0. The chip must time the ports with its own drivers and loads, apply its own
derates to the clock-to-output arcs, and balance its clock tree against the models' clock insertion.

Clocks and timing budgets
=========================

``clk`` runs at 709 ps with 21 ps of setup and 8 ps of hold uncertainty, and ``reg_clk`` at 5 ns, asynchronous to it. The
block's port budgets count from the mean clock arrival at its registers. The chip's tree must therefore reach the block's
clock pin earlier than the FIFO's and the demapper's registers by the block's mean arrival, so that the block's registers
are clocked with theirs.

From release 1.2 the two port gates of each register file hang on a node of the ``clk`` tree above the wrapper's own gate,
each with a buffer of its own beside the macro's clock pins, so that each macro is clocked before its pin registers.
Release 1.0 clocked eight of the fifteen macros with them. The shortest paths of the ``clk`` tree therefore change, and the
models' insertion delays and mean arrival differ from those of releases 1.0 and 1.1. The insertion delays below are the
models' clock-tree arcs at the fastest input edge, and the mean arrival is that of the views' sessions at an ideal edge.
Release 1.1's tree and models are release 1.0's, whose ``clk`` latency at SS moved from 266.5 to 266.7 ps (run r21).

.. list-table::
   :header-rows: 1

   * - Release
     - Corner
     - ``clk`` tree, min to max (ps)
     - ``clk`` mean arrival (ps)
     - ``reg_clk`` tree, min to max (ps)
     - ``reg_clk`` mean arrival (ps)
   * - 1.0 (run r13)
     - SS, 0.63 V, 100 C
     - 224 to 308
     - 240
     - 57 to 60
     - 59
   * - 1.0 (run r13)
     - TT
     - 163 to 218
     - 178
     - 43 to 46
     - 44
   * - 1.0 (run r13)
     - FF
     - 128 to 172
     - 142
     - 35 to 37
     - 36
   * - 1.2 (run r23)
     - SS, 0.63 V, 100 C
     - 182 to 303
     - 255
     - 55 to 59
     - 57
   * - 1.2 (run r23)
     - TT
     - 135 to 226
     - 189
     - 42 to 45
     - 43
   * - 1.2 (run r23)
     - FF
     - 108 to 184
     - 152
     - 34 to 37
     - 35
   * - 1.3 (run r24)
     - SS, 0.63 V, 100 C
     - 148 to 306
     - 281
     - 56 to 60
     - 58
   * - 1.3 (run r24)
     - TT
     - 114 to 233
     - 208
     - 42 to 45
     - 44
   * - 1.3 (run r24)
     - FF
     - 94 to 193
     - 167
     - 34 to 37
     - 36
   * - 1.4 (run r26)
     - SS, 0.63 V, 100 C
     - 152 to 305
     - 266
     - 57 to 60
     - 59
   * - 1.4 (run r26)
     - TT
     - 115 to 231
     - 201
     - 43 to 46
     - 45
   * - 1.4 (run r26)
     - FF
     - 94 to 191
     - 165
     - 36 to 38
     - 37

In release 1.0 the spread of ``clk`` over the block's registers came from its gated branches (73.1 ps of skew at SS),
while the registers at the ports lay within 8.3 ps of the mean at every corner (sign-off ``clocks``, run r13). In release
1.2 the skew at SS is 62.0 ps and the registers at the ports lie within 26.6 ps of the mean (run r23), since the port gates
hang the macros on earlier tree nodes and the tree is built again. In release 1.3 the registers at the ports lie within
17.0, 20.6 and 22.4 ps of the mean at SS, TT and FF, and the skew over the block's registers at SS is 29.5 ps (sign-off
``clocks`` and the target check, run r24). In release 1.4 they lie within 20.7, 15.4 and 15.6 ps of the mean, and the skew
at SS is 50.3 ps (run r26).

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
cost about three buffers on each ADC input in release 1.0. Every input is timed with a ``BUFx4_ASAP7_75t_R`` driver and
every output with a 5 fF load. The smallest margins that ``make check-views`` found in the models against these budgets
are:

.. list-table::
   :header-rows: 1

   * - Release
     - Corner
     - Input setup
     - Input hold
     - Clock to output, late
     - Clock to output, early
   * - 1.0 (run r13)
     - SS
     - 173.7 ps (``scan_in[7]``)
     - 54.5 ps (``reg_req``)
     - 153.2 ps (``b2_valid``)
     - 83.4 ps (``scan_out[3]``)
   * - 1.0 (run r13)
     - TT
     - 255.5 ps (``scan_in[7]``)
     - 31.6 ps (``reg_wdata[1]``)
     - 221.4 ps (``b2_valid``)
     - 50.7 ps (``scan_out[3]``)
   * - 1.0 (run r13)
     - FF
     - 298.2 ps (``scan_in[7]``)
     - 21.3 ps (``reg_wdata[1]``)
     - 260.5 ps (``b2_valid``)
     - 32.3 ps (``scan_out[3]``)
   * - 1.2 (run r23)
     - SS
     - 215.2 ps (``scan_in[7]``)
     - 49.5 ps (``reg_wdata[7]``)
     - 123.7 ps (``b0_valid``)
     - 123.5 ps (``b1_sym_i[6]``)
   * - 1.2 (run r23)
     - TT
     - 278.3 ps (``scan_in[7]``)
     - 27.5 ps (``reg_wdata[7]``)
     - 190.0 ps (``b0_valid``)
     - 77.0 ps (``scan_out[6]``)
   * - 1.2 (run r23)
     - FF
     - 311.7 ps (``scan_in[7]``)
     - 16.4 ps (``reg_wdata[7]``)
     - 225.6 ps (``b0_valid``)
     - 50.6 ps (``scan_out[6]``)
   * - 1.3 (run r24)
     - SS
     - 198.0 ps (``scan_in[5]``)
     - 50.3 ps (``reg_wdata[25]``)
     - 115.6 ps (``scan_out[0]``)
     - 59.6 ps (``scan_out[3]``)
   * - 1.3 (run r24)
     - TT
     - 266.5 ps (``adc_valid``)
     - 28.2 ps (``reg_wdata[25]``)
     - 195.5 ps (``b0_valid``)
     - 37.0 ps (``scan_out[3]``)
   * - 1.3 (run r24)
     - FF
     - 302.1 ps (``adc_valid``)
     - 18.5 ps (``reg_wdata[25]``)
     - 235.7 ps (``b0_valid``)
     - 24.9 ps (``scan_out[3]``)
   * - 1.4 (run r26)
     - SS
     - 193.0 ps (``scan_in[6]``)
     - 49.5 ps (``reg_wdata[26]``)
     - 120.2 ps (``b2_valid``)
     - 107.6 ps (``scan_out[1]``)
   * - 1.4 (run r26)
     - TT
     - 268.1 ps (``scan_in[6]``)
     - 27.5 ps (``reg_wdata[26]``)
     - 192.5 ps (``b2_valid``)
     - 66.3 ps (``b2_sym_i[3]``)
   * - 1.4 (run r26)
     - FF
     - 305.5 ps (``scan_in[6]``)
     - 17.9 ps (``reg_wdata[26]``)
     - 234.9 ps (``b2_valid``)
     - 41.4 ps (``b2_sym_i[3]``)

Pins
====

The pins are those of releases 1.0 and 1.1. They are on M4 on the west and east edges and on M5 on the south edge.
Positions are pin centres in um from the die's lower left corner.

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

Power is computed by the sign-off command on the ``func`` mode with the activity of the bench run ``workload``, which
streams ADC data with ``adc_valid`` low one cycle in 64 and every band adapting once its taps are loaded. The TT figure
comes from the sign-off run, and the SS and FF figures from ``make power-corners`` on the same build. The sign-off
configuration sets a goal of at most 129.2 mW at TT, the specification's estimate with port clock gates plus 3%. ``make
power-corners`` fails where the build draws more than release 1.1 at SS or FF.

.. list-table::
   :header-rows: 1

   * - Release
     - ``func``, SS
     - ``func``, TT
     - ``func``, FF
   * - 1.1 (run r22)
     - 150.14 mW
     - 158.35 mW
     - 173.99 mW
   * - 1.2 (run r23)
     - 117.07 mW
     - 125.48 mW
     - 141.21 mW
   * - 1.3 (run r24)
     - 117.26 mW
     - 125.43 mW
     - 141.14 mW
   * - 1.4 (run r26)
     - 117.23 mW
     - 125.36 mW
     - 141.04 mW

The ``shift`` mode is not computed, since no bench run gives a shift workload. The register files' share rests on their
typical Liberty views and is an estimate. In release 1.0 it came to 107.3 mW at every corner, 7.2 mW a macro (run r13),
and the specification estimates about 74.3 mW with port clock gates, 5.0 mW a macro. Releases 1.2 to 1.4 gave
74.37 mW at TT (runs r23, r24 and r26).

The static drop limit of 3% is shared between the levels. The block's analysis feeds the grid at the bump sites above it:
each rail has a bump every 50 um both ways, ``VSS`` offset from ``VDD`` by 25 um, the pattern centred on the die, and every
bump feeds the M9 straps of its net under its 16 um pad (91 feed points for ``VDD`` and 98 for ``VSS``). Each register file
is taken at 3 mW, less than the share above, so the drop near the macros is an estimate on the low side. The chip's own
drop from the bumps to the block's M9 straps adds to the block's and must stay within the rest of the 3%.

.. list-table::
   :header-rows: 1

   * - Release
     - Drop on ``VDD``
     - Drop on ``VSS``
   * - 1.0 and 1.1 (runs r13 and r21)
     - 1.26% (8.8 mV)
     - 1.39% (9.7 mV)
   * - 1.2 (run r23)
     - 0.85% (5.96 mV)
     - 1.38% (9.64 mV)
   * - 1.3 (run r24)
     - 0.85% (5.96 mV)
     - 1.38% (9.66 mV)
   * - 1.4 (run r26)
     - 0.85% (5.97 mV)
     - 1.38% (9.68 mV)

Spare cells
===========

Releases 1.2 to 1.4 hold spare cells for a later metal-only change. They are named ``spare_*`` and stand in small groups in
every placement region, beside each macro column and beside each pin group. Their inputs are tied through tie cells and
their outputs are left open. They are fixed in place and kept off the scan chains. The hand-off folder lists them by kind
and location in ``spare_cells.txt``.

Reset and bring-up
==================

Both resets must be asserted at power-up, each for at least three cycles of its own clock. ``rst_n`` and ``reg_rst_n`` are
asynchronous and each enters a two-flop synchronizer, so the chip may drive them from any clock. After reset every band is
frozen with unknown taps. The host then:

#. releases both resets with both clocks running,
#. loads all 96 taps while ``adc_valid`` runs, since tap accesses wait for enabled cycles,
#. writes each band's gain, QAM order and step with freeze still set,
#. waits as the specification gives for the clip bits (band processing) and writes ``STATUS`` with 0x38 to clear them,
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
pulsed together from the tester. The chains differ in length by at most one flop. Chain 4 holds ``clk`` flops, then a
lockup latch (``scan_lockup_4``, on the clock of the flop before it) and the ``reg_clk`` flops. Chains invert, since
the kit's scan flop has only an inverted output. The shift simulation of ``tests/scan`` traces each chain's polarity from
the netlist. Releases 1.2 to 1.4 are stitched again from their own placement.

.. list-table::
   :header-rows: 1

   * - Release
     - Flops per chain
     - ``clk`` flops of chain 4 ahead of the latch
   * - 1.0 (run r13)
     - 2,422 in chains 0 and 4, 2,423 in the others
     - 2,345
   * - 1.1 (run r21)
     - 2,426 in chains 0, 2, 5 and 6, 2,427 in chains 1, 3, 4 and 7
     - 2,350
   * - 1.2 (run r23), 1.3 (run r24) and 1.4 (run r26)
     - 2,426 in chains 0, 2, 4 and 6, 2,427 in chains 1, 3, 5 and 7
     - 2,349

Earlier releases
================

Release 1.0 was the first hand-off (signed off in run r13). Release 1.1 was a functional ECO on release 1.0's routed
database, so its outline, pins, LEF abstract, placement of the existing cells, clock tree and power grid were release
1.0's (SIGNOFF OPEN in run r21, on one equivalence item that the sign-off command could not decide). It added the symbol
clip flags to ``STATUS`` and the block's revision to ``ID`` (interface document, register map), which releases 1.2 to 1.4
keep:

.. list-table::
   :header-rows: 1

   * - Register
     - Release 1.0
     - Releases 1.1 to 1.4
   * - ``ID``
     - 0x4D460000 plus ``LANES``, 0x4D460002 as built
     - bits 31:16 0x4D46, bits 15:8 revision 1, bits 7:0 ``LANES``, 0x4D460102 as built
   * - ``STATUS``
     - bits 2:0 refused tap access of band 2 to 0, bits 31:3 read 0
     - bits 2:0 as before, bits 5:3 symbol clip of band 2 to 0, bits 31:6 read 0

Firmware written for release 1.0 must compare bits 31:16 of ``ID`` with 0x4D46 and take ``LANES`` from bits 7:0, test bits
2:0 of ``STATUS`` for refused accesses rather than compare the whole register with 0, and clear the clip bits at bring-up.
Firmware written for release 1.1 needs no change.

Each earlier release is built again from its release commit, in a git worktree under ``build/releases`` with a build
folder of its own. The worktree is made once and must stay at that commit.

.. list-table::
   :header-rows: 1

   * - Command
     - Builds
   * - ``make release-1.0``
     - release 1.0's final layout, from commit 1074a3c, in ``build/releases/1.0``
   * - ``make release-1.1``
     - both releases of commit 232a391 to sign-off with every project check, and their power at SS and FF
       (run r22), in ``build/releases/1.1``
   * - ``make release-1.1 RELEASE_GOALS=handoff``
     - release 1.1's hand-off folder, ``build/releases/1.1/build/moira_fde_eco1/handoff``
   * - ``make release-1.0 RELEASE_GOALS=handoff``
     - release 1.0's hand-off folder, ``build/releases/1.0/build/moira_fde/handoff``
   * - ``make release-1.2``
     - release 1.2's final layout, from commit c4620ea, in ``build/releases/1.2``
   * - ``make release-1.3``
     - release 1.3's final layout, from commit d3a1cc3, in ``build/releases/1.3``
   * - ``make handoff``
     - release 1.4's hand-off folder, ``build/moira_fde/handoff``

The chip must check again
=========================

Release 1.4 keeps the abstract but not the contents, so the chip must check again:

- flat timing of the block with release 1.4's netlist, SPEF and the new Liberty model of each corner, and its SDC by mode
  and corner
- the ``clk`` insertion delay at the block's clock pin as the new models give it, and the mean arrival of the hand-off
  folder's ``README.txt``, against which its tree must be balanced again
- the block's power at each corner in the chip's budget
- the chip's static drop from its bumps to the block's M9 straps with release 1.4's power
- DRC and LVS of the chip with release 1.4's merged GDS
- the scan chains' lengths in the chip's scan patterns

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
