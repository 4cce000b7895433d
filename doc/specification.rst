=======================
Moira-FDE specification
=======================

Moira-FDE equalizes one lane of a three-band CAP receiver in the frequency domain. It takes four 8-bit ADC samples per
cycle at 1.41 GHz (5.64 GS/s), cuts them into 128-sample blocks that overlap by half, transforms each block once and gives
a 32-bin window of the spectrum to each of three band units. Each band applies its gain and one adaptive tap per bin,
returns to the time domain at two samples per symbol and slices eight symbols per block. The taps adapt by unconstrained
block LMS from the decisions. One block is processed every 16 enabled cycles, so each band delivers one symbol every two
enabled cycles (0.705 GBd, 12.7 Gb/s raw per lane with 64-QAM in every band).

The block is hardened flat on ASAP7 as ``moira_fde`` with one parameter, ``LANES`` (2 or 6, default 6), the number of
adaptation lanes. It contains 15 two-port register-file macros. The main clock ``clk`` runs at 709 ps and the register port
clock ``reg_clk`` at 5 ns, asynchronous to it. The ports and registers are specified in the interface document
(*Moira-FDE interface*), and the reference model in ``model/mfmodel`` defines every arithmetic step bit for bit.

Units
=====

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Work
     - Rate per enabled cycle
   * - Input
     - ``mf_input``
     - registers the ADC word and valid, holds the previous hop in ``u_overlap``
     - 4 samples
   * - Forward FFT
     - ``mf_fft64``
     - 64-point complex FFT, radix-2\ :sup:`2` decimation in frequency, four-path feed-forward pipeline
     - 4 points
   * - Reorder
     - ``mf_reorder``
     - FFT output order to split order in ``u_bank0`` and ``u_bank1``
     - 4 points
   * - Split
     - ``mf_split``
     - real-spectrum split, bins 0 to 63, broadcast register
     - 4 bins
   * - Band (three)
     - ``mf_band``
     - window capture, gain, tap multiply, inverse FFT, discard, slicer, error, derotation
     - 2 bins, 1 symbol per 2 cycles
   * - Band inverse FFT
     - ``mf_fft32_kept``
     - inverse 32-point FFT that computes only the eight kept samples, one-path pipeline after its first stage
     - 2 bins in, 1 sample out
   * - 32-point FFT
     - ``mf_fft32``
     - radix-2\ :sup:`2` decimation in frequency, two-path pipeline, forward (error FFT) or inverse by parameter
     - 2 points
   * - Lane pair
     - ``mf_lanes``
     - error FFT, gradient, accumulator update, tap write
     - 2 bins
   * - Register port
     - ``mf_regport``
     - request/acknowledge handshake across ``reg_clk`` and ``clk``, configuration registers, host tap access
     - one access
   * - Wrappers
     - ``mf_sram_64x64``, ``mf_sram_128x64``, ``mf_clock_gate``, ``mf_sync``
     - the only modules that instantiate macros, clock-gate cells or synchronizer flops
     -

With six lanes there are three lane pairs (``g_lanes.g_pair[b].u_lanes``), one per band, and every band updates from every
block. With two lanes one lane pair (``g_lanes.u_lanes``) serves band ``b mod 3`` in block ``b``, so each band updates
once every three blocks. All three bands run in the same phase, so the shared lane pair sees back-to-back error frames.

Signal processing
=================

Number formats and rounding
---------------------------

Every step works on each real component separately. Two operations recur:

* ``rshift(v, s)`` is ``floor((v + 2^(s-1)) / 2^s)``, a right shift that rounds half up.
* ``sat(v, w)`` clamps ``v`` to the range of a ``w``-bit two's complement word.

A complex word packs the imaginary part above the real part (``{im, re}``), so a 12-bit complex value takes 24 bits.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - ADC sample
     - 8 bits, two's complement
   * - FFT data, bins, window, IFFT output
     - 12-bit complex, integer scale
   * - Twiddle
     - 12 bits, 11 fraction bits
   * - Gain
     - 12 bits unsigned, 8 fraction bits (1.0 is 256)
   * - Tap
     - 12-bit complex, 10 fraction bits (1.0 is 1024)
   * - Accumulator
     - 24-bit complex, 22 fraction bits; the tap is bits 23:12
   * - Soft symbol and output
     - 8-bit I and Q
   * - Scaled error word
     - 12-bit complex

Every radix-2 butterfly of both FFT sizes forms ``sat(rshift(a + b, 1), 12)`` and ``sat(rshift(a - b, 1), 12)``. A twiddle
``W_M^e`` is stored as ``floor(2048 cos(2 pi e / M) + 0.5)`` and ``floor(-2048 sin(2 pi e / M) + 0.5)``, clamped to 12 bits.
A product by a twiddle forms ``xr wr - xi wi`` and ``xr wi + xi wr`` at full precision and then ``sat(rshift(p, 11), 12)``.
Multiplication by 1 (``e = 0``) is skipped, and multiplication by ``-j`` (``e = M/4``) is exact: ``(re, im)`` becomes
``(im, sat(-re, 12))``. The inverse transform uses the conjugate twiddles and ``+j`` in place of ``-j``.

Radix-2\ :sup:`2` transform
---------------------------

Both transforms are decimation in frequency, arranged as radix-2\ :sup:`2` groups. A group of size ``M`` acts on every
aligned run of ``M`` positions ``p``, with ``j = p mod M``:

#. A butterfly of span ``M/2`` on the pairs ``(j, j + M/2)``, after which the positions ``3M/4 <= j < M`` are multiplied
   by ``-j``.
#. A butterfly of span ``M/4`` inside each half.
#. Where a further stage follows, the twiddle ``W_M^(n r(q))`` with ``q = j div (M/4)``, ``n = j mod (M/4)`` and
   ``r = (0, 2, 1, 3)``.

The 64-point FFT has the groups 64, 16 and 4. The 32-point FFT has the groups 32 and 8 and a last butterfly of span 1.
Position ``p`` then holds bin ``bitrev(p)``. With one halving per stage the forward 64-point result is the DFT divided by
64 and the forward 32-point result the DFT divided by 32. The first butterfly stage of the inverse 32-point FFT saturates
its sum and difference without halving, so the inverse result is the inverse DFT divided by 16. This lets the bins before
the inverse transform run at half the level, and a 64-QAM band no longer clips there (the link figures show the effect).

Overlap-save front end and split
--------------------------------

Block ``b`` holds the real samples ``s[64b-64]`` to ``s[64b+63]``, of which the second 64 (hop ``b``) are new. The samples
enter MSB-aligned (``x = 16 s``) and are packed as ``z[n] = x[2n] + j x[2n+1]``, so the first butterfly pairs ``z[n]``
from the previous hop with ``z[n+32]`` from the current one. The overlap buffer therefore delays by exactly one hop, and the
transform of a block starts with its first new sample.

The split recovers the 128-point spectrum of the real block. For ``k`` = 0 to 63, with ``Z[64] = Z[0]``:

#. ``a = Z[k]`` and ``z = Z[64-k]``.
#. ``A = a + conj(z)`` and ``B = a - conj(z)``, each halved and saturated as in a butterfly. The conjugate is folded into the
   sums, so the imaginary parts are ``ai - zi`` and ``ai + zi`` and no negation saturates.
#. ``T`` is ``B`` times ``W_128^k`` (exact for ``k`` = 0 and 32), and ``C = -j T``.
#. ``X[k] = sat(rshift(A + C, 1), 12)``.

