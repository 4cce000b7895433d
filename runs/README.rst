Runs
====

Each run that decided something has a record in this folder. Figures are
from the slow corner (SS, 0.63 V, 100 C) with the functional constraints,
their 5 % derates and the setup uncertainty of 21 ps. Setup and hold before
the clock tree use ideal clocks, and the macros' timing rests on their
typical-only views, so those figures are estimates. Overflow is the count of
global-routing edges over their adjusted capacity, and area is the standard
cell area without taps and fill.

=====  ==================  ========  ===  ========  ========  ===  =======  ==========
Run    Stage reached       WNS (ps)  TNS  Hold      Overflow  DRC  Cells    Area (um2)
=====  ==================  ========  ===  ========  ========  ===  =======  ==========
r01    placement           +22.0     0    +21.7     n/a       n/a  137,747  n/a
r02    placement (grid)    as r01    0    as r01    n/a       n/a  137,747  n/a
r03    final, extracted    +15.3     0    +1.8      4         0    156,242  23,505
r04    final, extracted    +19.5     0    +3.7      13        0    125,248  n/a
r05    final, extracted    +20.5     0    +6.8      15        0    123,510  18,579
r06    routed              +18.9     0    +6.9      16        0    122,144  n/a
r07    final, extracted    +25.4     0    +6.0      2         0    113,163  17,326
r08a   final, extracted    +19.8     0    +5.0      27        0    106,700  16,505
r08b   final, extracted    +20.1     0    +6.3      11        0    105,400  16,396
r09    whole sign-off      +24.0     0    +4.9      n/a       0    106,700  16,505
r10    whole sign-off      +33.0     0    +6.1      n/a       0    105,400  16,396
r11    whole sign-off      +33.0     0    +6.1      n/a       0    105,400  16,396
r12    final, extracted    +19.5     0    +7.4      n/a       0    101,313  16,080
r13    whole sign-off      +24.6     0    +7.3      n/a       0    101,313  16,080
r14    whole sign-off      +24.6     0    +7.3      n/a       0    101,313  16,080
r15    ECO sign-off        +24.5     0    +7.4      n/a       0    101,553  16,109
r16    both releases       +24.5     0    +7.4      n/a       0    101,553  16,109
r17    both releases       +24.5     0    +7.4      n/a       0    101,553  16,109
r18    both releases       +24.5     0    +7.4      n/a       0    101,553  16,109
r19    both releases       +24.5     0    +7.4      n/a       0    101,553  16,109
r20    both releases       +24.5     0    +7.4      n/a       0    101,553  16,109
r21    both releases       +24.5     0    +7.4      n/a       0    101,553  16,109
r22    both releases       +24.5     0    +7.4      n/a       0    101,553  16,109
r23    whole sign-off      +23.1     0    +5.2      n/a       0    99,884   16,086
r24    whole sign-off      +23.5     0    +4.8      n/a       0    99,418   16,038
r25    both releases       +24.5     0    +7.4      n/a       0    101,553  16,109
r26    whole sign-off      +20.2     0    +4.3      n/a       0    99,227   16,011
=====  ==================  ========  ===  ========  ========  ===  =======  ==========

The area of r01 was not recorded; its placement filled 63.7 % of the core
with taps and macros.

The records:

- ``r01_first_placement.rst``: the first synthesis and placement of the whole
  RTL, the cell count by unit, and two faults of the flow that it found.
- ``r02_grid_static_drop.rst``: the power grid sized from the early static
  drop estimate.
- ``r03_first_route.rst``: the outline, clock tree, hold repair, routing and
  extraction, with six lanes.
- ``r04_two_lanes.rst``: the same flow on the two-lane build.
- ``r05_macro_clock.rst``: the macros' clock pins moved ahead of their pin
  registers, which saves 16 % of the hold buffers.
- ``r06_spine_regions.rst``: placement regions for the split's spine and the
  register port, and the tap column at 28 % of the width. The row gives run
  A at routing, before the mended lane width.
- ``r07_shift_paths.rst``: hold repair over the scan chains, the frozen
  outline and the hand-off views, on the RTL of the kept-half IFFT.
