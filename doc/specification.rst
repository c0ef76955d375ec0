Gourami-DPD specification
=========================

Gourami-DPD linearizes the directly modulated laser of an analog fronthaul transmitter. It
takes the framer's IF samples, predistorts them in the frequency domain with per-bin linear
and second-order coefficients, and drives the DAC. A monitor ADC observes the laser output,
and the block estimates the link response from it and updates its own coefficients.

The block is one flat level, ``gourami_dpd``, in IHP SG13G2 at 122.88 MHz. Since it has no
hardened partitions, its sign-off timing is already flat timing of the whole block. You find its
ports, registers and configuration packets in the interface document. Samples are 14-bit two's
complement, two per framer beat. A block has 256 samples, of which 224 are new and 32 repeat
the end of the previous block (overlap-save). One block period is 896 ``clk_core`` cycles,
exactly 224 samples at 30.72 MS/s, so the whole data path runs on one schedule that repeats
every period.

===============  ======================  ==================================================  =====================================
Unit             Module                  Function                                            Memories
===============  ======================  ==================================================  =====================================
ingress          ``ingress``             8-beat FIFO from ``clk_fh``, parser, registers,     none
                                         probe table, 4-word coefficient queue
block assembler  ``assembler``           schedule, squarer, forward and observation frames,  input and observation buffers
                                         ADC capture, window placement                       (two-port 512x16)
FFT engine       ``fft_engine``          radix-2² single-path delay feedback, 256 points,    two delay lines (two-port 256x32)
                                         natural order in, bit-reversed order out
spectral unit    ``spectral``,           separation, coefficients, probe tones, inverse      spectrum ping-pong (two-port 512x32),
                 ``coefficient_store``   frame, coefficient sets                             coefficients (single-port 256x64)
averager         ``averager``            cross-spectra and powers, coefficient update        three accumulators (single-port 256x48)
output stage     ``output_stage``        drops the overlap, DAC side                         output buffer (two-port 512x16)
===============  ======================  ==================================================  =====================================

Number formats
--------------

The operator ``rnd(v, s)`` is ``(v + 2^(s-1)) >>> s`` for ``s > 0`` and ``v`` for ``s = 0``
(round half up, arithmetic shift). ``sat16`` clamps to [-32768, 32767], ``sat24`` to
[-2^23, 2^23-1] and ``usat24`` to [0, 2^24-1]. Every intermediate value is exact until a
``rnd`` or ``sat`` is named. Complex values are 16+16 bits unless the table says otherwise.

=====================  ===============  =====================================================
Quantity               Format           Definition
=====================  ===============  =====================================================
input sample ``x``     14-bit signed    ``fh_data[13:0]`` then ``fh_data[27:14]`` of a beat
square ``x2``          14-bit signed    ``min(rnd(x*x, 13), 8191)``
forward frame          complex          ``(4*x, 4*x2)`` for each of the 256 samples
observation frame      complex          ``(4*o, 0)``, ``o`` the 14-bit ADC sample
``Z``, ``O``           complex          forward and observation engine outputs
``X``, ``X2``, ``Y``   complex          see Spectral unit
``H1``, ``H2``         complex, Q2.13   8192 is 1.0
probe amplitude ``A``  complex          rotated, then added to ``Y``
output sample ``y``    16-bit signed    real part of the inverse frame, on ``dac_data``
``C1``, ``C2``         24+24 bits       saturating sums of cross-spectra
``P1``, ``P2``         24-bit unsigned  saturating sums of powers
=====================  ===============  =====================================================

With the identity coefficients (``H1`` = 1.0, ``H2`` = 0) and no probe, the output sample
equals the input sample within the rounding of the two transforms.

FFT engine
----------

The engine takes frames of 256 complex samples, one a cycle, each tagged forward,
observation or inverse. Frame starts are at least 256 cycles apart, and the input between
frames is idle. Sample ``n`` of a frame that enters at cycle ``t0 + n`` gives output
position ``i`` at cycle ``t0 + 256 + d + i`` exactly, with the pipeline latency ``d`` = 24.
Position ``i`` holds bin ``k = bitrev8(i)``.

The transform is decimation in frequency, radix 2², in four stage pairs ``q`` = 0 to 3 of
block length ``L = 256 / 4^q``. Inside a block the index is ``n = n1*L/2 + n2*L/4 + n3``.
Each pair computes:

1. BF2I: ``u[k1][n2][n3] = s1(x[n2*L/4 + n3] ± x[L/2 + n2*L/4 + n3])``, the sum for
   ``k1 = 0`` and the difference for ``k1 = 1``.
2. Trivial factor: ``u[1][1][n3]`` is multiplied by ``-j`` exactly, ``(a, b) -> (b, -a)``.
3. BF2II: ``v[k1][k2][n3] = s2(u[k1][0][n3] ± u[k1][1][n3])``.
4. For ``q`` = 0, 1, 2: ``v[k1][k2][n3]`` is multiplied by the twiddle ``W(e)`` with
   ``e = n3*(k1 + 2*k2)*(256/L)``, then rounded ``rnd(., 14)`` and saturated ``sat16`` per
   component.

The sub-block ``(k1, k2)`` goes on as block ``2*k1 + k2`` of the next pair. The twiddle is
``W(e) = (round(16384*cos(2*pi*e/256)), -round(16384*sin(2*pi*e/256)))``, rounded half away
from zero, and the product is exact before its rounding. Each butterfly stage ``s`` (BF2I of
pair ``q`` is stage ``2q``, BF2II is ``2q+1``) either halves, ``s(v) = sat16(rnd(v, 1))``,
or keeps the sum, ``s(v) = sat16(v)``:

====================  =================  =======  ==================================================
Frame                 Stages that halve  Scale    Conjugation
====================  =================  =======  ==================================================
forward, observation  all eight          DFT/256  none
inverse               0 and 1            DFT/4    input and output, ``(a, b) -> (a, sat16(-b))``
====================  =================  =======  ==================================================

The inverse frame gives ``y = 64 * IDFT(Y)``, so with ``Y = DFT(x)/64`` the output is ``x``
again. The 128-word and 64-word delay lines of stages 0 and 1 are the two 256x32 macros,
with words ``{re[31:16], im[15:0]}``. The shorter delay lines are flip-flops. Idle input
cycles are fed as zero, and every stage shifts while any frame is in flight, so a frame
leaves at its fixed latency whatever follows it.

Spectral unit
-------------

Position ``i`` of the forward output holds ``Z[k]``, ``k = bitrev8(i)``. For bin ``k`` in
1 to 127, with ``Z[k] = (a, b)`` and ``Z[256-k] = (c, d)``:

* ``X[k] = (sat16(rnd(a + c, 1)), sat16(rnd(b - d, 1)))``
* ``X2[k] = (sat16(rnd(b + d, 1)), sat16(rnd(c - a, 1)))``
* ``Y[k] = sat16(rnd(H1[k]*X[k] + H2[k]*X2[k], 13) + P[k])`` per component

For bins 0 and 128, ``X = a`` and ``X2 = b`` (real), and
``Y[0] = sat16(rnd(H1dc*X[0] + H2dc*X2[0], 13))``, the same for 128 with the Nyquist
coefficients and no probe. Both complex products use the same three real multipliers,
``H1·X`` in one pass and ``H2·X2`` in the next, so pairs enter the product pipeline at least
two cycles apart.

A bank of the spectrum ping-pong holds 256 words. Word ``m`` (1 to 127) is ``Y[m]``, word
``128 + m`` is ``X2[m]``, word 0 is ``{Y[0], Y[128]}`` and word 128 is ``{X2[0], X2[128]}``.
Bank ``b`` is at addresses ``256*b`` to ``256*b + 255``. A block normally takes the bank that
the block before it did not use. The bank of an observed block ``n`` is held until the
averager has read it in period ``n+2``, so blocks ``n+1`` and ``n+2`` both take the other
bank.

Pair pass
~~~~~~~~~

In bit-reversed order the two members of a pair fall in the same group of positions
``[2^g, 2^(g+1))``, the first member in the group's first half and the second in its second
half. The first member is stored raw in the Y word of its pair. A second member at an even
position, or in groups 0 and 1, is completed at once, with its first member read back on
port A. A second member at an odd position of groups 2 to 7 is stored raw in the X2 word,
and its pair is deferred. The 63 deferred pairs are completed when a port and the product
pipeline are free, the 31 of groups 2 to 6 during the stream and the 32 of the last group
after it, from its highest position down. A deferred pair reads both raw words. Every result
goes through a three-entry queue to port B, except word 128, which is written from the
stream.

The pass makes 636 accesses (255 stream accesses, 126 reads for deferred pairs and 255
result writes) and reads the coefficients once for each of the 128 words of ``Y``. The RTL
asserts that it never makes more than two accesses in a cycle and that it is complete by
cycle 616.

Probe tones
~~~~~~~~~~~