``X`` is the 128-point DFT of the block divided by 128. Bin 64 is dropped.

Band plan
---------

The bin spacing is 44.06 MHz. Band ``c`` is centered on bin 12, 32 or 52 (0.529, 1.410 and 2.291 GHz). The spacing of 20
bins (881 MHz) holds the RRC-shaped width of 0.705 x 1.05 = 0.740 GHz and a guard band of 141 MHz, and the outer bands keep
159 MHz from DC and from Nyquist. Window slot ``m`` (0 to 31) of band ``c`` holds bin ``c + m`` for ``m < 16`` and bin
``c + m - 32`` above, which is the baseband index ``m = (k - c) mod 32``. Bins outside 0 to 63 read as zero, since they lie
in the matched filter's stopband. The centers are even, so the shift to baseband needs no phase correction from block to
block.

Band processing
---------------

#. Gain: ``Y1 = sat(rshift(X g, 8), 12)``.
#. Tap: ``Y2 = Y1 W[m]`` at full precision, then ``sat(rshift(p, 10), 12)`` per component.
#. The inverse 32-point FFT of ``Y2`` gives ``y[n]`` at 1.41 GS/s. The samples ``n`` = 0 to 15 carry the circular wrap of the
   overlap and are discarded, and so are the odd samples between the symbols. With decimation in frequency the odd samples
   come only from the difference half of the first stage, and the samples below 16 only from the sums of the last stage, so
   ``mf_fft32_kept`` computes neither; the kept samples are bit for bit those of the full transform.
#. Soft symbol ``i`` (0 to 7) is ``s[i] = sat(y[16 + 2i], 8)``. The 12-bit word is saturated, not divided, so that the gain
   and tap binary points leave the slicer levels well inside 8 bits.
#. The slicer decides per axis. For 16-QAM ``d = clamp(64 floor(v / 64) + 32, -96, 96)`` (levels 32 and 96). For 64-QAM
   ``d = clamp(32 floor(v / 32) + 16, -112, 112)`` (levels 16, 48, 80 and 112). A value on a decision boundary goes up.
#. The error is ``e = d - s``, and the scaled error word ``sat(16 e, 12)`` keeps the small errors through the five halvings
   of the error FFT.
#. The output symbol removes the carrier phase of the CAP pulse. A CAP transmitter sends the same passband pulse for every
   symbol, so after the shift by the band center symbol ``i`` is turned by ``exp(-j 2 pi fc i T)``. With ``fc T = c / 16``
   that is a quarter turn per symbol in bands 0 and 2 and none in band 1, and eight symbols make whole turns, so the pattern
   repeats every block. The output is ``s[i] (-j)^i`` in band 0, ``s[i]`` in band 1 and ``s[i] j^i`` in band 2, each product
   exact with 8-bit saturation. The slicer, the error and the LMS work on ``s``, whose QAM grid is the same after a quarter
   turn.

A soft symbol is clipped when step 4 saturates it, that is, when the real or imaginary part of ``y[16 + 2i]`` lies
outside -128 to 127. The band carries a clip flag with each symbol through its symbol slot and output register. The
derotation does not count, so a part of -128 that it negates gives 127 at the output without a clip.

Each band has its own clip bit in ``STATUS`` (interface document, register map). Every clipped symbol that the band
transfers, that is, one that leaves with ``b*_valid`` high, sets the bit at the first rising edge of ``clk`` after the
cycle in which the symbol is at the port. A ``STATUS`` access is performed in one ``clk`` cycle of the register port and
sees the bits as they stand at the start of that cycle. The interface document gives what a read or a clear sees as
windows at the ports (register port, symbol clip). The bit stays set until the host clears it or ``rst_n`` is asserted.

The clip bits mean something only for symbols computed with the loaded taps and gain. Until then the multiply may use
undefined or partly written taps, or the old gain, and either can clip. The host therefore clears the bits after the last
tap write and after every gain write, once the last block that can use an old value has left. For a tap write that block
has its boundary no later than the enabled cycle of the write's last bank write, since a block whose tap reads start later
reads only loaded taps. For a gain write it has its boundary no later than the cycle in which the write is performed,
since the gain takes effect at the next boundary of the multiply (adaptation). Both cycles come before the write's
``reg_ack`` rises. The block's first symbol leaves 33 enabled cycles after its boundary, the sum of the rows tap read,
gain and tap multiply (5), inverse FFT (24) and discard, slicer and output register (4) of the table *First new sample of
a block to its first symbol* (pipeline and latency). Its last symbol leaves 14 enabled cycles later, in the cycle of the
last error (``B(j) + 47`` in the table *Decision to applied tap update*). A flag from an old tap or gain is therefore set by the end of the 47th enabled cycle after the
write, and a clear whose ``reg_req`` rises at least 48 enabled cycles after the write's ``reg_ack`` rose removes every such
flag.

The host cannot see enabled cycles, so it times the wait in one of two ways:

* While a band is frozen, with 16 performed ``TAP`` reads of that band after the write. A performed tap read spans at
  least three enabled cycles, since its sequencer moves from issue through two waits to capture only in enabled cycles.
* With 8 ``reg_clk`` cycles (40 ns, 56 ``clk`` cycles) from the write's ``reg_ack`` to the clear's ``reg_req``. This holds
  only while at least 48 of those 56 cycles are enabled, as at the normal ``adc_valid`` rate with about one low cycle in
  64, and never while the FIFO has stopped.

Release 1.0 has no clip flags (interface document, register map).

Adaptation
----------

The error frame of a block is zero for ``n < 16`` and holds the scaled error of symbol ``i`` at ``n = 16 + 2i`` with zeros
between. A forward 32-point FFT gives ``E[m]``. The gradient is ``G[m] = conj(X[m]) E[m]`` at full precision, where ``X`` is
the window bin as broadcast (before the gain, so the gain only scales the step) of the same block. Each accumulator takes

``acc[m] = sat(acc[m] + G[m] 2^(8 - step), 24)``

per component, where the product is a left shift for ``step <= 8`` and ``rshift(G, step - 8)`` above. The tap is
``acc[m][23:12]``.

An update from block ``b`` is applied from the multiply of block ``b + 6`` on. Its 16 accumulator and tap writes fill the 16
enabled cycles that start at the band's block boundary ``b + 5``, and the tap bank flips at boundary ``b + 6``, so every
applied tap set comes from exactly one update. The update is latched at boundary ``b + 4``, and the freeze bit and the step
in force there govern it, since its accumulator reads start a few cycles before boundary ``b + 5``.
Freeze stops every accumulator write, tap write and bank change, and it comes out of reset set. Gain takes effect at the
block boundary of the multiply, and the QAM order in force at ``B(j) + 31`` governs the decisions of block ``j`` (pipeline
and latency), so a block never mixes two settings.

Block 0 is the first block after reset. Its previous hop was never written, so its symbols are never valid and it never
updates the taps. Symbols are valid from block 1, and their values are defined once the host has loaded the taps.

Link figures
------------

The model's link study (``python3 model/cap_link.py``) sends three CAP bands from a time-domain transmitter with the same
RRC pulse (roll-off 0.05) for every symbol: 16-QAM in bands 0 and 2 and 64-QAM in band 1, at an ADC level of 32 LSB rms.
The channel is a Gaussian optical low-pass with its 3 dB point at 3.0 GHz and a delay of 0.05 samples, with white noise at
30 dB. The taps start as the matched filter (peak 1.5) with gains that put the symbols on the slicer levels, and freeze is
released at block 50. The table gives the SNR at the slicer after 3000 blocks at step 3 with six lanes.

