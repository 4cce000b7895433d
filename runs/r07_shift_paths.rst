r07: shift paths in the flow, frozen outline and hand-off views
===============================================================

Up to r06 every stage read the functional constraints, which hold
``scan_en`` at 0. The timer then disables the scan input's arcs and checks,
so hold repair never saw the chains, which the shift mode times at 10 ns.
On the final database of r06 the flow's constraints with ``scan_en`` free
found the chains met by chance (worst hold +5.7 ps at the fast corner, on a
scan input in band 1's IFFT). The one miss was the enable itself: ``scan_en``
to a scan flop's SE pin, -38.1 ps, against the tree's latency.

Change
------

The flow reads its own constraints, ``flow/moira_fde/flow.sdc``, which take
the functional file and lift the case analysis on ``scan_en``. Setup from
``scan_en`` is bounded to the 6 ns that the shift mode leaves it. A first
try with a multicycle path lost to the bounds between the two clocks, and
the reg_clk flops' SE pins then missed setup by 43 ps after the tree. The
sign-off modes are unchanged and still hold ``scan_en`` by case analysis.

The outline is frozen at the core of the derivation in r04 and r06,
257.904 x 129.330 um in a 262.224 x 133.650 um die. Against it the start
utilization may fall as the RTL changes, and the floorplan check fails if it
rises more than one point over 63 %.

``make final`` now also streams the GDS, and ``make views`` writes the LEF
abstract and, one session a corner, the timing model and SPEF of the slow,
typical and fast corners.

Results
-------

This run took the RTL of the band's kept-half IFFT, which arrived during the
work: 98,729 cells after synthesis against 107,490, so the frozen core
started at 59.3 %.

==============================  ==============  ==============
Figure                          r06 RTL, before This run
==============================  ==============  ==============
cells after synthesis           107,562         98,729
setup WNS, final (ps)           +17.3           +25.4
setup TNS (ps)                  0               0
hold WNS, final (ps)            +5.7            +6.0
overflow at global route        3               2
router violations               0               0
cells, final                    123,798         113,163
cell area, final (um2)          18,562          17,326
utilization, final              67.1 %          63.4 %
SLVT share                      11.2 %          11.1 %
static drop VDD, VSS            1.91, 1.74 %    1.72, 1.50 %
==============================  ==============  ==============

The before column is the flow of r05 on the RTL of r06. Its hold figure
leaves out the chains; this run's includes them. The static drop is the
early estimate on the placed design. Detailed routing left no violation,
and the routed design has no unrouted net and no open. The layout checks of
sign-off (placement, macros, grid, routing, antenna) passed every item on
the final DEF; each of them failed only because the list of pending items
still names it. They took 16 minutes, most of it in the routing check. The
early sign-off run on the placed DEF passed its five checks in 5 minutes,
and ``make ci-flow`` took 4 minutes with 8 threads, synthesis included.

Not checked
-----------

DRC, LVS, timing and the static drop of sign-off were not run on this
layout. The shift mode's own constraints were not timed by the flow, because the
kit's clock-gate view passes no rising edge with its test enable held at 1.
``scan_out[4]`` is launched by the reg_clk flops at the end of chain 4. On
the database of r06 the functional constraints still gave it an output delay
on ``clk``, so the flow timed it only by the 709 ps bound between the clocks
(+164 ps) and never for hold. The constraints now give each scan output the
clock of the flop that ends its chain, and this run times ``scan_out[4]`` on
reg_clk: +2,476 ps of setup against its 2.25 ns budget and +95.5 ps of hold.
