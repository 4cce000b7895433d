r22: release 1.1 rebuilt from its release commit, with power at SS and FF
=========================================================================

Release 1.2 starts from the RTL again, so releases 1.0 and 1.1 must stay buildable from their release commits.
``make release-1.1`` (commit f58afee) made a git worktree of commit 232a391 under ``build/releases/1.1`` with a build folder
of its own, and ran there ``make signoff``, which builds and signs off both releases with every project check, then ``make
power-corners`` for release 1.0 and for release 1.1. It ran from 17:11:27 to 18:06:38 UTC, 55 minutes, at 8 threads, with
other work on the machine, and ended with exit status 0. Run r21 made the same build from a fresh clone of the same commit
in 1 hour 35 minutes.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS moira_fde: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN moira_fde_eco1 (not signed off): 28 passed; open: equiv; not applicable: lock, antenna, rebuilt, levels, faults

Against r21 only the ``lock`` item differs. From the worktree the sign-off command finds no lock folder beside the project
and gives the item as not applicable, and the commit holds release 1.0's bench in ``tb/``,
which the locked copy, release 1.1's bench, no longer equals, so the item cannot repeat r21's result in either
configuration. The ``record`` item, not applicable in r21, passed in both (20 of 20 figures within 2% of
``runs/signoff.csv``). Release 1.1's ``equiv`` item left the same 38 registers of band 2's ``u_weight_low`` undecided, the
pending row with its ``tool:`` reason.

Every project check passed on both releases, with r21's lines: RESET X PASS, the equivalence jobs EQUIVALENT (one for
release 1.0, two for release 1.1), the target checks 0 of 8 failed on each layout, ``check_views: PASS``, SCAN SHIFT PASS,
and on release 1.1 the floorplan check (0 of 16 failed, chains of 2,426 and 2,427) and the same-cone check (38 of 38).
Both hand-off manifests name commit 232a391 with a clean work tree.

Figures
-------

Every figure that ``runs/signoff.csv`` records for r21 came out equal to its recorded digits in both configurations, among
them the synthesized cells (95,480 and 95,643), the setup and hold slack (+24.6 and +7.3 ps for release 1.0, +24.5 and +7.4
ps for release 1.1), power (158.29 and 158.35 mW), wire length and the bench's cycle counts. Release 1.1's ECO figures
equal r21's: 298 cells added, 58 removed, none moved or resized, 676 nets rerouted.

The power corners are new. They are the baselines of release 1.2's power corners step.

.. list-table::
   :header-rows: 1

   * - ``func`` power (bench run ``workload``)
     - SS
     - TT
     - FF
   * - release 1.0
     - 150.09 mW
     - 158.29 mW
     - 173.90 mW
   * - release 1.1
     - 150.14 mW
     - 158.35 mW
     - 173.99 mW

Release 1.0's hold buffers by class, from ``make hold-classes`` on this rebuild's final layout: 2,113 in all, 1,020 in the
macro class, 914 functional, 103 at the ports and 76 on the scan inputs, as in r12.

What the run does not show
--------------------------

- The ``lock`` item, for the reason above.
- The sign-off command's ``rtl`` item again checked 2,059 of about 60,500 compare points on random cycles, and its DRC ran on
  68 of the die's 338 windows.