.. list-table::
   :header-rows: 1

   * - Run
     - Frozen matched taps, bands 0 / 1 / 2
     - After adaptation
     - Blocks to within 1 dB
     - Symbol errors
   * - seed 1, 30 dB
     - 25.0 / 20.2 / 16.9 dB
     - 28.5 / 28.6 / 27.5 dB
     - 200 / 350 / 200
     - 0 of 12,000 per band
   * - seed 2, 30 dB
     -
     - 28.6 / 28.5 / 27.4 dB
     - 250 / 250 / 200
     - 0
   * - seed 1, 40 dB
     -
     - 31.3 / 31.6 / 30.9 dB
     - 300 / 650 / 500
     - 0

The output symbols equal the transmitted ones in all three bands, delayed by four symbols, which confirms the derotation.
The fixed-point model loses 0.04 to 0.23 dB against a floating-point run with the same taps. The bin-sampled RRC itself
limits the frozen SNR to about 28.3 dB without a channel. Step 3 is the reset value: step 0 diverges, step 4 gains under
0.1 dB but settles later, and steps 8 and above leave symbol errors in band 1. Two lanes give 28.4 / 28.3 / 27.3 dB. The
gains of the study (0x4D7, 0x52C and 0x5DC at 32 LSB rms) leave room for an ADC level down to about 12 LSB rms.

Memories
========

All 15 macros are the kit's two-port register files with bit masks, ``fakeregfile_64x64`` (8.36 x 28.0 um) and
``fakeregfile_128x64`` (8.36 x 33.6 um), each behind a wrapper. Their pins are on the west edge in M4. The kit's behavioral
model has the wrong ports, so the project's own models stand in ``tb/macros``. Their Liberty views are typical only, so
timing derates them by 10%, and every figure that rests on them is an estimate.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Contents
     - Word
   * - ``u_input/u_overlap``
     - 64x64
     - previous hop of input words
     - one input word, at the hop's parity and cycle
   * - ``u_reorder/u_bank0``, ``u_bank1``
     - 128x64
     - FFT output of two blocks, each block spread over both banks
     - points ``j`` and ``j+32``
   * - ``u_band*/u_spectrum``
     - 128x64
     - window bins of the last 8 blocks
     - bins ``m`` and ``m+16``
   * - ``u_band*/u_taps``
     - 64x64
     - active and shadow tap sets
     - taps ``m`` and ``m+16``
   * - ``u_band*/u_accum0``, ``u_accum1``
     - 64x64
     - accumulators of bins 0 to 15 and 16 to 31
     - one bin

The wrapper registers every macro input beside the pins and every read word before any logic, and clocks each macro port
through a clock gate of its own, so nothing happens at a macro in a disabled cycle. An address presented in enabled cycle
``c`` is read at the end of ``c + 1`` and the word is available in cycle ``c + 3``. A write presented in cycle ``c`` is seen
by any read presented later. Each port is used at most once per enabled cycle.

Port clock gates
----------------

The macros' Liberty views charge energy at every edge of ``rclk`` and ``wclk``, whether or not the port acts, so each port
is clocked only at the edges at which it reads or writes. Every wrapper holds three gates on ``clk``, each an
``mf_clock_gate`` with ``scan_en`` as its test enable. The 15 wrappers hold 45 clock gates: 15 wrapper gates and 30 port
gates.

.. list-table::
   :header-rows: 1

   * - Gate
     - Output
     - Clocks
     - Enable
   * - ``u_clock_gate``
     - ``gated_clk``
     - pin registers and read data register
     - ``enable | reset``
   * - ``u_read_gate``
     - ``read_clk``
     - macro pin ``rclk``
     - ``(enable | reset) & pin_read_enable_q``
   * - ``u_write_gate``
     - ``write_clk``
     - macro pin ``wclk``
     - ``(enable | reset) & pin_write_enable_q``

A read presented in enabled cycle ``c`` sets ``pin_read_enable_q`` at the edge of ``gated_clk`` that ends ``c``. The
register drives the AND with the wrapper's enable term into the enable pin of ``u_read_gate``, whose latch takes it while
``clk`` is low. ``rclk`` therefore rises once, at the edge that ends the next enabled cycle, together with the edge of
``gated_clk`` that reloads the pin registers. In a disabled cycle the enable term is low and the gate stays closed. The
setup path starts at the clock pin of ``pin_read_enable_q``, passes the AND, and ends at the enable pin of ``u_read_gate``,
where it is checked as a clock gating setup against the next rising edge of ``clk`` at the gate, one cycle after launch.
The region's enable replica reaches the same pin through the OR and the AND in the same cycle as it reaches
``u_clock_gate``. The write port works the same way with ``pin_write_enable_q`` and ``u_write_gate``.

No read or write is lost or added. A macro acts only at a rising edge of a clock pin at which that port's enable pin is
high. ``ren_in`` is ``pin_read_enable_q`` itself, and ``u_read_gate`` passes exactly those edges of ``u_clock_gate`` at
which it is high, so ``rclk`` rises at every edge at which the macro reads and at no other; the same holds for ``wclk`` and
``wen_in``. The read data register samples the macro output at every edge of ``gated_clk``. The view's only arc to
``rdata_out`` starts at a rising edge of ``rclk``, so the output changes only after a read, and the register shows the last
word read in every cycle, as it would with the macro clocked at every enabled edge. The wrapper's ports therefore show the
same values in every cycle of every mode.

A read and a write of one macro at one edge come from two gates. The views hold no check between ``rclk`` and ``wclk``,
so the layout keeps both port gates of a macro on one clock tree node with equal drive, and their edges reach the macro
together. The macros' model returns the old word to a read of the address written at the same edge, and the design
relies on this nowhere. Only a host tap write can meet a tap read of the same address at one edge, since it writes both
banks while the multiply reads the active one. The interface document allows old or new taps there (meeting requests),
so the design needs only that such a read returns one of the two words, which equal arrival keeps. No other macro reads
and writes one address at one edge:

* The overlap buffer reads the word three places ahead of the one it writes.
* A reorder bank reads the other block parity, except in the last write cycle of a block, when it reads word 0 or 16 of
  that block while words 15 and 31 are written.
* A spectrum word is last read at most 86 cycles after its write and overwritten 128 cycles after it (pipeline and
  latency).
* The lanes write only the shadow tap bank, while the multiply reads the active one.
* An accumulator word is written five cycles after it is read. With six lanes the reads of the next update overlap the
  last writes of the previous one, eleven bins behind them.

Reorder mapping
---------------

The forward FFT delivers ``Z[r]``, ``Z[r+32]``, ``Z[r+16]`` and ``Z[r+48]`` in output cycle ``u``, with ``r`` the 4-bit
reversal of ``u``. The reorder stores word ``j`` = (``Z[j]``, ``Z[j+32]``) for ``j`` = 0 to 31 in bank
``(j + (j >> 4)) mod 2``, with the block's parity in the address MSB. Each cycle writes words ``r`` and ``r + 16``, which lie
in different banks. The split reads words 0 and 16 in its cycle 0, and words ``t`` and ``32 - t`` in cycle ``t`` = 1 to 15,
which also lie in different banks and hold the pairs ``(t, 64 - t)`` and ``(32 + t, 32 - t)``. The broadcast therefore carries
bins (``t``, ``32 - t``, ``32 + t``, ``64 - t``) in cycle ``t`` and (0, 32, 48, 16) in cycle 0. A block is read while the next
one is written, so every bank sees one write and one read per cycle (finding DR-1 of the design review).

