r17: both releases in one make signoff, each target check on its own layout
===========================================================================

A fresh clone of commit 07d6bd6 (which holds the target-check fix of be847ce) with ``build/`` empty ran ``make signoff
SIGNOFF_FLAGS=--record`` whole, on a machine with nothing else running: release 1.0 from synthesis to its sign-off and
project checks, then release 1.1 from the patch to its sign-off and project checks. It ran from 12:17:46 to 13:57:51 UTC,
1 hour 40 minutes (release 1.0 with its checks 56 minutes, release 1.1 with its checks 44), and ended with exit status 0.
The ``runs/signoff.csv`` that it wrote equals the committed file byte for byte, so it is not committed again.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS moira_fde: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN moira_fde_eco1 (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record

Release 1.0 gave r13's figures to the last digit. Release 1.1 gave r15's and r16's: the ECO stage printed the same report
line for line (44 s), and the ``equiv`` item left the same 38 registers of band 2's ``u_weight_low`` undecided, the
pending row with its ``tool:`` reason.

Project checks
--------------

Every project check passed on both releases:

.. code-block:: text

   release 1.0                                       release 1.1
   RESET X PASS                                      RESET X PASS (ID 4d460102, STATUS 0 after each reset)
   Verdict: EQUIVALENT (RTL against final netlist)   Verdict: EQUIVALENT (patched RTL against reference netlist)
                                                     Verdict: EQUIVALENT (reference netlist against ECO netlist)
   slow corner: 0 of 7 checks failed                 slow corner: 0 of 7 checks failed
   fast corner: 0 of 1 checks failed                 fast corner: 0 of 1 checks failed
   check_views: PASS (26 files)                      check_views: PASS (27 files)
   SCAN SHIFT PASS                                   SCAN SHIFT PASS
                                                     PASS: 0 of 16 checks failed (floorplan check, ECO database)
                                                     clock-pin slew 0 pins over 60 ps (worst 34.4 / 34.4 / 46.9 ps)
                                                     PASS: 38 of 38 registers with release 1.0's fan-in

Release 1.1's target check now reads release 1.1's layout, the fault that run r16 found:

.. code-block:: text

   pass slvt        13.5 % of standard cells (13674 of 101553), limit 35 %
   pass enable      249 of 249 endpoints reached from 11 replicas, 15 of 15 macros, 0 flops clocked every cycle
                    outside the list, worst setup slack 117.4 ps at g_band[2].u_band.u_window.g_time[13].u_clock_gate.u_icg/ENA
   pass broadcast   2112 endpoints from 96 source flops in 3 of 3 bands, worst setup slack 240.8 ps

These are the figures that run r15 had measured on the ECO layout; release 1.0's in the same run were 13,657 of 101,313,
+120.3 ps and +241.3 ps.

Figures
-------

.. list-table:: Release 1.1 against release 1.0, both from this run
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
   * - setup ``shift`` SS / TT / FF
     - +589.6 / +631.1 / +652.0 ps
     - +589.8 / +631.2 / +652.1 ps
   * - hold SS / TT / FF (both modes)
     - +19.6 / +12.0 / +7.3 ps
     - +19.5 / +12.0 / +7.4 ps
   * - power ``func`` TT, bench workload
     - 158.3 mW
     - 158.4 mW
   * - static drop ``VSS`` / ``VDD``
     - 1.39% / 1.26%
     - 1.39% / 1.26%
   * - placed cells, cell area
     - 101,313, 16,080 um\ :sup:`2`
     - 101,553, 16,109 um\ :sup:`2`
   * - scan chains
     - 2,422 or 2,423 flops
     - 2,426, 2,427, 2,426, 2,427, 2,427, 2,426, 2,426, 2,427 flops
   * - bench, coverage, mutants
     - 11 runs; 99.7% / 99.1%; 96.7% / 95%
     - 12 runs; 99.7% / 99.1%; 96.7% / 95%

Chain 4 of release 1.1 holds 2,350 ``clk`` flops, the lockup latch and 77 ``reg_clk`` flops; no new flop stands behind the
latch.

What the run does not show
--------------------------

- The hand-off manifests name commit 07d6bd6 and note one file that differed from it: the run's own log, written into
  the clone beside the sources (run r16 wrote its log outside the clone). The flow reads no log.
- The sign-off command's ``rtl`` item passed on both releases with 2,059 of about 60,500 compare points checked on 20,000
  random cycles rather than proved, as the command allows. The project's equivalence jobs prove the same RTL against the
  netlists for all compare points, under the same two limits as the command: ``scan_en`` held at 0 and the scan outputs
  left out.
- The sign-off command's own DRC ran on 68 of the die's 338 windows.
