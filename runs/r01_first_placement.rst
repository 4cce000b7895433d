r01: first placement of the whole RTL
=====================================

The first complete RTL was synthesized and placed with the block's flow. It
meets the clock after placement, but it is far larger than planned, and the
first static drop estimate found the swapped scan flops off the supply.

Synthesis
---------

Synthesis gave 134,407 cells and 26,054 registers, against about 85,000
placed cells in the plan. The estimate of the layout missed the clock by
26 ps on the output path from a band's enable replica to ``b2_valid``, which
placement then closed.

========================  =======  =========
Unit                      Cells    Registers
========================  =======  =========
``g_band[b].u_band``      18,700   4,300
(each of three)
``g_lanes.g_pair[b]``     14,600   2,600
(each of three)
``u_fft64``               20,100   3,100
``u_split``               11,700   2,100
``u_reorder``             860      400
``u_input``               610      250
``u_regport``             560      170
========================  =======  =========

The three lane pairs hold a third of the cells. With two adaptation lanes a
single pair serves all bands; r04 takes that build through the flow.

Placement
---------

::

    setup wns 22.0 ps, tns 0.0 ps
    enable paths (10 replica flops): worst setup slack 90.0 ps
    broadcast paths (96 source flops): worst setup slack 204.6 ps

Placement with timing took 72 s and left every path with about 20 ps, the
margin that repair aims at. The floorplan and scan target check passed on
every item.

Faults found
------------

The first drop estimate warned that 26,065 instances drew no current. The
scan swap recreates each flop, and the new instances had no supply
connection, because the global connection had run before the swap. The
flow now connects supplies again after the swap, after the stitch and at the
end of placement.

The wildcard for the fast libraries matched two views of the SIMPLE group,
and the newer one lacks some timing groups. The library list now names each
view by its date.
