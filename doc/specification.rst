Gourami-DPD specification
=========================

Gourami-DPD linearizes the directly modulated laser of an analog fronthaul
transmitter. It takes the framer's IF samples, predistorts them in the
frequency domain with per-bin linear and second-order coefficients, and
drives the DAC. A monitor ADC observes the laser output, and the block
estimates the link response from it and updates its own coefficients.

The block is one flat level, ``gourami_dpd``, in IHP SG13G2 at 122.88 MHz.
Ports, registers and the configuration packets are specified in the
interface document. This document gives the data path, the block schedule,
the number formats, the clocks and resets, and the floorplan.

Data path
---------

Samples are 14-bit two's complement, two per framer beat. A block has 256
samples, of which 224 are new and 32 repeat the end of the previous block
(overlap-save). One block period is 896 ``clk_core`` cycles, which is exactly
224 samples at 30.72 MS/s.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
     - Memories
   * - Ingress and configuration
     - ``ingress``
     - 8-deep asynchronous FIFO of flip-flops from ``clk_fh`` to
       ``clk_core``, packet parser, control registers, probe table,
       coefficient write queue
     - none
   * - Block assembler
     - ``assembler``
     - Block schedule, input buffer, squarer, forward and observation
       frames into the engine, observation capture on ``clk_obs``
     - input buffer, observation buffer (two-port 512x16)
   * - FFT engine
     - ``fft_engine``
     - Radix-2² single-path delay feedback pipeline, 256 points, one
       sample a cycle, natural order in, bit-reversed order out
     - two delay lines (two-port 256x32)
   * - Spectral unit
     - ``spectral``, ``coefficient_store``
     - Separation of X and X2, coefficients, probe tones, bank writes,
       inverse frame into the engine, coefficient sets
     - spectrum ping-pong (two-port 512x32), coefficients (single-port
       256x64)
   * - Averager
     - ``averager``
     - Cross-spectra and powers per bin, coefficient update
     - three accumulators (single-port 256x48)
   * - Output stage
     - ``output_stage``
     - Drops the overlap, output buffer, DAC side on ``clk_dac``
     - output buffer (two-port 512x16)

Number formats
--------------

The operator ``rnd(v, s)`` is ``(v + 2^(s-1)) >>> s`` for ``s > 0`` and ``v``
for ``s = 0`` (round half up, arithmetic shift). ``sat16`` clamps to
[-32768, 32767], ``sat24`` to [-2^23, 2^23-1] and ``usat24`` to
[0, 2^24-1]. Every intermediate value is exact until a ``rnd`` or ``sat``
is named.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Definition
   * - Input sample ``x``
     - 14-bit signed
     - ``fh_data[13:0]`` then ``fh_data[27:14]`` of a sample beat
   * - Square ``x2``
     - 14-bit signed
     - ``min(rnd(x*x, 13), 8191)``
   * - Forward frame
     - 16+16 bits
     - ``(4*x, 4*x2)`` for each of the 256 samples of the block
   * - Observation frame
     - 16+16 bits
     - ``(4*o, 0)``, ``o`` the 14-bit ADC sample
   * - Engine output ``Z``, ``O``
     - 16+16 bits
     - See the FFT engine section. Forward scale is DFT/256.
   * - ``X``, ``X2``
     - 16+16 bits
     - See the spectral unit section
   * - ``H1``, ``H2``
     - 16+16 bits, Q2.13
     - 8192 is 1.0
   * - Probe amplitude ``A``
     - 16+16 bits
     - Added to ``Y`` after rotation
   * - ``Y``
     - 16+16 bits
     - ``sat16(rnd(H1*X + H2*X2, 13) + P)``
   * - Output sample ``y``
     - 16-bit signed
     - Real part of the inverse frame, on ``dac_data``
   * - Cross-spectra ``C1``, ``C2``
     - 24+24 bits
     - Saturating sums, see the averager section
   * - Powers ``P1``, ``P2``
     - 24-bit unsigned
     - Saturating sums

With the identity coefficients (``H1`` = 1.0, ``H2`` = 0) and no probe, the
output sample equals the input sample within the rounding of the two
transforms.

FFT engine
----------

The engine takes frames of 256 complex samples, one sample a cycle, each
with a tag (forward, observation, inverse). Frame starts must be at least
256 cycles apart, and the input between frames is idle. Sample ``n`` of a
frame entering at cycle ``t0 + n`` gives output position ``i`` at cycle
``t0 + 256 + d + i`` exactly, with ``d`` = 24. Output position ``i`` holds
bin ``k = bitrev8(i)``.

The transform is decimation in frequency, radix 2², in four stage pairs
``q`` = 0 to 3 of block length ``L = 256 / 4^q``. Inside a block the index is
``n = n1*L/2 + n2*L/4 + n3``. Each pair computes:

1. BF2I: ``u[k1][n2][n3] = s1(x[n2*L/4 + n3] ± x[L/2 + n2*L/4 + n3])``, sum
   for ``k1 = 0``, difference for ``k1 = 1``.
2. Trivial factor: ``u[1][1][n3]`` is multiplied by ``-j``, exactly
   (``(a, b) -> (b, -a)``).
3. BF2II: ``v[k1][k2][n3] = s2(u[k1][0][n3] ± u[k1][1][n3])``.
4. For ``q`` = 0, 1, 2: ``v[k1][k2][n3]`` is multiplied by the twiddle
   ``W(e)`` with ``e = n3*(k1 + 2*k2)*(256/L)``, then rounded
   ``rnd(., 14)`` and saturated ``sat16`` per component.

The sub-block ``(k1, k2)`` goes on as block ``2*k1 + k2`` of the next pair.
The twiddle is ``W(e) = (round(16384*cos(2*pi*e/256)),
-round(16384*sin(2*pi*e/256)))`` (round half away from zero), and the product
is the exact complex product before rounding.

Each butterfly stage ``s`` (BF2I of pair ``q`` is stage ``2q``, BF2II is
``2q+1``) either halves, ``s(v) = sat16(rnd(v, 1))``, or keeps the sum,
``s(v) = sat16(v)``, as its frame's shift mask says:

.. list-table::
   :header-rows: 1

   * - Frame
     - Stages that halve
     - Scale
     - Conjugation
   * - Forward
     - all eight
     - DFT/256
     - none
   * - Observation
     - all eight
     - DFT/256
     - none
   * - Inverse
     - 0 and 1
     - DFT/4
     - input and output, ``(a, b) -> (a, sat16(-b))``

A halving stage reaches +32768 only for the sum of 32767 and 32767 (or
the difference of 32767 and -32768), which is saturated. The inverse frame
gives ``y = 64 * IDFT(Y)``, and with ``Y = DFT(x)/64`` the output is ``x``
again. Round half up in the two halving stages of the inverse adds a bias
that the six keeping stages multiply by 64. It falls mainly on the first
output samples, which are dropped as overlap, and leaves about 4 LSB rms on
the kept samples.

The delay lines of 128 and 64 words are in the two two-port 256x32 macros,
one word a cycle written and one read. Words are ``{re[31:16], im[15:0]}``.
The shorter delay lines are flip-flops. Idle input cycles are fed as zero,
and every stage keeps shifting while idle, so that a frame leaves the engine
at its fixed latency whatever follows it.

Spectral unit
-------------

Position ``i`` of the forward output holds ``Z[k]``, ``k = bitrev8(i)``. For
bin ``k`` in 1 to 127, with ``Z[k] = (a, b)`` and ``Z[256-k] = (c, d)``:

* ``X[k] = (sat16(rnd(a + c, 1)), sat16(rnd(b - d, 1)))``
* ``X2[k] = (sat16(rnd(b + d, 1)), sat16(rnd(c - a, 1)))``

For bins 0 and 128, ``X = a`` and ``X2 = b`` (real). Then

* ``Y[k] = sat16(rnd(H1[k]*X[k] + H2[k]*X2[k], 13) + P[k])`` per component,
  for ``k`` = 1 to 127
* ``Y[0] = sat16(rnd(H1dc*X[0] + H2dc*X2[0], 13))`` and the same for 128
  with the Nyquist coefficients.

A bank of the spectrum ping-pong holds 256 words: word ``m`` (1 to 127) is
``Y[m]``, word ``128 + m`` is ``X2[m]``, word 0 is ``{Y[0], Y[128]}`` and word
128 is ``{X2[0], X2[128]}``. Bank ``b`` is at word addresses ``256*b`` to
``256*b + 255``.

Pair pass
~~~~~~~~~

In bit-reversed order the two members of a pair fall in the same group of
positions ``[2^g, 2^(g+1))``, the first member in the group's first half
and the second in its second half. The first member is written to the Y
word of its bin. In the second half of each group, pairs are completed at
once and deferred in turn. A completed pair needs the partner read and two
result writes. A deferred pair writes its second member to the X2 word and
is completed during the first half of the next group, or, for the last
group, in the 64 cycles after the stream. The pass never uses more than two
ping-pong accesses in a cycle, and its last write is at cycle ``575+d+p`` of
the block period at the latest, with ``p`` = 16.

Probe tones
~~~~~~~~~~~

