r12: hold buffers by class
==========================

The layout signed off in r11 carried 5,894 hold buffers, 5.6 % of its placed cells. ``scripts/hold_buffers.tcl`` (``make
hold-classes``) classes each buffer by the path that it serves, at the fast corner on the final extraction with the flow's
constraints, in which ``scan_en`` is free as hold repair sees it. A buffer that reaches a macro pin or a scan input through
other hold buffers counts as macro or scan, and any other one is classed by the worst hold path through it. Every layout below
was built from a clean build folder at 8 threads, except the trial of the pin registers (4 threads).

Before
------

The flow of r11, rebuilt at commit 5d90e42:

.. code-block:: text

   hold buffers 5894 of 105400 placed cells (5.6 %), hold wns 6.3 ps
     class       buffers   share   ends per end   without     skew
     scan           3756   63.7%   3143    1.20    7.0 ps  14.5 ps  scan stitch, shift mode only
     macro          1017   17.3%    556    1.83   -8.1 ps   7.3 ps  register-file macro inputs
     functional     1021   17.3%    912    1.12   12.9 ps  20.3 ps  flop to flop within one clock
     crossing          0    0.0%      0    0.00    0.0 ps   0.0 ps  crossings between clk and reg_clk
     ports           100    1.7%     33    3.03  -24.2 ps   0.0 ps  from an input port or to an output port

"Without" is the median slack at the buffered ends less the cell delay of their hold buffers, an estimate. "Skew" is the
median late capture arrival less the early launch arrival, less the clock reconvergence credit. Typical paths, with the early
and late clock arrivals in ps:

============  ================================================================  ==============  ==============  =====================
Class         Path                                                              Launch          Capture         Slack with / without
============  ================================================================  ==============  ==============  =====================
scan          ``u_window...g_capture.value_q[16]`` to ``pair_q[762]/SI``        139.2 / 161.2   138.0 / 158.2   22.9 / 8.1 ps, 1 buffer
scan          ``scan_in[5]`` to ``u_ifft.stage1_q[20]/SI``                      port            147.5 / 169.3   38.0 / -27.7 ps, 5
macro         ``u_spectrum.pin_write_data_q[16]`` to ``u_macro/wdata_in[16]``   145.5 / 167.6   149.4 / 170.8   24.8 / -9.6 ps, 2
functional    ``u_weight_high.gain_product_im_q[8]`` to ``scaled_im_q[0]``      134.8 / 154.9   148.0 / 171.2   35.3 / 7.5 ps, 2
ports         ``adc_data[11]`` to ``u_input.adc_data_q[11]``                    port            143.2 / 163.9   20.9 / -24.0 ps, 3
============  ================================================================  ==============  ==============  =====================

Three of the classes come from the flow rather than the logic. The port class comes from the constraints: the ADC inputs
have a minimum input delay of 0 against the mean clock arrival, so each needs about 22 ps at the fast corner.

Scan stitch order
-----------------

The chains were stitched by location before the clock tree existed. Along the chains 8,985 of the 19,375 stitch pairs
crossed a leaf of the tree, 7,256 of them under different clock gates, and those pairs, with 16.4 ps of skew where they
were buffered, carried 3,701 of the 3,756 scan buffers. Pairs on one leaf carried 2. After the tree is built, the flops
between the ends of each chain are now put in the tree's order (``flow_scan_restitch``, commit 689a921): flops on one leaf
follow each other, and leaves that share a parent follow each other. The ends of each chain and the lockup latch stay where
they were. The leaf changes along the chains fell from 8,983 to 1,045, and the scan class from 3,756 buffers to 79, which
sit on the remaining 393 crossings between clock gates and behind the ``scan_in`` ports.

Hold repair on global routes
----------------------------

After the reorder the repair on global-route estimates found 12 ends below zero (worst -0.48 ps), and with the 5 ps margin
it inserted 1,139 buffers and resized 480 cells. A trial without that repair showed the routed design meeting hold by
+5.5 ps once extracted, before any repair after the clock stage. The final stage now extracts the routed design, repairs hold
there with the same margin, legalizes only new and resized cells and routes only their nets again (commit b153d74). The
layout tool still pads the ends that it finds too narrow for coupling and variation (946 ends, 813 buffers). The router
reported no violation after this incremental route.

Macro clock timing
------------------

Each macro hangs on the root of its wrapper's gated clock through its own ``BUFx16f``, which adds about 25 ps after the
gate. That is about one level of the register tree, so eight macros (the three spectrum buffers, the accumulators of bins 0
to 15 in bands 1 and 2, the overlap buffer and both reorder banks) were clocked 2 to 7 ps after their pin registers instead
of before them, and they carried 993 of the 1,017 macro buffers. The other seven led their pin registers by 15 to 18 ps and
carried 60 between them. Each macro input needs 39 to 43 ps after the launching edge, which is the view's 50 ps of hold and
8 ps of uncertainty less the clock reconvergence credit. Clocking every macro 20 ps earlier would leave 8 of 1,628 input
pins short of the margin.

A trial put the pin registers of every wrapper whose macro led them by less than 30 ps (slow corner) one or two buffers
further down the tree. The macro class fell from 1,053 to 175, but the hold need moved onto the paths into the pin registers
(418 of the functional buffers already ended there) and the functional class rose from 1,279 to 2,292, so the total rose from
2,517 to 2,707. The change cost more than it saved and was not kept. Clocking the macros earlier, the direction that would
not load the pin registers' inputs, needs a clock source ahead of the wrapper's gate and so a second gate for each macro,
which the frozen RTL does not have. The macro class is left as it stands.

A second trial moved the clock stage's hold repair into the final stage as well. It gave 2,304 buffers, more than with the
repair after the tree (2,113), so the clock stage keeps its repair.

Results
-------

The flow's own figures on its final extraction, setup at the slow corner and hold at the fast one:

=====================================  ========  ========  ===============  ==========  =========  ========
Layout                                 Commit    Hold      Scan / macro     Functional  Setup WNS  Hold WNS
                                                 buffers   buffers          buffers     (ps)       (ps)
=====================================  ========  ========  ===============  ==========  =========  ========
stitch by location (r11's flow)        5d90e42   5,894     3,756 / 1,017    1,021       +20.1      +6.3
chains in tree order                   689a921   2,517     79 / 1,053       1,279       +16.6      +7.4
pin registers delayed (trial)          none      2,707     143 / 175        2,292       +16.0      +6.5
hold repaired on the extraction        b153d74   2,113     76 / 1,020       914         +19.5      +7.4
all hold repair in the final (trial)   none      2,304     75 / 1,103       1,008       +22.9      +7.2
=====================================  ========  ========  ===============  ==========  =========  ========

The port class stayed at 100 to 118 buffers throughout. Scan shift through all eight chains and the equivalence check of the
routed netlist passed on the layouts of 689a921 and b153d74. The sign-off figures of the kept flow are those of r13.