The probe table has ``PROBE_COUNT`` entries (bin, enable, amplitude ``A``). For bin ``k`` in
1 to 127, ``P[k]`` is the rotated amplitude of the lowest-numbered enabled entry whose bin
is ``k``, or zero when none matches or probes are disabled. In block ``n`` (counted from the
schedule's anchor, modulo 8) the rotation is ``r = (7*k*n) mod 8`` eighths of a turn in the
positive sense:

* ``r`` even: ``A * j^(r/2)``, exact.
* ``r`` odd: ``B = (rnd((Ar - Ai)*23170, 15), rnd((Ar + Ai)*23170, 15))``, then
  ``B * j^((r-1)/2)``.

Blocks advance 224 samples, so a tone at bin ``k`` turns by ``7k/8`` of a cycle from one
block to the next. The rotation keeps the tone continuous at every block seam, and the
averager correlates against the value actually sent.

Inverse frame
~~~~~~~~~~~~~

The spectral unit reads the block's bank in natural order on port A and feeds ``Y[n]`` for
``n`` = 0 to 255 into the engine, ``Y[n]`` up to ``n`` = 128 (``n`` = 0 and 128 with zero
imaginary part) and ``conj(Y[256-n])`` above, the negation saturated. The engine conjugates
at input and output.

Coefficients
------------

The coefficient memory holds two copies of 128 words. Word ``k`` (1 to 127) is
``{H1r, H1i, H2r, H2i}`` (bits 63:48, 47:32, 31:16, 15:0). Word 0 is
``{H1dc, H2dc, H1nyq, H2nyq}``. Copy ``s`` is at addresses ``128*s + k``.

Every word has its own active bit. The spectral unit and the update read the active copy.
Configuration and update writes go to the inactive copy and set the word's written bit. A
commit (a write to COMMIT, or the end of an update pass that wrote) requests a swap. The
store decides the swap in cycle 894 and applies it in cycle 895, so every read from cycle 0
on sees it, and ``cfg_ready`` is low in cycle 895 so that no configuration write meets it.
While the schedule is stopped, reads see the swap two cycles after the request. The swap
toggles the active bit of exactly the words written since the previous swap and clears the
written bits, so a swap never brings back an older value.

A configuration write also sets the bin's configured bit. The update skips its write to a
configured bin, so the configuration write wins whatever the order between two swaps. The
configured bits clear at the swap. After a core reset both copies of every word are written
with the identity (``H1`` = 8192, ``H2`` = 0, word 0 ``{8192, 0, 8192, 0}``) in the first
256 cycles, and the schedule does not start before that. The store's own port arbitration
reads a copy of its done flag, and the flag that goes to the schedule and the ingress is a
register of its own.

Averager
--------

Accumulation
~~~~~~~~~~~~

With ``observe_enable`` set at the start of an even block ``n``, the block is observed. Its
observation window (see Observation window) is transformed in the observation slot of period
``n+2``, and the averager reads ``Y`` and ``X2`` of block ``n`` from its held bank. Bin ``k``
in 1 to 127 comes out of the observation transform at an even position ``i``, and the
averager reads ``Y[k]`` at cycle ``616 + i`` and ``X2[k]`` at ``617 + i``. For each such bin,
per component:

* ``C1 = sat24(C1 + rnd(O*conj(Y), 12))``
* ``C2 = sat24(C2 + rnd(O*conj(X2), 12))``
* ``P1 = usat24(P1 + rnd(|Y|^2, 12))``, ``P2 = usat24(P2 + rnd(|X2|^2, 12))``

Accumulator 0 holds ``{C1r, C1i}``, accumulator 1 ``{C2r, C2i}`` and accumulator 2
``{P1, P2}``, in bits 47:24 and 23:0. Set ``s`` is at addresses ``128*s + k``. A
single-port accumulator cannot read one bin and write the previous one in the same cycle,
so bins are handled in pairs, in the order read a, read b, write a, write b.

An averaging set holds ``2^L`` observed blocks, with ``L`` from ``average_length`` (1 to 7,
0 acts as 1). ``average_length`` is taken at cycle 616 of the period that accumulates the
set's first observation (period ``n+2`` for an observed block ``n``). Sets alternate between
the two address halves. A set is discarded for a window move, a change of OBS_DELAY or a
``clk_obs`` reset as Observation window gives, when the DAC side did not send all the output
samples of one of its blocks (see Resets), and for a restart as Schedule restart gives. The
update pass still reads and clears a discarded set, but writes nothing.

Delay slope
~~~~~~~~~~~

The observation window is placed to within about half a sample of the block (see
Observation window), and the monitor path adds the fraction of a sample that OBS_DELAY
cannot express. Because ``clk_obs`` is asynchronous, this residual delay ``t`` drifts. It
turns ``C1`` and ``C2`` of bin ``k`` by ``2πkt/256``, which is 90 degrees at bin 64 for half
a sample and nearly a half turn at bin 127 for a whole one. The update must not write that
phase into ``H1``: a linear phase in ``H1`` is a time shift of the block, and beyond 90
degrees it drives ``H1`` away from the inverse link. The averager therefore measures the
phase slope of each set and turns it out of the update (see Update pass). The delay itself is
left in the monitor path, where it does no harm.

The slope is measured in the period that completes a set, in cycles 254 to about 600, when
the update pass of the previous set has ended and the observation of the period has not
started. At that time the set's ``C1`` holds all its observations but the last. The update
pass starts in the next cycle 0 and has no free accumulator cycle to read the whole set
first. The last observation has the same delay as the others, since a set during which the
window moved is discarded. The slope is found in these steps:

1. Two sweeps read ``C1`` of the set from accumulator 0, at index ``j`` = 0 to 127 the bin
   ``16*(j mod 8) + (j div 8)``, so that bins 16 apart are read back to back. Bin 0 counts
   as zero. The first sweep reads at cycles ``254 + j`` and ORs the magnitude bits
   (``v[22:0] ^ {23{v[23]}}``) of both components into a mask, with leading one ``e``. The
   shift is ``h = max(e - 14, 0)``, so that ``a = C1 >>> h`` fits 16 bits.
2. The second sweep reads at cycles ``384 + j``. The shared multipliers form
   ``W = sum a[k] * conj(a[k-16])`` over bins 17 to 127 and ``E = sum |a[k]|^2`` over bins 1
   to 127, exactly. The multipliers take the operands in cycles 387 to 517, and the sums
   are complete at the end of cycle 518.
3. If ``W`` is zero the estimate fails. Otherwise ``f`` is the leading one of the magnitude
   bits of ``Wr`` and ``Wi``, and ``x = (Wr << 15) >> f``, ``y = (Wi << 15) >> f`` and the
   energy limit ``min((E << 15) >> f, 2^21 - 1)`` are formed. The RTL shifts the sums one
   bit a cycle.
4. If ``x < 0``, the angle ``φ`` starts at ``+2^19`` for ``y >= 0`` and ``-2^19`` otherwise,
   with the sign of ``y`` taken before the negation, and then ``x`` and ``y`` are negated.
   Otherwise ``φ`` starts at 0. A half turn is ``2^19``. Sixteen CORDIC
   vectoring steps ``i`` = 0 to 15 follow. For ``y >= 0`` the step is ``x += y >>> i``,
   ``y -= x >>> i``, ``φ += A[i]``, and otherwise the opposite, with
   ``A[i] = round(atan(2^-i) * 2^19 / π)``. All updates of a step use the old values.
5. If ``8*x`` is below the energy limit, the estimate fails. This fails a set whose
   ``|W|/E`` is below ``1/(8K)`` (about 0.076, ``K`` = 1.6468 the CORDIC gain), for example
   a set whose power sits in isolated bins such as probe tones alone.
6. The residual angle ``r`` is ``-rnd(φ, 4)``, one sixteenth of the lag's angle, which is
   ``-4096*t`` for a residual delay of ``t`` samples. A set that fails takes the phasor 1.0
   and writes only as described below. Sixteen rotation
   steps turn ``(u, v)`` = (318375, 0), which is ``2^19/K``. For a residual ``>= 0`` the step
   is ``u -= v >>> i``, ``v += u >>> i`` and the residual loses ``A[i]``, and otherwise the
   opposite.
7. The phasor is ``(rnd(u, 4), rnd(v, 4))``, 17 bits with 32768 as 1.0, which is
   ``exp(-j2πt/256)``.

A lag of 16 bins measures 16 times the slope, so the noise of the bins at the window's edge
is averaged down 16 times more than between neighbouring bins, and the angle stays
unambiguous for a residual delay below 8 samples. Nothing flags a larger delay, which
aliases to a wrong slope, so OBS_DELAY must be set to the measured delay. A signal must span
more than 16 bins for the sum to pass the check in step 5. The phasor's angle is within
0.004 degrees a bin of the slope of a noiseless set, and the update pass takes it when the
set completes.

The averager marks each set that passes the check and is not discarded before its last
observation. Once a set has been marked, a set that fails, such as a tone-only or
narrow-band set, writes nothing in its pass, and ``H1`` and ``H2`` of every bin keep what
the last passing sets gave. No angle from an earlier set is safe for it. Under ``clk_obs``
drift the residual delay moves by up to a sample between window moves, and on a monitor
path that holds each DAC sample it steps by a whole sample wherever the ADC edges pass the
DAC edges, at any offset and without a sign that the core could see. Before any set has
been marked, a failing set is turned by the identity phasor. A window move discards its set.

A change of OBS_DELAY by ``d`` samples moves the window by ``d`` samples. A change beyond
-7 to +7 samples, outside the estimate's range, clears the mark at cycle 616 of the period
that carries the moved observation, after the slope of that period, so failing sets are
turned by the identity phasor until a set passes the check again. The set that spans the
change is discarded in either case, also when the change is written while the schedule is
stopped. A core reset clears the mark, and a schedule restart keeps it.

The update is stable only while the loop phase of the ``H2`` update, the angle of
``G1·z·H1``, stays well inside 90 degrees. Every set that writes is turned by its own
estimate, which takes out the residual delay of that set alone, so no estimate has to stay
near the one before it.

The residual delay drifts by ``224 * 2^(L+1) * δ`` samples over a set when ``clk_obs`` is off
by ``δ`` against ``clk_core``. The design supports a drift of at most 0.1 sample a set. At
that drift, about one set in ten sees a window move and is discarded, and the drift within a
kept set shrinks ``C1`` at bin 127 by 0.4%. Each set length therefore allows this offset:

============  ===========  ==========  ======================
``L``         Periods      Set (µs)    ``clk_obs`` offset
============  ===========  ==========  ======================
1             4            29.2        ±111 ppm
2             8            58.3        ±55 ppm
3             16           116.7       ±27 ppm
4             32           233.3       ±13 ppm
5             64           466.7       ±6.9 ppm
6             128          933.3       ±3.4 ppm
7             256          1,866.7     ±1.7 ppm
============  ===========  ==========  ======================

The design supports a ``clk_obs`` offset of ±100 ppm with ``L`` = 1. For a given offset, use
the longest set that the table allows. At 50 ppm and ``L`` = 5, 72% of the sets are discarded
and the rest over-equalize bin 127 by 1.9 dB. The data path itself does not depend on the
offset.

Update pass
~~~~~~~~~~~

When the last observation of a set has been accumulated (cycle 880 of its period), the
update pass takes the set's delay phasor ``v``, with ``update_enable`` and ``step`` as the
interface gives (CONTROL write while a set is collected), and starts at the next cycle 0. It
runs in cycles 0 to 253 of four periods. In period ``q`` (0 to 3) it handles bin
``32*q + b`` for ``b`` = 0 to 31, skipping bin 0. The coefficient read and the rows from
``4b + 23`` on happen only in a pass that writes (updates enabled and the set not
discarded).

============  ==================================================  ===========================
Cycle         Accumulators                                        Coefficients
============  ==================================================  ===========================
``4b``        read the bin (all three)                            read ``H1``, ``H2``
``4b + 1``    clear the bin (all three)
``4b + 23``   accumulator 1 takes ``H2'``
``4b + 26``   accumulator 0 takes ``H1'`` and the write flag,
              only for a bin with ``P1 >= 64``
``4b + 128``  read back (accumulators 0 and 1)
``4b + 129``  clear (accumulators 0 and 1)
``4b + 130``                                                      write ``{H1', H2'}`` if flagged
============  ==================================================  ===========================

The coefficient write of each bin is fixed at ``4b + 130``, so the results wait in the bin's
cleared accumulator words instead of a register file. A pass that writes commits at cycle
255 of its last period.

The bin phasor ``z`` starts at (32768, 0) for bin 0 and steps once a bin through all four
periods, ``z' = (rnd(zr*vr - zi*vi, 15), rnd(zr*vi + zi*vr, 15))``, so bin ``k`` gets
``v^k``. Two multipliers of their own take one product pair a cycle, ``z * v`` at cycles
``4b + 7`` and ``4b + 8`` and ``H1 * z`` at ``4b + 9`` and ``4b + 10``, and each pair is
summed two cycles later. ``z`` steps at the end of cycle ``4b + 10``, so the loop closes in
one four-cycle bin slot, and the turned ``H1`` is complete at the end of ``4b + 12``. Over
residual delays of -7.99 to +7.99 samples in steps of 0.005, the model's ``z`` at bin 127 is
within 0.32% in magnitude and 0.39 degrees of ``exp(-j2π*127*t/256)``, so 17 bits hold it.
For each bin, with the step ``s``:

1. If ``P1 < 64`` the bin is not written.
2. ``recip(P)``: ``e`` is the index of the leading one of ``P``, ``m = P << (23 - e)``
   (24 bits), ``seg = m[22:19]``, ``t = m[18:7]``, ``R0[i] = round(32768 / (1 + i/16))``
   for ``i`` = 0 to 16, ``S[i] = R0[i] - R0[i+1]``, and the mantissa is
   ``r = R0[seg] - rnd(S[seg]*t, 12)``. Then ``1/P ≈ r * 2^-(15+e)``.
3. ``G1 = sat16(rnd(C1 * r1, e1 + 2))``, the link gain on ``Y`` in Q2.13.
4. ``E2 = sat16(rnd(C2 * r2, e2 + 2))`` if ``P2 >= 64``, else zero.
5. ``Q = sat16(rnd(H1 * z, 15))``, ``H1`` turned by the bin's phasor.
6. ``T = sat16(rnd(G1 * Q, 13))``, ``U = (sat16(8192 - Tr), sat16(-Ti))``.
7. ``D1 = sat16(rnd(H1 * U, 13))``, ``H1' = sat16(H1 + rnd(D1, s))``.
8. ``D2 = sat16(rnd(E2 * Q, 13))``, ``H2' = sat16(H2 - rnd(D2, s))``.

``G1`` and ``E2`` carry the set's delay as ``exp(j2πkt/256)``, and ``z`` takes it out of
``T`` and ``D2``. Near convergence the product of link gain and ``H1`` is 1, so step 7 moves
``H1`` towards the inverse of the link without its delay. Step 8 drives the residual
second-order term to zero. With the phasor at 1.0, ``Q`` equals ``H1``.

The six multipliers of the accumulation also compute these steps. In the update their
operands change with the phase of the four-cycle bin slot, and each multiplier selects its
operands by a copy of the phase register of its own. The stage clocks, the scaling shift and
the rounding bits read the phase register itself.

The adaptation counts as converged when, through a link of gain 0.8, the ratio of output to
input RMS after 25 blocks lies between 1.05 times its first value and 1.5. The ``adapt`` run
and ``make adapt-sweep`` apply this criterion (see Verification).

Block schedule
--------------

Cycle ``t`` of a block period runs from rising edge ``t`` of ``clk_core`` to edge ``t + 1``,
counted from the start of the forward frame of block ``n``. An SRAM access listed at cycle
``t`` has its enable high in cycle ``t`` and takes place at edge ``t + 1``. The assembler
counts the cycle, and the spectral unit, the coefficient store, the averager and the output
stage each read a count of their own, which the assembler keeps equal to its own.

======================  ============  =========================================
Engine frame            Input cycles  Output cycles
======================  ============  =========================================
forward, block n        0 to 255      280 to 535
observation, block n-2  336 to 591    616 to 871, in observed periods only
inverse, block n        616 to 871    0 to 255 of period n+1
======================  ============  =========================================

The slots follow from the pair pass. The forward spectrum leaves the engine at cycles
``256 + d`` to ``511 + d``. The last group's deferred pairs take the 64 cycles after the
stream, and the spectral unit's latency is ``p`` = 16, so the pass is over by cycle
``575 + d + p``. The inverse frame therefore enters at ``576 + d + p`` = 616. The
observation frame enters at ``320 + p`` = 336, so that its spectrum also arrives at 616,
when the pass no longer uses the ping-pong. The inverse frame ends at ``831 + d + p``, which
must come before the next forward frame. With ``d + p`` = 40, below 64, the engine input has
24 idle cycles of margin (872 to 895).

Every SRAM port makes at most one access a cycle, and the single-port memories never get two
requests in a cycle, which the RTL asserts. The averager's six shared multipliers serve the
update pass up to cycle 150, the slope products in cycles 387 to 517 of a period that
completes a set, and the accumulation from cycle 560 on, when they switch to the observation
operands. The table lists every access that you see in one
period.

==================  =======  =================================================  ==================================
Memory              Port     Accesses                                           Cycles
==================  =======  =================================================  ==================================
input buffer        A        one write per sample, two cycles a beat            as samples arrive
input buffer        B        256 forward reads                                  891 to 895 of the period before, 0 to 250
observation buffer  A        one write every ``clk_obs`` cycle                  always
observation buffer  B        256 window reads, none for a lost window           333 to 588, observed periods
output buffer       A        224 writes, one cycle after each inverse output    2 to 256
                             position whose natural index is 32 or more
output buffer       B        one read every ``clk_dac`` cycle                   while the DAC side runs
each delay line     A, B     one write on A and one read on B every cycle       observed periods all cycles, others
                             while a frame is in flight                         0 to 535 and 617 to 895
spectrum ping-pong  A        pair pass (stream accesses, deferred-pair reads)   282 to 606
spectrum ping-pong  B        pair pass (deferred-pair reads, result writes)     288 to 612 and 614
spectrum ping-pong  A        256 inverse reads                                  613 to 868
spectrum ping-pong  B        254 averager reads                                 618 to 871, observed periods
coefficients        single   128 spectral reads                                 282 to 606
coefficients        single   update reads at ``4b``, writes at ``4b + 130``     0 to 254, update periods
coefficients        single   configuration writes                               any other cycle but 895
accumulators        single   accumulator 0: read a, read b, write a, write b    623 to 878, observed periods
                             at ``622 + 4m`` to ``625 + 4m`` (``m`` = 0 to
                             63, bin 0 skipped), accumulators 1 and 2 one
                             cycle later
accumulators        single   update pass, see Update pass                       0 to 253, update periods
accumulators        single   accumulator 0: two slope sweeps of 128 reads       254 to 381 and 384 to 511,
                             (see Delay slope)                                  periods that complete a set
==================  =======  =================================================  ==================================

The spectrum ping-pong carries the most varied traffic. Its cycles per period are these:

==========  ============  ==========  =========
Period      Two accesses  One access  No access
==========  ============  ==========  =========
observed    556           34          306
unobserved  305           282         309
==========  ============  ==========  =========

Latency and rate
----------------

Anchoring and slips
~~~~~~~~~~~~~~~~~~~

The schedule is anchored to the sample stream. After a reset or a restart the assembler
waits for the first sample written to the input buffer (cycle ``ta``). The last new sample of
block 0 is written at ``ta + 889`` and the forward frame presents it at cycle 255, so block
0 starts at ``ta + 634 + M``, that is ``ta + 698`` with the input margin ``M`` = 64. The
last new sample of every block is thus written ``M`` cycles before the engine takes it and
59 cycles before the input buffer is read, so a beat up to 58 cycles late is still used in
its place. A beat's lateness counts from its nominal time (interface, Contract). The overlap
of block 0 is read as zero.

At cycle 2 of every period the assembler compares the number of samples written since
``ta`` with ``176 + 224*n``. That instant lies midway between two expected beats. Any
difference restarts the schedule, so a slip of one beat changes neither the latency nor the
alignment of later blocks. ``M`` is only a buffering margin and absorbs no slip.

Beat latency
~~~~~~~~~~~~

The latency of a beat runs from the ``clk_fh`` edge that accepts it to the ``clk_dac`` edge
that launches its earlier sample. The first new sample of block ``n`` is written at
``ta + 896*n``. The output stage raises its start level at cycle 200 of period ``n+1``, and
the DAC side launches the sample five ``clk_dac`` edges after it sees the level
(synchronizer, start, read, capture and port register). The launch edge is thus 220 to 224
cycles into period ``n+1``. The RTL names the latest of these ``DAC_LAUNCH_CYCLE`` = 224.

=========================================================  ==============
Step                                                       Core cycles
=========================================================  ==============
accepting edge to the FIFO write                           2
write pointer through the synchronizer                     1 to 2
beat register and sample register, to cycle ``ta``         2
``ta`` to cycle 0 of block 0                               698
cycle 0 of block 0 to cycle 200 of period 1                1,096
start level to the first ``clk_dac`` edge                  0 to 4
five ``clk_dac`` edges to the launch                       20
total with a phase-stable ``clk_fh``                       1,819 to 1,824
accepting edge against the anchor's, drifting ``clk_fh``   -2 to +2
total with a drifting ``clk_fh``                           1,817 to 1,826
=========================================================  ==============

The two variable steps depend on the same edge positions, and their sum varies over less
than 4 cycles. Every later sample is written and launched at the same spacing of four
cycles, and the DAC side runs from one fixed start, so with a phase-stable ``clk_fh`` every
beat of a run has the same latency. Latency is quantized to ``clk_dac`` edges. Across
resets, restarts and clock phases it moves within the first total, one DAC sample. A
``clk_fh`` that drifts against ``clk_core`` moves every accepting edge, the anchor's
included, by up to one ``clk_fh`` period (2 core cycles) against its nominal time, so the
beats of a run differ by up to that period, as the table's last two rows give. The
testbench's latency run measures 1,819.65 to 1,822.74 cycles over 12 resets
(``latency_cycles`` 1,823, ``latency_spread_cycles`` 3), and its run with ``clk_fh`` off in
frequency 1,822.46 to 1,824.46. The worst case is 222 cycles under the limit of 2,048.

Observation window
~~~~~~~~~~~~~~~~~~

The observation window of block ``n`` is the 256 consecutive ADC samples that line up with
the block's 256 output samples (the 32 sent before its first new sample and its 224 new
ones) delayed by OBS_DELAY, ``D`` samples. The window is placed in the cycle of period
``n+1`` in which the DAC side launches the block's first new sample. The DAC side's running
level returns to the core through a two-flop ``sync_bit``, and the launch follows 10 core
cycles after the first cycle in which the synchronized level reads high, at cycle 220 to 224
(see Beat latency). The core measures this launch cycle at every start of the DAC side and
uses it for every block of the run.