Host access to taps
-------------------

The host reaches the taps and accumulators only while the band is frozen and has no update in progress or pending, when
the lanes leave its ports free. A host tap write also writes the accumulator (the tap in bits 23:12, zeros below) and the
tap in both banks. A host read is served from the accumulator. Such a tap access uses the macros, so it completes only in
enabled cycles and its acknowledge waits while ``adc_valid`` is low. Any other tap access is refused. It has no effect, a
read returns zero, a sticky status bit records the refusal, and it is acknowledged without waiting for ``adc_valid``. An
update latched before the freeze write ends its writes within 32 enabled cycles of that write, so a tap access whose
``reg_req`` rises 32 or more enabled cycles after the freeze write's ``reg_ack`` rose is performed.

Clocks, enable, reset and modes
===============================

Enable
------

``adc_valid`` is registered once at the west edge and then again in one replica per placement region
(``enable_replica_q``), which synthesis keeps. The ADC word is delayed by one more register to match. A replica that is high
in cycle ``c`` lets the edge at the end of ``c`` advance every datapath register, SRAM port and adaptation state of its
region. Every datapath and adaptation register bank sits behind an ``mf_clock_gate`` whose enable is the replica, ANDed
with the bank's own condition where it has one, and ORed with the synchronized reset. The test enable of every gate is
``scan_en``. A macro's read and write enables are wrapper registers behind the wrapper's gate, and each macro clock pin
has a port gate whose enable is the wrapper's enable term ANDed with that port's enable register (port clock gates), so the
replica reaches each SRAM port through the enables of the wrapper's gate and of both port gates. The input and enable
registers, the reset synchronizers, the register port, the configuration registers and each band's host-access sequencer
are clocked every cycle, so reset and register accesses work while ``adc_valid`` is low. The sequencer's own gates open
on a host request, since a request can come in any cycle. A band output is valid only in a cycle whose output replica
is set, two cycles after a cycle with ``adc_valid`` high (``b*_valid`` is the output register ANDed with the band's output
replica), so each symbol is transferred exactly once.

.. list-table::
   :header-rows: 1

   * - Replica
     - Region
   * - 0
     - input and overlap buffer
   * - 1
     - forward FFT
   * - 2
     - reorder
   * - 3
     - split and broadcast
   * - 4 to 6
     - bands 0 to 2
   * - 7 to 9
     - band output registers 0 to 2
   * - 10 to 12
     - lane pairs 0 to 2 (10 alone with two lanes)

Resets
------

``rst_n`` resets the ``clk`` domain and ``reg_rst_n`` the ``reg_clk`` domain. Each is synchronized by two flops and then used
synchronously, because the kit's scan flops have no asynchronous reset. A reset clears every control register (start and
valid flags, counters, state machines, configuration); datapath registers and macro contents are undefined after reset.

The enable term of a register-file wrapper includes the reset, so the wrapper's gate stays open in a reset of the ``clk``
domain. At the first reset edge a port whose pin enable is still set gets its edge, in a disabled cycle as well, and
performs the read or write that its pin registers hold. The same edge clears both pin enables, so from then on both port
gates stay closed and the macro sees no clock edge until an access is presented after the reset ends.

Register port crossing
----------------------

The register port passes each access between the clocks as two levels, forward and done, each through a two-flop
synchronizer. The ``reg_clk`` side takes the access fields at every edge at which ``reg_req`` is high and the forward
level is low. The edge that registers a request therefore takes its fields in every state of the port, also while the
port still waits for the previous access's done level to fall. The forward level rises at the first edge after the
request is registered at which the port is idle, and the fields stay unchanged while it is high. The ``clk`` side uses
them only from the start of the access to the rise of its done level. It performs the access once for each rise of the
forward level and raises the done level. The forward level falls at the edge that first sees the done level, when
``reg_ack`` rises, so a reset of the ``clk`` domain, which clears the done level, never finds an acknowledged access
still presented. The next access starts only after the done level has fallen.

A reset of the ``reg_clk`` side drops the forward level at once, and the ``clk`` side can still perform the dropped access
at either of its next two edges, which the forward level's synchronizer needs to fall. The three ``reg_clk`` cycles of
that reset cover those two edges while ``clk`` is the faster clock. With ``clk`` slower than ``reg_clk`` the done level of
the dropped access can arrive after the port has started the next access, which then takes that done level as its own.
The interface therefore gives its ``reg_rst_n`` rules for a ``clk`` period of at most that of ``reg_clk``.

Modes
-----

In ``func`` mode ``scan_en`` is 0. In ``shift`` mode ``scan_en`` is 1 and both clocks come from the tester at 10 ns, timed
together. ``scan_en`` opens every clock gate, the port gates included, so both clock pins of every macro rise in every
shift cycle, as the flops are clocked, and a macro reads or writes wherever the shifted pin enable is set. Full scan uses
8 chains whose lengths differ by at most one flop. Each chain takes the flops of one eighth of the width, stitched by
location after global placement. Once the clock tree is built, the flops between the ends of each chain are
put in the tree's order, so that flops on one leaf buffer follow each other and leaves that share a parent follow each
other. A shift path then spans little of the tree that its two flops do not share, which keeps the hold repair of the
chains small. The ``reg_clk`` flops sit at the tail of one chain behind a lockup latch.

Pipeline and latency
====================

Every figure below counts enabled cycles, since the datapath advances only in them, except the input and enable registers,
whose two cycles are ``clk`` cycles because those registers are clocked every cycle. Symbol ``i`` of block ``j`` is
therefore transferred two cycles after the enabled cycle that carries word ``16 j + 99 + 2 i`` after reset, which is 101
cycles after the block's first new word while ``adc_valid`` stays high (interface document, band outputs). The bench's
workload run measures the sum at the ports.

.. list-table:: First new sample of a block to its first symbol
   :header-rows: 1

   * - Stage
     - From, to
     - Cycles
     - Plan
   * - Input and enable registers
     - ADC port to the FFT's first butterfly
     - 2
     - 2
   * - Forward FFT
     - first input to first output
     - 25
     - 26
   * - Reorder
     - FFT output to the split's first word
     - 18
     - 17
   * - Split and broadcast
     - to the broadcast register
     - 7
     - 6
   * - Window capture, all bands in phase
     - broadcast cycle 0 to the band's block boundary
     - 16
     - 16
   * - Tap read, gain and tap multiply
     - boundary to the inverse FFT's input
     - 5
     - 8
   * - Inverse FFT
     - first input to first output
     - 24
     - 22
   * - Discard, slicer and output register
     - to the first symbol at the port
     - 4
     - 10
   * - Total (limit 136)
     -
     - 101
     - 105

The block boundary ``B(j)`` of band block ``j`` is the cycle in which the band presents the first tap read of the block. The
lanes' schedule is fixed relative to it:

.. list-table:: Decision to applied tap update
   :header-rows: 1

   * - Event
     - Cycle
   * - first decision and error of block ``j``
     - ``B(j) + 33``
   * - last error of block ``j``
     - ``B(j) + 47``
   * - error frame enters the error FFT
     - ``B(j) + 52``
   * - spectrum reads of block ``j``
     - ``B(j) + 72`` to ``B(j) + 87``
   * - accumulator reads
     - ``B(j) + 75`` to ``B(j) + 90``
   * - accumulator and tap writes (boundary ``j + 5`` onward)
     - ``B(j) + 80`` to ``B(j) + 95``
   * - first multiply with the new taps (boundary ``j + 6``)
     - ``B(j) + 96``

