r25: release 1.1's pending row tried again
==========================================

Release 1.1's sign-off is open on one row whose reason starts with ``tool:``, the sign-off command's equivalence item on
38 registers of two unchanged multipliers in band 2. The row was tried again with the installed sign-off command
(1.6d). ``make release-1.1`` built both releases of commit 232a391 from an empty build folder in a worktree, at 8
threads with nothing else running, from 06:37 to 08:46 UTC (129 minutes), and ended with exit status 0.

.. code-block:: text

   SIGNOFF PASS moira_fde: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   error registers: 38 of 19428 registers' next states are undecided: g_band[2].u_band.u_weight_low.product_ii_q[10], ...
   SIGNOFF OPEN moira_fde_eco1 (not signed off): 28 passed; open: equiv; not applicable: lock, antenna, rebuilt, levels, faults
   PASS: 38 of 38 registers with release 1.0's fan-in

The outcome is run r22's: release 1.0 passes, release 1.1 stays open on the same 38 registers, the project's equivalence
jobs and the same-cone check pass, and the figures equal r22's (setup +24.6 and +24.5 ps at SS, hold +7.3 and +7.4 ps at
FF, power at TT 158.29 and 158.35 mW, at SS 150.09 and 150.14 mW, at FF 173.90 and 173.99 mW, for releases 1.0 and 1.1).
The row stays pending as written.