In the launch cycle the assembler takes the synchronized ADC write count ``N`` and the ADC
phase ``q``, the number of core cycles since ``N`` last changed (0 to 3 at the nominal
``clk_obs``). ``N`` is the address of the sample captured at the last ``clk_obs`` edge more
than about three core cycles before the launch, so address ``N + 1`` holds the sample
captured nearest the launch, and the window starts at address ``N - 31 + D``.

The core knows the launch to a whole core cycle only, and ``clk_dac`` follows ``clk_core``
by a fraction ``p`` of a cycle that it cannot measure. The alignment error therefore lies
from ``-(0.5 + p/4)`` to ``0.5 - p/4`` samples, which is -0.75 to +0.5 samples over all
clock phases. The ``adapt`` run at seeds 1 to 3 measured -0.46 to +0.17 samples. A
metastable first stage in the level's synchronizer can move the measured launch cycle by one, but only for a ``clk_dac`` edge that meets a
``clk_core`` edge, where ``p`` is 0 or 1. Either outcome gives one of these two ends of the
range, so metastability does not widen it. The update removes the residual delay (see Delay
slope).

The set is discarded unless ``N`` is 448 past the previous window's count for every block
pair since, also across a schedule restart, and OBS_DELAY is unchanged. Across a pause of
``observe_enable``, ``N`` is compared with the last observed window's count plus 448 for each
block pair since, and OBS_DELAY with that window's.

