=======================
Moira-FDE verification
=======================

The top-level testbench ``moira_fde_tb`` drives one ``moira_fde`` (instance ``dut``, default parameters) through its ports
alone and compares every symbol of every band, bit for bit, with the vectors that the reference model writes into
``tests/cases``. It is written from the specification and the interface document, and never looks inside the design. The
macros are simulated by the project's behavioral models in ``tb/macros``.

Structure
=========

.. list-table::
   :header-rows: 1

   * - Module
     - Role
   * - ``moira_fde_tb``
     - clocks, resets, the runs, port rules checked in every cycle, watchdog and verdict
   * - ``tb_adc_source``
     - presents the case's ADC words, one per enabled cycle, and chooses where ``adc_valid`` drops
   * - ``tb_register_host``
     - four-phase register accesses on ``reg_clk``, with time-outs and handshake order checks
   * - ``tb_band_checker``
     - one per band: symbol count, spacing, latency and comparison against the case's alternatives

The simulator reads the file list ``tb/moira_fde_tb.f``, which finds the RTL and macro models by module name. Sign-off runs
the bench as ``design.json`` lists it.

Clocks and resets
-----------------

``clk`` takes its period from ``+period_ns`` (0.709 ns when absent), split into whole picoseconds. ``reg_clk`` runs at 5 ns and
starts 1.3 ns after time zero, so the phase between the two clocks drifts through every value during a run. Both resets are
asserted from time zero with ``adc_valid`` low. ``reg_rst_n`` is released first, then ``rst_n``, each away from any clock
edge.

Stimulus
--------

Word ``n`` of ``adc.hex`` is presented in the ``n``-th enabled cycle after reset, and in cycles with ``adc_valid`` low the
source drives other data, which the design must ignore. The source has three modes:

* held low;
* traffic, at full rate or with ``adc_valid`` dropped in about one cycle in ``k`` by a seeded xorshift generator (``+seed=N``,
  default 1), so Verilator and the team's simulator see the same pattern;
* gated, one enabled cycle in 16 and only while a register request is up.

Tap accesses complete only in enabled cycles and one access takes 9 to 12 ``reg_clk`` cycles, so the 96 tap writes are made
in gated mode. They then take about 400 words instead of about 6,000, and every case leaves room for them before its first
compared block. The bench fails a run whose taps are not in place by word ``16 C`` of the stream.

Each band's event write (``meta`` words 7 to 9 and 13 to 15) is issued when the stream reaches its word. When the next event
falls within 256 words, ``adc_valid`` is held low during the write, so that every event lands at its own word although one
access takes about 65 cycles of ``clk``. Events further apart are written into running traffic.

Checks
======

Every run makes the following checks. A failed check prints a line beginning ``BENCH FAIL`` with the band, block, symbol and
values where they apply. The run stops after 20 failures and ends with ``$error``. Otherwise its last line is ``BENCH PASS``.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - symbols
     - Every symbol of blocks ``C`` to ``B - 1`` equals the case's value in at least one alternative that agreed with every
       earlier symbol of that band. Each band keeps its own set of alternatives.
   * - blocks
     - Each band completes exactly the blocks that the run expects. The ``k``-th group of eight symbols after a reset is block
       ``k``, so block 0 must never appear.
   * - spacing
     - Consecutive symbols of a band are exactly two enabled cycles apart, which gives eight symbols per block of 16.
   * - enable
     - ``b*_valid`` is high only in enabled cycles. The enable of a cycle at the outputs is ``adc_valid`` two cycles earlier,
       because the input register and the enable replica are clocked every cycle.
   * - bands in step
     - ``b0_valid``, ``b1_valid`` and ``b2_valid`` are equal in every cycle.
   * - latency
     - The first symbol of every block follows its first new sample by at most 136 enabled cycles.
   * - reset
     - No ``b*_valid`` from the fourth ``clk`` edge after ``rst_n`` falls, while it is low, and between its release and the
       first block of the new stream. The three edges allowed are the two synchronizer flops and the output register.
   * - unknowns
     - ``b*_valid`` and ``reg_ack`` are never X or Z once the first reset has acted (four-state simulation only).
   * - symbol hold
     - ``b*_sym_i`` and ``b*_sym_q`` are 0 from the fourth ``clk`` edge of ``rst_n`` on and change at most once between two
       transfers of their band. Before the first transfer after a reset they may show the symbols of block 0, so they
       change at most nine times and stay 0 until 16 enabled cycles before that transfer.
   * - handshake
     - ``reg_ack`` rises only for a request, falls only after the request has fallen, and ``reg_rdata`` holds while
       ``reg_ack`` is high after a read. Every access is acknowledged within 200 ``reg_clk`` cycles, and ``reg_ack`` falls
       within 200 cycles after ``reg_req``.
   * - read data
     - ``reg_rdata`` changes only in the ``reg_clk`` cycle in which ``reg_ack`` rises, is 0 there after a write, and is 0 by
       the third ``reg_clk`` edge after ``reg_rst_n`` ends.
   * - registers
     - ``BAND_CONFIG`` reads back every written field (gain, ``qam64``, step, freeze). ``ID`` is 0x4D460006 or 0x4D460002 in release
       1.0 and 0x4D460106 or 0x4D460102 in release 1.1, and the case must be made for the same lane count.
   * - watchdog
     - The run ends within twice the case's word count plus 80,000 cycles of ``clk``.

