=======================
Moira-FDE release notes
=======================

Release 1.4
===========

Release 1.4 mends the register port and is built again from the RTL with release 1.3's flow, on release 1.0's outline,
pins and pin order, so that the LEF abstract is unchanged. Run r26, one ``make signoff`` from a clean checkout of commit
986a895, gave SIGNOFF PASS with 29 checks passed, and every project check passed on the same build. The register map,
``ID`` (0x4D460102 as built) and every other function are release 1.3's.

Change
------

- The register port takes a request's fields at the edge that registers it, in every state of the port. In release 1.3
  a request raised at the first falling edge that saw ``reg_ack`` low was registered while the port still waited for the
  previous access to end, and if ``reg_rst_n`` then dropped it, the port performed the previous access again. A write
  acknowledged before an ``rst_n`` was then in force after it, and a ``STATUS`` clear could be performed twice (interface,
  handshake and resets).
- ``make release-1.3`` builds release 1.3's final layout from its release commit d3a1cc3.

Sign-off figures
----------------

- Power in ``func`` 117.23 / 125.36 / 141.04 mW at SS / TT / FF, register files 74.37 mW at TT. The goal is at most
  129.2 mW at TT, and the power corners step holds SS and FF to release 1.1's 150.14 and 173.99 mW.
- Setup slack +20.2 / +211.5 / +246.8 ps in ``func`` at SS / TT / FF, +624.2 ps in ``shift`` at SS, hold slack +20.5 /
  +12.0 / +4.3 ps, TNS 0.
- 1,025 hold buffers, none at a macro input.
- Static drop 1.38% on ``VSS`` and 0.85% on ``VDD``. 92,896 synthesized and 99,227 placed cells, 62.4% of the core at the
  start; SLVT 13.0%; enable slack +103.5 ps over 279 endpoints; broadcast +240.9 ps over 2,112 endpoints.
