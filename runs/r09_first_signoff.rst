r09: first whole sign-off run
=============================

The frozen RTL went through the flow of r07 (before the slew repair of r08) to a routed and streamed layout, and the
sign-off command ran whole on it, both modes at SS, TT and FF (``make signoff``, 6 cores, 45 minutes, about 27 GB at its
peak). The pending list still held a row for every check that had not yet been judged on a routed layout.

Verdict and findings
--------------------

Every check that judged the design passed except two. The others failed only because their pending rows now had nothing
under them, which is itself a failure of the command's rules, so those rows were removed.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 945 s
   PASS  sdc          21 of 21 items passed, 1790 s
   PASS  constrained  19 of 19 items passed, 1789 s
   PASS  coverage     61 of 61 items passed, 2000 s
   PASS  mutants      2 of 2 items passed, 2722 s
   OPEN  structure    4 of 6 items passed, 100 s
           fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_4
           fail unread_input: 7 unread inputs not listed under [[allow]] what = "unread_input": reg_wdata[12], ...
   OPEN  electrical   9 of 13 items passed, 928 s
           fail slew/func/SS: 10 pins over; worst hold13086/Y 0.5426 ns (at most 0.32), hold11589/Y 0.5346 ns
   FAIL  drc          3 of 4 items passed, 2630 s
           fail pending/*: nothing fails under the pending row moira_fde:drc: remove the row
   OPEN  record       0 of 1 items passed, 0 s

``structure`` named the lockup latch of scan chain 4 and the seven ``reg_wdata`` bits that no register holds since the
register port keeps only the fields in use; both are now listed with their reasons. ``electrical`` found hold buffers before
write-mask nets that one register shares across up to 23 macro pins; r08 repairs them in the flow. ``record`` needs a run
with ``--record``.

Figures
-------

=====================================  ====================  ==============================
Figure                                 Result                Limit or target
=====================================  ====================  ==============================
setup slack, func, SS / TT / FF        +24.0 / +219.7 /      met at every corner
                                       +253.1 ps
hold slack, func and shift, FF         +4.9 ps               met
setup slack, shift, SS                 +602.1 ps             met
clock latency, skew, slew (TT)         259 ps, 28.8 ps,      slew at most 60 ps
                                       27.4 ps
port skew                              7.5 ps                5% or 30 ps
static drop, worst rail                1.40 % (9.8 mV)       3 %
power, workload at 709 ps              159.7 mW, of which    
                                       107.3 mW macros
DRC violations                         0 (134,450 stock      0 beyond stock
                                       markers not judged)
router violations                      0                     0
placed cells, cell area                106,700, 16,505 um2
utilization                            66.5 %
synthesized cells                      95,480                at most 1.5 x 170,000
=====================================  ====================  ==============================

Equivalence of the final netlist with the synthesized one passed; the RTL comparison proved all but 2,055 of 60,416
compare points and passed those on 20,000 random cycles, as the command allows. The macros' timing and power rest on their
typical-only views, so the slack into and out of them and the static drop are estimates. The DRC deck ran on 68 of the
die's 338 windows.