The latency of block ``k`` of a stream is ``e - 16 k + 2``, where ``e`` is the number of enabled cycles counted at the outputs
from the start of the stream to the cycle of the block's first symbol. The term 2 counts the two register stages ahead of the
enable, which are clocked every cycle.

Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - ``adc_valid``
     - Sequence and checks beyond those of every run
   * - ``workload``
     - adapt
     - drops 1 in 64
     - Configuration before traffic, taps while frozen, freeze released by the three event writes, LMS from then on. Every
       block from ``C`` compared. Prints the figures below and gives the activity for power.
   * - ``frozen``
     - frozen
     - full rate
     - The whole case, 520 compared blocks.
   * - ``config``
     - config
     - drops 1 in 64
     - Gain and ``qam64`` written in running traffic, each band compared against its alternatives.
   * - ``saturate``
     - saturate
     - full rate
     - Full-scale input at the highest gain, and blocks whose 64-point transform saturates an eighth turn of the
       16-point group in both directions.
   * - ``stalls``
     - adapt_qam
     - drops 1 in 3
     - As ``workload``, with the adaptation running under frequent enable drops, bands 0 and 2 in 64-QAM and band 1 in
       16-QAM.
   * - ``valid_low``
     - frozen
     - held low, then full rate
     - Both resets, ``ID``, reset values of ``BAND_CONFIG`` and ``STATUS``, and configuration, all acknowledged while
       ``adc_valid`` stays low. A tap write and later a tap read are raised with ``adc_valid`` low. Neither may be acknowledged
       within 40 ``reg_clk`` cycles, and both must complete once it returns. The read returns the tap. After block ``C + 2``
       ``adc_valid`` is held low for 300 cycles in the middle of a block. Blocks ``C`` to ``C + 23`` compared.
   * - ``reset_main``
     - frozen
     - drops 1 in 64
     - An ``ID`` read raised while ``rst_n`` is low is not acknowledged before its release and returns ``ID`` after it.
       After blocks ``C`` to ``C + 11`` are compared, ``rst_n`` alone is asserted for 60 cycles in traffic with no access in
       flight, and ``reg_ack`` must stay low. A ``BAND_CONFIG`` read in the first ``reg_clk`` cycle after the release returns
       its reset value, and so do the other configuration registers and ``STATUS``. The bench reconfigures, resumes at word
       48 (hop 3) of the case, reloads the taps and compares again up to block ``C + 11``.
   * - ``reset_reg``
     - frozen
     - drops 1 in 64
     - ``reg_rst_n`` alone is asserted two ``reg_clk`` cycles into an ``ID`` read, whose request the host then drops. No
       ``reg_ack`` from the third edge of the reset on and none after it, until a ``BAND_CONFIG`` read in the first
       ``reg_clk`` cycle after the release, which must return that register's value. A second reset is asserted before a
       request that stays high across its release. That access must be acknowledged only after the release and with the
       right data. Then, six times, an ``ID`` read is cut by ``reg_rst_n`` for exactly three cycles, 0 to 2 cycles after
       its acknowledge, and a ``BAND_CONFIG`` read raised in the first cycle after the release must return its register.
       A second cut read is followed in the same way by a write of the step field, which must read back. The last three
       times ``clk`` runs at 12 ns, so that the completion level of the cut access is still high when the release comes. A
       ``TAP`` read raised with ``adc_valid`` low is cut the same way, traffic returns, and later ``BAND_CONFIG``, ``ID``
       and ``TAP`` reads return their own data. Five more times a ``TAP`` read of band 1 raised with ``adc_valid`` low
       is cut the same way, and in the first ``reg_clk`` cycle after the release, still with ``adc_valid`` low, the host
       raises a ``BAND_CONFIG`` read, a ``BAND_CONFIG`` write, an ``ID`` read, a ``TAP`` read of band 1 or a ``TAP``
       read of band 0. The first three must be acknowledged within 20 ``reg_clk`` cycles with their own data and
       without an enabled cycle. A ``TAP`` read must not be acknowledged before ``adc_valid`` returns, and must then
       return its own tap, not the one of the cut read. The outputs are compared throughout, blocks ``C`` to ``C + 29``.
   * - ``refused``
     - adapt
     - drops 1 in 64, gated for accesses
     - Reads back all 96 taps while frozen (sign-extended tap values) and checks ``STATUS`` is 0. Twelve blocks after the
       freeze release, writes the complement of every tap and reads every tap of every band. Each write has no effect and each
       read returns 0. ``STATUS`` sets each band's bit at its first refusal, keeps it, and clears only the bits written with 1.
       ``ID`` ignores a write. Eight unmapped addresses (0x002, 0x00F, 0x013, 0x01F, 0x0FF, 0x160, 0x1FF and 0x3FF) read 0
       after a write of all ones. The adapted outputs stay exact for 16 blocks after the last access.
   * - ``noise``
     - noise
     - drops 1 in 16
     - Full-scale random samples, and random taps and gains that differ between the bands, so that the products and
       transforms see data unlike a link's. 400 blocks compared from block 48.
   * - ``limits``
     - limits
     - drops 1 in 32
     - As ``workload`` on the saturating input, with steps 0, 12 and 15. Band 0 slices the 64-QAM link as 16-QAM,
       so its step terms and accumulators saturate in both directions, and bands 1 and 2 round the gradient right.
       100 blocks compared from block 48.

A mid-traffic reset of the ``clk`` domain restarts the block numbering. The ``frozen`` case is memoryless, so after the reset
the stream may start at any hop-aligned word ``16 h`` and its block ``k`` is compared with the case's block ``h + k``, from the
first block whose multiply starts after the reloaded taps are in place.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Meaning
   * - ``cycles``
     - every run
     - ``clk`` cycles simulated
   * - ``sym_per_kcycle``
     - ``workload``
     - symbols of all three bands per 1000 enabled cycles, over the whole blocks from ``C`` to ``B - 2`` (1500 at the
       specified rate)
   * - ``sample_to_symbol_cycles``
     - ``workload``
     - the worst latency over bands and blocks, as defined above (limit 136)
   * - ``steady_start_ns``, ``steady_end_ns``
     - ``workload``
     - simulation time of the first symbol of block ``C`` and of block ``B - 1``, the window for power