The decision-to-tap latency is therefore 63 enabled cycles (limit 80, plan 69), and an assertion in ``mf_lanes`` checks it on
every update. Spectrum word ``m`` of block ``j`` is written in cycle ``B(j) + 1 + m`` and last read in ``B(j) + 87``, so it
lives at most 86 cycles of its 128 (block ``j + 8`` overwrites it from ``B(j) + 129``), and another assertion checks the limit.
The error delay of the band (33) may lie between 19 and 50 for this schedule, which leaves 17 cycles for pipelining added
before the slicer, and 35 before the sample-to-symbol limit.

Floorplan
=========

Outline
-------

The outline was derived at RTL freeze from the synthesis of the frozen two-lane RTL. Its cells take 15,481
um\ :sup:`2` once every flop is counted as its scan twin, and the 15 macros take 3,745 um\ :sup:`2` (ten of 8.36 x 28.0 um
and five of 8.36 x 33.6 um). At the starting utilization of 63% the core needs 30,557 um\ :sup:`2`, which at 2:1 is 123.6
um high. The macro stack sets a floor below that: three 33.6 um spectrum macros, one per band stripe, each with room for a
row of logic above and below, need about 108 um. On the row and track grid the core is 247.104 x 123.660 um (62.9%
starting utilization) and the die 251.424 x 127.980 um (32,177 um\ :sup:`2`), with a margin of 2.16 um. The flow holds this
outline fixed (``flow/moira_fde/setup.tcl``), so later netlists no longer move it.

Placement
---------

Data flow west to east sets the order. The overlap buffer ``u_input/u_overlap`` stands at the west edge of the core beside
the ADC pins, with its pins facing east into the input logic. The forward FFT fills the west quarter, and the reorder banks
``u_bank0`` and ``u_bank1`` stand north and south of the centerline between the FFT and the split. The split, its
broadcast register and the reorder logic form a spine at the east side of the front end, guided there by a placement
region, so the 96-bit broadcast runs one core height instead of the block's length. With two lanes the front end holds
30% of the logic, so the band macros start at 28% of the core width rather than a quarter, which fills the front end and
the bands to about 64% and 62%. The register port has a region along the south edge below the spine, beside its pins.

East of the spine the three bands lie in horizontal stripes of 41 um, band 0 north and band 2 south. Their macros stand in
four columns with one macro per band in each: ``u_taps`` next to the spine beside the multipliers, then ``u_spectrum``, then
``u_accum0`` and ``u_accum1`` beside the lane pair. The spare width between columns is shared out 3:2:1:1, so the forward
path between the tap and spectrum columns gets most of it. The macros' pins lie on their west edge in M4, and each macro is
turned so that its pins face the logic that uses them: ``u_taps``, ``u_accum0`` and ``u_accum1`` as drawn, ``u_overlap``,
the reorder banks and ``u_spectrum`` mirrored. The channel in front of a pin edge is at least 16 um wide, so it holds the pin
registers, their hold buffers and tap cells, and every macro keeps a halo of 1 um.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - west
     - ``adc_valid``, ``adc_data`` within 40 um of the centerline
   * - east
     - ``b0_*`` in the north third, ``b1_*`` in the middle third, ``b2_*`` in the south third
   * - south
     - ``reg_*``, ``reg_clk`` and ``reg_rst_n`` below the spine, ``clk``, ``rst_n`` and ``scan_en`` beside them, and each
       chain's ``scan_in`` and ``scan_out`` in its own eighth of the width

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width and pitch
   * - M1, M2
     - cell rails
     - the row pitch
   * - M5
     - straps crossing the macros' M4 supply pins
     - every 2.7 um
   * - M6
     - straps
     - every 2.7 um
   * - M7
     - straps
     - every 5.4 um
   * - M8, M9
     - the chip grid
     - 2.0 um every 6.0 um

The grid was sized from a static drop estimate on the first placed design, fed only at the bump sites above the block (each
rail on a 50 um pitch, every bump feeding the M9 straps under its pad) with 3 mW per macro. The first grid, with straps at
twice these pitches and 1.6 um on M8 and M9, dropped 5.5% on VDD and 6.3% on VSS. The grid above drops 1.9% and 1.7% on the
two-lane design, at the default switching activity of the slow corner, so the figure is an upper estimate. Its straps take
about 14% of the M5 tracks and a quarter of the M6 tracks. The router takes signals on M2 to M7 and the clock trees on M4
to M7. M1 holds only the cells' own pins and rails, and M8 and M9 hold only the grid straps.

Clock trees
-----------

``clk`` reaches 19,335 register clock pins through 258 clock gates, 30 of them the register files' port gates,
and the 30 macro clock pins. The tree is built from a BUFx12 root with BUFx4 to BUFx12 buffers on M4 to M7, and its wire is
estimated on M5. ``reg_clk`` has its own small tree.

Each macro input must hold for 50 ps after the macro's clock edge (the view's hold), and the constraints add 8 ps of hold
uncertainty. A pin register launches into its macro a few micrometres away, after its clock-to-output delay. With the
macros clocked with their pin registers, as in release 1.0, run r12 measured a need of 39 to 43 ps after the launching
edge at the fast corner, which the data path did not give, so 1,017 hold buffers stood at the 1,628 macro inputs. By its
estimate without buffers, the macros clocked 20 ps earlier would still have left 8 inputs short of the repair's 5 ps
margin. Every macro must therefore lead its pin registers by at least 25 ps at the fast corner.

The lead costs setup time at the slow corner, where the same clock path takes about twice as long: on the paths from the
pin registers into the macro, and on the enable paths into the port gates, which are clocked with their macro. The paths
from the macro to its read register gain it. Release 1.1 has +117.4 ps on the enable paths (run r21) and release 1.0 +123.8
ps on the paths into the macros (flow timing of run r22), so a lead of up to about 90 ps at the slow corner leaves more than
25 ps on each.

The clock stage takes the 30 port gates and the macro clock pins off the tree while it is built. It then hangs both gates
of each macro on the tree node one level above the wrapper's gate, places them beside the macro's clock pins, and drives
each pin through a BUFx16f of its own, since an ICGx1 alone would rise in about 200 ps into the pin's 25 fF. Where a macro
leads its pin registers by less than 25 ps at the fast corner, both of its gates move one level further up, for at most
three rounds. Both clock pins of a macro thus hang on one node with equal drive, so that a read and a write at one edge
reach the macro together. The stage reports the lead of each macro (``macro_clock_lead.rpt``). In run r26 ten macros
hang one level above their wrapper's gate and five two levels above it, and the macros lead their pin registers by 26.0
to 57.8 ps at the fast corner and 39.9 to 113.3 ps at the slow corner, with the read and write edges of a macro at most
1.9 ps apart. No hold buffer stands at a macro input. The largest slow-corner lead, 113.3 ps at band 1's first
accumulator two levels up, is above the estimate, but the enable paths keep +103.5 ps at the slow corner (``make
check-targets``) and the design +20.2 ps of setup slack at SS, so the paths that the lead shortens do not limit the
clock.