- ``r08_slew_repair.rst``: the macro clock buffers and design repair after
  every timing repair, against the clock-pin slew and the slew limits of
  sign-off. Row r08a is the flow before the change on the same RTL, r08b
  after it. Their cell counts leave out taps, and overflow counts the
  entries of the congestion report.
- ``r09_first_signoff.rst``: the first whole sign-off run, on the layout of
  r08a. Its WNS is the sign-off's own at SS and its hold the worst at FF,
  from extracted parasitics; DRC counts the kit deck's markers beyond the
  stock ones.
- ``r10_second_signoff.rst``: the whole sign-off run on the layout of r08b,
  recorded in ``signoff.csv``.
- ``r11_signoff_pass.rst``: the same layout with the pending list empty,
  SIGNOFF PASS.
- ``r12_hold_buffer_classes.rst``: the hold buffers of r11 by class, the
  scan chains put in clock-tree order and hold repaired on the extraction of
  the routed design, and two trials that were not kept.
- ``r13_clean_signoff.rst``: ``make signoff`` whole from a clean checkout,
  with the target and view checks, recorded in ``signoff.csv``. Its figures
  are those of release 1.0.
- ``r14_release_1_1_first_signoff.rst``: both releases from a clean checkout;
  release 1.0 signed off again with r13's figures (its row), release 1.1's
  first ECO missed the clock-pin slew at 51 pins.
- ``r15_release_1_1_signoff.rst``: release 1.1's ECO with its flops on their
  clock leaves, signed off but for the sign-off command's equivalence item
  (pending, ``tool:``); the ECO's frozen figures against their goals and its
  figures against release 1.0. Its row gives the ECO layout.
- ``r16_both_releases_one_run.rst``: both releases in one ``make signoff``
  from a clean checkout, with r13's and r15's figures; release 1.1's target
  check had read release 1.0's layout, and the fix. Its row, as r17's, gives
  the ECO layout; release 1.0's figures in both equal r13's row.
- ``r17_both_releases_signoff.rst``: the same whole run with the fix, each
  target check on its own layout; release 1.0 SIGNOFF PASS, release 1.1
  SIGNOFF OPEN on the pending equivalence item, every project check passed.
- ``r18_settle_trials_signoff.rst``: the same whole run with the settle trials
  in release 1.1's bench, and the first attempt that the routed netlist's
  gate-level simulation stopped.
- ``r19_register_port_delay_signoff.rst``: the same whole run with release
  1.1's bench driving the register port after the ``reg_clk`` edge, so that
  the RTL and both netlists take the same cycles; how the routed netlist's
  extra cycles were traced.
- ``r20_tap_tightness_signoff.rst``: the same whole run with the tightness
  check for taps in release 1.1's bench.
- ``r21_held_tap_sweeps_signoff.rst``: the same whole run with twelve more
  held tap sweeps at waits of 44 and 45 in release 1.1's bench, so that the
  tightness check for taps rests on six trials. Release 1.1's figures come
  from this run.
- ``r22_release_1_1_rebuild.rst``: release 1.1 rebuilt by ``make release-1.1``
  from its release commit in a worktree, with r21's figures but for the
  ``lock`` item, and the power of both releases at SS and FF, the baselines
  of release 1.2's power corners step.
- ``r23_release_1_2_signoff.rst``: release 1.2 from a clean checkout, SIGNOFF
  PASS with every project check; the trials that changed the final hold
  repair, the synthesis effort and the pin placement; its figures against
  release 1.1.
- ``r24_release_1_3_signoff.rst``: release 1.3 from a clean checkout, SIGNOFF
  PASS with every project check; the register port repair and the broadcast
  figure without ports, release 1.2's layout timed again by the present
  target check, and the mutant that the unit bench's case E catches.
- ``r25_release_1_1_tool_row.rst``: release 1.1 built and signed off again
  from its release commit to try its pending ``tool:`` row with the
  installed sign-off command; the same 38 registers stay undecided, and the
  figures equal r22's. Its row, as r22's, gives the ECO layout.
- ``r26_release_1_4_signoff.rst``: release 1.4 from a clean checkout, SIGNOFF
  PASS with every project check; the register port's field mend, release
  1.3's layout rebuilt with r24's figures, and the doubled hold buffers of
  the new netlist's clock tree. The README's figures come from this run.