Adapted cases
=============

The adapted runs take the case made for the lane count that ``ID`` gives (``adapt`` or ``adapt_lanes2``, ``adapt_qam`` or
``adapt_qam_lanes2``, ``limits`` or ``limits_lanes2``). The ``adapt`` cases run band 1 in 64-QAM and bands 0 and 2 in
16-QAM, with steps 6, 3 and 4. The ``adapt_qam`` cases swap the orders and use steps 5, 2 and 8, so that every band adapts
in both orders and the left shift of the gradient takes the amounts 0 and 2 to 6. The ``limits`` cases add the left shift
by 8 and the rounded right shifts by 4 and 7.

Mutants
=======

Two kinds of mutant survive every run, and no test at the ports can catch them:

* The clock gate enable of a forward FFT commutator without its reset term. The commutator's registers have no reset, so
  the term only makes them shift while ``rst_n`` is low. What they hold at the end of the reset leaves the transform
  before the data of block 0 arrive, so every port shows the same values in every cycle with or without the term, from
  any initial state, after the power-up reset and after a reset in traffic.
* The reorder's write counter loading while no block has started. The counter is set to 0 by the first start after reset,
  and until then it only moves the read address of banks that are not read and the index of reads that are not valid.

A third survivor of the sign-off command's draw is caught at the port's unit bench: the register port's idle state
starting an access without waiting for the previous done level to fall (``'!done_sync' stuck at 1``). The forward level
falls at the acknowledge, so the idle state sees the done level high only after a ``reg_rst_n`` that cut an access
before its acknowledge while ``clk`` ran slow, and no top-level run cuts an access there. Case E of the register port
bench reaches it and fails on that mutant (register port bench).

Coverage
========

All runs together are measured for line and branch coverage of the RTL. Code that no input can reach is excluded in the
sign-off configuration, each entry with its reason:

* Twiddle table entries for exponents that no stage looks up. The 64-point group takes ``n r`` with ``n`` from 0 to 15 and
  ``r`` from 0 to 3, the error transform's 32-point group the same with ``n`` from 0 to 7, and the 16-entry table serves
  ``r`` and ``3 r`` in the forward 64-point transform and 0 to 7 in the band's inverse transform. The default arms lie
  beyond every exponent.
* The default arm of the band's host access sequencer, since no transition or reset gives its eighth state code.

Register-file wrapper bench
===========================

The unit bench in ``tests/unit/sram`` checks the port clock gates of the register-file wrappers (specification, memories),
which the top-level bench cannot see: a clock edge at an idle macro port changes nothing at the block's ports, and the
sign-off command sets aside a mutant whose only change is at a RAM's pins while idle. It instantiates one wrapper for each
set of parameters in the design, with the macro and clock gate models of ``tb/macros``:

.. list-table::
   :header-rows: 1

   * - Bench instance
     - Wrapper
     - ``WIDTH``
     - ``MASK_GROUPS``
     - Design instances
   * - ``u_overlap``
     - ``mf_sram_64x64``
     - 32
     - 0
     - ``u_input/u_overlap``
   * - ``u_taps``
     - ``mf_sram_64x64``
     - 48
     - 2
     - ``u_band*/u_taps``
   * - ``u_accumulator``
     - ``mf_sram_64x64``
     - 48
     - 0
     - ``u_band*/u_accum0``, ``u_accum1``
   * - ``u_spectrum``
     - ``mf_sram_128x64``
     - 48
     - 0
     - ``u_band*/u_spectrum``, ``u_reorder/u_bank0``, ``u_bank1``

Each wrapper gets 400,000 cycles of its own random traffic. Reads and writes come at densities that change from phase to
phase, with random addresses, data and masks, and the write address equals the read address in about one cycle in eight.
The enable is high in about four cycles of five, or one in eight in some phases. Reset pulses of 1 to 6 cycles and shift
phases of 4 to 40 cycles with ``scan_en`` high come at random. The last cycles read every address back with the enable
high.

The bench counts every rising edge at the macro's ``rclk`` and ``wclk`` pins, glitches included, from one ``clk`` edge to
the next. It keeps a reference of the pin registers, of the macro, which returns the old word to a read of the address
written at the same edge, and of the read data register. From the first reset edge on, every cycle must give these edges,
and the macro's ``ren_in`` and ``wen_in`` must equal the reference pin enables:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Edges at ``rclk`` and at ``wclk``
   * - enabled, ``func`` mode, out of reset
     - one where the port's pin enable is set, else none
   * - disabled
     - none
   * - first edge of a reset
     - one where the port's pin enable is still set, else none
   * - later cycles of a reset
     - none
   * - shift
     - one

The wrapper's ``read_data`` must equal the reference in every known bit after every edge. The bench prints each wrapper's
counts by kind of cycle and ends with ``SRAM UNIT PASS`` only when every check held, and ``run.sh`` exits non-zero
otherwise. ``sh tests/unit/sram/run.sh`` (``make unit-sram``) builds the bench with the simulator command that ``VERILATE``
names, in ``build/unit/sram`` or ``BUILD_DIR``, and takes about a second. On commit a4aa554 it gave:

.. list-table:: Register-file wrapper bench on commit a4aa554
   :header-rows: 1

   * - Instance
     - Enabled cycles
     - Reads and ``rclk`` edges
     - Writes and ``wclk`` edges
     - Disabled cycles
     - First reset edges
     - Later reset cycles
     - Shift cycles
     - Read and write of one address at one edge
   * - ``u_overlap``
     - 224,362
     - 109,976
     - 111,573
     - 138,781
     - 1,815
     - 4,356
     - 30,753
     - 8,775
   * - ``u_taps``
     - 221,807
     - 107,645
     - 110,905
     - 140,582
     - 1,843
     - 4,573
     - 31,262
     - 8,658
   * - ``u_accumulator``
     - 220,818
     - 109,787
     - 110,615
     - 141,122
     - 1,739
     - 4,223
     - 32,165
     - 8,925
   * - ``u_spectrum``
     - 224,920
     - 112,763
     - 111,540
     - 139,509
     - 1,747
     - 4,356
     - 29,599
     - 8,557