Hold is repaired after the tree on placement estimates and again in the final stage on the extraction of the routed design,
where only new and resized cells move and only their nets are routed again. The final repair mends the ends below the 5 ps
margin and pads none that meet it. Global routing repairs setup only. Run r26 left 1,025 hold buffers (none at a macro
input, 875 between flops, 95 at the ports and 55 on the scan links, ``make hold-classes``), against 2,113 in release 1.0
with 1,020 at the macro inputs. The count follows the spread of the tree at the registers, which depends on the netlist
that synthesis draws: release 1.3's netlist gave 29.5 ps of skew at SS and 501 buffers (run r24), release 1.4's 50.3 ps
and 1,025.

Spare cells
-----------

Release 1.2 holds spare cells so that a later logic change can be made in metal alone. They stand in clusters of 15
cells, each with one low and one high tie cell, and every instance and net of a cluster is named ``spare_*``. Placement
creates them, fixes them and keeps them from every later repair, so they stand where placement put them in the final
layout. Their inputs are tied and their outputs are left open.

.. list-table:: Contents of a cluster
   :header-rows: 1

   * - Kind
     - Cell
     - In a cluster
     - Inputs tied
     - Leakage at TT, tied (other level), pW
   * - inverter
     - ``INVx2_ASAP7_75t_R``
     - 2
     - high
     - 98 (107)
   * - buffer
     - ``BUFx2_ASAP7_75t_R``
     - 2
     - low
     - 134 (139)
   * - NAND2
     - ``NAND2x1_ASAP7_75t_R``
     - 2
     - low
     - 54 (101)
   * - NOR2
     - ``NOR2x1_ASAP7_75t_R``
     - 2
     - high
     - 31 (107)
   * - AOI21
     - ``AOI21x1_ASAP7_75t_R``
     - 1
     - high
     - 52 (126)
   * - OAI21
     - ``OAI21x1_ASAP7_75t_R``
     - 1
     - low
     - 69 (132)
   * - XOR2
     - ``XOR2x1_ASAP7_75t_R``
     - 1
     - high
     - 202 (206)
   * - two-input multiplexer
     - ``AO22x1_ASAP7_75t_R``
     - 1
     - high
     - 76 (85)
   * - scan flop
     - ``SDFHx1_ASAP7_75t_R``
     - 1
     - high (``CLK``, ``D``, ``SE``, ``SI``)
     - 220 to 253 (275 to 304)
   * - ties
     - ``TIELOx1_ASAP7_75t_R``, ``TIEHIx1_ASAP7_75t_R``
     - 1 each
     - none
     - 1 to 2

Every cell is RVT, the threshold with the least leakage of the two that synthesis uses. The kit has no multiplexer cell,
so ``AO22x1`` with one of the cluster's inverters on its select serves as one. Each kind is tied to the input level at
which the kit's TT Liberty gives it the least leakage, which puts the series devices of its off network in a stack. A
cluster therefore needs both tie cells, and a change that uses a gate as an inverter or a buffer finds both constants in
the cluster for the inputs that it does not use. A cluster is two rows high and about 3 um wide (1.60 um\ :sup:`2`).

Sites
~~~~~

The clusters are placed in three passes, each of which finds its objects in the database:

.. list-table::
   :header-rows: 1

   * - Sites
     - Found by
     - Clusters
   * - before the pin edge of each macro, level with its centre, 0.5 um beyond the halo
     - every block instance; the pin edge is the side nearer the mean of its signal pins
     - 15, one per macro, in the 6 macro columns
   * - 4 um inside the core from the middle pin of each pin group (``adc_*``, ``b0_*``, ``b1_*``, ``b2_*``, ``reg_*``,
       and ``clk``, ``rst_n`` and ``scan_en``)
     - the ports' placed pins and the die edge that they lie on
     - 6
   * - the centres of a grid with a pitch of about 25 um over each placement region and over the rest of the core
     - the placement regions of the database and the core area
     - 48 (spine 2, register port 1, rest of the core 45)

Each cluster takes the free place nearest to its point on the rows, clear of macros, their halos, taps and other
clusters, with a tap within 25 um of each of its wells (the floorplan check allows 30 um). A grid point inside a macro and its
halo, or inside another region's box for the grid of the rest of the core, gets no cluster, since the macro clusters and
that region's own grid serve it. The pitch and the offsets are the only distances that the plan sets.

Run r26 placed 69 clusters, 1,035 cells or 1.04% of the placed cells and 111 um\ :sup:`2`: 4 in the spine (2 on
its grid and 2 before the reorder banks), 1 in the register port region and 64 in the rest of the core. By kind the
block holds 138 each of ``INVx2``, ``BUFx2``, ``NAND2x1`` and ``NOR2x1``, and 69 each of ``AOI21x1``, ``OAI21x1``,
``XOR2x1``, ``AO22x1``, ``SDFHx1``, ``TIELOx1`` and ``TIEHIx1``. Placement writes the clusters by region and kind to
``spare_cells.rpt`` and every cell with its kind and location to ``spare_cells.txt``, which the hand-off folder holds.

Placement stage
~~~~~~~~~~~~~~~

The clusters are placed after the first global placement, the scan stitch and the port buffers, and before the
timing-driven placement. The stitch takes every scan flop that it finds, so the spare flops must come after it to stay
off the chains. The placement regions still stand at that point, so the spare plan finds them in the database, and the
timing-driven placement then spreads the logic around the fixed clusters, which leaves legalization little to move.

The cells are fixed (``FIXED`` in the DEF). The gates, the tie cells and the tie nets are kept from every repair, so the
tie nets stay whole, and repair warns that these ties hold many loads. The spare flop is not kept from repair, because
the clock tree builder stops on a flop that is, and no repair touches it since it has no timed path. The names are
``spare_<cluster>_<cell>_<index>`` for the cells and ``spare_<cluster>_low`` and ``spare_<cluster>_high`` for the tie nets,
with the clusters named ``grid_<region>_<row>_<column>``, ``macro_<column>_<index>`` (columns west to east, macros south
to north) and ``pins_<group>``.

Spare flops
~~~~~~~~~~~

The spare flops are scan flops (``SDFHx1``), the scan twin of the design's own flops, and they stay off the chains. A
change that needs a register can then use one without losing scan: the flop takes its data and clock in metal, and the
same metal change can link it into a chain beside its nearest chain flop. A plain spare flop would leave any register
that it becomes without scan. The scan flop takes 0.36 um\ :sup:`2`, 0.07 um\ :sup:`2` more than a plain one, 5 um\
:sup:`2` over the block.

The floorplan check's scan balance and the chain tracer of the scan shift simulation count flops named ``spare_*`` apart
from the chains, and report how many of them are on a chain. Every other flop, scan or plain, must be on a chain, so a
non-spare flop left off a chain fails both, as a flop without the prefix does. The floorplan check also fails when a
spare cell is not fixed or has an open input, and when a region lacks a kind of spare cell. It reports the spare cells by
region and kind, and counts the spare outputs in use.

Using a spare cell
~~~~~~~~~~~~~~~~~~

A change cuts the spare inputs that it needs from their tie net, connects them and the output in metal, and leaves the
cell in place. A gate used as an inverter or a buffer keeps its other inputs on the tie net of their non-controlling
level, or moves them to the cluster's other tie net. A spare flop takes its ``CLK`` from a leaf of the clock tree near
the cluster, and ``SE`` from the scan enable, and a chain that gains it grows by one flop. Cells that a change uses keep
their names, so the floorplan check still finds them fixed, and its count of outputs in use tells how many spares are
taken.