Address ``N + k`` is written before edge ``226 + 4k`` of period ``n+1``. The last window
sample, ``k = 224 + D``, is therefore written before edge ``226 + 4D`` of period ``n+2``,
and the observation frame reads it at edge 589. ``D`` is at most 89, which leaves 7 core
cycles, nearly two ADC samples, between the write and the read, and 89 is the largest
OBS_DELAY that the parser accepts.

A ``clk_obs`` reset clears the write count, and after the release the writes start again at
address 0. A window that was placed from the count before the reset, or while the core
still sees the reset, no longer lies behind the writes, and its read would meet them on one
word. A window is in flight from its placement in the launch cycle of period ``n+1`` to the
end of its accumulation at cycle 880 of period ``n+2``. The assembler therefore marks the
window in flight as lost in every cycle that the core sees the reset, and a window placed
in such a cycle is lost as well. The mark is cleared only when the next window is placed
after the release. The observation buffer is not read for a lost window, and its frame
carries zeros from the first sample not yet read. The lost observation is marked bad, and
so is the next one, whose count cannot be compared with the window placed before the reset.
The next observation is discarded only if a window was placed before the reset since the
last core reset, in this run of the schedule or an earlier one. The sets that hold the bad
observations are discarded, so a reset in the middle of a set costs that set alone.

Clocks, resets and modes
------------------------

=============  ===========  ================================================================
Clock          Period (ns)  Notes
=============  ===========  ================================================================
``clk_core``   8.138        main clock
``clk_fh``     16.276       asynchronous
``clk_dac``    32.552       locked 1:4 to ``clk_core`` at unknown phase, timed as asynchronous
``clk_obs``    32.552       asynchronous
``scan_clk``   40.0         shift mode only
=============  ===========  ================================================================

Each functional clock passes a ``clock_mux`` that selects ``scan_clk`` while ``scan_mode`` is
high. Setup uncertainty is 3% of each period and hold uncertainty 50 ps. Crossings pass
Gray-coded counts (the FIFO pointers and the ADC write count) and single levels (the FIFO's
read-side state and the DAC start) through two-flop ``sync_bit`` chains. The data that these
guard, the FIFO entries and the DAC start address, are held stable while they are read.

Resets
~~~~~~

Each domain has its own active-low reset port, asserted asynchronously and released through
a ``reset_sync`` in its domain. The ingress FIFO, the output buffer's DAC side and the
observation buffer's capture side cross two domains, and each is cleared when either side's
reset is asserted. The core follows the DAC and capture sides through copies of their resets
that are released only after those sides are. You must hold each reset for at least its
minimum length, three cycles of the slowest clock whose logic it clears, with every clock
running.

Four synchronizers take the reset at their first stage's data input instead of the clear
pins, so their output falls as well as rises at an edge of their own clock, two or three
edges after the input changes. Each serves logic that a register outside its reset samples.

=====================  ============  ==========================================================
Synchronizer           Clock         What it clears at an edge
=====================  ============  ==========================================================
``u_fifo_core_reset``  ``clk_core``  The FIFO's core side at a ``clk_fh`` reset, so that the
                                     parser never samples a clear. A core reset clears that
                                     side at once, with the parser.
``u_dac_side_reset``   ``clk_dac``   The DAC side, and the port registers one edge later.
``u_dac_core_reset``   ``clk_core``  The core copy of the DAC-side reset, which the output
                                     stage uses as a level in its logic.
``u_obs_core_reset``   ``clk_core``  The core copy of the capture-side reset, which the
                                     assembler uses as a level in its logic.
=====================  ============  ==========================================================

The FIFO's framer-side synchronizer, ``u_fifo_fh_reset``, takes the output of
``u_fifo_core_reset`` instead of the reset ports. It clears the framer side through the clear
pins only once the core side is clear, so the cleared write pointer can only reach a core
side that is held clear, whatever the delays of the layout. It releases the framer side two
``clk_fh`` edges after the core side's release.

==============  ==============  ====================================  ==========================================
Reset           Minimum length  What it clears                        What the other domains and the ports see
==============  ==============  ====================================  ==========================================
``rst_core_n``  98 ns, three    Every ``clk_core`` register, so       ``fh_ready`` is low until the
                ``clk_dac``     probe entries are disabled, partial   initialization has finished, at most 270
                cycles          packets and queued coefficient words  ``clk_core`` cycles (2.2 µs) after the
                                are lost and the averager starts      release. ``dac_valid`` is low until the
                                empty. Also the ingress FIFO and      output of the first sample accepted after
                                both sides of the output and          the reset.
                                observation buffers. Both copies of
                                every coefficient word are set to
                                the identity in the 256 cycles after
                                the release.
``rst_fh_n``    49 ns, three    The ``clk_fh`` side and the ingress   ``fh_ready`` falls at the FIFO's clear,
                ``clk_fh``      FIFO, whose beats are lost.           within three ``clk_core`` cycles of the
                cycles          Registers, coefficients, probe        assertion, and is low until at most seven
                                entries and partial packets are       ``clk_fh`` cycles after the release. The
                                kept.                                 core keeps running. No signal from this
                                                                      reset reaches the schedule, so it restarts
                                                                      only if lost or delayed beats change the
                                                                      sample count at the next check.
``rst_dac_n``   98 ns, three    The DAC side of the output buffer.    ``dac_valid`` is low from the fourth or
                ``clk_dac``                                           fifth ``clk_dac`` edge after the assertion
                cycles                                                (see the interface, DAC interface). The
                                                                      core starts the DAC side again at cycle
                                                                      200 of the next period that carries an
                                                                      inverse output, so ``dac_valid`` rises
                                                                      within 1,000 ``clk_core`` cycles (8.1 µs)
                                                                      of the release, at the fixed latency. The
                                                                      samples due in between are not sent. The
                                                                      schedule and the other ports are not
                                                                      affected. The observations of the blocks
                                                                      not sent in full are marked bad and their
                                                                      sets discarded: every block during which
                                                                      the DAC side or its core copy was in
                                                                      reset, and the first block after the side
                                                                      starts again, which lacks the 32 samples
                                                                      ahead of its first new sample.
``rst_obs_n``   98 ns, three    The capture side of the observation   No port changes. The window in flight is
                ``clk_obs``     buffer, whose write count restarts    not read, and observations are discarded
                cycles          at 0.                                 as Observation window gives.
==============  ==============  ====================================  ==========================================

Schedule restart
~~~~~~~~~~~~~~~~

A failed check at cycle 2 (see Anchoring and slips) restarts the schedule.

* The DAC side stops. ``dac_valid`` falls and ``dac_data`` goes to zero within three
  ``clk_dac`` cycles, and samples accepted but not yet sent are lost. Frames already in the
  engine run out unused.
* An observation whose window was placed before the restart but not yet accumulated is
  lost. A restart comes at cycle 2 and never cuts an accumulation. The set being collected
  goes on, and the first window after the restart is compared with the last one before it,
  as across paused blocks (see Observation window). The set is therefore discarded unless
  the count has advanced by exactly 448 for each block pair since, OBS_DELAY is unchanged
  and the ``clk_obs`` side was not reset during the stop. The new anchor falls at an
  arbitrary point of the stream, so nearly every set that spans a restart is discarded.
* A running update pass stops at once and does not commit. Words that it has written stay
  in the inactive copy until the next swap. The next set that completes in the stopped
  pass's address half is discarded, so that its own pass reads and clears the words that
  the stopped pass left.
* A slope measurement in progress stops, and the mark of a passed set is kept.
* Registers, probe entries, coefficients and partial packets are kept.
* The schedule anchors on the first sample of the next beat, and block numbering and the
  probe rotation start again at block 0.

Scan
~~~~

The modes are functional (``scan_mode`` and ``scan_en`` low) and shift (both high), each
with its own constraints. In shift mode ``scan_clk`` clocks every flop through the four
clock muxes, every ``reset_sync`` output is held inactive, the SRAM enables are forced low,
and every clock gate is held open through its test enable. After the floorplan every flop is
swapped to its scan twin. The eight chains, from ``scan_in[7:0]`` to ``scan_out[7:0]``, are
to be stitched after global placement and balanced within 10%, with a lock-up latch where a
chain passes from one clock tree to another and no chain ending on a synchronizer's first
stage. The RTL ties ``scan_out`` low, and the flow stitches the chains after global
placement. Seven chains are vertical stripes of ``clk_core`` flops, 1,192 flops each, and
the eighth holds the remaining 797 ``clk_core`` flops and then the ``clk_obs``, ``clk_dac``
and ``clk_fh`` flops, 1,189 in all, with an ``sg13g2_dllrq_1`` lock-up latch, clocked by the
launching domain, at each of the three changes. The placement stage writes the order of
every chain to ``reports/scan_chains.rpt``, which the scan shift simulation reads.

Clock gating
~~~~~~~~~~~~

Each ``clock_gate`` wraps ``sg13g2_slgcp_1`` with its test enable on ``scan_en``. There are
56 gates at ``PROBE_COUNT`` = 16 (two for each probe entry).

=================  =====  ===================================  ================================================
Unit               Gates  Enable                               Registers behind the gate
=================  =====  ===================================  ================================================
FFT engine         1      a frame in flight                    every pipeline register and both delay-line
                                                               macros, all but the input registers
spectral unit      7      pair pass window                     stream delay, bin and rotation pipeline,
                                                               multiplier operands, multipliers, result
                                                               queue
spectral unit             port A read, port B read             the two read captures (B also serves the
                                                               averager)
spectral unit             inverse output, product entry,       inverse output, second-pass operands and
                          first product pass                   probe amplitude, probe rotation
spectral unit             a pair member with a scaled sum      the scaled separation sum
coefficient store  2      read, state change                   read capture, active, written and configured
                                                               bits
averager           12     read of each accumulator             its read capture (three gates)
averager                  even and odd observation cycles      held ``O``, ``Y`` and ``X2`` increments
averager                  observation or update window         multipliers and pair sums
averager                  each of the four update phases       update registers of that phase
averager                  delay-slope sweep                    slope sums and their products
averager                  update pass                          rotator operands and products
ingress            34     CONTROL write, OBS_DELAY write       that register
ingress                   write of a probe entry               its enable and bin, one cycle later its
                                                               amplitude (two gates an entry)
=================  =====  ===================================  ================================================

Floorplan
---------

The outline is a 2:1 rectangle with its long edge south. It was sized at RTL freeze so that
the first synthesized cell and macro area filled 53% of the core, in whole rows and sites
about 10 µm inside the die, and it has been fixed since. The die is 2,865.24 by 1,432.62 µm
(4.105 mm²) and the core 2,844.96 by 1,409.94 µm, 373 rows. The floorplan stage builds this
outline whatever the synthesis gives, and the floorplan check fails on any other. Signals
use Metal2 to Metal5.

The data buses are on the south edge in Metal2 at a 4.8 µm pitch, each in ascending bit order
from west to east with its strobes on its west side. The framer bus starts at x = 40.3 µm,
the DAC bus is centred on the edge, and the ADC bus is centred at four fifths of the width.
The clocks sit at the middle of the west edge in Metal3 at a 9.6 µm pitch, with the resets
below them and the scan ports above. The four clock muxes are fixed in the first row beside
their clock pins, so that every tree starts at the west edge. The port registers of each
south bus are held in a region 60 µm deep beside its pins.

