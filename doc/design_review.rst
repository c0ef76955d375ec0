Gourami-DPD design review
=========================

Before design work started, the plan was reviewed by readers who had no part
in it and who had only the requirements and the plan. They worked concrete
cases through it against the requirements, recomputed its area, timing and
clock budgets, and reported only faults that they could show with a failing
case. Nothing was run at that time, so the figures in the failing cases are
hand calculations. Each fault changed the plan as stated below. The last
three rows come from a second review.

The last column names the testbench run or the project script that shows
that the fix holds.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 34 18

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - In bit-reversed order the last output group completes all 64
       odd-bin pairs in its final 64 cycles. Each needs a partner read and
       two writes, 192 ping-pong accesses against 128 port cycles, so the
       pair pass overran by 64 to 128 cycles and pushed the inverse frame
       past the end of the period.
     - serious
     - Only first members are stored. In the last group half of the pairs
       complete at once and half are completed after the stream. The pass
       ends by cycle 575 + d + p and the inverse frame starts at
       576 + d + p, with d + p = 40, below 64.
     - ``workload`` run, port-use assertions on every SRAM
   * - 2
     - The observation frame's output overlapped the pair pass, so the
       averager could not read the held bank until the pass had drained.
     - serious
     - The observation frame starts at 320 + p, so its output begins at
       576 + d + p, after the pass. The inverse frame and the averager then
       use one ping-pong port each.
     - ``workload`` run, the same assertions in observed periods
   * - 3
     - A full coefficient load took at least 787 core cycles of beats while
       the coefficient reads pause for about 640 cycles, and two sets of
       129 words do not fit in 256 words. A load could not take effect at
       one block boundary.
     - serious
     - The DC and Nyquist coefficients share one word, so a set is 128
       words and two sets fit. Writes go to the inactive set, which becomes
       active at a block boundary. A mask of configured bins keeps a
       configuration write ahead of the update on the same bin.
     - ``coefficients`` run
   * - 4
     - Blocks advance 224 samples, so a tone at bin k turns by 7k/8 of a
       cycle per block. A fixed amplitude is continuous only when k is a
       multiple of 8, 15 bins in 1 to 127. At bin 12 the tone changed sign
       every block and the measured gain came out 2.5 dB low.
     - serious
     - Tone k is turned by (7k·n mod 8) eighths of a turn in block n
       before Y is stored, so the averager correlates against the tone as
       sent.
     - ``probes`` run, phase at block seams for an odd, an even and a
       multiple-of-8 bin
   * - 5
     - With the signal in bins 40 to 88 the squared signal fills bins 0 to
       48 and 80 to 128, so every guard bin carries X2. A tone that replaced
       the bin left its second-order distortion uncorrected.
     - serious
     - The tone is added to Y instead of replacing it.
     - ``probes`` run, mid-band signal with tones in guard bins
   * - 6
     - A bin read from a single-port accumulator at edge t is registered at
       t + 1 and written at t + 2, the edge at which the next bin must be
       read.
     - minor
     - Bins are handled in pairs, in the order read a, read b, write a,
       write b.
     - ``workload`` run, port-use assertions, and ``adapt`` run
   * - 7
     - The schedule was anchored once to an asynchronous framer. At 20 ppm
       the framer gains or loses 614 samples a second, and after a framer
       stall or a ``clk_fh`` reset the forward frame read samples that had
       not arrived, in every later block.
     - serious
     - The framer's rate is specified equal to the DAC rate on average. The
       core compares the received sample count with the schedule once per
       period and restarts the schedule on a difference.
     - ``stall``, ``resets`` and ``ppm`` runs
   * - 8
     - A coefficient packet at burst rate stalled the parser on a busy
       coefficient port, filled the FIFO and held the next sample beats up
       to 48 cycles, against an allowed latency spread of 4. Bursty sample
       beats alone gave a spread of 18.
     - serious
     - The interface document sets the framer contract, one sample beat per
       four ``clk_fh`` cycles on average and at most one configuration beat
       between two sample beats. Configuration writes are queued and go
       ahead of update writes, so ``fh_ready`` stays high.
     - ``latency`` run with configuration beats at the largest rate the
       contract allows, latency spread figure
   * - 9
     - At 20 ppm between ``clk_obs`` and ``clk_dac`` the ADC grid slides a
       sample about every 224 blocks. A window at fixed addresses runs out
       of slack, and a window that follows the write pointer turns the
       cross-spectrum by 2πk/256 at each slide, which the update takes for a
       delay.
     - serious
     - Each window is placed from the synchronized ADC sample count, and an
       averaging set that contains a slide is discarded.
     - ``ppm`` run with ``clk_obs`` offset
   * - 10
     - A core reset alone, with the FIFO write pointer at 11 and the read
       pointer at 9, left the core seeing 11 beats in an eight-beat FIFO,
       replaying beats and changing three Gray bits at once. A DAC reset
       alone left ``dac_valid`` low until the next core reset.
     - serious
     - Every structure that crosses two domains is cleared as one unit by
       either side's reset, through a synchronized copy of the other side's
       reset, held at least three cycles of its slower clock. After a DAC
       reset the core starts the DAC side again at the fixed DAC cycle of
       the next block.
     - ``resets`` run
   * - 11
     - In shift mode ``scan_clk`` reaches every flop through the four clock
       multiplexers, so its 2.7 ns insertion and 0.5 ns skew limits cover
       all four trees. The ``clk_fh`` tree by the framer pins arrived at
       about 1.2 ns against 2.1 to 2.4 ns for ``clk_core``, and a
       separately clocked group of capture flops made it worse.
     - serious
     - All four trees share one insertion target at the flops, about
       2.3 ns, with the small trees padded at their roots. No group of flops
       is clocked apart, and only the SRAM clock pins are scheduled.
     - Clock script, both modes, on the routed database. The repair stage
       delays the clock of three of the schedule's four cycle copies (30
       registers) to meet setup, against this fix; the clock ECO after the
       route takes those buffers out, so on run R18 no group of flops is
       clocked apart. The skews pass there (0.487 ns in ``clk_core`` and in
       shift mode); ``clk_core`` misses its insertion by 25 ps and
       ``scan_clk`` by 0.483 ns
   * - 12
     - The turned accumulator macros could not be built as one column. Two
       40 µm halos filled each 50 µm channel and left no sites for capture
       registers or buffers, their Metal4 supply bars ran parallel to the
       Metal5 straps, and their read-data wires reached 0.09 pF against a
       0.064 pF limit.
     - serious
     - No macro is rotated. The accumulators sit upright on the east edge,
       two back to back, with 160 µm channels of register rows facing their
       pins.
     - Floorplan check script
   * - 13
     - With the spectrum ping-pong on the south edge between the input and
       output buffers, the framer and DAC pins had no logic rows within
       about 260 µm.
     - minor
     - The ping-pong moves to the north edge, and each south pin group has
       rows of logic beside it. The review's macro area of 1.003 mm² was
       wrong, since it counted four 512x16 macros instead of three, and the
       plan's 0.914 mm² stands.
     - Floorplan check script
   * - 14
     - Costed per operator in this kit (no full-adder cell, about 960 cells
       for a 16-bit multiplier), the FFT engine alone came to about 13,000
       cells and the averager to about 8,500, and nothing was left for
       clock, hold and repair buffers. ``PROBE_COUNT`` moves the total by
       only about 1,400.
     - serious
     - The estimate was derived again per operator, 33,500 cells after
       synthesis and about 37,000 placed, with three-multiplier complex
       products and averager multipliers shared with the update. If the
       first synthesis confirms the excess, the planned size is corrected,
       and nothing is cut or padded.
     - First synthesis cell count, by unit, with ``PROBE_COUNT`` set
       afterwards
   * - 15
     - The 512x32 macro reads in 6.56 to 6.86 ns at the slow corner, not
       6.36 to 6.56 ns, which leaves about 0.4 ns at zero offset. Its data
       and mask inputs need 0.98 to 1.02 ns of hold at the slow corner (up
       to 1.11 ns with a slow clock edge) and 0.36 to 0.43 ns at the fast
       one, more than the address pins' 0.85 and 0.34 ns. The fast SRAM
       model is characterized at −55 °C.
     - minor
     - SRAM figures are taken per macro and per pin group, and each offset
       is sized from the data and mask hold.
     - Offset script, placed and routed timing at both corners
   * - 16
     - ``clk_obs`` is asynchronous, so the residual delay between the DAC
       and ADC sample grids drifts within a sample. A residual delay t
       turns ``O·conj(Y)`` at bin k by 2πkt/256. At 1 ppm t sweeps from 0
       to 1 sample in about 33 ms, and at bin 64 the phase error reaches 90
       degrees, which the update writes into ``H1``.
     - serious
     - Fixed. In the period that completes a set, the averager reads the
       set's ``C1`` twice in cycles 254 to 511, sums ``C1[k]·conj(C1[k-16])``
       and turns the angle of the sum with a CORDIC into the phasor of one
       bin's slope. The update pass steps that phasor bin by bin and turns
       ``H1`` by it in the products for ``T`` and ``D2``, so the delay
       stays out of ``H1``. A set whose bins are not coherent keeps the
       identity. The specification gives the arithmetic under Averager,
       Delay slope.
     - Model tests for the phasor and for closed loops with the window
       whole and fractional samples off. The ``adapt`` run converges at
       all 24 clock-phase seeds. The ``loop`` run at seed 2, with its
       window one sample off, follows the model
   * - 17
     - The update never writes the shared DC and Nyquist word. With whole
       sets swapped, a configuration write of one bin followed by a swap
       brought back the 127 older words of the other set.
     - serious
     - Fixed. Each word has its own active bit, and a swap toggles it only
       for the words written since the previous swap.
     - ``coefficients`` run
   * - 18
     - A slip smaller than the input margin was absorbed, so every later
       beat kept a latency changed by the slip.
     - serious
     - Fixed. The schedule restarts on any difference of one beat, with the
       sample count taken midway between expected beats. The input margin
       M is kept only as a buffering margin.
     - ``stall`` and ``latency`` runs

