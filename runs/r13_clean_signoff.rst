r13: whole sign-off from a clean checkout
=========================================

A fresh clone of commit 1074a3c, with ``build/`` linked to an empty folder, ran ``make signoff SIGNOFF_FLAGS=--record``
whole: synthesis, the flow to GDS with the hold repair of the final stage, the sign-off command, then the four-state reset
simulation, the equivalence check, the target checks, the hand-off views and their check, and the scan shift simulation. The
flow ran with 8 threads and the command with 8 cores. It took 52 minutes and ended with exit status 0. The command wrote
``runs/signoff.csv``, which is committed from this run.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 675 s
   PASS  electrical   13 of 13 items passed, 653 s
   PASS  clocks       16 of 16 items passed, 1925 s
   PASS  ir           2 of 2 items passed, 2000 s
   PASS  drc          3 of 3 items passed, 2301 s
   PASS  lvs          7 of 7 items passed, 771 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS moira_fde: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   RESET X PASS
   Verdict: EQUIVALENT (exit 0)
   slow corner: 0 of 7 checks failed
   fast corner: 0 of 1 checks failed
   check_views: PASS
   SCAN SHIFT PASS

The ``record`` check had nothing to compare because ``--record`` renews the file. ``antenna`` is not applicable because the
kit has no antenna rules.

Target checks
-------------

``make check-targets`` on the final database with its extraction, one corner a session:

.. code-block:: text

   pass slvt        13.5 % of standard cells (13657 of 101313), limit 35 %
   pass enable      249 of 249 endpoints reached from 11 replicas, 15 of 15 macros, 0 flops clocked every cycle outside
                    the list, worst setup slack 120.3 ps at g_band[2].u_band.u_window.g_time[13].u_clock_gate.u_icg/ENA
   pass broadcast   2112 endpoints from 96 source flops in 3 of 3 bands, worst setup slack 241.3 ps
   info utilization 65.1 % with taps, 64.9 % without, of a 30557 um2 core
   info clk         insertion 274.2 / 288.3 / 354.4 ps (min / mean / max) at 19305 registers, skew 80.1 ps
   info macros      15 macros on clk at 275.0 to 308.2 ps, -44.2 to +9.0 ps from their pin registers
   info reg_clk     insertion 83.4 / 83.9 / 84.3 ps (min / mean / max) at 77 registers, skew 0.9 ps
   info hold        worst hold slack 7.4 ps at g_band[1].u_band.u_window.pair_q[54]$_DFF_P_/SI   (fast corner)

The insertion figures are late arrivals at the slow corner with the 5% derate, so they lie above the sign-off command's
latency (266.5 ps). The macros' offsets are from the mean arrival at their pin registers, from 44.2 ps ahead to 9.0 ps
behind (run r12 gives them at the fast corner). Each check was seen to fail on a bad input (verification document, checks of the
layout). The negative-slack branches of the enable and broadcast checks failed with the ``clk`` period cut to 440 ps in a
copy of the constraints (-148.7 ps and -27.7 ps), on the layout of this flow built earlier.

Hand-off
--------

``make handoff`` wrote 26 files, among them the GDS (146,259,758 bytes), the SPEF (98,115,021), the routed netlist
(32,178,125) and the one with supply connections (37,622,471), the three timing models (451,683 to 482,891), the LEF
(32,048), six resolved constraint files (52,807 to 53,073), the three arrival files and the reference model. The manifest
names commit 1074a3c and notes two files that differed from it in the clone, ``runs/signoff.csv``, which the command had
just written, and the routed picture, drawn there during the run. Neither is read by the flow. ``make check-views`` passed
with the smallest margins of the integration document, among them 54.5 ps of input hold at ``reg_req`` (SS) and 83.4 ps
of early clock-to-output at ``scan_out[3]`` (SS).

Checks seen to fail
-------------------

Each of the project's new checks was run once on a bad input, on copies of the layout and views of this flow built before
this run, and failed with a non-zero status:

- ``make check-targets``: SLVT cells swapped in for every second RVT or LVT cell (57.7%), the enable of the forward FFT's
  clock gate cut (248 of 249 reached), the replicas renamed (0 reached), a macro deleted (14 of 15), a flop moved to its
  gate's input clock (1 flop clocked every cycle outside the list), the broadcast registers renamed (no path), the
  ``reg_clk`` port's loads cut (no register clock pins), a missing SPEF (session did not finish), and the ``clk`` period cut
  to 440 ps in a copy of the constraints (enable -148.7 ps, broadcast -27.7 ps).
- ``make check-views``: a model deleted, ``b0_valid`` moved to y = 10 um on the east edge, the slow hold arc of
  ``adc_valid`` raised by 150 ps (short by 45.4 ps), ``reg_addr[9]`` removed from one SDC, an unparsed line added to a
  model, the LEF size changed, and a truncated GDS against its manifest.
- ``make hold-classes``: a placed database without hold buffers.
- ``make check-route``: a final database without the router's report.
- ``make reset-x``: a copy of the RTL whose band symbol-valid register keeps its value in reset (2 failures).

Against r11
-----------

=====================================  ====================  ====================
Figure                                 r11                   r13
=====================================  ====================  ====================
setup slack, func, SS / TT / FF (ps)   +33.0 / +220.8 /      +24.6 / +218.4 /
                                       +251.8                +252.4
setup slack, shift, SS (ps)            +610.2                +589.6
hold slack, worst (FF) (ps)            +6.1                  +7.3
clock latency, skew (ps)               266, 69.6             267, 73.1
clock-pin slew, typical (ps)           33.7                  33.2
port skew (ps)                         8.8                   8.3
static drop, worst rail                1.39 % (9.7 mV)       1.39 % (9.7 mV)
power (mW)                             158.8                 158.3
DRC beyond stock, router violations    0, 0                  0, 0
placed cells, cell area (um2)          105,400, 16,396       101,313, 16,080
hold buffers                           5,894                 2,113
SLVT share                             15.4 % (flow's)       13.5 %
enable slack, broadcast slack (ps)     +134.5, not measured  +120.3, +241.3
=====================================  ====================  ====================

The RTL, synthesis and floorplan are those of r11. The flow now reorders the scan chains by clock-tree leaf and repairs hold on
the extraction of the routed design (run r12), which removed 3,781 hold buffers and 4,087 placed cells. Setup at SS fell by
8.4 ps, on a path inside band 1 (``u_window.pair_q[44]`` to ``u_weight_high.gain_product_im_q[22]``) that hold buffers do
not touch. The setup repair after the tree and after global routing now sees a different design. The enable slack of r11
was the placed figure of run r08. The skew grew by 3.5 ps and stays inside every port budget.

An earlier clean-checkout run of commit 8788970, with the reordered chains but hold still repaired on global routes, also gave
SIGNOFF PASS with every project check passing (setup +24.8 ps at SS, hold +7.2 ps, 101,717 placed cells, 2,517 hold
buffers). Its figures were not recorded.

Not checked
-----------

Power was computed in ``func`` mode only. The sign-off command gives it at TT. ``make power-corners`` then ran the command's
power check alone on the same build at SS and FF (150.1 and 173.9 mW, in 14 and 12 minutes), after the configuration gained
the ``power_corner`` variable, whose default is TT. No bench run gives a shift workload. The register files' timing, power
and drop rest on their typical-only views and are estimates. The DRC deck ran on a sample of the die's windows, as the
command does on a die of this size. The one SPEF serves every corner, since the kit has one set of RC rules.