- Bench 12 runs, coverage 99.7% of lines and 99.1% of branches, mutants 96.7% and 90% caught (one survivor is caught by
  the register port's unit bench), gate-level simulation of the routed netlist passed; the equivalence checker proves
  the routed netlist equal to the RTL.
- Chains of 2,426 and 2,427 flops; the 69 spare scan flops are on none.

Open items
----------

- The ``reg_rst_n`` rules of the register port hold for a ``clk`` period of at most that of ``reg_clk``. With ``clk``
  slower, from 6 ns on in a probe of the port, an access raised a cycle or more after a release that cut an access can be
  acknowledged with the cut access's data or lost.
- The register files' timing and power rest on typical-only views and are estimates, their GDS cells are empty, the DRC
  deck runs on sampled windows, one RC set serves every corner, and power is computed in ``func`` only.
- Release 1.1's sign-off stays SIGNOFF OPEN on its pending ``tool:`` row, as written below.


Release 1.3
===========

Release 1.3 repairs the register port and is built again from the RTL with release 1.2's flow, on release 1.0's
outline, pins and pin order, so that the LEF abstract is unchanged. Run r24, one ``make signoff`` from a clean checkout
of commit df6678a, gave SIGNOFF PASS with 29 checks passed, and every project check passed on the same build. The
register map, ``ID`` (0x4D460102 as built) and every other function are release 1.2's.

Change
------

- The register port takes the access fields only at ``reg_clk`` edges where ``reg_req`` is high. In release 1.2 a request
  that ``reg_rst_n`` dropped one cycle after it was registered was performed with the fields that the host drove after
  dropping it, so a read could become a write of a configuration register or a tap.
- The forward level of the port's crossing falls when the done level is first seen, at the acknowledge. In release 1.2
  an ``rst_n`` asserted just after an acknowledged access, with the request dropped or still held, performed that access
  a second time after the reset. The interface gives the reset's windows (resets).
- The target check leaves ports out of the broadcast endpoints and counts them, so that a chain that ends on a
  broadcast register no longer sets the figure at a port's budget.
- ``make release-1.2`` builds release 1.2's final layout from its release commit c4620ea.

Sign-off figures
----------------

- Power in ``func`` 117.26 / 125.43 / 141.14 mW at SS / TT / FF, register files 74.37 mW at TT. The goal is at most
  129.2 mW at TT, and the power corners step holds SS and FF to release 1.1's 150.14 and 173.99 mW.
- Setup slack +23.5 / +208.7 / +239.8 ps in ``func`` at SS / TT / FF, +626.3 ps in ``shift`` at SS, hold slack +15.1 /
  +10.5 / +4.8 ps, TNS 0.
- 501 hold buffers, none at a macro input.
- Static drop 1.38% on ``VSS`` and 0.85% on ``VDD``. 93,907 synthesized and 99,418 placed cells, 62.7% of the core at the
  start; SLVT 12.2%; enable slack +108.9 ps over 279 endpoints; broadcast +221.5 ps over 2,112 endpoints.
- Bench 12 runs, coverage 99.7% of lines and 99.1% of branches, mutants 96.7% and 90% caught (the one new survivor is
  caught by the register port's unit bench), gate-level simulation of the routed netlist passed; the equivalence checker
  proves the routed netlist equal to the RTL.
- Chains of 2,426 and 2,427 flops; the 69 spare scan flops are on none.

Open items
----------

- The ``reg_rst_n`` rules of the register port hold for a ``clk`` period of at most that of ``reg_clk``. With ``clk``
  slower, from 6 ns on in a probe of the port, an access raised a cycle or more after a release that cut an access can be
  acknowledged with the cut access's data or lost.
- The register files' timing and power rest on typical-only views and are estimates, their GDS cells are empty, the DRC
  deck runs on sampled windows, one RC set serves every corner, and power is computed in ``func`` only.
- Release 1.1's sign-off stays SIGNOFF OPEN on its pending ``tool:`` row, as written below.


Release 1.2
===========

Release 1.2 is built again from the RTL, with release 1.1's function, on release 1.0's outline, pins and pin order, so
that the block drops into the chip with its LEF abstract unchanged. Run r23, one ``make signoff`` from a clean checkout of
commit 49125de, gave SIGNOFF PASS with 29 checks passed, and every project check passed on the same build.

Change
------

- The sources carry release 1.1's function: the symbol clip flags in ``STATUS`` and revision 1 in ``ID`` (0x4D460102 as
  built). The register map is release 1.1's.
- Each register-file macro port has its own clock gate in the wrapper, enabled by the wrapper's enable term and the
  port's enable register, so ``rclk`` and ``wclk`` rise only at the edges at which the macro reads or writes. What the
  wrapper's ports show is unchanged in every mode (specification, port clock gates).
- The clock stage hangs both port gates of each macro on a tree node above the wrapper's gate, so that every macro leads
  its pin registers by at least 25 ps at the fast corner, and reports the lead of each macro.
- 1,035 spare cells in 69 clusters (inverters, buffers, NAND2, NOR2, AOI21, OAI21, XOR2, AO22 as a multiplexer, a scan
  flop and both tie cells) are fixed in every placement region, before each macro's pin edge and beside each pin group,
  off the scan chains, for a later metal-only change. The hand-off folder lists them in ``spare_cells.txt``.
- Synthesis runs at high effort, the final hold repair mends only the ends below its margin, and the floorplan places
  the pins from release 1.0's final DEF.
- ``make release-1.0`` and ``make release-1.1`` build the earlier releases from their release commits (run r22).

Sign-off figures
----------------

- Power in ``func`` 117.07 / 125.48 / 141.21 mW at SS / TT / FF (release 1.1: 150.14 / 158.35 / 173.99 mW, run r22), of
  which the register files take 74.37 mW at TT (107.3 mW in release 1.0). The goal is at most 129.2 mW at TT, and the
  power corners step holds SS and FF to release 1.1's figures.
- Setup slack +23.1 / +207.1 / +238.5 ps in ``func`` at SS / TT / FF, +619.7 ps in ``shift`` at SS, hold slack +13.7 /
  +9.4 / +5.2 ps, TNS 0.
- 702 hold buffers, none at a macro input (release 1.0: 2,113, 1,020 of them at the macro inputs).
- Static drop 1.38% on ``VSS`` and 0.85% on ``VDD``. 93,854 synthesized and 99,884 placed cells, 62.6% of the core at the
  start; SLVT 10.7%; enable slack +101.5 ps over 279 endpoints with the 30 port gates; broadcast +231.7 ps over
  2,112 endpoints (the present target check on the layout built by ``make release-1.2``, run r24).
- Bench 12 runs, coverage 99.7% of lines and 99.1% of branches, mutants 96.7% and 95% caught, gate-level simulation of
  the routed netlist passed; the equivalence checker proves the routed netlist equal to the RTL.
- Chains of 2,426 and 2,427 flops; the 69 spare scan flops are on none.

Open items
----------

- In the flow's own constraints at the fast corner, one ADC input register shows -3.2 ps of hold slack against the
  flow's port budget, while the sign-off timing of the ``func`` constraints gives +5.2 ps (run r23).
- The register files' timing and power rest on typical-only views and are estimates, their GDS cells are empty, the DRC
  deck runs on sampled windows, one RC set serves every corner, and power is computed in ``func`` only.
- Release 1.1's sign-off stays SIGNOFF OPEN on its pending ``tool:`` row, as written below.


Release 1.1
===========

Release 1.1 adds the symbol clip flags to ``STATUS`` and the block's revision to ``ID``, made as a functional ECO on the
routed database of release 1.0. No placement or routing of the whole design ran again: the outline, pins, LEF abstract,
clock tree, power grid and every cell of release 1.0 stay where they were. Run r21, one ``make signoff`` of both releases
from a clean checkout of commit 232a391, gave release 1.1 SIGNOFF OPEN: 28 checks passed, and the one open item is the
sign-off command's equivalence check, pending with a reason that starts ``tool:`` (below); every project check passed on
the same build. Release 1.0 signed off in the same run (SIGNOFF PASS) with r13's figures.

Change
------

- ``STATUS`` bits 5:3: symbol clip of band 2 to 0, sticky, write 1 to clear, 0 after ``rst_n``, set by a valid symbol
  whose soft value was saturated to 8 bits (specification, band processing; interface, register map and symbol clip).
- ``ID`` bits 15:8: revision, 1 from this release (0x4D460102 as built).
- A ``STATUS`` clear that meets a set of the same bit leaves it set, for the refused-access bits too. Release 1.0 lost the
  clear of bits 2:0 when a tap access withdrawn by ``reg_rst_n`` was still finishing (review finding C-1).
- The sources are release 1.0's with ``eco/moira_fde_eco1.patch`` (RTL, model, bench, vector case ``clip``, reset
  simulation); ``make ECO=eco1`` applies it to a copy under ``build/``.