Every macro has its pins on its south edge. R0 keeps them there and MX turns them north. No
macro is rotated, so the SRAMs' upright Metal4 supply bars always cross the horizontal
Metal5 straps. Lower-left corners are in µm in die coordinates.

==============================  ==================  ======  =========
Macro                           Lower left          Orient  Pins face
==============================  ==================  ======  =========
delay line of stage 0, 256x32   10.08, 1,281.42     R0      south
delay line of stage 1, 256x32   10.08, 982.80       MX      north
spectrum ping-pong, 512x32      1,048.80, 1,198.26  R0      south
coefficients, 256x64            2,070.24, 1,300.32  R0      south
accumulator 0, 256x48           2,258.40, 1,020.60  R0      south
accumulator 1, 256x48           2,258.40, 740.88    R0      south
accumulator 2, 256x48           2,258.40, 461.16    R0      south
input buffer, 512x16            258.72, 11.34       MX      north
output buffer, 512x16           931.68, 11.34       MX      north
observation buffer, 512x16      1,798.08, 11.34     MX      north
==============================  ==================  ======  =========

The placement follows the data flow. The input, output and observation buffers stand on the
south edge, 60 µm from the framer, DAC and ADC pins. The delay lines take the north-west
corner, with a 160 µm channel between their pins for the first two engine stages. The
ping-pong sits on the north edge midway between the engine and the coefficients in the
north-east corner. The accumulators stand on the east edge below the coefficients, each
with its pins south over a 160 µm channel of its own, where its read-modify-write logic is
placed. Two pin rows in one channel overflowed at its west mouth in global routing, and an
accumulator turned north into the coefficients' channel had its saturated sum placed under
its neighbour, 1.7 ns late at global route. Macro halos are 40 µm, and channels 80 to 250 µm
wide between the sides of two macros carry soft placement blockages.

No signal runs on Metal4 or Metal5 over an SRAM, where its supply bars and the grid's
straps lie. Left open, these layers drew wires across the macros that the detailed router
could not clear of the supplies. Signals therefore cross a macro's outline only on its
pin edge, and you should expect the router to take long nets round the macros.

Power grid
~~~~~~~~~~

The grid uses Metal5 and TopMetal1 above the Metal1 rails, and TopMetal2 is left to the chip.
TopMetal1 straps 3.6 µm wide at a 50.4 µm pitch connect the rails and are the block's supply
pins. Over each SRAM, Metal5 straps 2.0 µm wide at a 16.8 µm pitch cross the macro's Metal4
supply bars and connect up to TopMetal1, and the grid stage checks that every Metal4 bar
has a via to a strap. Static IR drop must stay within 3% on each rail. The feed points are
the crossings of the TopMetal1 straps with the chip's TopMetal2 grid, taken as stripes
running east to west, VDD and VSS alternating, each net every 100.8 µm (VDD from y = 50.4 µm
and VSS from y = 100.8 µm). ``scripts/power_sources.tcl`` writes them from the grid
database to the sign-off configuration, 784 points on VDD and 798 on VSS.

Clock tree
~~~~~~~~~~

In shift mode ``scan_clk`` reaches every flop through all four trees and is held to 2.7 ns
of insertion delay and 0.5 ns of skew, so all four trees share one insertion target at the
flops. The functional limits are 3.0 ns of insertion on ``clk_core``, 2.7 ns on the other
clocks, and flop skew of 0.6 ns in ``clk_core`` and 0.5 ns elsewhere. No group of flops is
clocked apart.

The tree stage builds the four trees with ``sg13g2_buf_4`` to ``sg13g2_buf_16``, leaves of
at most eight sinks, and buffers at most 400 µm apart. The SRAM clock pins are held off the
trees while they are built. Every clock mux and every clock gate then gets an
``sg13g2_buf_16`` beside its output, which drives everything the cell drove before. The
mux (``sg13g2_mux2_2``) and the gate (``sg13g2_slgcp_1``) are weak, and driving the tree
themselves they took 0.8 to 1.1 ns on edges of over 1 ns.

The tree builder hangs each clock gate at a leaf of the core tree and builds the gate's
tree below it, so the large gated trees would end last and set the insertion of every
clock. Each of the 56 gates, all on ``clk_core``, is therefore fed instead by a spine of its own
from the core root buffer: ``sg13g2_buf_16`` stages every 450 µm on the straight line from
the root to the gate, with the spines of one root sharing a root buffer, at most six to a
root. The gate fires about 1.3 ns after the clock pin, and its tree ends near the free
registers' leaves.

Leaf nets whose sinks lie more than 200 µm apart (half perimeter) are split between their
buffer and a copy of it at the centre of each half, so that depth is unchanged. The stage
splits every clock net over the kit's fanout limit of 8 in the same way. It then pads
every branch below a clock gate or clock mux with ``sg13g2_buf_8`` stages of about 0.1 ns
up to the latest branch of any clock, so that the four trees end at one latency. The plan
puts the trunk on Metal4 and Metal5 with double width and spacing. Held there, the trunk
could not cross the SRAMs and the global route did not converge, so it is routed at
default width on the signal layers.

The scheduled groups are the SRAMs' ``clk_core`` clock pins, each clocked early by a planned
offset that helps the read and the input hold and costs input setup. Each offset lies
between its two bounding paths, the read into the capture register and the write into the
macro, and the functional constraints record both. Each SRAM pin gets a spine of its own
from the mux or gate that clocked it, ending at the pin, and buffers at the pin up to the
core latency less the offset, rounded to the nearest stage. The delay lines' offset is
carried by the engine's clock gate, which fires early on its own spine like every core
gate. The ``clk_dac``
and ``clk_obs`` ports of the output and observation buffers keep no offset. Each offset
must come within 150 ps of its plan and none may exceed 1.5 ns, and hold buffers stay
under 8% of standard-cell area. ``scripts/clock_report.tcl`` measures all of these in either
mode on the extracted routed wires, one corner a session, and judges the limits at the slow
corner, where the offsets were planned.

Hand-off views
~~~~~~~~~~~~~~

``make views`` writes every view from the routed database: the abstract LEF, Liberty views
of the functional and shift modes at the slow and fast corners, SPEF at maximum and
minimum RC (capacitance times 1.12 and 0.88, as sign-off times the corners), the SDC of
each mode as read with the built trees, the pin order, the netlist and the GDS. The LEF
obstructs every layer up to TopMetal1 and gives each signal pin the gate area (inputs) or
diffusion area (outputs) that its net reaches, summed from the kit's cell LEF. Each Liberty
view is written in a session that holds its corner alone, from the mode's constraints
without ``set_driving_cell``, with the routed parasitics of its corner. The functional SDC
carries the built SRAM offsets and their bounding paths as comments. The LEF, Liberty, SDC
and pin order are committed in ``views/``, and sign-off compares them with the built ones.

``make views-check`` reads each Liberty view back at a top level with the mode's port
budgets and compares the worst slack at every port with flat timing at the same mode and
corner. A view fails when it differs by more than 2% of the port's clock period. The
integration document, section Views, gives the figures and the views' known differences
from flat timing.

Size
----

