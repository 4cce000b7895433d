=============
Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan, each working concrete
cases through it. A second reading of the plan and the requirements added the cases R2-1 to R2-3. Every finding below was
shown with a failing case, and the plan was changed as stated. The last column names the test, assertion or run that covers
it: bench runs are named by their ``+test=`` argument (the verification document describes them), unit benches by their
folder under ``tests/unit``, and flow runs by their record under ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The FFT writes a block at four points per cycle into one reorder bank while the split drains the other at two words
       per cycle, on macros with one read and one write port.
     - serious
     - Every block is spread over both banks, with one word write and one word read per bank per cycle, and a bank mapping
       free of conflicts for the FFT's output order and the split's pairs (specification, reorder mapping).
     - bench ``workload`` at full rate, the port-use assertion in ``mf_reorder``, the mapping check of all 64 bins in
       ``tests/model``
   * - DR-2
     - The error FFT gives ``E[0]`` and ``E[16]`` in one cycle, both even, so an even/odd accumulator split needs two
       read-modify-writes per cycle.
     - serious
     - ``u_accum0`` holds bins 0 to 15 and ``u_accum1`` bins 16 to 31; tap and spectrum words hold bins ``m`` and ``m+16``.
     - the accumulator assertions in ``mf_lanes``, bit-exact adapted output in bench ``workload``
   * - DR-3
     - At six lanes the multiplier and the lanes use every tap and accumulator port in every enabled cycle, so a host access
       is never acknowledged or corrupts two bins.
     - serious
     - Host access only while the band is frozen and has no update in progress or pending; writes also load the
       accumulator and both banks; reads come from the accumulator; a refused access sets a sticky status bit.
     - bench ``refused`` and the tap loads of every bench run; the port assertion in ``mf_band``
   * - DR-4
     - Macros start with all ones in gate-level simulation; with freeze stopping only accumulator writes, the lanes copied
       0xFFF into every tap within two blocks.
     - serious
     - Freeze stops accumulator writes, tap writes and bank changes, comes out of reset set, and a host tap write also
       defines the accumulator.
     - sign-off gate-level runs from random starts and all ones; bench ``workload`` (taps loaded, freeze released, adapted
       output against the model)
   * - DR-5
     - ``rst_n`` low for 50 cycles with ``adc_valid`` low: gated flops get no edge, so freeze, valids and counters keep their
       power-up values.
     - serious
     - Every clock-gate enable is ORed with the synchronized reset; input, enable, reset, register port and configuration
       registers are clocked every cycle.
     - bench ``valid_low``; the four-state reset simulation
   * - DR-6
     - ``reg_rst_n`` low with ``rst_n`` high: a request raised during that reset is performed and acknowledged after it.
     - serious
     - ``reg_req`` is first registered in a flop cleared by the synchronized ``reg_rst_n``; the handshake returns to idle
       only after the done level has fallen; the forward level falls at the edge that first sees the done level, so an
       access acknowledged before ``rst_n`` is asserted is never performed again; from three ``reg_clk`` cycles after
       ``rst_n`` is asserted no request is acknowledged until the reset ends.
     - bench ``reset_reg`` and ``reset_main``
   * - DR-7
     - In a 200 x 100 um outline three stacked 33.6 um spectrum macros need 100.8 um, so each band stripe is shorter than its
       own spectrum macro.
     - serious
     - The core is at least about 108 um high; the outline derivation in the specification shows the utilization and the
       macro stack.
     - the floorplan target check (``scripts/check_floorplan.py``) and the first placement run
   * - DR-8
     - A 5 um channel cannot hold a 64x64 macro's pin registers, hold buffers and tap cells, and rows under 14 um beside a
       macro get no taps.
     - serious
     - Channels of at least 14 um, or two columns facing one channel.
     - the floorplan target check; tap distance in the early sign-off run; hold into macro pins at the fast corner
   * - DR-9
     - At six lanes update ``k+1`` starts writing the shadow bank before the boundary that publishes update ``k``, so an
       applied set mixes two updates.
     - serious
     - The 16 tap writes of an update fill exactly the 16 enabled cycles before the boundary at which they apply.
     - the tap-window and latency assertions in ``mf_lanes``; bit-exact adapted output in bench ``workload``
   * - DR-10
     - 45 mW of macros plus logic over about 0.02 mm\ :sup:`2` fed at bumps on a 50 um pitch scales past 3% of static drop.
     - serious
     - Grid from M1 to M9, fed only at the bump sites, straps sized from a drop estimate on the first placed design.
     - the early drop estimate of the placement run; the ir check of every sign-off run
   * - DR-11
     - An error of -1 LSB entered unscaled gives 0 or +1 after five halvings.
     - minor
     - Samples enter MSB-aligned and errors are scaled by 16 into the 12-bit word.
     - the model's link study (convergence and SNR)
   * - DR-12
     - At two lanes band 2 finishing 4 cycles after band 0 makes their 16-cycle error frames overlap.
     - minor
     - All bands start each block in the same cycle.
     - unit bench ``tests/unit/lanes`` with the shared lane pair; the ``LANES = 2`` model case
   * - DR-13
     - A gain write in cycle 7 of a multiply gives 14 bins the old gain and 18 the new one.
     - minor
     - Every field takes effect at its stage's block boundary.
     - bench ``config`` (per-band alternatives, one switch, never a mixed block)
   * - DR-14
     - Pipelining added between the spectrum write and the gradient read can push the read past block ``b+8``'s overwrite.
     - minor
     - A budget of 128 enabled cycles from write to last read.
     - the spectrum-lifetime assertion in ``mf_lanes``
   * - DR-15
     - The front end in a third of the width leaves the bands near 72% utilization.
     - minor
     - The spine sits at about a quarter of the width.
     - the first placement's density map
   * - R2-1
     - A CAP transmitter sends the same passband pulse for every symbol, so after the shift by the band center the symbols of
       bands 0 and 2 turn by a quarter turn per symbol. Fixed taps cannot remove it, and the slicer and LMS look healthy
       because the QAM grid is the same after a quarter turn.
     - serious
     - The output symbol is multiplied by ``(-j)^i`` in band 0 and ``j^i`` in band 2 after the slicer and error.
     - the model's link study against a time-domain CAP transmitter; every bench run compares the derotated symbols
   * - R2-2
     - The host loads taps before the FIFO starts; the macro ports advance only in enabled cycles, so a tap write is either
       acknowledged and lost or never acknowledged.
     - serious
     - A tap access waits for enabled cycles and is acknowledged only once done; configuration registers are acknowledged
       regardless of ``adc_valid``.
     - bench ``valid_low``
   * - R2-3
     - With a halving in every stage and a division by 16 into the 8-bit symbol, a 64-QAM band keeps under one LSB rms per
       axis.
     - serious
     - The symbol saturates the 12-bit IFFT word to 8 bits without a division; gain (8 fraction bits) and tap (10 fraction
       bits) formats and the slicer levels are specified.
     - the model's link study (64-QAM symbol errors and SNR)
   * - L-1
     - Found in the link study after R2-3 was fixed. With five halvings in the inverse FFT, the bins before it must carry
       7.8 times the symbol rms and clip at 3.6 sigma, so band 1 (64-QAM) clipped in 19 of 1500 blocks and made 10 symbol
       errors in 12,000 at 30 and 40 dB.
     - serious
     - The first stage of the inverse FFT saturates without halving and the gains are halved.
     - the model's link study (no clipped block and no symbol error over 3000 blocks); ``tests/model`` pins the first stage
   * - T-1
     - Found by the bench's mutant work. A tap read waiting for enabled cycles with ``adc_valid`` low, withdrawn by a short
       ``reg_rst_n``, left the clk side waiting on the band decoded from the next request's address, so no later access was
       acknowledged until ``rst_n``; with the same band, the next read returned the old access's data.
     - serious
     - The clk side keeps the band of the access in flight, lets a withdrawn access finish without raising done, serves
       configuration and ID accesses meanwhile, and holds a new tap access until it has finished.
     - bench ``reset_reg`` (withdrawn tap reads followed at once by each kind of access)
   * - T-2
     - Found by a surviving mutant. The band's inverse FFT computed all 32 samples, but the difference half of its first
       stage and one twiddle multiplier feed only the odd samples that the band discards, about 2,700 cells per band.
     - minor
     - ``mf_fft32_kept`` computes only the kept samples, bit for bit as the full transform.
     - ``tests/unit/fft`` (kept samples against the model); every bench run
   * - T-3
     - Found in the first synthesis. Registers are kept as written, so every macro wrapper kept 64 write-mask and 64 data pin
       registers even where the mask was constant and 16 data bits were zero, about 1,200 flops.
     - minor
     - The wrappers take the word width and the number of mask groups as parameters and register only those bits.
     - every bench run; the synthesized register count in the specification

   * - T-4
     - Found by measuring the layout. The plan clocks each macro a little before its pin registers to ease hold at its
       inputs, but its own BUFx16f adds about one level of the register tree, so eight of the fifteen macros are clocked
       with their pin registers and carry about 1,000 hold buffers on their inputs.
     - minor
     - None in the frozen RTL, which has one clock gate per wrapper. Delaying the pin registers instead moved the hold need
       onto their own inputs and cost more than it saved, so hold repair covers the inputs.
     - run r12 (hold buffers by class); ``make check-targets`` reports each macro's offset from its pin registers