The ECO
-------

``make ECO=eco1 final`` applies the patch to a copy, synthesizes the reference netlist with release 1.0's operator
choices as a guide, compares the two RTL versions (seven changed register bits and 30 new registers), and runs the ECO
stage on release 1.0's final database: 208 cone cells and 30 scan flops created, the changed registers rewired, 58 cells of
the release left without load removed (56 of the replaced cones, two repeaters on split scan links), each new flop placed
at the middle of its clock leaf's sinks and its cone beside it, the touched nets routed, every endpoint timed at SS, TT and
FF. Frozen figures (run r21, as in r15 to r20): 298 cells added (goal at most 476), 58 removed (at most 100), 0 moved, 0 resized, 676 nets rerouted (at most 940). The scan chains hold 2,426 or 2,427 flops, 30 more in all, none behind the lockup
latch.

Sign-off figures
----------------

- Setup slack +24.5 / +218.5 / +253.3 ps in ``func`` at SS / TT / FF, +589.8 ps in ``shift``, hold slack +7.4 ps at FF,
  TNS 0 (release 1.0: +24.6 / +218.4 / +252.4, +589.6, +7.3 ps).
- Static drop 1.39% on ``VSS`` and 1.26% on ``VDD``; power 158.4 mW in ``func`` at TT (158.3 mW in release 1.0).
- 101,553 placed cells, 16,109 um\ :sup:`2` of standard cells; clock-pin slew 33.2 ps at worst; enable slack +117.4 ps,
  broadcast +240.8 ps; SLVT 13.5%.
- Bench 12 runs, coverage 99.7% of lines and 99.1% of branches, mutants 96.7% and 95% caught, gate-level simulation of the
  ECO netlist passed; the RTL, the reference netlist and the ECO netlist take the same number of cycles in every run.
- The equivalence checker proves the ECO netlist against the patched RTL through the reference netlist in two jobs.

Open items
----------

- The sign-off command's equivalence check leaves 38 registers of two unchanged multipliers in band 2 undecided
  (``signoff/pending``, reason ``tool:``), so release 1.1 ends SIGNOFF OPEN: the reference netlist built those two
  operators anew, and the check's conflict limit is fixed. The equivalence checker's two jobs (``make ECO=eco1 equiv``)
  prove the ECO netlist equal to the reference netlist, these registers included, and the reference equal to the patched
  RTL; ``make ECO=eco1 eco-same-cones`` shows their fan-in is release 1.0's cell for cell.
