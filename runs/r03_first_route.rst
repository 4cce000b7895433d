r03: clock tree, routing and extraction
=======================================

The whole flow ran from synthesis to an extracted, routed database on one
copy of the RTL. Every stage met setup at the slow corner, the router left no
violation, and the floorplan and scan check passed on every item. Timing
before extraction rests on estimated wires, and the macros' timing on their
typical-only views, so the figures are estimates.

Outline
-------

Synthesis gave 136,802 cells with 26,640 registers. With each flop counted
at the area of its scan twin, the cells take 21,720 um2 and the macros
3,745 um2 (ten 8.36 x 28.0 um and five 8.36 x 33.6 um). At 63 % the core
needs 40,421 um2, which at 2:1 is 142.2 um high, above the 108 um that three
stacked 33.6 um spectrum macros need. Rounded up to whole rows and to the
placement and track grid, the core is 284.256 x 142.290 um and the die,
with 2.16 um margins, 288.576 x 146.610 um.

Stages
------

==========  =========  ===  ========  =======  =======  ========
Stage       WNS (ps)   TNS  Hold      Cells    SLVT     Time (s)
==========  =========  ===  ========  =======  =======  ========
synthesis   -42 (est)  n/a  n/a       136,802  0 %      29
floorplan   n/a        n/a  n/a       136,787  0 %      6
placement   +22.5      0    +20.4     140,862  9.0 %    91
clock       +7.7       0    +5.7      154,647  11.9 %   57
route       +18.1      0    +6.3      156,242  11.8 %   85
final       +15.3      0    +1.8      156,242  11.8 %   28
==========  =========  ===  ========  =======  =======  ========

Hold before the clock tree is with ideal clocks. The routed figures are on
global-route estimates, the final ones on the extracted parasitics read back
for each corner. The whole flow took six minutes with 8 threads; placement
shared the machine with other runs.

The worst setup slack on paths from the enable replicas was +95.5 ps after
placement and +94.3 ps at the end, and on paths from the broadcast register
+305.1 and +292.0 ps. The band outputs kept over 100 ps and the ADC inputs
over 190 ps. The ten worst paths after placement all end at about +23 ps,
the margin that repair aims at, inside the FFT multipliers and the bands'
weight multipliers, with no unit standing out.

The clock tree of ``clk`` has a latency of 294 to 312 ps and a skew of 18 ps,
with the macros' clock pins hung on the leaf nets of their own pin registers
after the tree was built. Hold repair over both corners added 12,420
buffers, nearly all before the macros' inputs, which need about 50 ps of
hold at the fast corner. The cell area grew 6.5 % in this stage (21,953 to
23,383 um2), the tree included.

Global routing left 4 edges over their adjusted capacity, each with free
tracks, and detailed routing ended with no violation in 26 s.

Not checked
-----------

Timing ran on the functional constraints only; the shift mode was not timed
by the flow. No full sign-off run was made on the routed design. The early
sign-off run on the placed DEF failed one item: ``scan_out[4]`` ends the
chain that carries the ``reg_clk`` flops, so it is launched by ``reg_clk``
while the functional constraints time it against ``clk``, with hold cut
between the clocks.