The probe table has ``PROBE_COUNT`` entries (bin, enable, amplitude
``A``). For bin ``k`` in 1 to 127, ``P[k]`` is the rotated amplitude of the
lowest-numbered enabled entry whose bin is ``k``, or zero when none matches
or probes are disabled. In block ``n`` (counted from the schedule's start,
modulo 8) the rotation is ``r = (7*k*n) mod 8`` eighths of a turn in the
positive sense:

* ``r`` even: ``A * j^(r/2)``, exact.
* ``r`` odd: ``B = (rnd((Ar - Ai)*23170, 15), rnd((Ar + Ai)*23170, 15))``,
  then ``B * j^((r-1)/2)``.

Blocks advance 224 samples, so a tone at bin ``k`` turns by ``7k/8`` of a cycle
from one block to the next. The rotation keeps the tone continuous at every
block seam, and the averager correlates against the value actually sent.

Inverse frame
~~~~~~~~~~~~~

At cycles ``576+d+p`` to ``831+d+p`` the spectral unit reads the block's bank
in natural order and feeds ``Y[n]`` for ``n`` = 0 to 255: ``Y[n]`` for
``n`` up to 128 (``n`` = 0 and 128 with zero imaginary part), and
``conj(Y[256-n])`` above. The engine conjugates at input and output.

Coefficients
------------

The coefficient memory holds two sets of 128 words. Word ``k`` (1 to 127)
is ``{H1r, H1i, H2r, H2i}`` (bits 63:48, 47:32, 31:16, 15:0). Word 0 is
``{H1dc, H2dc, H1nyq, H2nyq}``. Set ``s`` is at addresses ``128*s + k``.

Every word has its own active-set bit. The spectral unit and the update
read the active copy of a word. Configuration and update writes go to the
inactive copy and set the word's written bit. A commit (a write to the
COMMIT register, or the end of an update pass) requests a swap, which takes
place at the next cycle 0 of a block period, or at once while the schedule
is stopped. The swap toggles the active bit of exactly the words written
since the last swap and clears the written bits. Words that were not
written keep their active copy, so a swap never brings back an older value.

A configuration write sets the bin's configured bit. The update skips the
write to a configured bin, so the configuration write wins whatever the
order within one update interval. The configured bits clear at the swap.

After a core reset both copies of every word are written with the identity
(``H1`` = 8192, ``H2`` = 0, word 0 ``{8192, 0, 8192, 0}``) in the first
256 cycles, and the schedule does not start before that.

Averager
--------

Observed blocks
~~~~~~~~~~~~~~~

With observation enabled, every second block (``n`` even) is observed. Its
observation window is captured from the ADC and transformed in the
observation slot of period ``n+2``. In the observation output, position
``i`` gives ``O[k]``. Bins 1 to 127 are at even positions, so each bin has
two cycles for the reads of ``Y[k]`` and ``X2[k]`` from the held bank of
block ``n``. For each such bin:

* ``C1 += sat24(rnd(O*conj(Y), 12))``, saturating to 24 bits per component
* ``C2 += sat24(rnd(O*conj(X2), 12))``
* ``P1 += rnd(|Y|^2, 12)``, ``P2 += rnd(|X2|^2, 12)``, saturating unsigned

Accumulator 0 holds ``{C1r, C1i}``, accumulator 1 ``{C2r, C2i}`` and
accumulator 2 ``{P1, P2}`` (bits 47:24 and 23:0). Set ``s`` is at addresses
``128*s + k``. Bins are handled in pairs, so a single-port accumulator sees
read a, read b, write a, write b.

An averaging set holds ``2^L`` observed blocks (``L`` from the CONTROL
register, 1 to 7, 0 read as 1). Sets alternate between the two address
halves. A set is discarded if its observation window moved against the
schedule or the ``clk_obs`` side was reset while it was collected.

Update
~~~~~~

After a set completes, the update pass reads every bin of that set, clears
it, and, if the set was not discarded and updates are enabled, writes new
coefficients for bins 1 to 127 and commits. The pass handles 32 bins in a
block period, in cycles 0 to 255: accumulator and coefficient reads at
cycles ``4b``, accumulator clears at ``4b + 1``, coefficient writes at
``4b + 2 + 128`` (fixed pipeline of 128 cycles). Bins 1 to 127 take four
periods.

For each bin, with the step ``s`` from CONTROL:

1. If ``P1 < 64`` the bin is not written.
2. ``recip(P)``: ``e`` is the index of the leading one of ``P``, ``m = P <<
   (23 - e)`` (24 bits), ``seg = m[22:19]``, ``t = m[18:7]``,
   ``R0[i] = round(32768 / (1 + i/16))`` for ``i`` = 0 to 16,
   ``S[i] = R0[i] - R0[i+1]``, mantissa ``r = R0[seg] - rnd(S[seg]*t, 12)``.
   Then ``1/P ≈ r * 2^-(15+e)``.
