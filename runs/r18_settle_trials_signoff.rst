r18: both releases with the settle trials in release 1.1's bench
================================================================

Release 1.1's bench gained settle trials in run ``status``: a band's clip flag is cleared a swept number of enabled
cycles after an old gain or tap is written back, in traffic and with traffic held around the write, to show how close
the specification's wait of 48 enabled cycles is (verification, release 1.1). Only the testbench part of
``eco/moira_fde_eco1.patch`` changed, so the RTL, both netlists, the ECO stage and both layouts are those of run r17.

A fresh clone of commit 6dbedba with ``build/`` empty ran ``make signoff SIGNOFF_FLAGS=--record`` whole, from 16:06:33
to 17:54:45 UTC, 1 hour 48 minutes (release 1.0 with its checks 48 minutes, release 1.1 with its checks 61), and ended
with exit status 0. CI ran beside it at a lower priority for its first 27 minutes. The ``runs/signoff.csv`` that it wrote
equals the committed file byte for byte, and both hand-off manifests name commit 6dbedba with no file that differed.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS moira_fde: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN moira_fde_eco1 (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record

The ``equiv`` item left the same 38 registers of band 2's ``u_weight_low`` undecided, the pending row with its ``tool:``
reason. Before this run the item was tried once more alone on run r17's build (``--only equiv``, 711 s) with the same 38.

Every project check passed on both releases, with r17's lines: RESET X PASS (release 1.1 with ``ID`` 4d460102), the
equivalence jobs EQUIVALENT (one for release 1.0, two for release 1.1), the target checks 0 of 8 failed on each
release's layout (release 1.1: SLVT 13,674 of 101,553, enable +117.4 ps, broadcast +240.8 ps), ``check_views: PASS``,
SCAN SHIFT PASS, and on release 1.1 the floorplan check (0 of 16 failed), clock-pin slew (0 pins over 60 ps, worst 34.4 /
34.4 / 46.9 ps) and the same-cone check (38 of 38).

Settle trials
-------------

.. code-block:: text

   settle gain at one in 3: flag set up to a wait of 28 enabled cycles, clear from 30, 96 trials, waits 9 to 70
   settle gain at one in 64: flag never set, 24 trials, waits 26 to 64 enabled cycles
   settle tap at one in 3: flag set up to a wait of 24 enabled cycles, clear from 25, 96 trials, waits 16 to 67
   settle tap at one in 64: flag never set, 24 trials, waits 27 to 63 enabled cycles
   settle held gain: flag set up to a wait of 46 enabled cycles, clear from 47, 152 trials, waits 38 to 51
   settle held tap: flag set up to a wait of 40 enabled cycles, clear from 41, 80 trials, waits 30 to 49
   firmware wait of 8 reg_clk cycles at one in 64: 52 to 56 enabled cycles, flag clear in 8 of 8 trials
   firmware wait of 16 TAP reads at one in 3 and one in 64: 739 to 1142 enabled cycles, flag clear in 8 of 8 trials

With traffic held around the write the last flag from an old gain comes at a wait of 46 enabled cycles, so the
specified 48 holds with one cycle to spare. The gate-level simulations ran the same trials: the reference netlist gave
the RTL's lines, and the routed netlist gave 45 for the held gain trials.

The first attempt, on commit 5fe43cd, was stopped in its release 1.0 sign-off, because the gate-level check of release
1.1, run alone on r17's build, failed run ``status`` on the routed netlist from every start:

.. code-block:: text

   settle held tap: flag never set, 32 trials, waits 42 to 49 enabled cycles
   BENCH FAIL no held tap trial read the flag set, so none met a symbol of the old tap (at 229168.800 ns)

Its held tap trials swept waits of 42 to 49 only, and on the RTL one of the 32 read the flag set. The routed netlist's
simulation loads the taps a block later (``taps in place at word 450``, against 432), which moves every later trial
against the data, and none read it set. Commit 6dbedba starts the held tap trials at a wait of 30, where 15 of 80 read the
flag set on the RTL, and lowers the least longest wait of the held gain trials from 45 to 44, since the routed netlist
gives 45. The stopped attempt's check loop ran on in its deleted clone and wrote into the same log file, so lines 16 to
40 of this run's log are its lines and not this run's.

Figures
-------

Every figure of both releases equals r17's but two of release 1.1's bench:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r17
     - Run r18
   * - longest bench run (run ``status``)
     - 41,634 cycles (run ``refused``)
     - 318,884 cycles
   * - simulation time of the 12 runs
     - 5.2 s
     - 14.3 s
   * - coverage, mutants
     - 99.7% / 99.1%; 96.7% / 95%
     - 99.7% / 99.1%; 96.7% / 95%

What the run does not show
--------------------------

- No tightness check is made for taps: the old tap clips about one symbol in five, and the held tap trials read the flag
  set up to a wait of 40.
- In the gate-level simulations every run takes more cycles on the routed netlist than on the reference netlist, in both
  releases (``FIGURE cycles`` 20,810 against 20,007 in run ``workload``, 351,507 against 318,884 in run ``status``),
  although the equivalence checker proves the two equal. The cause was not traced. It is not the bench's driving of
  ``adc_valid`` and ``adc_data`` at the ``clk`` edge: with both driven 50 ps after the edge (a copy of the bench, not
  committed, run through ``--only gatesim`` on this build) the runs took 20,809 and 20,006 cycles.
- The sign-off command's ``rtl`` item again checked 2,059 of 60,506 compare points on random cycles, and its DRC ran on
  68 of the die's 338 windows.
