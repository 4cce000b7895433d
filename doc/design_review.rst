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
     - Host access only while the band is frozen and its lanes idle; writes also load the accumulator and both banks; reads
       come from the accumulator; a refused access sets a sticky status bit.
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
       only after the done level has fallen; no request is acknowledged while ``rst_n`` is asserted.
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