Release 1.1 change
==================

Release 1.1 adds symbol clip flags to ``STATUS`` and the revision to ``ID``, made as an ECO on the release 1.0 layout. The
cases E-1 to E-5 were found on the plan of the change and fixed in it. The cases C-1 to C-7 come from a
reading of the requirements, the documents and the change by a reader with no part in it, who traced the RTL, the bench
and the release 1.0 final DEF by hand and simulated nothing. V-1 was found later, in the gate-level runs. The bench run
``status`` is the release 1.1 run of the top-level bench, and the ECO stage was ``flow/moira_fde/eco1.tcl`` at release
1.1's commit.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E-1
     - Flags set by undefined taps at bring-up: the bands compute blocks with random macro contents in gate-level
       simulation and unknowns in the four-state simulation, and those symbols can clip, so a flag read after tap loading
       reports clipping that the loaded taps never caused.
     - serious
     - The flags are defined only for symbols computed with the loaded taps and gain. The host clears them once the wait
       after the last tap or gain write has passed (specification, band processing).
     - bench ``status`` (clear after tap loading, then ``STATUS`` against the model), its gate-level runs in the ECO
       sign-off configuration, and the four-state reset simulation of the patched copy
   * - E-2
     - ``reg_rst_n`` alone performing a ``STATUS`` clear in flight: the clear can already have been performed on the
       ``clk`` side when the reset drops its request, so the outcome cannot be fixed at the ports.
     - minor
     - As for a configuration write, a ``STATUS`` write whose request the reset dropped may or may not have been
       performed, and the flags are otherwise untouched by that reset (interface, resets).
     - bench ``status`` (``reg_rst_n`` alone during a clear, either outcome accepted, and a ``STATUS`` read in the first
       ``reg_clk`` cycle after the release)
   * - E-3
     - New flops unbalancing the 8 chains, or landing behind the lockup latch in the ``reg_clk`` tail of chain 4, where a
       ``clk`` flop would sit among the ``reg_clk`` flops past the latch that separates the two clocks.
     - serious
     - Each new flop goes into the nearest of the currently shortest chains, never behind the latch.
     - the floorplan check's scan rules on the ECO database; the scan shift simulation through every chain at its new
       length
   * - E-4
     - The router moving neighbouring nets and clock trunks while it routes the changed nets, so that paths signed off in
       release 1.0 change without being timed.
     - serious
     - The ECO stage holds the wiring of every other net while the new and touched nets are routed, or else
       ``nets_rerouted`` is bounded from a first run with the reason. After routing every endpoint is timed at every
       corner, and any that fails is repaired in the same stage.
     - the ECO stage; the sign-off configuration's ``[frozen]`` goals (``cells_moved``, ``nets_rerouted``); setup and
       hold of the ECO sign-off at every corner
   * - E-5
     - The four-state reset simulation reading the 1.0 RTL, so that it passes without seeing the flags or the revision.
     - serious
     - Its file list and expectations (revision 1, ``STATUS`` after each reset) are part of the ECO's patch and run from
       the patched copy.
     - the four-state reset simulation of the patched copy
   * - C-1
     - A ``TAP`` read of band 1 waits with ``adc_valid`` low and is withdrawn by a short ``reg_rst_n``. A ``STATUS`` write
       of 0x3F in the first cycle after the release is acknowledged, but the pending access's set overrides the clear of
       bits 2:0, so a later read returns 0x01. The fault is in release 1.0, and the change edits the same register.
     - serious
     - Both groups of ``STATUS`` take the written clear and the set in one assignment, so the written bits clear and a
       set in the same cycle wins. The interface gives the outcome for every ``STATUS`` bit (interface, meeting
       requests).
     - bench ``status`` (a ``STATUS`` write of 0x3F right after a withdrawn band-1 ``TAP`` read, then a read with
       ``adc_valid`` still low that must return 0); the equivalence check of the ECO netlist against the patched RTL
   * - C-2
     - The flag latency and the clear and set rule were stated on the ``clk`` side, behind the request register, two
       synchronizer flops and a ``reg_clk`` phase that drifts. A band-1 symbol that clips 3 ``clk`` cycles after a read's
       ``reg_req`` rose may read as 1 or 0, so a read during traffic compared with the model fails at random and a clear
       that meets a set cannot be aimed at one cycle.
     - serious
     - The interface gives a read and a clear as windows at the ports: a clip transferred before ``reg_req`` rises is
       seen or removed, one transferred after ``reg_ack`` rises is not, and either outcome is allowed between (interface,
       symbol clip).
     - bench ``status`` (reads swept across one clipped symbol find the first offset that misses it; a clear at that
       offset keeps the flag and one edge earlier removes it; every read is checked against the windows)
   * - C-3
     - The wait after tap loading counted enabled cycles, which firmware cannot see. With the FIFO stopped after tap
       loading, a wait of 1 us ends with old blocks still in flight, which set the flags when traffic resumes. A gain
       lowered at an ``adc_valid`` rate of 1 in 3 and cleared in the next access (about 43 enabled cycles) sees the last
       block with the old gain set the flag again.
     - serious
     - The specification derives 48 enabled cycles from the tap or gain write's acknowledge to the clear's request, and
       gives two waits that firmware can time: ``TAP`` reads while frozen, or ``reg_clk`` cycles at the normal
       ``adc_valid`` rate (band processing). The bring-up in the integration notes clears the flags after the gain
       writes.
     - bench ``status``, settle trials: old gains and taps written back at ``adc_valid`` rates of one low cycle in 3 and
       in 64 and with traffic held around the write, the clear swept from 15 to 65 enabled cycles after the ``reg_ack``.
       No flag is set from 48 cycles on; with traffic held the last old-gain and old-tap flags come at a wait of 45 (run
       r21). Both
       waits that firmware can time leave the flag clear. The patched reset simulation clears 49 enabled cycles after
       the last tap write.
   * - C-4
     - A release 1.0 driver that checks ``STATUS`` against 0 after tap loading can read 0x38 and report refused tap
       writes that never happened. The release 1.0 bench masks ``STATUS`` with 0x7, so it cannot see this.
     - minor
     - ``STATUS`` bits 31:6 read 0 and ignore writes (interface, register map). Firmware tests bits 2:0 for refusals and
       reads the revision before it uses bits 5:3 (integration, release 1.1).
     - bench ``status`` (``STATUS`` compared whole, bits 31:6 read 0)
   * - C-5
     - ``ID`` was given as the single value 0x4D460000 plus ``LANES``. A driver that compares it whole fails on
       0x4D460102, as the release 1.0 bench's identity check does, and one that takes ``LANES`` as ``ID`` minus
       0x4D460000 gets 258.
     - minor
     - ``ID`` is given as fields (bits 31:16 0x4D46, 15:8 revision, 7:0 ``LANES``) with the reset values 0x4D460102 and
       0x4D460106 (interface, register map). Firmware compares bits 31:16 only (integration, release 1.1).
     - bench ``status`` (revision 1 in ``ID``); the four-state reset simulation of the patched copy
   * - C-6
     - Clocking each new flop from the nearest leaf of its clock's tree picks the wrong gate for 27 of the 30. Band 0's
       slot gates and their flops are interleaved, and a flag beside ``g_slot[3].value_q[2]`` at (238.1, 108.8) is 4.4 um
       from ``g_slot[6].u_clock_gate`` and 9.1 um from its own gate, so it would capture symbol 6's clip in place of
       symbol 3's.
     - serious
     - Each new flop is clocked from a leaf of its own clock gate's tree, found by the gate's instance name in the
       reference netlist. Only the three register-port flags take the nearest leaf of the ungated ``clk`` tree.
     - the ECO stage; the equivalence check of the ECO netlist against the patched RTL
   * - C-7
     - The planned tests leave mutants alive. A set taken from the held output flag without ``b*_valid`` passes every
       planned run, although it sets the flag again at once after a clear when traffic stops after a block whose symbol 7
       clipped. So does a flag taken from the 8-bit or derotated value, or from one half of the symbol only.
     - minor
     - The bench clears with traffic stopped just past a clipped symbol, and its hand mutants cover the other cases. The
       vector case holds, in a band that never clips, a soft value of exactly -128 on a rotated index.
     - bench ``status`` (a clear with traffic held just past a clipped symbol must leave 0; hand mutants of the flag
       logic, each caught: set without ``b*_valid``, -128 or 127 counted, real or imaginary part only, rotated read);
       vector case ``clip`` (a band-2 soft value of exactly -128 that the derotation turns into 127, never flagged) and
       ``tests/model`` (``test_clip``). The sign-off command's random draw of mutants on the patched RTL hit none of the
       new logic.
   * - V-1
     - Found by tracing why the routed netlist's gate-level runs took about 800 more ``clk`` cycles than the RTL's. The
       bench's host changes ``reg_req``, ``reg_write``, ``reg_addr`` and ``reg_wdata`` in the same time step as the
       ``reg_clk`` edge, so the block's first register sees them at that edge or at the next as the simulation build
       orders its events. The RTL and the reference netlist saw them one ``reg_clk`` cycle early in each phase of the
       handshake, so every figure that spans a register access, the settle trials' waits among them, was measured on a
       handshake shorter than hardware gives.
     - minor
     - Release 1.1's bench delivers the four inputs to the block 100 ps after the edge. Release 1.0's bench is kept as
       built, and its figures across register accesses stay one cycle per phase short on the RTL.
     - the sign-off command's bench and gate-level simulations in run r19: the RTL, the reference netlist and the routed
       netlist take the same number of cycles in each of the 12 runs (20,810 in ``workload``, 351,507 in ``status``)

