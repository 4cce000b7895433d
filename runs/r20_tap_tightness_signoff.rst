r20: both releases with the tightness check for taps in release 1.1's bench
============================================================================

Release 1.1's held tap trials read the old-tap flag only up to a wait of 40 enabled cycles in runs r18 and r19, where
the held gain trials reach 45, since the old tap clips about one symbol in five and the 80 held tap trials took one
phase in four. Commit f622184 adds two sweeps of every phase at waits of 38 to 47 (320 trials) and requires the held tap
trials, like the held gain trials, to read the flag set at some wait of 44 or more (verification, release 1.1). Only
the testbench part of ``eco/moira_fde_eco1.patch`` changed, so the RTL, both netlists, the ECO stage and both layouts
are those of runs r17 to r19.

A fresh clone of commit f622184 with ``build/`` empty ran ``make signoff SIGNOFF_FLAGS=--record`` whole, from 21:36:07
to 23:10:32 UTC, 1 hour 34 minutes (release 1.0 with its checks 42 minutes, release 1.1 with its checks 52), with
nothing else running, and ended with exit status 0. The ``runs/signoff.csv`` that it wrote equals the committed file
byte for byte, and both hand-off manifests name commit f622184 with a clean work tree.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS moira_fde: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN moira_fde_eco1 (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record

The ``equiv`` item left the same 38 registers of band 2's ``u_weight_low`` undecided, the pending row with its ``tool:``
reason.

Every project check passed on both releases, with r19's lines: RESET X PASS, the equivalence jobs EQUIVALENT (one for
release 1.0, two for release 1.1), the target checks 0 of 8 failed on each release's layout (release 1.1: enable 249 of
249, broadcast +240.8 ps), ``check_views: PASS``, SCAN SHIFT PASS, and on release 1.1 the floorplan check (0 of 16
failed), clock-pin slew (0 pins over 60 ps, worst 34.4 / 34.4 / 46.9 ps) and the same-cone check (38 of 38).

Figures
-------

Every figure of both releases equals r19's but two of release 1.1's bench:

.. list-table::
   :header-rows: 1

   * - Figure (release 1.1)
     - Run r19
     - Run r20
   * - longest bench run (run ``status``)
     - 351,507 cycles
     - 542,361 cycles
   * - simulation time of the 12 runs
     - 13.0 s
     - 18.0 s

The RTL, the reference netlist and the routed netlist took the same number of cycles in every run of release 1.1 (48
gate-level simulations, none differing from the RTL). Release 1.0's routed netlist took 803 to 2,671 cycles more than
its reference netlist, as in r19, since its bench is kept as built.

Settle trials
-------------

.. code-block:: text

   settle gain at one in 3: flag set up to a wait of 25 enabled cycles, clear from 26, 96 trials, waits 18 to 65
   settle gain at one in 64: flag never set, 24 trials, waits 32 to 63 enabled cycles
   settle tap at one in 3: flag set up to a wait of 25 enabled cycles, clear from 26, 96 trials, waits 15 to 63
   settle tap at one in 64: flag never set, 24 trials, waits 34 to 63 enabled cycles
   settle held gain: flag set up to a wait of 45 enabled cycles, clear from 46, 152 trials, waits 38 to 51
   settle held tap: flag set up to a wait of 45 enabled cycles, clear from 46, 400 trials, waits 30 to 49
   firmware wait of 8 reg_clk cycles at one in 64: 54 to 57 enabled cycles, flag clear in 8 of 8 trials
   firmware wait of 16 TAP reads at one in 3 and one in 64: 842 to 1261 enabled cycles, flag clear in 8 of 8 trials

The last flag from an old tap now comes at a wait of 45 enabled cycles, as from an old gain, so the specified 48 is
shown within two cycles for both kinds of write. Of the 400 held tap trials 25 read the flag set, and only two at a wait
of 44 or more (band 2, phases 4 and 5).

The new check was seen to fail before the commit, on the new bench with run ``status`` alone (copies not committed):
with the two new sweeps left out, ``no held tap trial read the flag set at a wait of 44 enabled cycles or more`` (longest
40); with traffic held only after the ``reg_ack``, that line for gains and for taps (held gain never set, held tap
longest 30).

What the run does not show
--------------------------

- The held tap trials reach the worst case through two trials only; a change of the case or of the trial order can move
  them below 44, which fails the run.
- Release 1.0's RTL figures that span register accesses stay one ``reg_clk`` cycle per handshake phase short.
- The sign-off command's ``rtl`` item again checked 2,059 of 60,506 compare points on random cycles, and its DRC ran on
  68 of the die's 338 windows.
