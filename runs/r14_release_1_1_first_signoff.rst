r14: both releases from a clean checkout, release 1.1's clock-pin slew missed
=============================================================================

A fresh clone of commit 686385c, with ``build/`` linked to an empty folder, ran ``make signoff SIGNOFF_FLAGS=--record``:
release 1.0 whole, then release 1.1 (``make ECO=eco1 signoff-one``). The flow ran with 8 threads and the command with 8
cores.

Release 1.0
-----------

Release 1.0 took 53 minutes from the empty folder and gave the figures of run r13 to the last digit: the flow is the same,
and only make's includes changed since. Its ``runs/signoff.csv`` rows came out unchanged.

.. code-block:: text

   SIGNOFF PASS moira_fde: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   RESET X PASS
   the RTL against the final netlist: Verdict: EQUIVALENT (exit 0)
   slow corner: 0 of 7 checks failed
   fast corner: 0 of 1 checks failed
   check_views: PASS
   SCAN SHIFT PASS

Setup +24.6 / +218.4 / +252.4 ps (``func`` SS / TT / FF), hold +7.3 ps (FF), static drop 1.39%, power 158.3 mW, 101,313
placed cells, as in r13.

Release 1.1
-----------

The ECO stage on release 1.0's final database added 384 cells (30 flops, 208 cone cells, the rest repeaters and hold
buffers), removed 56 cells of the release and moved none; its own timing on the extraction was setup +19.6 / +188.4 /
+235.1 ps (SS / TT / FF) and hold +7.4 ps (FF). The sign-off command then failed one check:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 734 s
   FAIL  clocks       14 of 16 items passed, 1515 s
           fail slew/func/TT: 112.27 ps (at most 60), g_band[0].u_band.u_symbols.symbol_clip_q$_DFF_P_/CLK; 51 of 19413 pins over
   OPEN  equiv        5 of 6 items passed, 1616 s
           error registers: 38 of 19428 registers' next states are undecided: g_band[2].u_band.u_weight_low.product_ii_q[10] ...

Every other check that had ended by then passed (lock, placement, size, grid, structure, design, parasitics, electrical,
slack, corners, bench, crossings, macros, coverage, lvs, exceptions, constrained, sdc, power, rtl, routing). The run was
stopped there, since the failure was known.

Diagnosis: the stage placed each new flop at the mean of the cells that its data connects to, then hung it on the nearest
leaf of its own clock gate's tree. Band 0's new output flag landed far from the sinks of its gate's leaf, and the long new
branch slowed the edge at every pin of that leaf: 51 clock pins over the 60 ps limit at TT. Repair cannot mend it, since
the release's clock tree is frozen. The stage had no clock-slew check of its own, and ``make clock-slew`` (a report) was
not run on the ECO layout.

Fix (commit 58b945d): each new flop is placed at the middle of the sinks of the nearest leaf of its own gate's tree, or of
the ungated tree for the three ``STATUS`` flags, and hung on that leaf; its cone is placed after it. ``make ECO=eco1
eco-clock-slew`` now fails on any clock pin over the limit, and ``make signoff`` and CI run it; on the layout of this run
it failed (4 clock nets with a pin over 60 ps at TT). Run r15 signs off release 1.1 with the fix.

The ``equiv`` item is the sign-off command's, and stands open under ``signoff/pending`` (specification, release 1.1 ECO;
``tools/README.rst``): the equivalence checker's two jobs prove the ECO netlist in its place.
