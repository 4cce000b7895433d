r16: both releases in one make signoff, release 1.1's target check on the wrong layout
======================================================================================

A fresh clone of commit 762a409 with ``build/`` empty ran ``make signoff SIGNOFF_FLAGS=--record`` whole: release 1.0
from synthesis to its sign-off and project checks, then release 1.1 from the patch to its sign-off and project checks.
It took 1 hour 54 minutes (release 1.0 with its checks 54 minutes, a CI run beside it for the first 25; release 1.1 60)
and ended with exit status 0. The ``runs/signoff.csv`` that it wrote equals the committed file byte for byte.

Release 1.0: SIGNOFF PASS, 28 passed (``frozen``, ``antenna``, ``rebuilt``, ``levels``, ``faults`` and ``record`` not
applicable), with r13's and r14's figures to the last digit; reset simulation, equivalence, target checks, hand-off with
its view check and scan shift passed.

Release 1.1: the ECO stage printed r15's report line for line, and the sign-off command gave r15's verdict and figures:
SIGNOFF OPEN, 28 passed, ``equiv`` open with the same 38 undecided registers (the pending row, which had been run again
alone on the same netlists in 13 minutes with the same result). The reset simulation, both equivalence jobs, hand-off
and view check, scan shift at the new chain lengths, the floorplan check, clock-pin slew and the same-cone check passed.

The target check of release 1.1 did not check release 1.1. Its report began::

   layout build/moira_fde/final/moira_fde.odb, parasitics build/moira_fde/final/moira_fde.spef, slow corner
   pass slvt        13.5 % of standard cells (13657 of 101313), limit 35 %

which is release 1.0's layout. ``make signoff`` runs release 1.1 in a make below release 1.0's, and the target check's
layout, parasitics and report folder were defaults (``?=``) that the outer make had exported, so the inner make kept
release 1.0's paths. Run r15 had started release 1.1 with ``make ECO=eco1 signoff-one`` directly, so its target figures
are release 1.1's. Commit be847ce sets the three paths from the configuration; with release 1.0's paths in the
environment, ``make -n ECO=eco1 check-targets`` then names ``build/moira_fde_eco1`` throughout, where it named
``build/moira_fde`` before. Run r17 repeats the whole run with that fix.