In every instance the edges in enabled cycles equalled the pin reads and writes, none came with ``ren_in`` or ``wen_in``
low, in a disabled cycle or after the first edge of a reset, every shift cycle gave one edge at each pin, and the read data
matched in every compared cycle (400,068, and 400,132 for ``u_spectrum``).

The bench was seen to fail on a bad input. ``sh tests/unit/sram/run.sh --corrupt`` writes copies of both wrappers into its
build folder whose ``u_read_gate`` takes the wrapper's enable term alone, and runs the bench on them. The run ended with
``SRAM UNIT FAIL`` (472,891 failed checks): ``rclk`` rose in every enabled and every reset cycle (``u_overlap``: 224,362
edges for 109,976 reads, 114,386 of them with ``ren_in`` low), while the read data matched in every cycle, as they do at
the block's ports. ``run.sh --wrappers DIR`` runs the bench on other copies of the wrappers, and these failed too:

* the wrappers of commit 5e0ae9e, with one gate for the pin registers and both macro clocks, in the same way at both pins;
* copies whose port gates lack the reset term, by 6,329 to 8,012 read data mismatches per instance, since an access still
  held at the first edge of a reset in a disabled cycle was lost;
* copies whose port gates lack the enable term, by 65,945 to 69,384 edges in disabled cycles at each pin and 66,544 to
  71,107 mismatches per instance.

On the same commit the band unit bench and the four-state reset simulation pass. The top-level bench's twelve runs, built
by the simulator from ``tb/moira_fde_tb.f``, each end with ``BENCH PASS`` and print the same lines as on the wrappers of
commit 5e0ae9e. The sign-off command's bench item was not run on this commit, as the command stopped on the checkout's two
lists of open items. The bench runs without delays, so it does not check the enable's setup path or that ``rclk`` and
``wclk`` reach a macro together. The old word returned to a read at the edge of a write to its address is the macro
model's, in the order in which the simulator takes the two gated edges, and does not show what the kit's macro does.

Register port bench
===================

The unit bench in ``tests/unit/regport`` drives the register port through the top level's two reset synchronizers, with
``clk`` at 709 ps and ``reg_clk`` at 5 ns, at a phase between the clocks that changes from trial to trial. It covers the
resets' timing against the handshake, which the top-level bench reaches only at a few fixed points. The host drives a
write of 0x00F10ABC to ``BAND_CONFIG`` 1 on its fields whenever ``reg_req`` is low, which the handshake allows, so an access
taken from those fields shows in the checks. Every case checks the read-back through the port and the band's
configuration outputs, and a monitor fails any ``reg_ack`` that rises with no request in flight.

.. list-table::
   :header-rows: 1

   * - Case
     - Input
     - Expected
   * - sanity
     - every ``BAND_CONFIG`` and ``ID`` written and read, a tap write and read through a stub of the band, an unlisted
       address
     - the written values, ``reg_ack`` within 60 cycles, 0 after a write
   * - A (12 trials)
     - a read of ``ID`` registered, then ``reg_rst_n`` asserted at the next falling edge with ``reg_req`` dropped and the
       fields changed, after 0 to 3 idle cycles
     - ``BAND_CONFIG`` 1 keeps 0x1081025B
   * - B (15 trials)
     - a write of 0x009105A5 to ``BAND_CONFIG`` 1, ``reg_req`` dropped after ``reg_ack``, ``rst_n`` asserted 0 to 2 ns later
       for four cycles
     - ``BAND_CONFIG`` 1 reads 0x10300100
   * - C (12 trials)
     - as B, with ``reg_req`` held 2 to 4 cycles past ``reg_ack`` and ``rst_n`` asserted within that time
     - ``BAND_CONFIG`` 1 reads 0x10300100
   * - D (20 trials)
     - a write pending when ``rst_n`` is asserted for three to five cycles, swept across the access
     - ``reg_ack`` rises, and the write is in effect where ``reg_ack`` rose more than three ``reg_clk`` cycles after
       ``rst_n`` was asserted
   * - E (32 trials)
     - with ``clk`` at 12 ns, a read of ``ID`` or a write of ``BAND_CONFIG`` 0 cut by ``reg_rst_n`` for exactly three
       cycles, at times swept from one cycle after ``reg_req`` to just before the uncut ``reg_ack``, and a read of
       ``BAND_CONFIG`` 1 or a write of ``BAND_CONFIG`` 2 raised in the first cycle after the release
     - no ``reg_ack`` for the cut access, the next access acknowledged with its own read data and in effect, and
       ``BAND_CONFIG`` 0 either unchanged or holding the cut write
   * - F (60 trials)
     - a write of 0x009105A5 to ``BAND_CONFIG`` 1 followed by ``rst_n`` 0 to 0.3 ns after ``reg_req`` falls (30 trials), or
       a clear of a ``STATUS`` clip bit that is signalled again after the clear's ``reg_ack`` (30 trials), then a read of
       ``ID`` raised at the first falling edge that sees ``reg_ack`` low and dropped by ``reg_rst_n`` at 15 times from
       before the edge that registers it to after the next edge
     - ``BAND_CONFIG`` 1 reads 0x10300100, ``STATUS`` keeps the clip bit, and the dropped read changes no configuration,
       clears no ``STATUS`` bit and requests no tap access

