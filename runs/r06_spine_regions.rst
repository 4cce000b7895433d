r06: spine and register port regions
====================================

The floorplan puts the split and its broadcast register in a north-south
spine at the east side of the front end, and the register port at the south
edge below it. Without any guidance the placer did neither. On the placed
design of the two-lane RTL, ``u_split`` sat south-west of the reorder banks
and spilled into the band area, and ``u_regport`` landed in the middle of
band 2:

==========================  ==============  ==============  ==============
Unit (cells)                Mean x, y (um)  x, 10 to 90 %   y, 10 to 90 %
==========================  ==============  ==============  ==============
``u_split`` (11,600)        62.0, 28.9      31 to 89        8 to 54
broadcast register (96)     88.2, 46.6      78 to 96        26 to 73
``u_regport`` (570)         147.2, 42.0     98 to 160       22 to 55
``u_fft64`` (19,800)        28.1, 82.7      9 to 55         27 to 123
==========================  ==============  ==============  ==============

Change
------

The floorplan now creates two placement regions after the scan swap, each
with a group of the cells that match its unit's names. The spine holds
``u_split`` and ``u_reorder``. It is 30 um wide, ends 8 um short of the tap
column so that the taps' pin registers keep a lane of their own in front of
their pins, and runs from the register port's strip to the north edge of the
core. The register port's region is that 10.8 um strip along the south edge
below the spine, where its pins are. The regions guide global placement only
and are removed before repair and legalisation, because the legaliser keeps
every cell outside a group out of its region, and the hold and repair
buffers on the grouped nets would then be pushed away from their loads.

At two adaptation lanes the front end holds 30 % of the logic, so with the
spine at a quarter of the width it would be filled to 71 % against 59 % in
the bands. The tap column therefore moved from 25 % to 28 % of the core
width, which balances the two at about 64 % and 62 %. The core is unchanged.

Results
-------

Run A had a 32 um spine and a 5 um lane, run B the settings above. B also
left ``scan_en`` free in the flow (r07), which changes hold repair but not
placement; its routed figures carry a setup miss on ``scan_en`` from a first,
wrong exception, since mended.

=============================  ==========  ==========  ==========
Figure after placement         Before      A           B
=============================  ==========  ==========  ==========
setup WNS (ps)                 +23.6       +23.0       +22.5
hold WNS, ideal clocks (ps)    +21.5       +21.6       +21.5
enable paths (ps)              +173.2      +184.4      +164.3
broadcast paths (ps)           +239.9      +227.1      +150.6
cells                          111,314     111,874     111,830
SLVT share                     9.9 %       9.6 %       not read
utilization                    63.8 %      63.9 %      64.0 %
``u_split`` mean x, y (um)     62.0, 28.9  50.4, 74.3  47.7, 74.6
broadcast register x (um)      78 to 96    57 to 67    61 to 64
``u_regport`` mean x, y (um)   147.2, 42.0 51.4, 7.4   49.9, 7.6
overflow at global route       3           19          10
router violations              0           0           0
=============================  ==========  ==========  ==========

Timing after placement is unchanged within a picosecond, and the broadcast
paths keep over 150 ps. The broadcast register now stands in one column
along the spine, and ``u_regport`` at the south edge below it. Global
routing overflowed on more edges than before, all by one track with free
tracks beside them, at the west pin edge of the tap macros and once at a
spectrum macro. The wider lane of B halved that, and the router left no
violation in either run. The change was kept with the settings of B.

Not checked
-----------

Part of ``u_fft64`` (the last tenth) now lies east of the spine, in the
band stripes, because the front end is full at the target density. The
spine is held by the floorplan check (at least 90 % of each group's cells
inside its region) but the regions are not fences, so later stages can move
cells out of them.