The first estimate of the block was 33,000 cells. The first synthesis of the frozen RTL gave
88,700, and 93,400 were placed, so the planned size is corrected to 90,000. The multipliers
are the reason. This kit has no full-adder cell, and a pipelined 16-bit or 17-bit multiplier
maps to 1,600 to 2,600 cells (synthesized alone, the averager's 17x17 gives 2,597 and the
spectral unit's 16x17 gives 2,191). The design needs 18 of them, 9 in the engine's three
twiddle products, 3 in the spectral unit and 6 in the averager, about 40,000 cells before
any other logic. The corrected plan by unit, from that synthesis with ``PROBE_COUNT`` at 16:

======================  =======  ========  ======  ===================================
Unit                    Cells    Buffers   Flops   Main cost
======================  =======  ========  ======  ===================================
FFT engine              32,780   5,790     3,671   9 twiddle multipliers, 4 butterflies
averager                29,304   5,691     2,166   6 multipliers, reciprocal, update
spectral unit           16,279   989       1,345   3 multipliers, pair pass
ingress                 5,354    382       1,479   FIFO, parser, probe table
coefficient store       2,670    283       460     initialization, swap bits
assembler               1,952    98        315     schedule, window
output stage            276      3         84
top                     85       12        14
total                   88,700   13,248    9,534   planned 90,000
======================  =======  ========  ======  ===================================

Sign-off allows 1.5 times the planned size. ``PROBE_COUNT`` (planned 32, allowed 16 to 48)
costs about 112 cells a tone and is set to 16. Nothing is cut to reach the planned size, and
nothing is padded.

Two changes after the freeze add cells. The delay slope (see Averager, Delay slope) adds
16,867 cells and 14.6% of standard-cell area to the averager, and the register copies (see
Register copies) add 1,124. The flow's synthesis of the current RTL gives 106,709 cells with
10,192 flops, of which 17,072 are the mapper's buffers. The floorplan stage removes those
buffers, which leaves 89,632 cells and 1.224 mm² ahead of placement, and repair then buffers
against the placed wires. The README gives the placed count of the last run.

Register copies
~~~~~~~~~~~~~~~

A few control registers are copied, so that each copy drives the loads of one multiplier or
one unit. The copies hold equal values in every cycle, and synthesis would join them. Every
``always_ff`` block that holds a copy therefore carries the ``keep`` attribute, and so does
every block with a register equal to a copy. If you add such a register, give its block the
attribute as well, or synthesis joins it to one of the copies and its loads move there. The
synthesized netlist holds these flops:

==============================  =======  =====================================================
Register                        Flops    Read by
==============================  =======  =====================================================
averager update phase           2        stage clocks, scaling shift, rounding bits
averager multiplier phase       6 x 2    operand selects of one multiplier each
averager spectrum read word     8        spectrum ping-pong port B (its top bit equals the
                                         low phase bit)
cycle count                     10       assembler
cycle count copies              4 x 10   spectral unit, coefficient store, averager, output
                                         stage
coefficient init flag           1        schedule and ingress
coefficient init flag copy      1        coefficient store port arbitration
spectral member order           2        lower and upper member selects
==============================  =======  =====================================================

Verification
------------

The self-checking testbench ``gourami_dpd_tb`` drives the ports through models of the
framer, the DAC, the monitor link and the ADC. It compares every DAC sample with tables from
the reference model, or with the measure that the table below names, and it ends each run
with BENCH PASS or BENCH FAIL. Sign-off runs the twelve runs that the design file lists. A run
takes one test or several separated by commas, and its seed sets the clock phases and every
random choice. In every run the bench checks at each ``clk_fh`` and ``clk_dac`` edge that
``fh_ready`` is low while the core or the framer side is in reset, that ``dac_valid`` is low
while the core or the DAC side is in reset from the fifth ``clk_dac`` edge after the
assertion on, and that ``dac_data`` is zero while ``dac_valid`` is low. The port clears at
the third edge after the assertion, or the fourth if the assertion meets an edge (Interface,
DAC interface), and every sample that the DAC takes up to then is checked like any other.
The RTL's assertions are built into the bench, so a failed assertion fails the run.

Three more checks are run by make. ``make adapt-sweep`` runs the adaptation test at 24 seeds
and prints the clock phase and output RMS ratio of each, outside CI. ``make scan-shift``
flushes a pattern through every scan chain of the final netlist as part of ``make signoff``,
and ``make reset-four-state`` simulates the RTL in four states from reset in CI. Each of
the two scripts has a ``-bad`` target with an input that it must reject. ``make adapt-extra``
runs ``restartpass``, ``obsppm20`` and ``obsppm50`` at seeds 1 and 2 outside CI and prints
each run's time and figure, and ``make adapt-extra-bad`` runs each with the bad input of
its ``+bad`` plusarg, which every check must reject.

``make adapt-sweep`` on the current RTL gives these ratios (limit 1.5):

=====  ==============  ==================  =========
Seed   ``clk_obs``     ``clk_dac`` after   RMS ratio
       phase           ``clk_core``
=====  ==============  ==================  =========
1      0.174           3.65 cycles         1.1435
2      0.987           0.64 cycles         1.1456
3      0.536           3.66 cycles         1.1435
4      0.247           0.51 cycles         1.1435
5      0.042           2.92 cycles         1.1435
6      0.206           0.57 cycles         1.1435
7      0.019           3.34 cycles         1.1455
8      0.108           2.07 cycles         1.1455
9      0.972           0.15 cycles         1.1435
10     0.764           3.29 cycles         1.1456
11     0.272           1.47 cycles         1.1455
12     0.169           1.20 cycles         1.1435
13     0.103           2.62 cycles         1.1435
14     0.250           2.30 cycles         1.1435
15     0.257           2.82 cycles         1.1435
16     0.514           2.67 cycles         1.1435
17     0.607           2.80 cycles         1.1435
18     0.123           1.79 cycles         1.1435
19     0.675           1.35 cycles         1.1435
20     0.500           1.60 cycles         1.1435
21     0.643           3.62 cycles         1.1435
22     0.919           0.92 cycles         1.1456
23     0.941           0.38 cycles         1.1456
24     0.275           0.34 cycles         1.1435
=====  ==============  ==================  =========

A requirement is marked covered only where a run checks it in full. A miss is a run that
checks the requirement and fails on the current RTL.

.. list-table::
   :header-rows: 1
   :widths: 36 40 24

   * - Requirement
     - Run or script and what it checks
     - Status
   * - Output equal to the reference model with the identity, loaded and saturating
       coefficients and with probe tones
     - ``workload``, ``coefficients``, ``saturation``, ``probes``, ``loop``: every DAC sample
       against the model's tables
     - covered
   * - Throughput of 224 output samples per 896 ``clk_core`` cycles under sustained load
     - ``workload``: 28 blocks with ``dac_valid`` never falling, block starts measured over
       25 blocks and held to 896 cycles within 0.01
     - covered
   * - Switching activity for power
     - ``workload``, whose activity sign-off takes
     - covered
   * - Latency at most 2,048 ``clk_core`` cycles, and within 4 cycles over resets, restarts
       and clock phases with a phase-stable ``clk_fh``
     - ``latency``: 12 rounds after resets at random phases, with configuration beats at the
       largest rate, held to both limits. ``stall``: spread across a stall and a slip
     - covered. No run judges the latency with a drifting ``clk_fh`` (see Known weaknesses).
   * - Malformed beats dropped, configuration beats at the largest rate
     - ``malformed``, ``latency``: beats taken against beats sent, output unchanged
     - covered
   * - Stall across a check and a slip of one beat restart the schedule on the given beat
     - ``stall``: output before and after, anchor beat after the slip
     - covered
   * - Configuration burst beyond the contract: every beat taken once, output going on or
       restarting at block 0
     - ``burst`` (in the run with ``malformed``): 254 coefficient packets, one beat at every
       ``clk_fh`` edge
     - covered
   * - FIFO full with ``fh_ready`` low, and a beat more than 58 cycles late
     - none. The core takes a configuration beat in every ``clk_core`` cycle and a sample
       beat in every second one, so configuration bursts never gain on it. Only sample beats
       at every ``clk_fh`` edge with ``clk_fh`` fast bring ``fh_ready`` low, and that input
       restarts the schedule at every check, so its samples reach no port.
     - not covered
   * - ``clk_fh`` and ``clk_obs`` offset in frequency without a restart
     - ``ppm``: 300 ppm and -400 ppm, one DAC segment compared with the model
     - covered
   * - Coefficient load and swap at the predicted block, a COMMIT with nothing written, a
       configuration write against an update
     - ``coefficients``
     - covered
   * - Probe entry written while the pair pass looks its bin up
     - ``probes``: each block carries the old or the new entry whole
     - covered
   * - COMMIT during an update pass, two writes to one word between swaps, CONTROL write
       while a set is collected, interleaved coefficient and probe packets
     - none
     - not covered
   * - Restart that cuts an observation
     - none
     - not covered
   * - Restart and core reset during the slope sweep and the update pass leave no stale sums
       in the next estimate or ``G1`` (case 24 of the design review, Review of the delay-slope
       change)
     - ``slopereset``: four cuts, each run from reset through a link of gain 0.5 and continued
       from a new stream through a link of gain 0.8. Restarts come at cycle 2 of the first and
       the third period of an update pass, core resets at cycle 300 of the period that
       completes a set (in the slope sweep) and at cycle 100 of the second pass period. Each
       swap after the cut turns the gain from ``h`` to ``h'``, and
       ``g = (1 - 16*(h'/h - 1)) / h`` must lie within 0.08 of 0.8. The first swap after a
       restart may hold observations from before it and is not judged.
     - covered at these four points (``g`` from 0.813 to 0.822). A restart falls only at
       cycle 2, so it cannot meet the sweep, and core resets at other cycles are not run.
   * - Restart and core reset during an update pass and a slope sweep with adaptation
       running: the stopped pass and the sets after it follow Schedule restart, no stale sums
       reach a later estimate or ``G1``, and the adaptation converges (case 24 of the design
       review, Review of the delay-slope change)
     - ``restartpass`` (in the run with ``adapt`` at seed 2): four cuts, each from reset
       through a link of gain 1.25 at step 2^-2, with swaps at blocks 9 and 13, and continued
       from a new stream through a link of gain 0.8. Restarts come at cycle 2 of the second
       and the fourth period of an update pass (the fourth also completes the next set, ahead
       of its sweep), core resets at about cycle 430 of the period that completes a set (the
       second sweep) and cycle 135 of the third pass period. After a restart, block 1 must
       repeat the last block before the cut sample for sample, or differ from it by the one
       swap that it missed. The set that spans the restart must be discarded, and so must the
       next one, which completes in the stopped pass's half, so no swap may come at blocks 9
       and 13 (7 and 11 after the fourth-period restart). The set after those must swap, and
       the swaps must then come at blocks 17, 21 and 25 (15, 19 and 23). After a core reset,
       block 1 must be the identity within 1% and the swaps must come at blocks 9, 13, 17, 21
       and 25. Each swap is measured in four bands (about bins 2 to 29, 34 to 61, 66 to 93 and
       98 to 125), where the change from ``h`` to ``h'`` implies the link gain
       ``G = (1 - 4*(h'/h - 1)) / h``, which must lie within 0.07 of the link. Clean sets come
       within 0.05, while a set with one stale sum in three measures 0.15 off and a stopped
       pass made active about 0.09 off, so a change may differ from a clean set's by at most
       1.6% of ``h`` against normal changes of 2 to 8%. The RMS ratio at block 25 must meet
       the criterion of ``adapt``.
     - covered at these four points at seeds 1 to 12, run alone (``G`` at most 0.047 from
       the link, RMS ratio from 0.908 in block 1 to 1.053 to 1.054 in block 25 after a
       restart, and from 1.000 to 1.160 to 1.161 after a core reset). A new anchor that falls
       a whole number of block pairs after the old one would keep the spanning set and fail
       the run. None of the seeds run does so. ``make adapt-extra-bad`` shows each check
       failing, on a restart one period late (a swap at block 15 where none is due), a COMMIT
       while the schedule is stopped (``G`` 0.091 off, and block 1 differs in 222 samples),
       the link left at 1.25 (``G`` 0.43 off, and the RMS ratio falls) and core resets left
       out (block 1 has gain 0.907).
   * - A change of OBS_DELAY while the schedule is stopped discards the set that spans the
       restart, so its pass writes and commits nothing (Interface, CONTROL write while a set
       is collected)
     - ``delayrestart`` (in the run with ``obsreset``): a link of gain 0.8 and 10 to 60
       samples with OBS_DELAY at the same value, sets of two observations at step 2^-2. The
       stream stops before the check of period 15, after set 3 has taken its first
       observation, and OBS_DELAY moves by 1 to 7 samples while the schedule is stopped, with
       the link unchanged. After the restart there must be no swap at block 7, where set 3
       would swap, nor at block 11, where set 4 is discarded for the stopped pass, and swaps
       at blocks 15, 19 and 23. A COMMIT whose swap is decided in period 5, while set 3's pass
       runs, may make the stopped pass's words in bins 1 to 63 active, but may move the
       response over bins 66 to 125 by at most 1%.
     - covered at seeds 1 to 12, run alone (no swap at block 7, and the COMMIT moves bins 66
       to 125 by at most 0.04%). The RTL of release 1.0.1 fails at every seed, with a swap at
       block 7 and those bins moved by 6.3% to 21.7%. Nearly every set that spans a restart
       is now discarded for its window count as well, so the run shows the outcome and not
       which rule discarded the set. The later swaps run with OBS_DELAY off the link and are
       reported, not judged.
   * - A restart that stops an update pass keeps the mark of the last set that passed the
       coherence check and was kept, so a set that fails the check after the restart writes
       nothing (Specification, Delay slope)
     - ``stalehold`` (in the run with ``obsreset``): a restart at the check of period 16
       stops the pass of set 2. Set 4 (blocks 2 and 4 of the new run) sees the link two
       samples off OBS_DELAY, the other sets at it, and from block 5 the input is two tones
       at bins 37 and 90, so that the later sets fail the check. At each tone swap (blocks 15,
       19, 23 and 27) ``H1`` at both bins, measured over 256 output samples, must change by
       less than 0.1%.
     - covered at seed 1 (0.027% at most). Other seeds are not run on the present RTL.
   * - Averager and update bit-exact with ``clk_obs`` locked to ``clk_dac``, accumulator
       saturation
     - ``loop``: every DAC sample against the model at window offsets of -3 to +3 samples
     - covered
   * - Observation window within half a sample of the launch plus OBS_DELAY at each place of
       cycle 0 against ``clk_dac`` (see Observation window)
     - ``windowphase`` (in the run with ``loop``): ``clk_dac`` 1.6 ns after ``clk_core`` and
       ``clk_obs`` 0.3 samples after ``clk_dac``, four schedules after core resets, whose first
       sample beats are accepted 0.5, 1.5, 2.5 and 3.5 ``clk_core`` cycles after a ``clk_dac``
       edge. The closed loop of the first segment of ``loop`` must follow the model at one of
       the window offsets -3 to +3, whose outputs first differ at the swap in block 9. That
       offset plus 0.3 is the alignment error, which must lie within 0.5 samples either way.
     - covered at this phase (0.30 samples in each schedule). The RTL of release 1.0.1 puts
       the schedule at 0.5 cycles 1.30 samples late. Other phases of ``clk_dac`` and
       ``clk_obs`` are not run, and over all phases the error spans -0.75 to +0.5 samples
       (see Observation window).
   * - Adaptation towards the inverse link gain at every clock phase
     - ``adapt`` at seeds 1, 2 and 10 (2 and 10 are among the worst of 24), and
       ``make adapt-sweep`` at seeds 1 to 24: output to input RMS ratio after 25 blocks
       between 1.05 times its first value and 1.5
     - covered. With the delay slope every seed passes, at ratios of 1.1435 to 1.1456
       (table below); before it seeds 2, 7, 8, 10, 11, 22 and 23 ended at 2.614 to 2.637
   * - A set that fails the coherence check writes nothing once a set has passed and was
       kept, and is turned by the identity before that and after a change of OBS_DELAY by
       more than 7 samples
     - model test of tone-only and wideband sets of four observations, with a change of
       OBS_DELAY by 8 samples and then a window move that takes the residual delay from -0.1
       to 0.9 samples. Exactly the tone-only sets before the first kept set and the one
       after the change of OBS_DELAY must write, and the tone bins must stay within 10% of
       the inverse link. The test rejects tone-only sets written after a kept set (tone bins
       1.76 off) and a mark that the change of OBS_DELAY leaves set.
     - covered in the model (tone bins 6.9% off at most). ``tonedelay``, ``stalehold``,
       ``delayjump`` and ``slowdrift`` show the rule in the RTL.
   * - Observation window stepping while the monitor delay drifts through one sample
     - ``drift``: ``clk_obs`` 139.5 ppm fast between blocks 24 and 56. Exactly one set in
       that span is discarded, swaps come only at blocks 4k + 9, and in every block at most
       1% of the output power is not a scalar gain on the input, with the gain moving by
       at most 0.05 from block to block
     - covered. Before the delay slope the gain stepped by up to 0.064 from block 49 and
       the residual reached 2.8%
   * - A set whose slope sum is zero writes nothing after kept sets, and the set after it
       measures the delay afresh
     - ``zeroset`` (in the run with ``adapt``): the input is silent in blocks 14
       to 23 while ``clk_obs`` moves by half a sample, which turns the residual delay by one
       sample. Every block with input stays a scalar gain within 1%, with the gain moving by at
       most 0.05 from block to block and towards 1.25.
     - covered
   * - A tone-only set whose slope sum is zero, after kept sets at a residual delay of four
       samples, writes nothing
     - ``tonedelay`` (in the run with ``adapt``): a link of 24 samples against an OBS_DELAY of
       20, and five probe tones in bins 62 to 66 alone in blocks 14 to 27. In each wideband
       block the response in the tone band must lie within 1% of the band below it. Three
       tone-only sets that wrote would move it by up to 1.5% each.
     - covered (0.14% at most)
   * - A tone-only set whose slope sum is zero takes the identity phasor after a change of
       OBS_DELAY by more than 7 samples has cleared the mark of the kept sets
     - ``delayjump`` (in the run with ``adapt``): a link of 24 samples, OBS_DELAY moved from 20
       to 28 in block 17, and seven probe tones in bins 61 to 67 alone in blocks 14 to 43 at
       step 2^-2. In each wideband block after the tones the response in the tone band must
       lie at least 5% above the band below and at most 4% above the inverse link gain of 1.25.
       The check needs the residual delay of seed 1, 4.1 samples before the change and 4.0
       after it. At seed 8 the residual is one sample more, the identity phasor turns the tone
       bins too far, and the check fails on the present RTL.
     - covered (tone band 1.198 at most, and 1.104 of the band below at least)
   * - Tone-only sets between wideband sets at a monitor delay 0.9 samples beyond OBS_DELAY,
       and a window move during the tone-only sets (case 19 of the design review, Review of
       the delay-slope change)
     - ``tones``: sixteen probe tones in bins 112 to 127 alone in blocks 14 to 23 and 38 to 47,
       and OBS_DELAY moved from 20 to 21 in block 42. In each wideband block the response in
       the tone band, against the band below it, must turn by at most 15 degrees and change by
       at most 0.05 a swap. An update of 2^-4 at a loop phase below 60 degrees stays within
       that step.
     - covered (turn 1.5 degrees and step 0.0072 a swap at most), since the tone-only sets
       write nothing
   * - ``clk_obs`` 20 and 50 ppm fast during adaptation (case 21 of the design review, Review
       of the delay-slope change)
     - ``obsppm`` (in the run with ``ppm``): 128 blocks at 20 ppm, then 128 at 50 ppm, in sets
       of four observations at step 2^-4. Every block stays a scalar gain within 1%, with gain
       steps of at most 0.05, and the gain moves towards 1.25 in each stretch.
     - covered for sets of four observations (worst residual 0.45% at 20 ppm and 0.85% at
       50 ppm). Longer sets are not run. The bench's input repeats every block, so ``X`` and
       ``X2`` correlate in every set, and with 16 observations the ``H2`` update leaves a
       residual of 2% even at 0 ppm. The over-equalization of case 21 at ``L`` = 5 is therefore
       not checked.
   * - ``clk_obs`` 20 and 50 ppm fast during adaptation, in the longest sets that the table
       under Delay slope allows (case 21 of the design review, Review of the delay-slope
       change)
     - ``obsppm20`` (``L`` = 3, 15 sets in 246 blocks) and ``obsppm50`` (``L`` = 2, 13 sets in
       110 blocks), in the run with ``adapt`` at seed 10, on the input of ``adapt`` sent
       periodically at step 2^-2. Each run lasts until the delay has drifted by more than one
       sample, and its RMS ratio in the last block must meet the criterion of ``adapt``.
     - covered at seeds 1 to 4 and 10 (RMS ratio 1.2455 to 1.3163 at 20 ppm and 1.2388 to
       1.2890 at 50 ppm). The bench's link holds each DAC sample, so its delay steps by a
       whole sample at one ADC edge instead of drifting. The set that spans the step is kept
       and turns the top bins, and the RMS ratio moves by up to 0.112 in that swap (seed 2 at
       20 ppm, 1.238 to 1.350), which the criterion allows. Discarded sets are not counted,
       since this input hides the swaps. With 2000 ppm (``+bad=offset``) every set is
       discarded and both runs fail at a ratio of 0.9999.
   * - Tone-only sets with ``clk_obs`` off in frequency at ``L`` = 1 keep the loop converged and
       ``H1`` of the tone bins at the inverse link (see Delay slope)
     - ``obsdrift`` (in the run with ``latency``): a link of gain 0.8 that holds each DAC sample,
       OBS_DELAY 20, ``L`` = 1 at step 2^-2, and ``clk_obs`` 95 ppm fast, 95 ppm slow, 40 ppm
       fast and 40 ppm slow, each from reset. The input is 40 blocks of uniform samples within
       3,000 and then nine tones of amplitude 700 at bins 98 to 106. At each offset ``clk_obs``
       starts at a phase that brings its edges across the ``clk_dac`` edges about two blocks
       into the tones, where the link's delay steps by a whole sample instead of drifting. The
       output to input RMS ratio of every block must stay within 1.5. ``H1`` of each tone bin,
       read from the last 768 samples of each swap interval, must stay within 25% of 1.25 in
       gain and 30 degrees in phase. The broadband sets leave the tone bins at 1.09 to 1.24.
     - covered at these four offsets at seeds 1 to 3 (RMS ratio at most 1.214, ``H1`` of the
       tone bins within 13.0% and 2.8 degrees). The other offsets from 40 to 100 ppm are not
       run, and ``tones`` covers tone-only sets at the nominal ``clk_obs``.
   * - Tone-only sets with ``clk_obs`` less than 1 ppm off write nothing once a kept set has
       passed, also where the link's delay steps by a whole sample while the ADC phase against
       ``clk_core`` stays put (see Delay slope)
     - ``slowdrift`` (in the run with ``obsreset``): a link of gain 0.8 that holds each DAC
       sample, 10 to 30 samples long with a fraction that puts the ``clk_dac`` edges, seen at
       the ADC, half a ``clk_core`` cycle from the ``clk_core`` edges, OBS_DELAY at that delay
       rounded, ``L`` = 1 at step 2^-2, and ``clk_obs`` 0.46 ppm slow and 0.69 ppm fast, each
       from reset. The input is 40 blocks of uniform samples within 3,000 and then 320 blocks
       of the nine tones of ``obsdrift``. ``clk_obs`` starts at a phase that brings an ADC
       edge across a delayed ``clk_dac`` edge 460 µs later, about 20 blocks into the tones.
       The output to input RMS ratio of every block must stay within 1.5. ``H1`` of each tone
       bin, read as in ``obsdrift`` in every swap interval from block 49 on, must stay within
       2% in gain and 2 degrees in phase of its value in blocks 45 to 48.
     - covered at seed 1 (RMS ratio at most 1.2085, ``H1`` within 0.15% and 0.04 degrees).
       The RTL that turned failing sets by a held angle fails at both offsets, with the RMS
       ratio at 5.23 in block 88 and the tone bins turned by 147 and 150 degrees at the end.
       The run adds about 7 s to the bench.
   * - A ``clk_obs`` reset discards the set that holds the cut observation, and no other
     - ``drift``: resets in the middle of the windows of blocks 4, 8, 12 and 16, each in
       another core cycle of an ADC sample
     - covered
   * - Each reset alone in mid-traffic, with what the ports show
     - ``resets``: ``rst_core_n`` restarts the output at block 0 and ``fh_ready`` rises within
       270 cycles; ``rst_fh_n`` gives ``fh_ready`` within six ``clk_fh`` cycles at the
       bench's clock phases (Resets allows seven over all phases); ``rst_dac_n``
       resumes on the block grid at the same phase within 1,000 cycles; ``rst_obs_n`` leaves
       the DAC output running
     - covered
   * - An access in the first cycle after each reset ends
     - ``resets``: a beat presented at the first ``clk_fh`` edge after each release, the DAC
       port checked at every edge
     - covered at the framer and DAC ports. The ADC sample at the first ``clk_obs`` edge
       shows at no port.
   * - Each reset at its minimum length, alone and together
     - ``resets``: 98, 49, 98 and 98 ns alone, all four together for 98 ns
     - covered
   * - Resets from a random start state
     - ``resets``: power-on reset of all four at 98 ns. The bench build starts every register
       at a random value, and gate simulation repeats each run from three random states and
       from all ones.
     - covered
   * - Resets in each cycle of a transfer between clocks
     - ``resets``: ``rst_fh_n`` and ``rst_core_n`` at each of 8 core cycles after a beat's
       accepting edge; ``rst_dac_n`` and ``rst_core_n`` at each of 4 core cycles of a DAC
       sample; ``rst_obs_n`` and ``rst_core_n`` at each of 4 core cycles of an ADC sample;
       ``rst_obs_n`` at each of 4 core cycles of an ADC sample in ``drift``;
       a second ``rst_dac_n`` released in each of the 8 DAC cycles before the launch that
       follows a first one, across the start handshake. After each core or framer reset the
       output is checked for two blocks, and after each DAC reset the DAC must resume on the
       block grid at its phase within 1,000 cycles.
     - covered. The ``rst_obs_n`` points of ``resets`` check the running DAC output, and
       those of ``drift`` the discarded sets.
   * - A ``clk_dac`` reset during adaptation: the blocks that the DAC did not send are not
       learned from, and the loop stays where it was
     - ``dacreset`` (in the run with ``resets`` at seed 2): the link and settings of
       ``obsdrift`` at the nominal ``clk_obs``, with uniform samples throughout. After 40
       blocks ``rst_dac_n`` is held for six block periods (5,376 ``clk_core`` cycles), and 24
       blocks follow the release. The output to input RMS ratio of every block after the
       release must stay within 1.5. The reset falls at one place of a ``clk_dac`` cycle. A
       zero-delay simulation shows which observations the averager takes across the reset,
       but not what a clear that lands in a capture window does to a register, so the crossing
       itself is not checked here.
     - covered (1.179 before the reset, at most 1.231 after it). The RTL of release 1.0.1
       reaches 1.71 after the release and 1.374 at the end.
   * - At a ``clk_dac`` or core reset the DAC takes whole samples with ``dac_valid`` high and
       then ``dac_valid`` low, from the edge that the interface gives (Interface, Resets
       against traffic and DAC interface)
     - ``dacresetcycle`` (in the run with ``resets`` at seed 2): ``rst_dac_n`` at 0.1 and 0.9
       of each core cycle of a DAC sample and ``rst_core_n`` in the middle of each, 12
       points. Every sample taken with ``dac_valid`` high is compared with the model's
       tables, ``dac_valid`` must be low with ``dac_data`` zero from the fourth ``clk_dac``
       edge after the assertion (the fifth if the assertion meets an edge), and the DAC must
       resume on the block grid or restart at block 0.
     - covered at the 12 points (``dac_valid`` low from the fourth edge at each). The RTL of
       release 1.0.1 clears the port as soon as the reset is asserted, low from the first
       edge. A zero-delay simulation shows at which edge the port clears, but not a clear
       that lands inside the DAC's capture window, which is argued from the RTL.
   * - A configuration beat in flight at a ``clk_fh`` reset is lost whole or taken whole,
       registers, coefficient words and probe entries take only values written whole, and no
       COMMIT is replayed (Interface, Resets against traffic)
     - ``fhresetcycle`` (in the run with ``latency``): eight points, each a coefficient
       packet, a probe packet, CONTROL and COMMIT early in one block period and a second
       coefficient packet early in the next, one configuration beat after each sample beat,
       with ``rst_fh_n`` asserted 0 to 7 core cycles after the port takes one of them. A new
       stream of 111 tones then shows ``H1`` of every tone bin and the probe tone of 16 empty
       bins, before and after a COMMIT of its own. Both views must equal what the packet
       rules give when some of the beats taken in the last 10 core cycles before the reset
       are lost, whole and in order, and every beat taken after the assertion is lost.
       ``+bad=replay`` sends the COMMIT again after the traffic, which the run must reject.
     - covered as far as a zero-delay simulation can show. The RTL loses the beat in flight
       when the reset comes up to 2.2 core cycles after the port took it (points 0 to 2 at
       seed 1), and at point 6 the port takes one more beat after the assertion, which is
       lost. The RTL of release 1.0.1 passes as well, losing the beat up to 3.2 cycles after.
       The simulation clears every flop at the instant of the assertion, so it cannot show
       a clear that lands inside a capture window and loads an older or a mixed beat, which
       is argued from the RTL. OBS_DELAY shows at no port in this run.
   * - A ``clk_obs`` reset during an observed window leaves the RTL's port-use assertions
       holding and the DAC output running
     - ``obsreset``, a run of its own: three ``rst_obs_n`` resets eight blocks
       apart, each in the middle of an observed window
     - covered. The bench list runs seed 1, and seeds 1 to 20 pass outside it. Before the
       lost-window mark, the second reset brought the capture write and the window read onto
       one word at 5 of 6 seeds, and the collision assertion of the two-port wrapper fired.
   * - No port accepts a transfer while the logic behind it is in reset. ``fh_ready`` falls
       when the FIFO's core side is cleared, at the second or third ``clk_core`` edge after
       ``rst_fh_n`` or ``rst_core_n`` is asserted, and a beat taken before that is lost with
       the FIFO's contents
     - every run, at every ``clk_fh`` and ``clk_dac`` edge. ``fh_ready`` must be low at every
       ``clk_fh`` edge from the third ``clk_core`` edge after the assertion on.
       ``+bad=fhclear`` demands it from the first edge, which ``resets`` must reject.
     - covered (``+bad=fhclear`` fails 15 times in ``resets`` at seed 1). That a beat taken
       after the assertion is lost is checked by ``fhresetcycle`` alone.
   * - At a ``clk_fh`` or core reset the FIFO's core side is clear before the framer side's
       cleared write pointer can reach it (Resets), so no beat is taken twice
     - By construction: ``u_fifo_fh_reset`` takes the output of ``u_fifo_core_reset`` as its
       asynchronous input, so the framer side's clear follows the core side's. Sign-off's
       crossings check finds that net reaching the framer side's reset synchronizer alone,
       and its timing bounds the path from ``u_fifo_core_reset.u_stage2`` to the
       synchronizer's clear pins by one ``clk_core`` period.
     - covered on run R17's layout, release 1.0.2: the whole sign-off's crossings check
       passes, with the core side's clear reaching the two stages of ``u_fifo_fh_reset``
       and nothing else, and its slack check times the bound. In the flow's view of run
       R16's layout the path takes 0.737 ns against the bound of 8.138 ns (7.042 ns of
       slack). The
       order itself needs no figure, since the framer side's clear cannot start before
       the core side's.
   * - SRAM port use: one access per port and cycle, no two requests to a single-port
       memory, no write collision in a two-port memory, at most two ping-pong accesses a
       cycle and the pair pass complete by cycle 616
     - RTL assertions in every run and in the four-state simulation
     - covered for the traffic of the runs
   * - No control output unknown after reset, in four-state simulation
     - ``make reset-four-state``: ``scan_out`` from 1 ns after the assertion, ``fh_ready``
       from the third ``clk_core`` edge and the DAC port from the third ``clk_dac`` edge,
       rejecting an unknown FIFO pointer in its ``-bad`` target
     - covered
   * - Every scan chain shifts from ``scan_in`` to ``scan_out``
     - ``make scan-shift`` on the final netlist, rejecting a broken link in its ``-bad`` target
     - covered

Mutants that no port shows
~~~~~~~~~~~~~~~~~~~~~~~~~~

Four mutants of the sign-off draw on the present RTL survive every run, because no input
that this specification allows lets them change a port. Each row gives the reasoning. The
four were not simulated together on this RTL.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why no port shows it
   * - ``u_spectral.step[6]`` stuck at 0 in the compare with ``LAST_STEP``
     - The pass counter then runs on past step 593 instead of stopping. Every window of the
       pass ends by step 591, and the counter starts again at the next pass start (cycle 279
       of each period while the schedule runs) or stops with the schedule. It never wraps into
       a window, so the extra steps make no access.
   * - ``fh_ready`` stuck at 0 in the look-ahead term of the FIFO's ``occupancy_next``
     - The term keeps ``fh_ready`` low one beat early. The framer side counts against a read
       pointer that reaches it through a synchronizer, two to three ``clk_fh`` cycles late,
       so it already counts two or three beats more than the FIFO holds. Without the term
       the FIFO holds one beat more when ``fh_ready`` falls, and a beat is lost only if a
       ninth arrives, which needs the core to stop reading for four to five ``clk_fh``
       cycles with the FIFO full. The parser stops only when a coefficient word finds its
       queue full, and the queue empties faster than the parser fills it, since the store's
       ``cfg_ready`` is low in single cycles only. This rests on reading the RTL, not on a
       proof.
   * - ``u_ingress.u_parser.beat_valid`` never reset
     - Only a sample beat held at a core reset survives it, because the reset clears the
       second-half flag and the beat is then never done. After the release it gives its two
       samples during the coefficient initialization. The schedule anchors only after the
       initialization, so they are written to input buffer address 0, and the anchor sample
       overwrites that word before the forward frame reads it.
   * - Load enable of ``u_averager.previous_re`` stuck at 1
     - The register then also loads outside the second sweep. Index 0 of the sweep clears it
       before the first slope product, and the extra load after index 127 comes after the
       multipliers have taken their last operands, whose products are summed up to cycle 518.

Known weaknesses
----------------

* Round half up in the two halving stages of the inverse adds a bias that the six keeping
  stages multiply by 64. It falls mainly on the first output samples, which are dropped as
  overlap. With the identity coefficients the kept samples still differ from the input by
  about 4 LSB rms (4.2 in the reference model on random input of ±4,000), this bias and the
  rounding of both transforms together.
* Weak bins bias the gain estimate, because each block's product is rounded before it is
  summed. At ``|Y|`` = 128 and ``L`` = 4 the estimate of ``G1`` is off by up to 12.7% in
  magnitude and 3.7 degrees in phase.
* Step 1 of the update (``P1 < 64``) also blocks the ``H2`` update, so ``H2`` trains only in
  bins where ``Y`` has power.
* ``E2`` picks up ``G·H1·X·conj(X2)`` wherever ``X`` and ``X2`` correlate, so ``H2`` needs
  long sets to average that term out.
* The update law converges only while the phase error of the link response times ``H1``
  stays well under 90 degrees. The delay slope (see Averager, Delay slope) removes the
  fractional monitor delay from each set whose ``C1`` is coherent across bins, and the
  adaptation converges at all 24 clock phases of the sweep. A set that fails the coherence
  check writes nothing once a set has passed, but until a set passes after a core reset the
  pass still writes with the identity phasor, so tone-only sets right after a reset can turn the high
  bins away from the inverse link. The coherence limit also passes many noise-only sets with
  a random phasor, and with a dispersive link the estimate follows the position of the
  traffic in the band (design review, cases 19, 20 and 22).
* A ``clk_obs`` reset restarts the write count at 0 and can cost two observations (see
  Observation window). A reset during the last observation of a set can therefore discard
  that set and the next.
* Once a set has passed the coherence check, tone-only and narrow-band sets write nothing,
  so ``H1`` and ``H2`` of their bins stay where the last passing sets left them, and a
  change of the link during such a stretch is not followed.
* A restart nearly always costs the set being collected, even one that holds no observation
  from before the restart, because its first window after the restart is compared with the
  last window before it and the new anchor seldom lies a whole number of block pairs later.
  A restart during an update pass also costs the next set, in the stopped pass's half. In
  ``restartpass``, with sets of two observations, the first swap after such a restart comes
  at block 17 (15 after a restart in the last pass period) instead of block 9 after a core
  reset, and the RMS ratio reaches 1.054 in block 25 against 1.161.
* With a ``clk_fh`` that drifts against ``clk_core``, the latency is not held within one DAC
  sample, and the beats of a run lie in the wider window that the table under Beat latency
  gives. No testbench run judges that window. ``ppm`` reports its latency without a limit,
  and no run combines the drift with restarts.
