=====================
Moira-FDE integration
=====================

Moira-FDE is delivered as one flat hard block, ``moira_fde``, built with two adaptation lanes. The chip places four of them,
one per lane, between the ADC rate-matching FIFO on the west and the demapper and FEC on the east. This document lists what
the chip must provide and what it receives. The ports and registers are specified in the interface document.

Views
=====

.. list-table::
   :header-rows: 1

   * - View
     - Made by
     - Contents
   * - GDS
     - ``make final``
     - the routed block with its cells, macros left as the kit's abstracts
   * - LEF
     - ``make views``
     - outline, pins on M4 to M7 at their edges, obstructions on M1 to M9, supply pins on M9
   * - Liberty
     - ``make views``
     - one timing model per corner (SS, TT, FF), written from the routed block with the block's SDC
   * - Netlist
     - ``make final``
     - the routed netlist, with scan chains stitched
   * - SPEF
     - ``make final``
     - parasitics of the routed block, one file per corner
   * - SDC
     - ``constraints/``
     - ``moira_fde_func.sdc`` and ``moira_fde_shift.sdc``
   * - Reference model
     - ``model/mfmodel``
     - the bit-exact Python model of the block

Clocks and timing budgets
=========================

``clk`` must arrive at 709 ps with at most 21 ps of setup and 8 ps of hold uncertainty, and ``reg_clk`` at 5 ns, asynchronous
to it. The block's port budgets count from the mean clock arrival at its registers, so the chip's clock tree must deliver
``clk`` to the block's clock pin with the same insertion as to the FIFO's and the demapper's registers, less the block's own
insertion delay given in its Liberty model.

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

Every input is timed with a ``BUFx4_ASAP7_75t_R`` driver and every output with a 5 fF load. ``rst_n`` and ``reg_rst_n`` are
asynchronous and each enters a two-flop synchronizer, so the chip may drive them from any clock. Both must be asserted at
power-up.

Enable
======

``adc_valid`` is the block's only flow control. The block consumes one word in each cycle with ``adc_valid`` high and
produces output symbols only in such cycles, so the FIFO may drop ``adc_valid`` in any cycle (about one cycle in 64 when the
recovered sample clock runs slow) without affecting the results. The demapper must accept a symbol in every cycle in which
``b*_valid`` is high, because the block cannot stall.

Register access
===============

The host drives the four-phase handshake on ``reg_clk``. After reset every band is frozen with unknown taps, so the host
must load all 96 taps while ``adc_valid`` runs (tap accesses wait for enabled cycles), then set the gains and QAM orders and
release freeze. With the 200 MHz handshake one access takes about 65 cycles of ``clk``.

Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, at 0.7 V nominal (0.63 V at the slow corner). Its own grid runs from M1
to M7, and it carries the chip grid's M8 and M9 straps, which the chip connects to its bumps above the block. The static
drop limit of 3% is shared between the levels: the block's own analysis feeds the grid at the bump sites above it, so the
chip's drop from the bumps to the block's M9 straps adds to it and must be budgeted by the chip.

The router takes signals on M2 to M7 and the clock trees on M4 to M7, and M8 and M9 hold only the grid straps. The LEF
abstract obstructs every layer from M1 to M9 over the whole outline, so the chip router keeps its wires off the block. No
run has checked chip wires over the block between the straps.

Scan
====

The block has 8 scan chains, from ``scan_in[i]`` to ``scan_out[i]``, shifted at 10 ns with ``scan_en`` high. The chip
connects them to its scan controller. The chain that ends in the ``reg_clk`` flops passes a lockup latch where it enters
them, so both clocks may be pulsed together from the tester.
