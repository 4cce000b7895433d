r08: slew of the macro clocks and of the repair cells
=====================================================

A sign-off run of the clocks, electrical and slack checks on an earlier
routed layout failed two checks::

    clocks      slew/func/TT: 96.897 ps (at most 60), g_band[1].u_band.u_accum1.pin_read_address_q[1]$_DFF_P_/CLK; 446 of 21561 pins over
    electrical  slew/func/SS: 31 pins over; worst rebuffer1020/A 0.3841 ns (at most 0.32), rebuffer1019/A 0.384 ns (at most 0.32)

Both failures were traced in the layout with a new script,
``scripts/clock_slew.tcl`` (``make clock-slew``). It gives the clock-pin
slew at the typical corner by clock net, with the driver, the loads and the
wire span of every net that has a pin over 60 ps, and the slew and
capacitance violations at the slow corner.

Clock pins
----------

In that layout each macro's clock pins still hung on a leaf net of its own
pin registers, as before r05. Two pins of 25 fF each on a leaf buffer sized
for about 30 flops took the whole leaf over the limit, on 14 of the 15
macros (worst net ``clknet_leaf_0_g_band_1__u_band_u_accum1__207_``, a
``BUFx12`` with 32 loads over 60 um). The present flow, which clocks each
macro from its gated root through a buffer of its own, already keeps every
register clock pin under 35 ps at the typical corner, so the tree needed no
new settings.

The macro clock pins themselves were at 108 ps after the tree and 95 ps at
the end, because a ``BUFx4`` drove both pins from the middle of the macro's
edge, up to 15 um from the pins. Sign-off does not count macro pins against
the 60 ps limit, but the macros' own slew limit is 227 ps at the slow
corner. The buffer is now a ``BUFx16f`` placed level with the clock pins,
which gives 31 ps. A ``BUFx12`` at the old place gave 70 ps after the tree.

Slew limits
-----------

Design repair ran only at placement. The cells that timing repair added
later were never held to the slew limit:

- in the earlier layout, setup repair had strung the scan enable through
  ``INVx1`` cells, each driving nine or ten ``INVx4`` over 30 to 38 um
  (``rebuffer993``, ``rebuffer675``);
- in the present flow, hold repair put a ``BUFx2`` or ``BUFx4`` in front of
  the write masks that one register shares among 9 to 23 macro mask pins
  (``hold13086`` to ``u_reorder.u_bank0``, 0.543 ns at the slow corner).

Design repair now keeps 20 % of every slew limit and 10 % of every
capacitance limit in hand, at placement and after the tree and global
routing, where it runs after setup repair and again after hold repair. Hold
repair runs once more after the second design repair, because a faster
edge can take hold slack back.

Results
-------

Both runs used the same RTL and synthesis. The flow's figures are its own
extraction with both corners in one session, the sign-off figures are from
``signoff run`` with ``--only clocks,electrical,slack``.

=========================================  ==============  ==============
Figure                                     Before          After
=========================================  ==============  ==============
register clock-pin slew, typical (flow)    28.0 ps, 0 over 34.5 ps, 0 over
macro clock-pin slew, typical (flow)       94.7 ps         30.9 ps
slew violations, slow (flow)               10              0
capacitance violations, slow (flow)        0               0
sign-off clock-pin slew, typical           27.4 ps, 0 over 33.7 ps, 0 over
sign-off clock skew                        28.8 ps         69.6 ps
sign-off slew violations, slow             10 (0.543 ns)   0 (0.176 ns)
setup WNS, sign-off (slow)                 +24.0 ps        +33.0 ps
hold WNS, sign-off (fast)                  +4.9 ps         +6.1 ps
setup WNS, final (flow)                    +19.8 ps        +20.1 ps
hold WNS, final (flow)                     +5.0 ps         +6.3 ps
hold buffers added                         7,127           5,894
cells, final                               106,700         105,400
SLVT share                                 15.0 %          15.4 %
congestion report entries                  27              11
router violations                          0               0
=========================================  ==============  ==============

After the change the clocks, electrical and slack checks passed every
item. Before it the clocks check passed its own items too, and failed only
because the pending list still named it.

Not checked
-----------

Only the clocks, electrical and slack checks of sign-off were run, on a
copy of the configuration that points at the run's own build. The clock
skew that sign-off reports rose by 41 ps, since the macros are now clocked
earlier; hold into and out of the macros was not looked at apart from the
slack check. The second hold repair after global routing found no failing
end, yet padded 1,469 ends that met narrowly, which costs about 0.6 % of
the cell area.