Review of the delay-slope change
--------------------------------

The change that closed case 16 was given to a reader who had only the requirements and the
changed sections of the specification (Averager, Delay slope, Update pass, Block schedule,
Observation window). The reader modelled the arithmetic in Python and tried to break it. The
slope estimate, the CORDIC, the rotator, the scaling and the schedule held: the estimate is
within 0.0035 degrees a bin, the 42-bit sums reach about 2^38, and no new access collides
with the block schedule. Case 19 is fixed in part in the model and the RTL, case 24 in the
RTL, and cases 21, 23 and 25 are answered in the specification. Cases 20 and 22 are open.
The layout of run R5 predates these fixes.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 34 18

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 19
     - A set that fails the coherence check falls back to the identity
       phasor. Signals up to 17 bins wide, probe tones alone in clusters of
       at most 16 bins, and traffic 10 dB below the tones all fail it. A
       change between such sets and valid ones, or a window move during
       them, turns bin 127 by 160 to 180 degrees. In the model this drives
       ``H1`` into saturation and ``H2`` diverges.
     - serious
     - In part. Once a set has passed, a failing set writes nothing, since
       under ``clk_obs`` drift no angle kept from an earlier set is safe
       for it. Before the first passing set a failing set still writes
       with the identity phasor, and a change of OBS_DELAY by more than 7
       samples returns to that state (Delay slope). Writing nothing until
       a valid phasor exists after reset is not done: the saturating
       segment of the ``loop`` run has a single tone-only set right after
       reset, and the case generator then finds no swap.
     - The bench runs of the verification table for tone-only sets, with
       and without ``clk_obs`` drift.
   * - 20
     - The coherence limit of 0.076 sits at the mean ratio of an
       incoherent ``C1`` (0.072), so 45% of noise-only sets pass with a
       random phasor. The energy term also counts bins without a partner.
     - moderate
     - Open. Normalize by the sum of ``|C1[k]|·|C1[k-16]|`` over the pairs
       and set the limit near 0.5.
     - None yet
   * - 21
     - Nothing bounds the frequency offset of ``clk_obs``. At 20 ppm and
       ``average_length`` 7 every set sees a window move and is discarded.
       At 50 ppm and 5, 72% are discarded and the rest shrink ``C1`` at bin
       127 to 0.80, which over-equalizes by 1.9 dB.
     - serious
     - Stated under Delay slope: at most 0.1 sample of drift a set,
       ``224 * 2^(L+1) * δ``, which is ±100 ppm with ``L`` = 1 and a
       table of the offset that each set length allows.
     - ``obsppm20`` (``L`` = 3) and ``obsppm50`` (``L`` = 2) converge by
       the criterion of ``adapt`` at seeds 1 to 4 and 10, RMS ratio
       1.2388 to 1.3163, with the delay drifting by more than a sample.
       ``obsppm`` runs both offsets in sets of four. The bench's link
       steps its delay by a whole sample, and the kept set that spans a
       step moves the ratio by up to 0.112. The over-equalization at
       ``L`` = 5 is not run.
   * - 22
     - With a dispersive link the estimate follows the signal's position
       in the band (0.57 samples between traffic in bins 10 to 60 and in 90
       to 127 for a fifth-order filter at bin 109), so a change of traffic
       layout turns converged bins.
     - moderate
     - Open. Limit the estimate's movement between sets, or estimate the
       link's own delay once and track only the clock residual.
     - None yet
   * - 23
     - The stability rule belongs to the ``H2`` update, whose loop phase is
       the angle of ``G1·z·H1``. The estimate may move by less than half a
       sample a set at bin 127, apart from compensated window moves.
     - moderate
     - Stated under Delay slope: less than 2048 in the residual angle
       from set to set, turns at window moves left out. The model counts
       each estimate that breaks it.
     - Model tests, with a half-sample step rejected
   * - 24
     - A restart or core reset during the slope sweep or the update pass is
       not specified. An unfinished pass leaves its half uncleared, and the
       stale sums enter the next estimate and ``G1``.
     - moderate
     - A restart stops the slope measurement, keeping the mark of a passed
       set, and the pass. A later set in the stopped pass's half is discarded, so
       that its pass clears the words (Schedule restart gives which). A
       core reset already clears every accumulator word in its
       initialization.
     - ``slopereset`` and ``restartpass``, restarts at cycle 2 of each
       period of a pass and core resets in the sweep and in the pass. In
       ``restartpass`` the stopped pass commits nothing, no swap comes
       where the set in its half completes, and every later swap implies
       the new link within 0.07 in four bands (0.059 at most, seeds 1 to
       12). ``slopereset`` holds the whole band within 0.08. A restart cannot
       meet the sweep, and the model has no restart.
   * - 25
     - Minor points: the sign of ``y`` in the CORDIC's first step must be
       taken before negation; nothing flags a delay of 8 samples or more;
       the rotator reaches 0.32% and 0.44 degrees at bin 127 with the
       CORDIC's phasor, not 0.25% and 0.26; the sweep's cycles differ by
       one between two sections; the requirements give no convergence
       criterion for adaptation.
     - minor
     - The specification takes the sign of ``y`` before the negation,
       says that nothing flags a delay of 8 samples or more, gives the
       rotator's 0.32% and 0.39 degrees from a sweep of delays in steps of
       0.005 samples (0.44 degrees not reproduced), gives the operand and
       sum cycles of the sweep apart, and states the convergence criterion
       under Update pass.
     - Documentation

