r23: release 1.2 from a clean checkout
======================================

Release 1.2 builds release 1.1's function from the RTL again, with a clock gate on each register-file port, the macros
clocked ahead of their pin registers, 1,035 spare cells, and release 1.0's outline, pins and pin order. A fresh clone of
commit 49125de with ``build/`` empty ran ``make signoff SIGNOFF_FLAGS=--record`` from 19:21:11 to 19:52:07 UTC, 31 minutes,
at 8 threads with nothing else running, and ended with exit status 0. The target built release 1.0 from its release
commit for the frozen start beside release 1.2's flow, then ran the sign-off command, every project check and the power
corners step.

.. code-block:: text

   SIGNOFF PASS moira_fde: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every project check passed: RESET X PASS, the equivalence checker EQUIVALENT on the routed netlist against the RTL,
the target checks 0 of 8 failed, the hold-buffer classes within their limits, ``check_views: PASS`` on the hand-off
folder, SCAN SHIFT PASS through the eight chains, the floorplan check 0 of 18 failed, and the power corners step (SS
117.07 mW, FF 141.21 mW, within release 1.1's 150.14 and 173.99 mW). The sign-off command's ``frozen`` item kept
ports, pins, pin order and outline against release 1.0's final DEF, and its ``goals`` item held the power goal of at most
129.2 mW.

Trials that shaped the run
--------------------------

Trial layouts of the same RTL, each with the whole flow at 8 threads, found three faults before this run:

- The first clock stage with port gates cut the macro class of hold buffers from 1,020 to 1, but the final repair then
  padded 1,579 ends on the extracted routes for one end below its 5 ps margin, most of them flop-to-flop paths that met
  it, and the total stayed at 2,235. The final repair now mends only the ends below the margin (commits 652a846 and
  198b985): 657 hold buffers, and hold met at sign-off (+5.3 ps) on that trial.
- The folded RTL synthesized at medium effort to 99,484 cells, 2.2% more area than release 1.0's, and filled 64.2% of
  the frozen core at the start, above the floorplan check's one point over 63%. Synthesis at high effort gives 93,854
  cells and 62.6% (commit 7912430).
- A first whole run (not recorded) failed the ``frozen`` item on 89 moved pins and 74 changes of pin order: the pin
  placer places by the netlist, which changed. The floorplan now places the pins from a table written from release
  1.0's final DEF (commit 8eaca41). The same run showed release 1.0's build taking the caller's synthesis effort, which
  its own Makefile sets only when none is given; past releases now build from a clean environment (commit 42470d1).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (runs r21, r22)
     - Release 1.2 (run r23)
   * - power, ``func``, SS / TT / FF
     - 150.14 / 158.35 / 173.99 mW
     - 117.07 / 125.48 / 141.21 mW
   * - register files, clock tree (TT)
     - 107.3 mW (release 1.0), 8.0 mW
     - 74.37 mW, 8.54 mW
   * - hold buffers: all, macro, functional, ports, scan
     - 2,113, 1,020, 914, 103, 76 (release 1.0, r22)
     - 702, 0, 599, 64, 39
   * - synthesized cells, placed cells
     - 95,643, 101,553
     - 93,854, 99,884 (1,035 spare)
   * - setup WNS ``func`` SS / TT / FF
     - +24.5 / +218.5 / +253.3 ps
     - +23.1 / +207.1 / +238.5 ps
   * - setup WNS ``shift`` SS / TT / FF
     - +589.8 / +631.2 / +652.1 ps
     - +619.7 / +650.9 / +665.0 ps
   * - hold WNS SS / TT / FF (both modes)
     - +19.5 / +12.0 / +7.4 ps
     - +13.7 / +9.4 / +5.2 ps
   * - SLVT share
     - 13.5%
     - 10.7% (10,703 of 99,884)
   * - utilization with taps, at the start
     - 65.2%, 62.9%
     - 65.1%, 62.6%
   * - enable paths, worst setup slack (SS)
     - +117.4 ps, 249 endpoints
     - +101.5 ps, 279 endpoints (the 30 port gates added)
   * - broadcast paths, worst setup slack (SS)
     - +240.8 ps, 2,112 endpoints
     - +132.1 ps, 2,113 endpoints
   * - static drop ``VSS`` / ``VDD``
     - 1.39% / 1.26%
     - 1.38% / 0.85%
   * - ``clk`` insertion at SS (min / mean / max), skew
     - 274.3 / 288.5 / 354.5 ps, 80.2 ps
     - 269.9 / 296.7 / 340.6 ps, 70.7 ps

The power came out at the specification's estimate of 125.4 mW. The macros lead their pin registers by 25.1 to 58.3 ps
at the fast corner and 41.6 to 97.4 ps at the slow corner (``macro_clock_lead.rpt``; four macros hang one tree level
above their wrapper's gate, eleven two levels), with the read and write edges of a macro at most 0.6 ps apart. The
broadcast figure now ends at ``scan_out[1]``: a broadcast register is the last flop of chain 1 in this build, and its
path to the scan output counts among the 2,113.

.. code-block:: text

   class       buffers   share   ends per end   without     skew
   scan             39    5.6%     23    1.70   -6.9 ps  14.4 ps  scan stitch, shift mode only
   macro             0    0.0%      0    0.00      - ps     - ps  register-file macro inputs
   functional      599   85.3%    381    1.57    5.7 ps  47.7 ps  flop to flop within one clock
   ports            64    9.1%     32    2.00  -25.8 ps     - ps  from an input port or to an output port
   limits
     pass macro      0 hold buffers, limit 100
     pass total    702 hold buffers, limit 1300

What the run does not show
--------------------------

- In the flow's own constraints, one corner loaded, the fast corner's worst hold slack is -3.2 ps at
  ``u_input.adc_data_q[29]`` from its input port (target check ``info hold``, hold-class report), where release 1.0 gave
  +7.4 ps. The final repair, with both corners loaded, saw +5.1 ps there. The sign-off command's timing in the
  ``func`` constraints gives +5.2 ps at FF, so hold is met, but the flow's view of the ADC port budget is not.
- The register files' timing and power rest on typical-only views and are estimates.
- The sign-off command's ``rtl`` item checked compare points on random cycles, and its DRC ran on 68 of the die's 338
  windows. Its ``mutants`` item left the two known kinds of survivor (reorder write counter, commutator reset term);
  none adds only idle macro clock edges.
