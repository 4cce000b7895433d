r26: release 1.4 from a clean checkout
======================================

Release 1.4 mends the register port and builds the block again from the RTL with release 1.3's flow, on release 1.0's
outline, pins and pin order. A fresh clone of commit 986a895 with ``build/`` empty ran ``make signoff
SIGNOFF_FLAGS=--record`` from 09:30:04 to 10:37:13 UTC, 67 minutes, at 8 threads, and ended with exit status 0. The
sign-off command itself took 2,326 s of that time. Nothing else ran on the machine but the register port's unit bench,
for a few seconds at a time.

.. code-block:: text

   SIGNOFF PASS moira_fde: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every project check passed on the same build: RESET X PASS, the equivalence checker EQUIVALENT on the routed netlist
against the RTL, the target checks 0 of 8 failed, the hold-buffer classes within their limits, ``check_views: PASS``,
SCAN SHIFT PASS through the eight chains, the floorplan check 0 of 18 failed, and the power corners step (SS 117.23 mW,
FF 141.04 mW). The ``frozen`` item kept ports, pins, pin order and outline against release 1.0's final DEF.

Cause and fix
-------------

Release 1.3's port took the access fields only in its idle state. A request that the host raised at the first falling
edge that saw ``reg_ack`` low was registered while the port still waited for the previous access's done level to fall,
so its fields were not taken at that edge. Where ``reg_rst_n`` then dropped the request before the next edge, the port
forwarded the previous access's fields, and the ``clk`` side performed that access again: after an ``rst_n`` a write
acknowledged before the reset was in force again, and without one a ``STATUS`` clear was performed twice. The port now
takes the fields at every edge at which ``reg_req`` is high and the forward level low (commit 6294b65). Case F of the
unit bench fails on release 1.3's port in the 36 trials with ``reg_rst_n`` in the cycle after the read's registering
edge (54 failed checks) and passes on the mended one (commit 1336c29).

The netlist changed by more than the few gates of the mend: synthesis drew 92,896 cells against 93,907 in run r24, and
placement, the clock tree and routing followed from that netlist. ``make release-1.3`` rebuilt release 1.3's layout from
commit d3a1cc3 in the same session and gave run r24's figures again (501 hold buffers, SLVT 12,112 of 99,418 cells,
``clk`` skew 29.5 ps), so the flow repeats and the differences below come from the new netlist.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run r24)
     - Release 1.4 (run r26)
   * - power, ``func``, SS / TT / FF
     - 117.26 / 125.43 / 141.14 mW
     - 117.23 / 125.36 / 141.04 mW
   * - register files, clock tree (TT)
     - 74.37 mW, 8.43 mW
     - 74.37 mW, 8.40 mW
   * - hold buffers: all, macro, functional, ports, scan
     - 501, 0, 394, 75, 32
     - 1,025, 0, 875, 95, 55
   * - synthesized cells, placed cells
     - 93,907, 99,418
     - 92,896, 99,227
   * - setup WNS ``func`` SS / TT / FF
     - +23.5 / +208.7 / +239.8 ps
     - +20.2 / +211.5 / +246.8 ps
   * - setup WNS ``shift`` SS / TT / FF
     - +626.3 / +653.5 / +667.4 ps
     - +624.2 / +652.5 / +667.0 ps
   * - hold WNS SS / TT / FF (both modes)
     - +15.1 / +10.5 / +4.8 ps
     - +20.5 / +12.0 / +4.3 ps
   * - SLVT share
     - 12.2% (12,112 of 99,418)
     - 13.0% (12,942 of 99,227)
   * - utilization with taps, at the start
     - 64.9%, 62.7%
     - 64.9%, 62.4%
   * - enable paths, worst setup slack (SS)
     - +108.9 ps, 279 endpoints
     - +103.5 ps, 279 endpoints
   * - broadcast paths, worst setup slack (SS), ports left out
     - +221.5 ps, 2,112 endpoints, 0
     - +240.9 ps, 2,112 endpoints, 0
   * - static drop ``VSS`` / ``VDD``
     - 1.38% / 0.85%
     - 1.38% / 0.85%
   * - ``clk`` insertion at SS (min / mean / max), skew at the registers
     - 315.4 / 328.0 / 344.9 ps, 29.5 ps
     - 305.0 / 324.4 / 355.3 ps, 50.3 ps
   * - macros one, two and three tree levels above their wrapper's gate
     - 2, 12, 1
     - 10, 5, 0
   * - target check's worst hold slack, fast corner, flow constraints
     - +5.1 ps (scan input)
     - +0.2 ps at ``g_band[2].u_band.u_ifft.u_swap2.high_delay[1][10]`` (scan input)
   * - chains
     - 2,426 and 2,427 flops
     - 2,426 and 2,427 flops, chain 4 with 2,349 ``clk`` flops, the lockup latch and 77 ``reg_clk`` flops

The hold buffers doubled, within the limit of 1,300. The ``clk`` tree of this netlist spreads wider at the registers
(50.3 ps of skew against 29.5 ps), and the buffers follow it: 627 at the D pins of flops other than the macros' pin
registers (313 in release 1.3), 248 into the macros' pin registers (81) and 95 at the ADC inputs (75). With ten macros at the first node above
their wrapper's gate, the macros lead their pin registers by 26.0 to 57.8 ps at the fast corner and 39.9 to 113.3 ps at
the slow corner, with the read and write edges of a macro at most 1.9 ps apart (``macro_clock_lead.rpt``). The report's
own estimate puts 415 of the functional buffers (199 in release 1.3) at ends that would meet the 5 ps margin without
them. By reading the flow, these come from the repair after the tree on placement estimates, since the final repair on
the routed extraction only adds cells. That was not traced path by path. The flow was not changed for this release, and
no trial was run to bring the count down.

.. code-block:: text

   class       buffers   share   ends per end   without     skew w/o >= 0 w/o >= 5     um
   scan             55    5.4%     29    1.90   -3.4 ps  23.9 ps       12        1   12.0  scan stitch, shift mode only
   macro             0    0.0%      0    0.00      - ps     - ps        0        0      -  register-file macro inputs
   functional      875   85.4%    712    1.23    6.8 ps  32.6 ps      528      415    5.0  flop to flop within one clock
   ports            95    9.3%     32    2.97  -33.1 ps     - ps        0        0    3.8  from an input port or to an output port
   limits
     pass macro      0 hold buffers, limit 100
     pass total   1025 hold buffers, limit 1300

Bench and mutants
-----------------

The bench item's 12 runs passed with the figures of run r24 (``workload``: 1500 symbols per 1000 enabled cycles, 101
cycles from sample to symbol, 20,810 cycles), coverage 99.7% of lines and 99.1% of branches. The ``mutants`` item caught
29 of 30 in its whole draw and 18 of 20 in its control draw, with run r24's three survivors: the reorder write counter
and the commutator reset term, which no test at the ports can catch, and ``rtl/mf_regport.sv:103: '!done_sync' stuck at
1``, which case E of the unit bench catches (27 failed checks on a copy of the port with that change).

What the run does not show
--------------------------

- The register files' timing and power rest on typical-only views and are estimates. The sign-off command's ``rtl``
  item checked 2,066 of 60,521 compare points on random cycles, which the equivalence checker proves, and its DRC ran on
  68 of the die's 338 windows.
- The unit bench's case F was run on the RTL only, at ``clk`` 709 ps. The routed netlist is proved equal to the RTL.
- The top-level bench has no run in which a request is registered while the port waits for the previous done level and
  is then dropped by ``reg_rst_n``, so the sign-off command's bench and mutant items do not reach the fault.
