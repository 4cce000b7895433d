=======================
Moira-FDE release notes
=======================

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