Release 1.2 change
==================

Release 1.2 gives each register-file port its own clock gate, adds spare cells and builds release 1.1's function again
from the RTL on release 1.0's outline and pins. The plan of the change was read against the requirements, the earlier
findings, the wrappers, the clock stage, the scan and floorplan checks, the sign-off configurations and the macro and
gate views. Four findings were shown with a failing case and fixed in the plan, and a fifth candidate did not hold when
worked through.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-21
     - Port gates alone give the macros no clock lead, and the clock stage undoes them. The stage took the gate on each
       macro's ``wclk``, disconnected both clock pins and hung them on one buffer from that gate, so ``rclk`` of a tap
       macro, which reads in every enabled cycle, would follow the write gate and miss the reads of two blocks in three.
       Rewired pin by pin, each port gate (an ICGx1, about 200 ps of rise into the 25 fF pin against the 60 ps slew limit)
       still needs a buffer, and on the tree level of the wrapper's gate the macros are clocked with their pin registers
       again, as in run r12 (eight macros 2 to 7 ps late, 993 hold buffers).
     - serious
     - The clock stage connects each macro clock pin to its own port gate through a buffer of its own, and hangs both
       gates of a macro on one tree node above the wrapper's gate, moved further up until the macro leads its pin
       registers by the lead that the specification derives (clock trees). The stage reports the lead per macro, and the
       setup cost of the lead on the enable paths into the port gates is part of the derivation.
     - the equivalence checker on the routed netlist (``make equiv``), the locked bench on the final netlist (sign-off
       ``gatesim``), ``make hold-classes`` with its bounds, ``make check-targets`` on the 30 port gates and the clock
       stage's lead report, in run r23
   * - DR-22
     - Spare scan flops off the chains fail the scan checks: eight spare scan flops make the floorplan check's scan
       balance count eight flops more than the chains hold, and the chain tracer reports them on no chain, so CI and
       ``make signoff`` fail.
     - serious
     - The specification chooses the spare flops and how both scan scripts count them apart by the ``spare_`` prefix
       (spare cells). Any other flop off the chains still fails both.
     - the floorplan check and the scan shift simulation on the final layout, each seen to fail on one non-spare flop left
       off a chain (verification, spare cells)
   * - DR-23
     - Power at SS and FF is judged nowhere and has no release 1.1 baseline: a whole run computes power only at TT,
       ``make power-corners`` runs the power item alone so no goal sees its figures, and release 1.1 has only a TT figure
       (158.4 mW), while 150.1 and 173.9 mW at SS and FF are release 1.0's.
     - serious
     - The rebuild of release 1.1 from its release commit also runs the power corners, which gives the baselines, and
       release 1.2's power corners step in ``make signoff`` fails when a corner exceeds release 1.1's figure.
     - run r22 (the baselines); ``make signoff`` with its power corners step in run r23
   * - DR-24
     - A past release rebuilt in a worktree cannot repeat its lock verdict: release 1.1's commit holds release 1.0's
       bench in ``tb/``, the locked bench is release 1.1's, and from a worktree under ``build/`` the lock folder is not
       found, so the ``lock`` item cannot give r21's result in either configuration.
     - minor
     - The rebuild's record states that ``lock`` differs and why, and compares every other item and figure with r21.
     - run r22
   * - Minor
     - A mutant that holds a port gate open adds only idle macro clock edges. The read data and every port stay the
       same, so the locked top-level bench cannot see it.
     - minor
     - The wrapper's unit bench counts ``rclk`` and ``wclk`` edges against reads and writes in enabled, disabled, reset
       and shift cycles. Such a survivor of the sign-off command's mutants is listed in the verification document with
       its reason.
     - ``tests/unit/sram`` (fails on a read gate enabled by the wrapper's enable term alone)

Release 1.3 change
==================

Release 1.3 repairs the register port and the broadcast figure of the target check. The three faults below were each
shown with a failing case on release 1.2, and the changes were read against the interface's handshake and reset rules and
the sign-off configuration's crossing reasons.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-25
     - A read of ``ID`` is registered, and at the next falling edge of ``reg_clk`` the host asserts ``reg_rst_n``, drops
       ``reg_req`` and drives a write of 0x00F10ABC to ``BAND_CONFIG`` 1. The port loaded its fields from the pins at the
       edge after the request was registered, without ``reg_req`` high there, and the forward level stayed high for two
       cycles of the reset's synchronizer, so band 1 took the write.
     - serious
     - The port takes the fields only at ``reg_clk`` edges where ``reg_req`` is high and the forward level low, the edge
       that registers the request included, so a dropped access can only be the one requested.
     - ``tests/unit/regport`` case A (fails on the port of release 1.2)
   * - DR-26
     - A write to ``BAND_CONFIG`` 1 is acknowledged, and ``rst_n`` is asserted just after ``reg_req`` falls or while it is
       still held. The ``clk`` side recorded the served access only in its done level, which ``rst_n`` clears, while the
       forward level was still high, so the write was performed again after the reset with no request and no acknowledge.
     - serious
     - The forward level falls at the edge that first sees the done level, and the next access waits for that level to
       fall. A request still pending during the reset is performed after it, and an acknowledge within three ``reg_clk``
       cycles after ``rst_n`` is asserted is the one window in which an access may be performed before and after the reset
       (interface, resets).
     - ``tests/unit/regport`` cases B and C (both fail on the port of release 1.2) and D
   * - DR-27
     - A broadcast register is the last flop of a scan chain, so the target check counted the output port ``scan_out[1]``
       as a broadcast endpoint, and release 1.2's broadcast figure (+132.1 ps) ended at that port's budget, not at a band
       window.
     - minor
     - The broadcast endpoints leave out ports, and the report counts the ports left out.
     - ``make check-targets`` in run r24
   * - Minor
     - Once the forward level falls at the acknowledge, a port whose idle state does not wait for the done level to fall
       passes every top-level run, since the done level is then high in the idle state only after a ``reg_rst_n`` that
       cut an access before its acknowledge while ``clk`` ran slow.
     - minor
     - The register port bench cuts accesses with ``reg_rst_n`` while ``clk`` runs at 12 ns and checks the access raised
       in the first cycle after the release. The sign-off command's survivor of that kind is listed in the verification
       document with its reason.
     - ``tests/unit/regport`` case E (fails on an idle state that does not wait for the done level)

Release 1.4 change
==================

Release 1.4 mends the register port. The fault below was shown with a failing case on release 1.3, and the change was
read against the interface's handshake and reset rules and the sign-off configuration's crossing reason for the held
fields.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-28
     - A write to ``BAND_CONFIG`` 1 is acknowledged and ``rst_n`` follows the fall of ``reg_req``. The host raises a read of
       ``ID`` at the first falling edge that sees ``reg_ack`` low, then asserts ``reg_rst_n`` and drops ``reg_req`` in the
       cycle after the edge that registers it. The port, still waiting for the write's done level to fall, had not taken
       the read's fields at that edge, so the dropped read performed the write again after the reset. Without ``rst_n`` a
       ``STATUS`` clear was performed twice in the same way.
     - serious
     - The port takes the fields at every edge at which ``reg_req`` is high and the forward level low, in every state of
       the port, so the edge that registers a request takes that request's fields.
     - ``tests/unit/regport`` case F (fails on the port of release 1.3)