``sh tests/unit/regport/run.sh`` (``make unit-regport``) builds the bench with the simulator command that ``VERILATE``
names and ends with ``REGPORT UNIT PASS``. On commit 1336c29 every case passed, ``reg_ack`` rose at the fifth ``reg_clk``
edge after ``reg_req`` in 44 of the 46 sanity accesses and at the sixth in 2, in case D 10 trials fell within the
three-cycle window (9 with the write in effect, 1 without) and 10 after it, in case E the cut write had been performed
before ``reg_rst_n`` was asserted in 2 trials, after it in 8 and not at all in 6, and in case F ``reg_rst_n`` fell in the
cycle after the edge that registers the read in 36 trials, before that edge in 12 and after that cycle in 12.
``run.sh --regport FILE`` runs the bench on another copy of the port, and these failed:

* the port of commit c4620ea (release 1.2), with 138 failed checks: case A in 9 of 12 trials (``BAND_CONFIG`` 1 held
  0x00F10ABC, the dropped read performed as a write from the later fields), cases B and C in every trial (0x009105A5
  after the reset, the acknowledged write performed again), case E in 6 of 32 trials, all with cuts in the first half
  of the sweep (the next read returned the cut read's 0x4D460106 or 0, or the next write was acknowledged with
  0x4D460106), and case F in the 30 trials with ``rst_n``, for the same cause as case B. Case A passes on that port with
  no idle cycle before the read, since the port was then still ending the previous handshake;
* the port of commit d3a1cc3 (release 1.3), in case F alone with 54 failed checks, in each of the 36 trials with
  ``reg_rst_n`` in the cycle after the edge that registers the read and in none of the other 24. The port had not taken
  the read's fields at that edge, since it was still waiting for the previous done level to fall, so the dropped read
  performed the previous access again: ``BAND_CONFIG`` 1 read 0x009105A5 after ``rst_n``, or ``STATUS`` lost the clip
  bit signalled after the clear's acknowledge;
* a copy of the present port whose idle state does not wait for the done level to fall, in case E alone with 27 failed
  checks in 20 of 32 trials (the read of ``BAND_CONFIG`` 1 returned the cut read's 0x4D460106 or 0, or the write of
  ``BAND_CONFIG`` 2 was lost).

The bench runs in two states only, and it does not cover a request raised during ``rst_n``, ``reg_rst_n`` while
``reg_ack`` is high, the refused bits of ``STATUS`` or a refused or withdrawn tap access, which the top-level runs
``reset_main``, ``reset_reg``, ``status`` and ``refused`` cover. Case F runs ``clk`` at 709 ps only and pulses the clip
input of the port directly. A dropped read leaves nothing to read back, so case F shows that it was performed as a read
only by the absence of a configuration change, a ``STATUS`` clear and a tap request. Several of its checks have not been
seen to fail on any copy of the port: an acknowledge for the previous access, band 1 not written at that acknowledge,
``reg_ack`` still high when the read is raised, ``rst_n`` asserted before the acknowledge, and the check that the sweep
reaches each of its three windows.

A probe built from the bench, which read the port's internal levels and is not kept in the tree, cut a read of ``ID``
with ``reg_rst_n`` at times 200 ps apart around the ``clk`` edge that performs it, at 48 clock phases, and raised a read of
``BAND_CONFIG`` 1 or a write of ``BAND_CONFIG`` 2 in the first to fifth ``reg_clk`` cycle after the release. With ``clk``
at 709 ps, 1.2, 1.6, 2.5 and 5 ns no trial failed. From 6 ns on, a request raised in the second cycle after the release
or later was acknowledged with the cut read's 0x4D460106, or a write was lost (at 12 ns, 624 failing trials with the
request in the second cycle, of 12,264 trials at that period), since the ``clk`` side performed the cut access after the port had started the next one. The interface
gives its ``reg_rst_n`` rules for a ``clk`` period of at most that of ``reg_clk`` (specification, register port
crossing). Case E runs ``clk`` at 12 ns but raises the next request only in the first cycle after the release, where the
probe found the data right in every trial.

Checks of the layout
====================

The sign-off command judges the layout. The project's own scripts cover what it does not measure, and ``make signoff``
runs all of them after the command on the same build. Each was seen to fail once on the bad input in the last column.

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - What it checks
     - Seen to fail on
   * - four-state reset simulation
     - ``make reset-x``
     - ``b*_valid`` and ``reg_ack`` known within three cycles of each reset, from both resets and from each alone, and an
       ``ID`` read after reset
     - a copy of the RTL whose band symbol-valid register keeps its value in reset (2 failures)
   * - scan shift
     - ``tests/scan/run.sh``
     - the eight chains of the routed netlist traced from ``scan_in`` to ``scan_out``, their lengths and polarity, and a
       walking pattern shifted through each chain with both clocks at 10 ns
     - a netlist with one broken stitch, and a trial's final netlist with one chain flop taken off its chain or a
       spare flop stripped of its ``spare_`` prefix (one flop on no chain)
   * - equivalence
     - ``make equiv``
     - the routed netlist against the RTL with ``scan_en`` held at 0, the macros compared at their pins
     - a netlist with one gate swapped
   * - targets
     - ``make check-targets``
     - on the final layout with its extraction, one corner a session: SLVT share, the enable replicas' reach to every
       clock-gate enable and SRAM port with its worst setup slack, the broadcast paths' worst setup slack, utilization,
       each clock's insertion and skew with the macros apart, and the worst hold slack at the fast corner
     - databases with SLVT cells swapped in, a gate's enable cut, the replicas or the broadcast registers renamed, a macro
       deleted and a flop moved off its gate, a missing SPEF, and constraints with a 440 ps ``clk`` (enable -148.7 ps,
       broadcast -27.7 ps)
   * - hand-off views
     - ``make check-views``
     - port names, directions and widths across the netlist, LEF, Liberty models and constraints; each LEF pin on its
       floorplan edge and layer and the LEF size equal to the frozen die; each model's setup, clock-to-output and hold
       at the ports against the port budgets at its corner, counted from the mean clock arrival
     - a missing model, a pin moved along the east edge, a hold arc raised by 150 ps, a port missing from one SDC, an
       unparsed Liberty line, a wrong LEF size and a truncated GDS
   * - floorplan and route
     - ``make check-floorplan``, ``make check-route``
     - the placed design's regions, macros and pins, and the final database's router violations, unrouted nets, opens
       and extracted slack at both corners
     - the route check on a final database without the router's report; the floorplan check on copies of a trial's final
       database with one chain flop taken off its chain, with a spare flop stripped of its ``spare_`` prefix (scan
       balance, one flop off the chains each), and with one spare cell left unfixed and one spare input open
   * - hold-buffer classes
     - ``make hold-classes``
     - the hold buffers of the final layout at the fast corner, by the path that each serves; fails above 100 in the
       macro class or 1,300 in all, and without the limits
     - release 1.0's final layout, rebuilt in run r22 (1,020 in the macro class, 2,113 in all)
   * - power corners
     - ``make power-corners``
     - the sign-off command's power item at SS and at FF on the final layout, each figure read from the item's log;
       fails above release 1.1's 150.14 mW at SS or 173.99 mW at FF (run r22), or where the log gives no figure
     - made-up logs of the power item, one at 160.2 mW at SS and one without a figure at FF

