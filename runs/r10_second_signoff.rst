r10: whole sign-off on the repaired layout
==========================================

The flow of r08b took the frozen RTL from a clean build to the routed, streamed layout, and the sign-off command ran whole
on it with ``--record`` (6 cores, 46 minutes). It wrote ``runs/signoff.csv``, which later runs are held to.

Every check that judges the design passed, 27 in all, among them ``slack`` (36 items), ``electrical``, ``clocks``, ``ir``,
``drc``, ``lvs``, ``routing``, ``gatesim``, ``equiv``, ``rtl``, ``coverage`` and ``mutants``. The run still ended in FAIL,
because the pending list kept the rows for ``electrical`` and ``record`` from r09 and nothing failed under them:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1239 s
   FAIL  electrical   13 of 14 items passed, 1233 s
           fail pending/*: nothing fails under the pending row moira_fde:electrical: remove the row
   PASS  ir           2 of 2 items passed, 1802 s
   PASS  drc          3 of 3 items passed, 2459 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row moira_fde:record: remove the row
           note: 18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL moira_fde (not signed off): 27 passed; failed: electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Both rows were removed, so the pending list is empty.

=====================================  ====================  ====================
Figure                                 r09                   r10
=====================================  ====================  ====================
setup slack, func, SS / TT / FF (ps)   +24.0 / +219.7 /      +33.0 / +220.8 /
                                       +253.1                +251.8
setup slack, shift, SS (ps)            +602.1                +610.2
hold slack, worst (FF) (ps)            +4.9                  +6.1
slew over the limit, slow corner       10 pins, 0.543 ns     none
clock latency, skew (ps)               259, 28.8             266, 69.6
clock-pin slew, typical (ps)           27.4                  33.7
port skew (ps)                         7.5                   8.8
static drop, worst rail                1.40 %                1.39 % (9.7 mV)
power (mW)                             159.7                 158.8
DRC beyond stock, router violations    0, 0                  0, 0
placed cells, cell area (um2)          106,700, 16,505       105,400, 16,396
utilization                            66.5 %                66.1 %
SLVT share (flow's own count)          15.0 %                15.4 %
=====================================  ====================  ====================

The skew grew because the macros are now clocked from their own strong buffers, earlier than their pin registers; hold into
and out of them is held by the ``slack`` check. Timing, power and drop that involve the register files rest on their
typical-only views and are estimates. The DRC deck ran on a sample of the die's windows, as the command does on a die of
this size.
