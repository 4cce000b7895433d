r02: power grid from the static drop estimate
=============================================

The first grid dropped well over the specification's 3 % per rail. The
estimate feeds each rail only at its bumps, 50 um apart both ways, with VSS
offset from VDD by 25 um and the pattern centred on the die, each bump
feeding the M9 straps under its 16 um pad. Each macro draws 3 mW, and the
cells draw the slow corner's power at the default switching activity (about
7 W/mm2 over the block, well above the 4 W/mm2 of the review), so the
figures are an upper estimate.

Variants were tried on the placed design of r01, with the grid rebuilt and
everything else held.

=====================================================  ========  ========
Grid (strap width and pitch in um)                     VDD drop  VSS rise
=====================================================  ========  ========
M5 0.12/5.4, M6 0.288/5.4, M7 0.544/10.8, M8 and       5.46 %    6.29 %
M9 1.6/10.8 (first grid)
M5 and M6 at 2.7, M7 at 5.4, M8 and M9 as first        3.20 %    3.74 %
M5 and M6 at 2.7, M7 at 5.4, M8 and M9 2.0/6.0         2.43 %    2.56 %
=====================================================  ========  ========

The drop is set mostly by the M5 and M6 straps that carry current from the
rails up, and then by the spread over M8 and M9 between bumps. The last
variant was taken: M5 and M6 straps every 2.7 um, M7 every 5.4 um, and M8 and
M9 at their widest (2.0 um) every 6.0 um. It costs about 14 % of the M5
tracks and a quarter of the M6 tracks. The worst drops sit in dense
multiplier logic near the south edge, farthest from the VSS bumps.

On the design of r03 the grid gives 1.74 % on VDD and 2.20 % on VSS.

Not checked
-----------

The M9 straps moved, so the bump feed points of the sign-off configuration,
which follow the M9 straps, must be written again. The switching activity is
the default one, not the workload's. Current density was not judged.
