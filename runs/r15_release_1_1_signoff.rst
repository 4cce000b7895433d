r15: release 1.1 signed off with the ECO's flops on their clock leaves
======================================================================

In the clone of run r14, after release 1.0 had been built and signed off there, the work tree was moved to commit 58b945d
(the ECO stage places each new flop at the middle of its clock leaf's sinks, and ``make ECO=eco1 eco-clock-slew`` checks
clock-pin slew). ``make ECO=eco1 signoff-one SIGNOFF_FLAGS=--record`` then rebuilt release 1.1 from the patch and ran the
sign-off command and every project check. Release 1.0's stages did not run again, since none of their inputs changed. It
took 58 minutes, beside a CI run on the same machine, and ended with exit status 0. The command added release 1.1's rows
to ``runs/signoff.csv``, which is committed from this run.

ECO stage
---------

.. code-block:: text

   fill taken out: 98055 cells
   logic without load removed: 56 cells
   new cells placed: 238, farthest from its target 5.63 um
   new registers clocked: 30, farthest 5.30 um from the mean of its leaf's sinks
   repeaters left on old scan links removed: 2 cells
   placed: slow setup -309.5 hold 19.1 ps; typical setup 14.5 hold 12.2 ps; fast setup 194.3 hold 7.5 ps;
   repair on estimates: 209 cells new or resized
   placed_repaired: slow setup 10.7 hold 19.1 ps; typical setup 173.0 hold 12.2 ps; fast setup 224.7 hold 7.5 ps;
   routed: slow setup 19.7 hold 19.8 ps; typical setup 189.9 hold 12.1 ps; fast setup 236.3 hold 7.5 ps;
   cells added 298 and fill 590, resized 0, removed 436 (378 of them fill), start cells moved 0
   final: slow setup 19.5 hold 19.8 ps; typical setup 189.7 hold 12.1 ps; fast setup 236.1 hold 7.5 ps;

The stage took 69 s. The copied cones came in 310 ps short at SS on placement estimates, since the reference's cells were
sized for its own netlist; the repair on estimates, with every cell and net of the release held, sized and buffered the new
logic, and hold met after the first route, so no second route ran. Scan chains: 2,426, 2,427, 2,426, 2,427, 2,427 (2,350
``clk`` flops, the latch, 77 ``reg_clk`` flops), 2,426, 2,426 and 2,427 flops.

Sign-off
--------

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 975 s
   PASS  clocks       16 of 16 items passed, 1794 s
   OPEN  equiv        5 of 6 items passed, 2139 s
           error registers: 38 of 19428 registers' next states are undecided: g_band[2].u_band.u_weight_low.product_ii_q[10] ...
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF OPEN moira_fde_eco1 (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record
   RESET X PASS
   the RTL against the reference netlist: Verdict: EQUIVALENT (exit 0)
   the reference netlist against the ECO netlist: Verdict: EQUIVALENT (exit 0)
   slow corner: 0 of 7 checks failed
   fast corner: 0 of 1 checks failed
   check_views: PASS
   SCAN SHIFT PASS
   PASS: 0 of 16 checks failed            (floorplan check on the ECO database)
   register clock pins: 19413, over 60 ps: 0, worst 34.4 ps ...   (eco-clock-slew, typical)
   PASS: 38 of 38 registers with release 1.0's fan-in               (eco-same-cones)

.. list-table:: Release 1.1 against release 1.0 (run r13, repeated in r14)
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - cells added, removed, moved, resized (``frozen``)
     - 
     - 298 (goal at most 476), 58 (at most 100), 0 (at most 0), 0
   * - nets rerouted (``frozen``)
     - 
     - 676 (at most 940)
   * - setup ``func`` SS / TT / FF
     - +24.6 / +218.4 / +252.4 ps
     - +24.5 / +218.5 / +253.3 ps
   * - setup ``shift`` SS
     - +589.6 ps
     - +589.8 ps
   * - hold FF / TT / SS
     - +7.3 / +12.0 / +19.6 ps
     - +7.4 / +12.0 / +19.5 ps
   * - power ``func`` TT, bench workload
     - 158.3 mW
     - 158.4 mW
   * - static drop ``VSS`` / ``VDD``
     - 1.39% / 1.26%
     - 1.39% / 1.26%
   * - placed cells, cell area
     - 101,313, 16,080 um\ :sup:`2`
     - 101,553, 16,109 um\ :sup:`2`
   * - clock-pin slew, worst (TT)
     - 33.2 ps
     - 33.2 ps
   * - enable and broadcast slack (SS)
     - +120.3 / +241.3 ps
     - +117.4 / +240.8 ps
   * - bench, coverage, mutants
     - 11 runs; 99.7% / 99.1%; 96.7% / 95%
     - 12 runs; 99.7% / 99.1%; 96.7% / 95%

The hand-off folder of release 1.1 (``make handoff``) holds 27 files with the patched copy's reference model, and its
manifest names release 1.1 and commit 58b945d; it notes ``runs/signoff.csv``, which the command had just written, as the
one file that differed from the commit.

The ``equiv`` item stays open under ``signoff/pending`` with a reason that starts ``tool:``: the reference built the two
multipliers of band 2's ``u_weight_low`` anew, the ECO netlist keeps release 1.0's cells there, and the command's ABC step
stops at ``-C 50000``. The equivalence checker's second job proves exactly those registers, and ``eco-same-cones`` finds
their fan-in unchanged from release 1.0.