Power and static drop
~~~~~~~~~~~~~~~~~~~~~

The spare cells add leakage and no switching power, since their inputs are constant. At the slow corner the 1,035 cells
leak 1.4 uW against 2.87 mW of leakage in the block. The static drop with the spare cells and the port gates in is
1.38% on ``VSS`` and 0.85% on ``VDD``, against 1.39% and 1.26% in release 1.1 (run r26, sign-off ``ir``).

Power
=====

Release 1.2 clocks each register-file port only at the edges at which it acts (port clock gates). Its expected power in
``func`` at TT is 125.4 mW, against 158.4 mW for release 1.1 (run r21). The macros' clock pins draw 32.9 mW less, and the
30 new gates cost less than the lighter macro clock nets save. The figure is an estimate made before the layout, and the
sign-off goal derived from it is at most 129.2 mW.

Method
------

The estimate follows the sign-off power item. That item simulates bench run ``workload`` (``+test=workload`` with
``+period_ns=0.709`` last) on the final netlist, takes the activity of every pin over the whole run, and computes power at
709 ps in ``func`` at the typical corner. The sign-off configuration sets no time window, so the tap loading at the start of
the run counts as well. During it ``adc_valid`` is high one cycle in 16, so the wrapper gates are open in only 53% of the
run's cycles.

The register files' views charge internal energy at every rise and every fall of ``rclk`` and ``wclk``, 1.345 pJ each at
any input slew from 9 to 227 ps, in both ``fakeregfile_64x64`` and ``fakeregfile_128x64``. A clocked cycle therefore costs
2.69 pJ at each clock pin. The views state no energy unit. Internal energy is read in the load unit (1 pF) times the voltage
unit squared, which gives picojoules. The enable pins ``ren_in`` and ``wen_in`` carry 0.013 pJ per edge, and each macro
leaks 128.9 uW. The sign-off configuration adds 3 mW to every macro.

The address, data and mask pins also carry 0.013 pJ per edge, but the sign-off figure leaves them out. The clock pins,
enable pins, leakage and added power of today's wrappers come to 107.2 mW with the counts below, and release 1.0's
sign-off gave 107.3 mW in the register files. The bus pins would add 2.3 mW. They change identically in both releases, so
they do not enter the estimate.

A counter bound into every macro wrapper counts, at each rising edge of ``clk``, the cycles in which the wrapper's gate is
open and the edges at which ``ren_in`` or ``wen_in`` is high (``tests/power/run.sh``). The wrapper's gate opens on
``enable | reset``, so the 43 cycles of the reset at the start of the run are clocked today as well. The counts are the
same on the wrappers of release 1.1 and on those with port gates, where ``rclk`` and ``wclk`` rise exactly at the counted
accesses. The RTL run takes 20,810 cycles, release 1.1's recorded ``bench_cycles``, and the gate-level runs of release 1.1
took as many cycles as the RTL in run r21.

.. list-table:: Cycles of bench run ``workload``
   :header-rows: 1

   * - Cycles
     - Count
     - Share of ``clk`` cycles
   * - ``clk``
     - 20,811
     - 100%
   * - enabled
     - 10,981
     - 52.8%
   * - wrapper gate open (enabled or reset)
     - 11,024
     - 53.0%

Port access rates and savings
-----------------------------

Today every clock pin rises and falls at 0.530 x 1.41 GHz = 746.9 M cycles per second. With port gates a pin is clocked
only at its own access rate. The saving of a port is 2.69 pJ times the difference of the two rates.

.. list-table:: Access rates and saving per macro (bench run ``workload``, TT)
   :header-rows: 1

   * - Instance
     - Reads (M/s)
     - Writes (M/s)
     - Saving (mW)
   * - ``u_input/u_overlap``
     - 743.9
     - 743.9
     - 0.016
   * - ``u_reorder/u_bank0``
     - 741.2
     - 742.2
     - 0.028
   * - ``u_reorder/u_bank1``
     - 741.2
     - 742.2
     - 0.028
   * - ``g_band[0]/u_band/u_spectrum``
     - 69.4
     - 739.4
     - 1.843
   * - ``g_band[0]/u_band/u_taps``
     - 739.5
     - 73.7
     - 1.831
   * - ``g_band[0]/u_band/u_accum0``
     - 69.4
     - 70.5
     - 3.642
   * - ``g_band[0]/u_band/u_accum1``
     - 69.4
     - 70.5
     - 3.642
   * - ``g_band[1]/u_band/u_spectrum``
     - 69.4
     - 739.4
     - 1.843
   * - ``g_band[1]/u_band/u_taps``
     - 739.5
     - 73.7
     - 1.831
   * - ``g_band[1]/u_band/u_accum0``
     - 69.4
     - 70.5
     - 3.642
   * - ``g_band[1]/u_band/u_accum1``
     - 69.4
     - 70.5
     - 3.642
   * - ``g_band[2]/u_band/u_spectrum``
     - 70.1
     - 739.4
     - 1.841
   * - ``g_band[2]/u_band/u_taps``
     - 739.5
     - 73.9
     - 1.831
   * - ``g_band[2]/u_band/u_accum0``
     - 69.9
     - 70.6
     - 3.641
   * - ``g_band[2]/u_band/u_accum1``
     - 69.9
     - 70.6
     - 3.641
   * - Total
     -
     -
     - 32.941

The six accumulators give two thirds of the saving, since both of their ports act in fewer than one cycle in ten. The
spectrum stores save on their read port and the tap stores on their write port. The overlap buffer and the reorder banks
act in almost every enabled cycle and save only the reset cycles and the cycles before their first access.

Access pattern
--------------

Six macros read in every enabled cycle from their first read on: ``u_overlap`` (10,980 reads in 10,981 enabled cycles),
``u_bank0`` and ``u_bank1`` (10,940) and the three ``u_taps`` (10,914). Their read gates are open whenever the wrapper's
gate is. The spectrum stores and the accumulators read only while their band updates, 16 reads in every 48 enabled cycles
with two lanes, 1,024 to 1,034 reads in the run. Writes in every enabled cycle from the first on come from ``u_overlap``,
both reorder banks and the three ``u_spectrum``. The tap stores take 1,088 to 1,090 writes in the run, and the accumulators
1,040 to 1,042.

Added gates and clock nets
--------------------------

The 30 port gates are ``ICGx1_ASAP7_75t_R`` on a tree node above the wrapper's gate, so their ``CLK`` pins switch in every
cycle. Each drives a ``BUFx16f_ASAP7_75t_L`` placed level with its macro pin, where today one such buffer drives both pins
of a macro from the wrapper's gated clock. The figures use the TT views at a tree slew of 30 ps, a gate output slew of
15 ps, 2 fF of wire at each gate's clock input, 0.5 fF from gate to buffer and 1 fF at each macro pin.

.. list-table:: Change of the clock network (bench run ``workload``, TT)
   :header-rows: 1

   * - Item
     - Change (mW)
   * - macro clock pins, internal energy
     - -32.941
   * - 30 port gates, internal energy (0.83 fJ per open cycle, 0.34 fJ per closed cycle, 0.55 fJ per output fall) and leakage
     - +0.025
   * - port gate clock pins on the tree (2.19 fF each and wire, every cycle)
     - +0.087
   * - macro clock pin nets (25 fF each, at the access rate instead of the gate rate)
     - -0.156
   * - 30 macro clock buffers at the access rates instead of 15 at the gate rate
     - -0.009
   * - Total
     - -32.994