3. ``G1 = sat16(rnd(C1 * r1, e1 + 2))``, the link gain on ``Y`` in Q2.13.
4. ``E2 = sat16(rnd(C2 * r2, e2 + 2))`` if ``P2 >= 64``, else zero.
5. ``T = sat16(rnd(G1 * H1, 13))``, ``U = (sat16(8192 - Tr), sat16(-Ti))``.
6. ``D1 = sat16(rnd(H1 * U, 13))``, ``H1' = sat16(H1 + rnd(D1, s))``.
7. ``D2 = sat16(rnd(E2 * H1, 13))``, ``H2' = sat16(H2 - rnd(D2, s))``.

Near convergence the product of link gain and ``H1`` is 1, so step 6 moves
``H1`` towards the inverse of the link. Step 7 drives the residual
second-order term to zero.

Block schedule
--------------

The schedule repeats every 896 cycles. Offsets are cycles from the start of
the forward frame of block ``n`` (cycle 0 of its period), with ``d`` = 24
and ``p`` = 16.

.. list-table::
   :header-rows: 1

   * - Cycles
     - Engine input
     - Spectrum ping-pong
     - Coefficients
     - Accumulators
   * - 0 to 255
     - forward frame of block ``n``
     - idle
     - update reads and writes, configuration writes, swap at 0
     - update reads and clears
   * - 256+d to 511+d
     - idle
     - pair pass, at most 2 accesses a cycle
     - one read per completed pair
     - idle
   * - 320+p to 575+p
     - observation frame, in observed periods
     -
     -
     -
   * - 512+d to 575+d+p
     - idle
     - deferred pairs, 2 accesses a cycle
     - reads for deferred pairs
     - idle
   * - 576+d+p to 831+d+p
     - inverse frame of block ``n``
     - 1 read a cycle for the inverse, 1 for the averager (held bank)
     - configuration writes
     - accumulation: read a, read b, write a, write b
   * - 832+d+p to 895
     - idle, 64-d-p = 24 cycles of margin
     -
     -
     -

The exact per-cycle port use of every macro is checked by assertions in the
testbench.

Latency and rate
----------------

The schedule is anchored to the sample stream. After a reset or a restart
the assembler waits for the first sample written to the input buffer (cycle
``ta``). Block 0 then starts at ``ta + 634 + M`` with the input margin
``M`` = 64, so that the last sample of every block is in the input buffer
``M`` cycles before the engine takes it. The overlap of block 0 is read as
zero.

Once in every period, at cycle 2, the assembler compares the number of
samples written since ``ta`` with the number expected, ``176 + 224*n``.
That instant lies midway between two expected beats. Any difference
restarts the schedule, as a core reset does, so a slip of one beat changes
neither the latency nor the alignment for later blocks.

The first new sample of block ``n`` reaches the DAC about ``1,666 + 2d + p +
M`` core cycles after it was accepted. The specification's limit is 2,048.
The output stage starts the DAC side at a fixed cycle of the block
schedule, so every beat sees the same latency within one DAC sample.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (ns)
     - Notes
   * - ``clk_core``
     - 8.138
     - main clock
   * - ``clk_fh``
     - 16.276
     - asynchronous
   * - ``clk_dac``
     - 32.552
     - locked 1:4 to ``clk_core`` at unknown phase, timed as asynchronous
   * - ``clk_obs``
     - 32.552
     - asynchronous
   * - ``scan_clk``
     - 40.0
     - shift mode only

Each functional clock passes a ``clock_mux`` that selects ``scan_clk`` while
``scan_mode`` is high. Each domain has its own active-low reset, asserted
asynchronously and released through a ``reset_sync`` in its domain. A
structure that crosses two domains is reset when either side's reset is
asserted.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Effect on the other domains
     - Minimum length
   * - ``rst_core_n``
     - everything in ``clk_core``, the FIFO, both sides of the output and
       observation buffer pointers
     - ``fh_ready`` low, ``dac_valid`` low, schedule restarts
     - 3 cycles of ``clk_dac`` (98 ns)
   * - ``rst_fh_n``
     - the FIFO and the ``clk_fh`` side
     - ``fh_ready`` low, beats in the FIFO are lost, the schedule restarts
       at its next check
     - 3 cycles of ``clk_fh`` (49 ns)
   * - ``rst_dac_n``
     - the DAC side of the output buffer
     - ``dac_valid`` low, the DAC side restarts at the fixed DAC cycle of
       the next block
     - 3 cycles of ``clk_dac`` (98 ns)
   * - ``rst_obs_n``
     - the capture side of the observation buffer
     - the current averaging set is discarded
     - 3 cycles of ``clk_obs`` (98 ns)