The enable check counts an SRAM port as reached when a replica reaches the enable of the port's own clock gate and that
of the one gate behind which every register driving the port's enable pin sits, since the wrapper registers the read and
write enables beside the pins. The 30 port gates count among the clock-gate enables.
Each band's host-access sequencer is clocked every cycle and its gates open on a host request, so those nine gates are not
expected to be reached from a replica. A flop on ``clk`` that is neither behind a gate nor on the list of registers clocked
every cycle, and that holds its value through a multiplexer, would count as a hold multiplexer; the build has none.

Release 1.1
===========

Release 1.1's bench, model, cases and reset simulation were release 1.0's with the ECO patch applied to a copy of the
sources, as its release commit 232a391 holds them and ``make release-1.1`` builds them again; release 1.0's stayed as they
were and passed on the release 1.0 RTL. Since release 1.2 they are the sources themselves. The bench keeps 12 runs: every
run expects ``ID`` 0x4D460102 and ``STATUS`` 0 after reset, and the run ``status`` checks the clip flags against the case
``clip`` (band 0 clipped at gain 0x5C0 in 9 valid symbols, bands 1 and 2 never clipped, one band-2 soft value of exactly
-128 that the derotation turns into 127). The bench takes the case folder from ``+cases=``, which release 1.1's sign-off
configuration pointed at the patched copy.

In release 1.1's bench, ``reg_req``, ``reg_write``, ``reg_addr`` and ``reg_wdata`` reach the block's pins 100 ps after the
``reg_clk`` edge at which the host changes them, as from a host register's clock-to-output delay; the interface's least
input delay of 0 is the block's hold check. Release 1.0's bench changes them in the same time step as the edge. There
they meet the block's first register (``request_q``) in a race that each simulation build decides by its own order of
events. In the sign-off command's simulations the RTL and the reference netlist see the change at that same edge, one
``reg_clk`` cycle early in each phase of the handshake, and the routed netlist sees it at the next edge, as hardware does.
This made the routed netlist's gate-level runs longer than the RTL's and the reference netlist's (run r18, below). With the delay, the RTL and both netlists take
the same number of cycles in every run (run r19: 20,810 in run ``workload`` and 351,507 in run ``status`` on each; runs
r20 and r21, with more held tap trials: 542,361 and 772,523 in run ``status``).

The run ``status`` compares each ``STATUS`` read with the case as a window at the ports: a read must show every clipped
symbol that left between the last clear's acknowledge and its own request, and may show only those that left after the
last clear's request and before its own acknowledge (interface, symbol clip). It covers:

* a clear whose request rises 55 or 56 enabled cycles after the last tap write's ``reg_ack`` rose (the bench counts 49
  from the rise, and the request then waits for the next ``reg_clk`` edge), then reads during and after traffic;
* a clear that meets a set: the bench finds the first offset at which a read misses a clipped symbol, then requires a
  clear at that offset to keep the flag and a clear one edge earlier to remove it, and repeats this after ``rst_n``;
* a held output flag without ``b*_valid``: with traffic held just past a clipped symbol, a clear must leave 0;
* band mapping and clear masks, with each band raised to full gain in turn and traffic held;
* ``reg_rst_n`` alone asserted from one edge before a clear's request to three edges after it, either outcome accepted
  for the written bits and every other bit unchanged (both outcomes occur);
* a ``STATUS`` write of 0x3F right after a withdrawn band-1 ``TAP`` read, then a read that must return 0 (review C-1);
* a ``STATUS`` read in the first ``reg_clk`` cycle after each reset: 0 after both resets and after ``rst_n`` in traffic
  with all six flags set, unchanged after ``reg_rst_n`` alone;
* settle trials, described below.

The patched reset simulation also expects revision 1, loads 96 small taps, clears ``STATUS`` 49 enabled cycles after the
last tap write and requires two reads of exactly 0.

The ECO checks in the table below are release 1.1's, at its release commit. They left the tree with its ECO
configuration, and ``make release-1.1`` runs them again in release 1.1's sign-off (run r22).

