r11: whole sign-off pass
========================

With the pending list empty and ``runs/signoff.csv`` from r10 in place, the sign-off command ran whole again on the same
layout (the flow of r08b from a clean build of the frozen RTL; 6 cores, 44 minutes). Every check passed, and the run's
figures lay within 2% of those recorded by r10.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 980 s
   PASS  electrical   13 of 13 items passed, 973 s
   PASS  clocks       16 of 16 items passed, 1968 s
   PASS  ir           2 of 2 items passed, 2355 s
   PASS  drc          3 of 3 items passed, 2538 s
   PASS  lvs          7 of 7 items passed, 598 s
   PASS  mutants      2 of 2 items passed, 2641 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS moira_fde: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks that complete the sign-off passed on the same flow in the CI run of the same commit: the
four-state reset simulation, the scan shift through all eight chains and the equivalence check of the routed netlist. The
figures are those of r10. The register files' timing and power rest on typical-only views, so the slack into and out of them,
the power and the static drop are estimates. The kit has no antenna rules, so ``antenna`` had nothing to judge.