Review of the planned clock tree
--------------------------------

A trunk from the clock muxes to the centre of the logic, a three-level H-tree of
sg13g2_buf_16 nodes with 64 taps, clock gates cloned to the taps and free registers hung
on the same taps was planned to bring ``clk_core`` to about 2.3 ns. The plan was given to a
reader who had only the requirements and the planned section. The plan is not built. The
tree of this release keeps the tree builder's structure and removes its two slow points
instead: a buffer beside every clock mux and clock gate, and a spine from the core root to
every core gate (specification, Clock tree). The findings stand for the next design of the
tree. Cases 28 and 29 also bear on the built tree: no stage checks the depth below each gate,
and the SRAM trims can only add delay.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 34 18

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 26
     - The 0.3 ns reserve under ``scan_clk``'s 2.7 ns leaves out the 5%
       derate and the 1.12 wire scaling, and assumes a sharp edge at the
       clock port. With the 1.08 ns edge measured at the mux the latest
       flop comes to about 2.9 ns derated.
     - serious
     - Budget with derates and scaling, aim the mean near 2.1 ns, and state
       the clock ports' input transition.
     - Clock script
   * - 27
     - There is no skew budget. With the common point at the port, OCV
       alone takes about 0.23 ns of the 0.5 ns shift-mode limit, and gate
       against stand-in, tap loading and tree means add 0.25 to 0.3 ns.
     - serious
     - Write a skew budget term by term, tighten the small trees' means to
       0.05 ns and share each region's gates between its tap drivers.
     - Clock script
   * - 28
     - The tree builder does not guarantee exactly a branch and a leaf
       level below each gate, and padding has been dropped on that
       premise.
     - serious
     - Build the branch and leaf buffers by script, or bound the cluster
       diameter and switch off latency balancing, and fail the stage on any
       register not exactly three cells below its tap.
     - Clock stage
   * - 29
     - The SRAM offsets are fed 0.02 to 0.05 ns early with trims that can
       only add delay, and the delay-line pins come out about 0.1 ns late.
       The ping-pong's two pins have no feed.
     - serious
     - Feed each pin from a point 0.2 to 0.3 ns early and trim upward after
       measuring, with a table per pin.
     - Clock script
   * - 30
     - Cloned gates clocked at the tap take 0.65 ns from their enable
       paths, and the enable and test enable fan out to about 150 gates.
       The clones add about 100 latches for equivalence to match.
     - moderate
     - Buffer the enable nets, reuse each original gate as a clone, and
       check the netlist after the tree for equivalence.
     - equiv
   * - 31
     - The north-west bar crosses both delay lines, the double-width bars
       collide with the Metal5 grid, fixed nodes are off the site grid, and
       several build steps are missing from the command table.
     - moderate
     - Place the nodes from the actual macro placement on legal sites,
       reserve tracks between the Metal5 straps, and complete the table.
     - Clock stage
   * - 32
     - Early SRAM clocks launch read data early into about 350 capture
       bits, and the share of hold buffers is not estimated.
     - moderate
     - Estimate hold from the fast SRAM models before the build.
     - Clock script