.. list-table:: Bad inputs of the release 1.1 checks
   :header-rows: 1

   * - Check
     - Seen to fail on
   * - bench, run ``status``
     - RTL copies in which a clear wins over a set, the clear mask is rotated or absent, the set comes from the held
       output flag without ``b*_valid``, bands 1 and 2 are swapped or the band mapping rotated, -128 or 127 counts as a
       clip, only the real or only the imaginary part counts, the slot read is rotated, ``reg_rst_n`` clears the flags,
       the clip bits clear the refused bits, the revision is 0, the flags have no reset, or ``refused_q`` keeps release
       1.0's assignment; the release 1.0 RTL fails all 12 runs
   * - model tests (``test_clip``)
     - a band-1 flag in one line of ``clip.hex``; a model where a clear wins; a flag where the derotation gives 127; the
       valid mask left out of the flags
   * - reset simulation
     - the release 1.0 RTL (``ID``), the clear removed (``STATUS`` reads unknown bits), the flags without reset
   * - ECO cones
     - an RTL comparison report cut before its summary
   * - ECO stage
     - its first run, whose repair shifted one cell of the release by one site (``1 cells of the release moved``); the
       stage then put such cells back and legalized the new ones around them, as the flow library's ECO procedures do
   * - floorplan check on the ECO database
     - the routed database's fill counted as placed cells (96.0% utilization); fill is now left out
   * - equivalence of the ECO netlist, in two jobs
     - an ECO netlist with one cone cell changed from AND to OR: the second job ended ``NOT-EQUIVALENT`` at
       ``reg_rdata[3]``
   * - clock-pin slew of the ECO layout
     - the ECO layout of run r14, whose new flops hung far from their leaves: 4 clock nets with a pin over 60 ps at TT
   * - same cones of the undecided registers
     - a list naming ``read_result_q[3]``, whose cone the ECO replaced: 54 cells differ
   * - bench, settle trials
     - On the bench of run r20, run ``status`` alone on copies not committed: the held tap trials of run r19 alone, at one
       phase in four (``no held tap trial read the flag set at a wait of 44 enabled cycles or more``, longest 40);
       traffic held only after the ``reg_ack`` (the same line for gains and for taps, longest never and 30). On the
       bench of run r18: an RTL copy whose band clip flags reach ``STATUS`` 16 ``clk`` cycles late (``flag 1
       after a clear raised 48 enabled cycles``, held gain trials at phase 3); traffic held only after the ``reg_ack``
       (the held gain trials never read the flag set, ``no held gain trial read the flag set at a wait of 45 enabled
       cycles or more``, seen before the least wait was lowered to 44); the raised gain left out (``no settle gain trial
       read the flag set``). Again on the bench of run r19, run ``status`` alone on copies not committed: flags 6
       enabled cycles late (``settle held gain band 2, phase 3: flag 1 after a clear raised 48 enabled cycles``, six
       held gain trials); traffic held only after the ``reg_ack`` (``no held gain trial read the flag set at a wait of
       44 enabled cycles or more``); the raised gain left out (``band 1 at an old gain gave no clipped symbol``)

The settle trials at the end of run ``status`` show how long flags from an old gain or tap keep arriving after the
write. A band that never clips at the case's gain is raised to full gain, or one of its taps is set to its most negative
value, which clips about one symbol in five. A few blocks pass so that clipped symbols flow, and the case's value is
written back. The band's bit is cleared after a swept wait, counted in enabled cycles from the write's ``reg_ack`` rising
to the clear's ``reg_req`` rising, and read four blocks later. In traffic the write is performed well before its
``reg_ack`` rises, so enabled cycles pass during the handshake. The held trials reach the case that the specification's
wait is derived for: ``adc_valid`` is low from before the write until its ``reg_ack`` has risen, then high for exactly
the swept number of enabled cycles, and low again through the clear. A tap write needs enabled cycles, so in the held tap
trials it gets exactly two, one for each word, and none passes between the last of them and the ``reg_ack``. The phase of
the write within a block is swept as well: the held gain trials take every phase at waits of 42 to 49, and the held tap
trials, whose old tap clips about one symbol in five, take every phase twice at waits of 38 to 47, after one phase in four
at each wait from 30 to 49, and then every phase twelve times more at waits of 44 and 45, six times in each band. Run
r21 gave:

.. list-table:: Settle trials of run ``status`` (run r21)
   :header-rows: 1

   * - Trials
     - Count
     - Waits (enabled cycles)
     - Flag still set up to
     - Flag clear from
   * - gain, ``adc_valid`` low in about one cycle in 3
     - 96
     - 18 to 65
     - 25
     - 26
   * - gain, low in about one cycle in 64
     - 24
     - 32 to 63
     - never set
     - 32
   * - tap, low in about one cycle in 3
     - 96
     - 15 to 63
     - 25
     - 26
   * - tap, low in about one cycle in 64
     - 24
     - 34 to 63
     - never set
     - 34
   * - gain, traffic held around the write
     - 152
     - 38 to 51
     - 45
     - 46
   * - tap, traffic held around the write
     - 784
     - 30 to 49
     - 45
     - 46

