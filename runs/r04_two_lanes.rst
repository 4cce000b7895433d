r04: two adaptation lanes
=========================

With six lanes the block synthesized to 136,802 cells (r03), above what
sign-off fits on this machine in one level. The top now defaults to two
lanes, one lane pair shared by the three bands, and this run took that RTL
through the whole flow unchanged.

Size and outline
----------------

=====================  =======  =========
Unit                   Cells    Registers
=====================  =======  =========
``g_band[b].u_band``   19,100   4,300
(each of three)
``g_lanes.u_lanes``    15,560   2,600
``u_fft64``            20,130   3,060
``u_split``            11,720   2,060
``u_reorder``          860      400
``u_input``            450      250
``u_regport``          570      170
top level              320      10
total                  107,440  21,560
=====================  =======  =========

The cells with scan flops take 17,221 um2 and the macros 3,745 um2, so at
63 % the core needs 33,280 um2: 129.0 um high at 2:1, above the 108 um
floor. On the row and track grid the core is 257.904 x 129.060 um and the die
262.224 x 133.380 um. Each band stripe is 43 um high around its 33.6 um
spectrum macro.

Results
-------

==========  ========  ===  ========  =======  =======  ========
Stage       WNS (ps)  TNS  Hold      Cells    SLVT     Time (s)
==========  ========  ===  ========  =======  =======  ========
synthesis   -21 est.  n/a  n/a       107,440  0 %      37
placement   +22.8     0    +22.3     111,150  9.3 %    51
clock       +12.5     0    +5.5      123,693  9.5 %    52
route       +18.4     0    +5.4      125,248  11.0 %   64
final       +19.5     0    +3.7      125,248  11.0 %   16
==========  ========  ===  ========  =======  =======  ========

After placement the worst slack from the enable replicas was +115.9 ps and
from the broadcast register +302.2 ps; at the end they were +93.9 and
+300.3 ps. The ten worst paths after placement, all between +22.8 and
+25.3 ps, lie in the bands' weight multipliers and IFFT and in the FFT's
twiddle multipliers. The tree of ``clk`` has a latency of 270 to 299 ps
and 29 ps of skew, and hold repair added 11,544 buffers, nearly all before
macro inputs. Global routing left 13 edges over their adjusted capacity,
each with free tracks, and the router left no violation. The static drop
estimate gives 2.16 % on VDD and 2.19 % on VSS, and the floorplan and scan
check passed on every item.

Placement
---------

The front end lies where the floorplan puts it: ``u_input`` at the west edge
(mean x 12 um), ``u_fft64`` in the west quarter (27 um) and ``u_reorder`` at
its banks (54 um). The placer put ``u_split`` south of the banks (mean y
29 um of 129) rather than along the whole spine, and the shared lane pair in
the east of the middle stripe beside the accumulator columns (215, 55 um),
which pushed part of band 1 north. No unit is fenced, and every path met.
