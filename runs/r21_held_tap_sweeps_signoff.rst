r21: both releases with twelve more held tap sweeps at waits of 44 and 45
==========================================================================

In run r20 the tightness check for taps in release 1.1's bench rested on two of 400 held tap trials: the old tap clips
about one symbol in five, so a trial reads the flag set at a wait of 44 enabled cycles or more only where the last block
with the old tap clips one of its last symbols. Commit 232a391 adds twelve sweeps of every phase at waits of 44 and 45
(384 trials), six in each band; a sweep can now take at each phase and wait the band that the others do not. The check
is unchanged (verification, release 1.1). Only the testbench part of ``eco/moira_fde_eco1.patch`` changed, so the RTL,
both netlists, the ECO stage and both layouts are those of runs r17 to r20.

A fresh clone of commit 232a391 with ``build/`` empty ran ``make signoff SIGNOFF_FLAGS=--record`` whole, from 00:45:27
to 02:20:36 UTC, 1 hour 35 minutes (release 1.0 with its checks 46 minutes, release 1.1 with its checks 50), with
nothing else running, and ended with exit status 0. The ``runs/signoff.csv`` that it wrote equals the committed file
byte for byte, and both hand-off manifests name commit 232a391 with a clean work tree.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS moira_fde: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN moira_fde_eco1 (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record

The ``equiv`` item left the same 38 registers of band 2's ``u_weight_low`` undecided, the pending row with its ``tool:``
reason.

Every project check passed on both releases, with r20's lines: RESET X PASS, the equivalence jobs EQUIVALENT (one for
release 1.0, two for release 1.1), the target checks 0 of 8 failed on each release's layout, ``check_views: PASS``,
SCAN SHIFT PASS, and on release 1.1 the floorplan check (0 of 16 failed, chains of 2,426 and 2,427), clock-pin slew (0
pins over 60 ps, worst 34.4 / 34.4 / 46.9 ps) and the same-cone check (38 of 38).

Figures
-------

Every figure of both releases in the sign-off reports equals r20's but two of release 1.1's bench:

.. list-table::
   :header-rows: 1

   * - Figure (release 1.1)
     - Run r20
     - Run r21
   * - longest bench run (run ``status``)
     - 542,361 cycles
     - 772,523 cycles
   * - simulation time of the 12 runs
     - 18.0 s
     - 19.6 s

The RTL, the reference netlist and the routed netlist took the same number of cycles in every run of release 1.1 (48
gate-level simulations, none differing from the RTL). The gate-level simulations of run ``status`` on the routed netlist
took 395 to 413 s each, against 295 to 309 s in r20.

Settle trials
-------------

.. code-block:: text

   settle gain at one in 3: flag set up to a wait of 25 enabled cycles, clear from 26, 96 trials, waits 18 to 65
   settle gain at one in 64: flag never set, 24 trials, waits 32 to 63 enabled cycles
   settle tap at one in 3: flag set up to a wait of 25 enabled cycles, clear from 26, 96 trials, waits 15 to 63
   settle tap at one in 64: flag never set, 24 trials, waits 34 to 63 enabled cycles
   settle held gain: flag set up to a wait of 45 enabled cycles, clear from 46, 152 trials, waits 38 to 51
   settle held tap: flag set up to a wait of 45 enabled cycles, clear from 46, 784 trials, waits 30 to 49
   firmware wait of 8 reg_clk cycles at one in 64: 54 to 57 enabled cycles, flag clear in 8 of 8 trials
   firmware wait of 16 TAP reads at one in 3 and one in 64: 842 to 1261 enabled cycles, flag clear in 8 of 8 trials

Of the 784 held tap trials 28 read the flag set, six of them at a wait of 44 or more: four at 44 and two at 45, all in
band 2 at phases 4 and 5. The 384 new trials gave four of the six, and the 400 trials of r20 gave the same two as in
r20, since the new sweeps come after them. Band 1's held tap trials read the flag set up to a wait of 40 only. The
held tap figures themselves are those of r20: set up to 45, clear from 46.

What the run does not show
--------------------------

- The held tap trials still reach the worst case through few trials (six, in band 2 only); a change of the case or of
  the trial order can move all of them below 44, which fails the run.
- Release 1.0's RTL figures that span register accesses stay one ``reg_clk`` cycle per handshake phase short.
- The sign-off command's ``rtl`` item again checked 2,059 of 60,416 compare points (release 1.0) and of 60,506 (release
  1.1) on random cycles, and its DRC ran on 68 of the die's 338 windows.
