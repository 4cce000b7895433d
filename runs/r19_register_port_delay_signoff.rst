r19: both releases with release 1.1's register port driven after the edge
==========================================================================

Release 1.1's bench now delivers ``reg_req``, ``reg_write``, ``reg_addr`` and ``reg_wdata`` to the block 100 ps after
the ``reg_clk`` edge at which its host changes them (commits b40899c and f8c9a85, review finding V-1). Changed in the
same time step as the edge, as in run r18, they met the block's first register in a race: the sign-off command's
simulations of the RTL and of the reference netlist saw the change at that edge, one ``reg_clk`` cycle early in each
phase of the handshake, and its simulation of the routed netlist at the next edge. That was the routed netlist's extra
cycles that r18 left untraced. Only the testbench part of ``eco/moira_fde_eco1.patch`` changed, so the RTL, both
netlists, the ECO stage and both layouts are those of runs r17 and r18.

A fresh clone of commit f8c9a85 with ``build/`` empty ran ``make signoff SIGNOFF_FLAGS=--record`` whole, from 19:32:23
to 21:04:45 UTC, 1 hour 32 minutes (release 1.0 with its checks 44 minutes, release 1.1 with its checks 48), and ended
with exit status 0. CI and single bench builds ran beside it at a lower priority for its first 30 minutes. The
``runs/signoff.csv`` that it wrote differs from the committed file only in release 1.1's bench figures (below) and is
committed with this record. Release 1.0's hand-off manifest names commit f8c9a85 with a clean work tree; release 1.1's
names it with ``runs/signoff.csv`` as the one file that differed, since the run had just written it.

Before the run the ``equiv`` item was tried once more alone on run r18's build (``signoff run
signoff/moira_fde_eco1.toml --only equiv``, 723 s): the same 38 registers undecided.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS moira_fde: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN moira_fde_eco1 (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record

The ``equiv`` item left the same 38 registers of band 2's ``u_weight_low`` undecided (``38 of 19428 registers' next
states are undecided``), the pending row with its ``tool:`` reason.

Every project check passed on both releases, with r18's lines: RESET X PASS, the equivalence jobs EQUIVALENT (one for
release 1.0, two for release 1.1), the target checks 0 of 8 failed on each release's layout (release 1.1: enable 249 of
249, +117.4 ps; broadcast 2,112 endpoints, +240.8 ps), ``check_views: PASS``, SCAN SHIFT PASS, and on release 1.1 the
floorplan check (0 of 16 failed), clock-pin slew (0 pins over 60 ps, worst 34.4 / 34.4 / 46.9 ps) and the same-cone
check (38 of 38).

Cycles of the bench and the gate-level simulations
--------------------------------------------------

Release 1.1, every one of the 12 runs: the RTL (``bench``), the reference netlist and the routed netlist
(``gatesim``, 24 items, 48 simulations) take the same number of cycles, for instance:

.. list-table::
   :header-rows: 1

   * - Run
     - r18: RTL and reference netlist
     - r18: routed netlist
     - r19: RTL and both netlists
   * - ``workload``
     - 20,007
     - 20,810
     - 20,810
   * - ``status``
     - 318,884
     - 351,507
     - 351,507
   * - ``limits``
     - 11,374
     - 12,193
     - 12,193

Release 1.0's bench is kept as built and still drives the register port at the edge. In this run its routed netlist's
gate-level simulations took 803 to 2,671 cycles more than the reference netlist's (3.3% in run ``frozen`` to 7.2% in run
``limits``), as in r18.

Figures
-------

Every figure of both releases equals r18's but release 1.1's bench figures and the simulation times. Power (158.4 mW)
and workload energy differ from r18's in the eleventh digit.

.. list-table::
   :header-rows: 1

   * - Figure (release 1.1)
     - Run r18
     - Run r19
   * - ``bench_cycles`` (run ``workload``)
     - 20,007
     - 20,810
   * - ``bench_steady_start_ns`` / ``bench_steady_end_ns``
     - 11,750 / 14,169
     - 12,306 / 14,738
   * - longest and shortest bench runs
     - 318,884 / 11,374 cycles
     - 351,507 / 12,193 cycles
   * - simulation time of the 12 runs
     - 14.3 s
     - 13.0 s
   * - coverage, mutants
     - 99.7% / 99.1%; 96.7% / 95%
     - 99.7% / 99.1%; 96.7% / 95%

Settle trials
-------------

.. code-block:: text

   settle gain at one in 3: flag set up to a wait of 25 enabled cycles, clear from 26, 96 trials, waits 18 to 65
   settle gain at one in 64: flag never set, 24 trials, waits 32 to 63 enabled cycles
   settle tap at one in 3: flag set up to a wait of 25 enabled cycles, clear from 26, 96 trials, waits 15 to 63
   settle tap at one in 64: flag never set, 24 trials, waits 34 to 63 enabled cycles
   settle held gain: flag set up to a wait of 45 enabled cycles, clear from 46, 152 trials, waits 38 to 51
   settle held tap: flag set up to a wait of 40 enabled cycles, clear from 41, 80 trials, waits 30 to 49
   firmware wait of 8 reg_clk cycles at one in 64: 54 to 57 enabled cycles, flag clear in 8 of 8 trials
   firmware wait of 16 TAP reads at one in 3 and one in 64: 842 to 1261 enabled cycles, flag clear in 8 of 8 trials

With traffic held around the write, the last flag from an old gain now comes at a wait of 45 enabled cycles on the RTL
as on both netlists (r18: 46 on the RTL, 45 on the routed netlist), so the specified 48 holds with two cycles to spare.
The tap-loading clear of run ``status`` is raised 56 and 55 enabled cycles after the last tap write's ``reg_ack`` rose
(r18: 56 and 57).

How the cause was found
-----------------------

On r18's build, with copies of the bench that were not committed:

- An access log showed every access's release phase taking 2 ``reg_clk`` cycles on the RTL and 3 on the routed netlist,
  about one cycle per access over the 114 extra ``reg_clk`` cycles of the bring-up in run ``workload``.
- With the register port driven 200 ps after the edge, the RTL took 20,810 cycles in run ``workload``, the routed
  netlist's figure. Driving ``adc_valid`` and ``adc_data`` 50 ps after the ``clk`` edge had changed nothing (r18).
- Probe builds of both netlists with the kit's cell models took 20,007 cycles each in Verilator and 20,810 each in the
  team's simulator, so the outcome belongs to each build's order of events, not to the logic.

The bench's settle checks were run again on bad inputs with the new bench (run ``status`` alone, RTL copies not
committed): flags 6 enabled cycles late fail six held gain trials (``flag 1 after a clear raised 48 enabled cycles``);
traffic held only after the ``reg_ack`` fails the least longest wait (``no held gain trial read the flag set at a wait of
44 enabled cycles or more``); the raised gain left out fails every gain trial (``band 1 at an old gain gave no clipped
symbol``). Flags 8, 16 and 32 ``clk`` cycles late fail the meeting checks; 4 cycles late passes run ``status``.

What the run does not show
--------------------------

- No tightness check is made for taps: the old tap clips about one symbol in five, and the held tap trials read the flag
  set up to a wait of 40 (11 of 80 trials).
- Release 1.0's RTL figures that span register accesses stay one ``reg_clk`` cycle per handshake phase short.
- The sign-off command's ``rtl`` item again checked 2,059 of 60,506 compare points on random cycles, and its DRC ran on
  68 of the die's 338 windows.