A trial fails when its wait is 48 enabled cycles or more and the flag reads set. The held gain trials and the held tap
trials must each read the flag set at some wait of 44 or more, and the trials in traffic of each kind must read it set
at least once, so that they are seen to meet symbols of the old value. The gate-level simulations of the sign-off
command run the same trials on the reference and the routed netlist, and in runs r19 to r21 both took the same number
of cycles as the RTL. With traffic held, the last old-gain flag arrives at a wait of 45 at the worst phase of the write
(phase 3 of 16 as the bench counts them), and the last old-tap flag at a wait of 45 at phase 4 in band 2 (28 of the 784
held tap trials read the flag set, six of them at 44 or 45, all in band 2 at phases 4 and 5; in run r20, before the
twelve sweeps at 44 and 45, two of 400 did). A wait of 46 was enough for both, so the specified wait of
48 is shown tight within two cycles for gain and tap writes. Run r18, whose bench changed the register port's inputs at
the ``reg_clk`` edge (above), gave 46 on the RTL and 45 on the routed netlist for gains; runs r18 and r19, with 80 held
tap trials at one phase in four, read the old-tap flag only up to a wait of 40. In traffic at one in 64
the handshake alone spans at least 32 enabled cycles, and no trial there read an old flag. The two waits that firmware
can time were run eight times each and left the flag clear every time: 8 ``reg_clk`` cycles at one in 64 (54 to 57
enabled cycles), and 16 performed ``TAP`` reads of the frozen band at one in 3 and one in 64 (842 to 1,261 enabled
cycles). Symbols are not compared with the case during the trials, and the stream restarts from
the case's first word at a block boundary when it nears its end. Run ``status`` takes 548 us of simulated time, of which
the trials take about 508 us, and 13 s of the bench's simulation time (run r21).

A second draw of the sign-off command's mutants on release 1.1 (its mutants item alone with seed 2, on release 1.1's
sign-off configuration and the build of commit 762a409, 9 minutes) caught 28 of 30 and 18 of 20, again none in the new
logic. The same draw on the build of commit 07d6bd6 (run r17's) gave the same result. Its four survivors were read
against the RTL and are taken as equivalent at the ports; no proof was run for them, and the command's proofs of them
ended without a verdict:

* ``mf_split_lane``, the clamp's lower bound -2048 changed to -2047: a value of -2048 then takes the clamp's arm, which
  returns -2048, the value itself, so the function is unchanged.
* The clock gate enable of two register-file wrappers (band 2's taps, band 0's spectrum) without its reset term, the class
  of the first survivor above. With the enable low while ``rst_n`` is low, the pin registers then keep a read or write
  that was pending when the reset began, and the macro performs it at the first enabled edge after the reset instead of
  the first edge of the reset: the same address and data, before any access requested after the reset. The read data of
  such a read are not taken, since the lanes and the band take a wrapper's data only at the stage after their own read.
* ``mf_lanes``, band 0's spectrum read enable taken for every valid tag: band 0's macro is then also read while band 1 or
  2 is served, but the lanes take a band's spectrum word only when the tag at the spectrum stage names that band, so only
  band 0's wrapper read register sees the extra reads, and band 0's own read reloads it before it is taken.

No better test was written for them, as none can tell them apart at the ports if the reading holds.

Not covered
===========

The bench does not override parameters, so it simulates the default two-lane build, and the six-lane adapted cases are
unused. The ``qam64`` change of the ``config`` case is not visible at the outputs, because the symbols are soft and the
band is frozen. No run changes the step of an adapting band or sets freeze again in running traffic, and no run writes
taps in traffic that differ from the case's taps.

Four branches stay unreached. A halved difference lies between -2047 and 2048, so its saturation to -2048 in the
butterfly and in the band's inverse transform is never taken, and no run gives the 2048 of the inverse transform's
first halved difference. The split's clamp of a rotated difference below -2047 needs nearly every odd sample of a block at
full scale in one phase, and no run reaches it.

For release 1.1, the held tap trials reach the worst case through few trials: the old tap clips about one symbol in five,
so a trial reads the flag set at a wait of 44 or more only where the last block with the old tap clips one of its last
symbols. Six of the 784 trials did in run r21, all in band 2 at phases 4 and 5 (two of 400 in run r20, before the twelve
sweeps at waits of 44 and 45 were added). A change to the case or to the order of the trials can still move them all
below the least longest wait of 44, which then fails the run rather than passing it. Band 1's held tap trials read the
flag set up to a wait of 40 only. A flag that reaches ``STATUS`` late by a number of ``clk`` cycles is caught by the
meeting checks of run ``status``, not by the held trials, whose clears wait for traffic held for many ``clk`` cycles: on
run r19's bench, delays of 8, 16 and 32 cycles fail the meeting checks, with 8 and 16 the held gain trials still read
the last flag at 45 (32 stops the run at 20 failed checks first), and a delay of 4 cycles passes run ``status``, as it
lies within the windows that the interface document gives at the ports. On run r18's bench the held gain trials also
caught the delay of 16, by one cycle. A delay counted in enabled cycles reaches the held trials: 6 enabled cycles fail
them (above).

The sign-off command's ``rtl`` item, on both releases, checks 2,059 of about 60,500 compare points on 20,000 random cycles
rather than by proof (runs r17 to r19); the equivalence checker's jobs prove every compare point, with ``scan_en`` held
at 0 and the scan outputs left out as in that item.

Release 1.0's bench, kept as built, still changes the register port's inputs at the ``reg_clk`` edge. Its RTL runs and
the reference netlist's gate-level runs therefore see each request and each release one ``reg_clk`` cycle early, and its
figures that count cycles across a register access (tap loading time, the word at which the taps are in place) are one
cycle per handshake phase shorter than the routed netlist gives: about 800 ``clk`` cycles more in most gate-level runs
of the routed netlist, 3 to 7% (run r19). Every run passes on the RTL and on both netlists. This was traced on run r18's
build of release 1.1, whose bench then drove the register port the same way, with copies of the bench that were not
committed: with the register port driven 200 ps after the edge, the RTL took 20,810 cycles in run ``workload``, as the
routed netlist does, against 20,007 without the delay; driving ``adc_valid`` and ``adc_data`` 50 ps after the ``clk`` edge changed
nothing (routed netlist 20,809, reference 20,006). A copy that printed each access showed the release phase taking 2
``reg_clk`` cycles on the RTL and 3 with the delay. The outcome belongs to the build, not to the logic: probe builds of
both netlists with the kit's cell models saw the change at the same edge in Verilator (20,007 cycles each) and at the
next edge in the team's simulator (20,810 each).
