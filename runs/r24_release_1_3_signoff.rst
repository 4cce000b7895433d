r24: release 1.3 from a clean checkout
======================================

Release 1.3 repairs two faults of the register port and the broadcast figure of the target check, and builds the block
again from the RTL with release 1.2's flow, on release 1.0's outline, pins and pin order. A fresh clone of commit
df6678a with ``build/`` empty ran ``make signoff SIGNOFF_FLAGS=--record`` from 05:02:04 to 06:11:53 UTC, 70 minutes, at
8 threads with nothing else running, and ended with exit status 0. The sign-off command itself took 2,317 s of that
time.

.. code-block:: text

   SIGNOFF PASS moira_fde: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every project check passed on the same build: RESET X PASS, the equivalence checker EQUIVALENT on the routed netlist
against the RTL, the target checks 0 of 8 failed, the hold-buffer classes within their limits, ``check_views: PASS``,
SCAN SHIFT PASS through the eight chains, the floorplan check 0 of 18 failed, and the power corners step (SS 117.26 mW,
FF 141.14 mW). The ``frozen`` item kept ports, pins, pin order and outline against release 1.0's final DEF.

Cause and fix
-------------

In release 1.2 the register port loaded the access fields from the pins at the edge after the request was registered,
where ``reg_req`` need not be high, so a request that ``reg_rst_n`` dropped one cycle after it was registered was
performed with whatever the host drove next. The port also kept the forward level high until the host dropped the
request, so an ``rst_n`` asserted while the acknowledged access was still presented cleared the ``clk`` side's done level
and the access was performed again. The port now takes the fields only at edges where ``reg_req`` is high, and drops the
forward level when the done level is first seen (commit 6648e39). The unit bench ``tests/unit/regport`` fails on release
1.2's port in cases A, B and C and passes on the repaired one.

The target check counted ports among the broadcast endpoints, and in release 1.2 a broadcast register ends chain 1, so
the figure ended at ``scan_out[1]``. Ports are now left out and counted (commit faf9618). Release 1.2's layout, built again
by ``make release-1.2`` and timed by the present check, reads +231.7 ps over 2,112 endpoints with one port left out,
where release 1.2 reported +132.1 ps over 2,113. In this run no chain ends on a broadcast flop (``ports left out: 0``).

.. code-block:: text

   pass broadcast   2112 endpoints from 96 source flops in 3 of 3 bands, worst setup slack 221.5 ps at
                    g_band[0].u_band.u_window.g_time[10].g_slot[10].g_capture.value_q[16]$_DFF_P_/D, limit 0 ps
        ports left out: 0

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run r23)
     - Release 1.3 (run r24)
   * - power, ``func``, SS / TT / FF
     - 117.07 / 125.48 / 141.21 mW
     - 117.26 / 125.43 / 141.14 mW
   * - register files, clock tree (TT)
     - 74.37 mW, 8.54 mW
     - 74.37 mW, 8.43 mW
   * - hold buffers: all, macro, functional, ports, scan
     - 702, 0, 599, 64, 39
     - 501, 0, 394, 75, 32
   * - synthesized cells, placed cells
     - 93,854, 99,884
     - 93,907, 99,418
   * - setup WNS ``func`` SS / TT / FF
     - +23.1 / +207.1 / +238.5 ps
     - +23.5 / +208.7 / +239.8 ps
   * - setup WNS ``shift`` SS / TT / FF
     - +619.7 / +650.9 / +665.0 ps
     - +626.3 / +653.5 / +667.4 ps
   * - hold WNS SS / TT / FF (both modes)
     - +13.7 / +9.4 / +5.2 ps
     - +15.1 / +10.5 / +4.8 ps
   * - SLVT share
     - 10.7% (10,703 of 99,884)
     - 12.2% (12,112 of 99,418)
   * - utilization with taps, at the start
     - 65.1%, 62.6%
     - 64.9%, 62.7%
   * - enable paths, worst setup slack (SS)
     - +101.5 ps, 279 endpoints
     - +108.9 ps, 279 endpoints
   * - broadcast paths, worst setup slack (SS), ports left out
     - +231.7 ps, 2,112 endpoints (``make release-1.2``)
     - +221.5 ps, 2,112 endpoints
   * - static drop ``VSS`` / ``VDD``
     - 1.38% / 0.85%
     - 1.38% / 0.85%
   * - ``clk`` insertion at SS (min / mean / max), skew at the registers
     - 269.9 / 296.7 / 340.6 ps, 70.7 ps
     - 315.4 / 328.0 / 344.9 ps, 29.5 ps
   * - target check's worst hold slack, fast corner, flow constraints
     - -3.2 ps at ``u_input.adc_data_q[29]``
     - +5.1 ps at ``g_band[2].u_band.u_window.pair_q[514]`` (scan input)
   * - chains
     - 2,426 and 2,427 flops
     - 2,426 and 2,427 flops, chain 4 with 2,349 ``clk`` flops, the lockup latch and 77 ``reg_clk`` flops

The macros lead their pin registers by 34.2 to 64.3 ps at the fast corner and 67.6 to 127.7 ps at the slow corner
(``macro_clock_lead.rpt``; two macros hang one tree level above their wrapper's gate, twelve two levels and one three),
with the read and write edges of a macro at most 1.2 ps apart. The longer lead than in run r23 comes with a later tree
at the registers and 201 fewer hold buffers, and the flow's own view of the ADC port budget at the fast corner now meets
hold. The power is the same to within 0.2 mW, since the change adds no register.

.. code-block:: text

   class       buffers   share   ends per end   without     skew
   scan             32    6.4%     18    1.78   -1.8 ps  16.4 ps  scan stitch, shift mode only
   macro             0    0.0%      0    0.00      - ps     - ps  register-file macro inputs
   functional      394   78.6%    364    1.08    5.8 ps  27.4 ps  flop to flop within one clock
   ports            75   15.0%     33    2.27  -18.9 ps     - ps  from an input port or to an output port
   limits
     pass macro      0 hold buffers, limit 100
     pass total    501 hold buffers, limit 1300

Bench and mutants
-----------------

The bench item's 12 runs passed with the figures of run r23 (``workload``: 1500 symbols per 1000 enabled cycles, 101
cycles from sample to symbol, 20,810 cycles), coverage 99.7% of lines and 99.1% of branches. The ``mutants`` item caught
29 of 30 in its whole draw and 18 of 20 in its control draw. Beside the two known survivors (reorder write counter,
commutator reset term) one is new: ``rtl/mf_regport.sv:103: '!done_sync' stuck at 1``, an idle state that starts an
access before the previous done level has fallen. Since the forward level now falls at the acknowledge, the idle state
sees the done level high only after a ``reg_rst_n`` that cuts an access before its acknowledge while ``clk`` is slow, and
the locked bench's cuts with ``clk`` at 12 ns come after the acknowledge, so its runs cannot see that mutant. Case E of the unit
bench (commit 093a054) cuts an access with ``reg_rst_n`` while ``clk`` runs at 12 ns and raises the next one in the first
cycle after the release, and it fails on a copy of the port with that change (20 of 32 trials, the read returning the
cut access's data or a write lost) while the repaired port passes.

What the run does not show
--------------------------

- The register files' timing and power rest on typical-only views and are estimates. The sign-off command's ``rtl``
  item checked 2,061 of 60,521 compare points on random cycles, which the equivalence checker proves, and its DRC ran on
  68 of the die's 338 windows.
- The unit bench and the fault cases were run on the RTL only. The routed netlist is proved equal to the RTL.
- Run r23 took 31 minutes in all on the same settings. What made this run longer was not looked into.