Expected figure and goal
------------------------

The expected ``func`` power at TT of release 1.2 is 158.4 - 32.94 - 0.05 = 125.4 mW, of which about 74.3 mW is in the
register files. The sign-off goal is at most the estimate plus 3% and at most release 1.1's figure, so release 1.2 must
give at most 129.2 mW.

The estimate assumes that the rest of the design draws what it drew in release 1.1. Release 1.2 is built again from its
RTL, so synthesis, placement, the clock tree and hold repair all change. A rebuild with a changed flow moved the figure
by 0.5 mW before (158.8 mW in run r11, 158.3 mW in run r13). Clocking the macros ahead of their pin registers can also
remove hold buffers at the register-file inputs, which lowers the figure further and is not counted. The added nets'
wire loads and slews are assumed before layout. Each femtofarad more at every gate's clock input adds 0.02 mW, and the
macros' clock energy does not depend on slew. Every figure that rests on the register files' typical-only views is an
estimate.

Run r26 measured 125.36 mW in ``func`` at TT, 74.37 mW of it in the register files and 8.40 mW in the clock tree, and
117.23 and 141.04 mW at SS and FF, against release 1.1's 150.14 and 173.99 mW (run r22).

Implementation figures
======================

With six lanes the first synthesis gave 136,802 cells (26,640 registers), above the size that sign-off fits on this
machine in one level (about 110,000 synthesized cells). The block is therefore built with two lanes, the lowest accepted
count, and each band updates once every three blocks. The frozen two-lane RTL synthesizes to 95,495 cells, 12% above the
planned 85,000. The transforms dominate: the forward FFT, the three kept-sample inverse FFTs and the error FFT take about
44,000 cells. No function was added or removed to reach a size.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
   * - ``g_band[b].u_band`` (each of three, with its inverse FFT)
     - 15,500
     - 3,700
   * - ``g_lanes.u_lanes`` (with the error FFT)
     - 15,271
     - 2,659
   * - ``u_fft64``
     - 20,239
     - 3,061
   * - ``u_split``
     - 11,637
     - 2,062
   * - ``u_reorder``
     - 527
     - 244
   * - ``u_input``
     - 255
     - 150
   * - ``u_regport``
     - 585
     - 175
   * - top level and reset synchronizers
     - 323
     - 15
   * - total
     - 95,495
     - 19,382

Release 1.1 adds 30 registers to these counts, all in the ``clk`` domain: nine in each band (the clip flags of the eight
symbol slots and of the output register) and three in ``u_regport`` (the clip bits of ``STATUS``), 19,412 in all. The
cell counts are those of release 1.0.

Release 1.2 synthesizes release 1.1's function with the port gates from the RTL. Synthesis draws its cells anew after
any change of the text, and at the default effort the netlist came out 2.2% larger in area than release 1.0's (99,484
cells), which would have filled 64.2% of the frozen core at the start. At high effort, which builds twice and keeps the
better netlist, it gives 92,896 cells and 62.4% for release 1.4 (run r26), and the outline stands.

RTL freeze
----------

The RTL was frozen with this synthesis, after the last changes that the first layouts and reviews called for: the band's
inverse FFT that computes only the kept samples, macro wrappers that store only the bits in use, and the register port's
handling of a withdrawn tap access. Later RTL changes need a reason from a report, a review or a failing test.

Release 1.1 ECO
---------------

Release 1.1 adds the symbol clip flags (band processing) and mends the ``STATUS`` clear that release 1.0 lost while a
withdrawn tap access was finishing (interface document, meeting requests). Its sources were release 1.0's with the change
applied as a patch to a copy, and its layout is a functional ECO on release 1.0's routed database: no placement or routing
of the whole design ran again. Release 1.2 folds the change into the sources and builds the whole layout again, and
``make release-1.1`` builds release 1.1 from its release commit, where these steps run. The ECO procedures that a later
change can use stand in the flow library (``flow/lib/eco.tcl``).

.. list-table:: Steps of the release 1.1 ECO
   :header-rows: 1

   * - Step
     - What it does
   * - Reference netlist
     - the patched RTL through the unchanged synthesis script
   * - RTL comparison
     - the two RTL versions elaborated flat, every signal of one name paired and proved equal from its fan-in;
       ``read_result_q`` bits 3 to 5 and 8 and ``refused_q`` bits 0 to 2 stay unproven
   * - Cones
     - the 30 registers that release 1.0 lacks, the seven unproven ones and any that reads a new one; their fan-in cones
       in the reference netlist up to registers, macros and ports, through buffers: 200 cells
   * - Edit
     - fill out of the rows; cone cells and new registers (as scan flops) created; the changed registers' data inputs
       rewired; logic of the release left without load removed
   * - Place and clocks
     - each new cell at the mean place of the cells that it connects to; then each new flop at the middle of the sinks of
       the nearest leaf of its own clock gate's tree (the gate found by its instance name in the reference netlist), or of
       the ungated ``clk`` tree for the three ``STATUS`` flags, and on that leaf, with its cone following it; all new
       cells legalized with every cell of the release locked. A first run that placed the flops by their data alone left
       51 clock pins over the 60 ps slew limit (run r14).
   * - Scan
     - each new flop, in name order, after the nearest flop of the currently shortest chains, never behind chain 4's lockup
       latch
   * - Repair and route
     - the new logic sized and buffered on placement estimates with the release's cells and nets held; the touched nets
       routed; every endpoint timed at SS, TT and FF on the extraction; hold buffers where it fails; the new nets routed
       again
   * - Fill and checks
     - the fill put back under its own name wherever no new cell stands, the gaps filled anew; the stage fails on an
       illegal placement, a moved or resized cell of the release, a router violation, an unrouted net or a negative slack

The frozen figures of the sign-off configuration (``[frozen]`` of release 1.1) have bounds that follow from the change:

* ``cells_moved`` 0: the stage locks every cell of the release, and puts back any that a repair shifts.
* ``cells_added`` at most 476: 30 registers and 208 cone cells, and at most one repeater or hold buffer for each. The
  three set paths run about 250 um from the bands to the register port, and the new scan links and registers need hold
  buffers, so some buffering is certain; one buffer a cell is the bound.
* ``cells_removed`` at most 100: the logic that only the seven changed registers read, at most their cones in release
  1.0's synthesized netlist (84 cells) and a fifth more for the release's repair buffers on them.
* ``nets_rerouted`` at most 940: the stage routes only the nets that it touches, 667 in its first run with this reference,
  and the router moves some neighbours with them (182 in that run, 849 in all). The bound is that run's count with a
  tenth more.

The reference netlist is the patched RTL through the unchanged synthesis script, with release 1.0's record of how it
built each operator as a guide. Synthesis otherwise draws the whole netlist anew after any change,
and the sign-off equivalence check of the ECO netlist, whose unchanged logic is release 1.0's, left 273 registers in
multipliers undecided against a plain run; with the guide 387 of 392 operators are built as in release 1.0, and 38
registers of two multipliers in band 2 (``u_weight_low`` ``product_ii_q`` and ``product_ir_q``) stay undecided there,
a pending row of release 1.1's sign-off. The equivalence checker proves the ECO netlist in two jobs: the patched RTL
against the reference netlist, and the reference netlist against the ECO netlist gate for gate, those 38 registers
included. Their fan-in in the ECO netlist is also release 1.0's cell for cell.