- The sign-off command's random draw of mutants on the patched RTL hit none of the new logic; hand mutants of the flag
  logic in the bench stand in. A second draw (seed 2) left four survivors, taken as equivalent at the ports by reading
  alone, with no proof (Moira-FDE verification, release 1.1). The bench's settle trials show the wait of 48 enabled cycles after a
  gain or tap write within two cycles; for taps only six of 784 held trials reach a wait of 44 or more (Moira-FDE
  verification, release 1.1).
- Release 1.0's bench changes the register port's inputs in the same time step as the ``reg_clk`` edge, so its RTL and
  reference-netlist runs see each handshake phase one ``reg_clk`` cycle early, and the routed netlist's gate-level runs
  take about 800 ``clk`` cycles more (3 to 7%). Release 1.1's bench delivers them 100 ps after the edge, and its RTL
  and both netlists take the same number of cycles in every run (review finding V-1).
- Release 1.0's open items stand: typical-only register-file views and empty GDS cells, the DRC deck on sampled windows,
  one RC set, power in ``func`` only, about 1,000 hold buffers on the register-file inputs.


Release 1.0
===========

Release 1.0 is the first hand-off of Moira-FDE, the frequency-domain multiband CAP receive equalizer of one lane, as one
flat ASAP7 hard block at 1.41 GHz. It is signed off: the clean-checkout run r13 of commit 1074a3c gave SIGNOFF PASS, and
the project's own checks passed on the same build.

Contents
--------

- RTL of ``moira_fde`` with two adaptation lanes, frozen, with its testbench, unit benches and the bit-exact Python
  reference model (``model/mfmodel``).
- Constraints of the ``func`` and ``shift`` modes, and the layout flow from synthesis to GDS (``make final``).
- Hand-off views (``make handoff``): GDS, LEF, a Liberty model per corner, the routed netlist with and without supply
  connections, the SPEF, each mode's constraints resolved per corner, the reference model and a manifest. The integration
  document describes them.
- Specification, interface, integration and verification documents, the design review table and the run records.

Lane count
----------

The block is built with two adaptation lanes, the lowest accepted count, so each band updates its taps once every three
blocks. Six lanes synthesized to 136,802 cells, above the about 110,000 synthesized cells that the sign-off command fits
on one level on this machine. Two lanes give 95,495 synthesized cells.

Sign-off figures
----------------

- Setup slack +24.6 / +218.4 / +252.4 ps in ``func`` at SS / TT / FF, +589.6 ps in ``shift``, hold slack +7.3 ps at FF,
  TNS 0.
- Static drop 1.39% (9.7 mV) on ``VSS`` and 1.26% (8.8 mV) on ``VDD`` against 3%. Power 158.3 mW in ``func`` at TT.
- SLVT share 13.5%, enable slack +120.3 ps with 249 of 249 enables reached, broadcast slack +241.3 ps.
- 101,313 placed cells, 16,080 um\ :sup:`2` of standard cells, die 32,177 um\ :sup:`2`, no DRC beyond the stock markers, no
  router violation, LVS clean.
- Sample to symbol 101 cycles, 1500 symbols per 1000 cycles, coverage 99.7% of lines and 99.1% of branches, mutants 96.7%
  caught.

Changes since the first sign-off
--------------------------------

Run r11 signed off the same RTL on an earlier flow. Since then the scan chains are put in clock-tree order once the tree is
built, and hold is repaired on the extraction of the routed design instead of on global routes. Hold buffers fell from
5,894 to 2,113 (run r12). The targets that the sign-off command does not measure are now measured on the final
layout by ``make check-targets``, the views are checked by ``make check-views``, and ``make signoff`` runs both.

Open items
----------

- The register files have typical-only views in the kit, so every figure that involves them (the slack into and out of
  them, the power and the static drop) is an estimate, and their GDS cells are empty.
- The kit's DRC deck runs on a sample of the die's windows on a die of this size, as the sign-off command does.
- The kit has one set of RC rules, so the SPEF is one extraction for every corner.
- Power was computed in ``func`` mode only (150.1, 158.3 and 173.9 mW at SS, TT and FF), since no bench run gives a
  shift workload.
- The register-file inputs still carry about 1,000 hold buffers, because eight of the fifteen macros are clocked with
  their pin registers rather than ahead of them (run r12). Clocking them earlier needs a second clock gate for each macro,
  which the frozen RTL does not have.
