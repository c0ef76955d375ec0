Gourami-DPD interface
=====================

``gourami_dpd`` takes a stream of IF samples from the framer on ``clk_fh``,
predistorts it and sends one sample per ``clk_dac`` cycle to the DAC. It
reads the monitor ADC on ``clk_obs`` and adapts its own coefficients from
what it observes. Configuration travels in the framer stream as flagged
beats, so the block has no register port, and no register can be read back.
The maths, number formats and block schedule are in the specification.

Ports
-----

Every data port is sampled or launched at the rising edge of its clock and
is registered in a flop next to its pin.

.. list-table::
   :header-rows: 1
   :widths: 14 8 7 11 10 50

   * - Port
     - Direction
     - Width
     - Clock
     - Reset value
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     -
     - Main clock, 122.88 MHz, from the chip clock tree
   * - ``clk_fh``
     - in
     - 1
     -
     -
     - Framer recovered clock, 61.44 MHz, asynchronous to the others
   * - ``clk_dac``
     - in
     - 1
     -
     -
     - DAC data clock, 30.72 MHz, locked 1:4 to ``clk_core`` at an unknown
       phase
   * - ``clk_obs``
     - in
     - 1
     -
     -
     - Monitor ADC clock, 30.72 MHz, asynchronous to the others
   * - ``scan_clk``
     - in
     - 1
     -
     -
     - Tester clock, 25 MHz, used in shift mode only
   * - ``rst_core_n``
     - in
     - 1
     - asynchronous
     -
     - Reset of the ``clk_core`` domain, active low
   * - ``rst_fh_n``
     - in
     - 1
     - asynchronous
     -
     - Reset of the ``clk_fh`` domain, active low
   * - ``rst_dac_n``
     - in
     - 1
     - asynchronous
     -
     - Reset of the ``clk_dac`` domain, active low
   * - ``rst_obs_n``
     - in
     - 1
     - asynchronous
     -
     - Reset of the ``clk_obs`` domain, active low
   * - ``fh_valid``
     - in
     - 1
     - ``clk_fh``
     -
     - ``fh_data`` holds a beat
   * - ``fh_ready``
     - out
     - 1
     - ``clk_fh``
     - 0
     - The block accepts a beat at this edge
   * - ``fh_data``
     - in
     - 32
     - ``clk_fh``
     -
     - Beat, with its kind in bits 31:28
   * - ``dac_valid``
     - out
     - 1
     - ``clk_dac``
     - 0
     - ``dac_data`` holds an output sample
   * - ``dac_data``
     - out
     - 16
     - ``clk_dac``
     - 0
     - Output sample, two's complement
   * - ``adc_data``
     - in
     - 14
     - ``clk_obs``
     -
     - Monitor ADC sample, two's complement, one every cycle
   * - ``scan_mode``
     - in
     - 1
     - static
     -
     - 1 in shift mode, 0 in functional mode
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     -
     - 1 while the scan chains shift, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - ``scan_clk``
     -
     - Scan chain inputs, one per chain
   * - ``scan_out``
     - out
     - 8
     - ``scan_clk``
     - not defined
     - Scan chain outputs, one per chain

The external delays below are those that the block is timed against.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External delay
   * - ``fh_valid``, ``fh_data``
     - ``clk_fh``
     - input, 7.3 ns
   * - ``fh_ready``
     - ``clk_fh``
     - output, 7.3 ns
   * - ``dac_valid``, ``dac_data``
     - ``clk_dac``
     - output, 13.0 ns
   * - ``adc_data``
     - ``clk_obs``
     - input, 16.3 ns
   * - ``scan_in``, ``scan_out``
     - ``scan_clk``
     - input and output, 12.0 ns, shift mode only

The data buses sit on the south edge in the order framer, DAC, ADC from
west to east. Each bus runs in ascending bit order from west to east with its
strobes on its west side. Clocks, resets and scan ports are on the west edge.

Clocks and resets
-----------------

All four functional clocks must run for the block to work. ``clk_dac`` must
stay locked to ``clk_core``, because the output buffer takes exactly 224
samples per 896 ``clk_core`` cycles and has no rate adaptation.

Each domain has its own active-low reset. Assertion takes effect at once,
except for the DAC side of the output buffer and the ingress FIFO. The DAC
side and the FIFO's core side take the assertion at the second or third rising
edge of their own clock, so that the DAC and the core never sample a clear
between edges, and the FIFO's framer side is cleared just after its core side.
Release takes effect on the second or third rising edge of the domain's own
clock, so that clock must run while the reset is asserted and released. A
structure that crosses two domains (the ingress FIFO, the output buffer and
the observation buffer) is cleared on both sides when the reset of either side
is asserted. While ``scan_mode`` is high every internal reset is held inactive. You may
assert the resets in any combination and order. Each must be held for at
least its minimum length, with every clock running. The specification,
section Resets, gives each reset's minimum length, what it clears and what
the ports show while and after it acts.

No port accepts a transfer while the logic behind it is in reset.
``fh_ready`` is low while the ``clk_fh`` side or the core is in reset, from
the third ``clk_core`` edge after the assertion at the latest, and during the
coefficient initialization that follows a core reset.
``dac_valid`` falls at the ``clk_dac`` edge given under DAC interface and
stays low while either side of the output buffer is in reset.
After shift mode, assert every reset before you use the block again.

Framer interface
----------------

A beat is transferred at each rising edge of ``clk_fh`` at which
``fh_valid`` and ``fh_ready`` are both high. ``fh_ready`` does not depend on
``fh_valid``. The beats enter an eight-beat FIFO, and ``fh_ready`` is low
only while that FIFO is full and during the resets described above.

The flag bits ``fh_data[31:28]`` give the kind of each beat. A sample beat
has all four flags at zero and carries two 14-bit two's complement samples,
the earlier in ``fh_data[13:0]`` and the later in ``fh_data[27:14]``. Every
other beat is a configuration beat.

Contract
~~~~~~~~

The block is built for a framer that keeps to this contract, and the latency
is specified only under it:

* Sample beats come at the DAC sample-pair rate, 15.36 million beats a
  second. That is one beat every eight ``clk_core`` cycles and, on average,
  one every four ``clk_fh`` cycles. The framer's rate equals the DAC rate on
  average, because both derive from the fronthaul reference.
* The nominal times of the sample beats are evenly spaced, 65.1 ns apart,
  at any phase. Each sample beat is presented at the first rising edge of
  ``clk_fh`` at or after its nominal time.
* At most one configuration beat, malformed ones included, comes between
  two sample beats.

Under the contract ``fh_ready`` stays high outside resets, the FIFO never
fills, and every beat is accepted at the edge at which it is presented.

Breaking the contract
~~~~~~~~~~~~~~~~~~~~~

The block anchors its block schedule to the first sample that it receives
after a reset or a restart. Once in every block period (896 ``clk_core``
cycles), at an instant midway between two expected sample beats, it compares
the number of samples received since the anchor with the number expected.
Any difference, of one beat or more, early or late, restarts the schedule.

A restart stops the schedule and discards every block in the pipeline.
``dac_valid`` falls, and samples that were accepted but not yet sent are
lost. The observation in flight is lost as well. The averaging set being
collected goes on only if the first observation window after the restart
lies exactly a whole number of block pairs after the last one before it, at
the same OBS_DELAY and with no ``clk_obs`` reset in between. The new anchor
falls at an arbitrary point of the sample stream, so this seldom holds, and
you should expect the set to be discarded. An update pass in progress stops
without a commit, and the words that it has written take effect at the next
swap. The specification, section Schedule restart, gives which set is
discarded after a stopped pass. Registers, probe entries, coefficients and
partial packets are kept, and ``fh_ready`` stays high. The schedule anchors
again on the next sample received, and ``dac_valid`` rises with the output
of that sample at the fixed latency, so the DAC gets no samples for about
one latency. Probe tones start again with the rotation of block 0.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - What the framer does
     - What the block does
     - What the DAC sees
   * - Presents sample beats late and catches up before the next check,
       each beat at most 58 ``clk_core`` cycles late. A beat's lateness
       counts from its nominal time.
     - Takes the beats in their places, no restart
     - An unbroken stream. Each late beat's own latency is shorter by its
       delay.
   * - Presents a beat more than 58 ``clk_core`` cycles late and catches up
       before the next check
     - May compute the block from an input sample that has not yet arrived,
       no restart
     - An unbroken stream. The samples of that block are not specified.
   * - Gains or loses a beat or more against the schedule and keeps the
       difference until the next check, for example from a frequency
       offset, a lost or extra beat, or a ``clk_fh`` reset that lost beats
     - Restarts at the next check, at most one block period (7.3 µs) after
       the slip
     - ``dac_valid`` falls, and rises again with the first sample received
       after the restart
   * - Stops sending sample beats across a check
     - Restarts at the check and waits for the next sample
     - ``dac_valid`` falls and stays low until the output of the first
       sample after the stall
   * - Sends more than one configuration beat between two sample beats
     - Takes every beat, and the sample beats behind them are delayed
     - As for a late beat, or as for a slip if the framer has not caught up
       by the next check

Configuration packets
---------------------

A configuration packet is one register write beat, four coefficient beats or
three probe beats. Sample beats and configuration beats of other kinds may
come between the beats of one packet. Configuration beats act in the order in
which they are accepted. They never change a sample beat, and under the
contract they never delay one.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Flags [31:28]
     - Kind
     - Fields
   * - ``0000``
     - sample
     - [27:14] later sample, [13:0] earlier sample
   * - ``1000``
     - register write
     - [27:16] address, [15:0] value
   * - ``1001``
     - coefficient
     - [27:26] beat index, [25:23] zero, [22:16] bin, [15:0] half-word
   * - ``1010``
     - probe
     - [27:26] beat index, [25:22] zero, [21:16] entry, [15:0] half-word
   * - any other
     - malformed
     - dropped

Registers
~~~~~~~~~

A register write beat writes one register, and the new value takes effect
within 16 ``clk_core`` cycles of the beat's acceptance. Bits of a CONTROL
value that no field uses are ignored.

.. list-table::
   :header-rows: 1
   :widths: 9 12 16 7 8 48

   * - Address
     - Register
     - Field
     - Bits
     - Reset
     - Meaning
   * - 0x000
     - CONTROL
     - ``update_enable``
     - 0
     - 0
     - 1 lets the update write new coefficients and commit them
   * -
     -
     - ``probe_enable``
     - 1
     - 0
     - 1 adds the enabled probe tones to the output
   * -
     -
     - ``observe_enable``
     - 2
     - 0
     - 1 observes every second block and collects averaging sets
   * -
     -
     - ``average_length``
     - 6:4
     - 4
     - L, where an averaging set holds 2^L observed blocks. 0 acts as 1.
   * -
     -
     - ``step``
     - 11:8
     - 4
     - s, where the update step is 2^-s
   * - 0x001
     - COMMIT
     - any value
     - 15:0
     -
     - Writing requests a coefficient swap
   * - 0x002
     - OBS_DELAY
     - ``delay``
     - 8:0
     - 0
     - Monitor path delay in samples (see ADC interface)

The reset value of CONTROL is 0x0440.

Coefficient packets
~~~~~~~~~~~~~~~~~~~

A coefficient packet writes the word of one bin, four half-words in beats
with indices 0, 1, 2 and 3 in that order and one bin number. Each half-word
is 16-bit two's complement in Q2.13, so 8192 is 1.0.

.. list-table::
   :header-rows: 1

   * - Beat index
     - Bins 1 to 127
     - Bin 0
     - Word bits
   * - 0
     - ``H1`` real
     - ``H1`` at DC
     - 63:48
   * - 1
     - ``H1`` imaginary
     - ``H2`` at DC
     - 47:32
   * - 2
     - ``H2`` real
     - ``H1`` at Nyquist
     - 31:16
   * - 3
     - ``H2`` imaginary
     - ``H2`` at Nyquist
     - 15:0

Beat 3 completes the packet and queues its word for the coefficient memory.
The word is in the inactive copy at most 9 ``clk_core`` cycles after its
last beat is accepted, so a swap takes every word completed 9 cycles or more
before cycle 894 of the block period (specification, Block schedule).
A beat with index 0 always starts a new packet and drops an unfinished one.
A beat with index 1 to 3 that does not follow the previous index with the
same bin is dropped together with the unfinished packet. In each bin ``k``
the block forms ``Y[k] = H1[k]·X[k] + H2[k]·X2[k] + P[k]``, where ``X2`` is
the spectrum of the squared samples scaled by 2^-13. For flat coefficients,
taken as integers, the output is therefore ``(H1·x + H2·x²/8192) / 8192``,
with the rounding and clamping that the specification gives.

A completed word goes to the inactive copy of its bin and changes nothing at
the DAC until a swap makes it active. A swap is requested by a write to
COMMIT, and the update requests one at the end of each pass that it writes.
The swap takes place at the start of the next block period, or at once while
the schedule is stopped. It makes active exactly the words written since the
previous swap. Several requests before one block boundary give one swap, and
a swap with no word written changes nothing.

Samples and blocks are counted from the anchor, which is sample 0, and
block ``n`` carries new samples ``224n`` to ``224n + 223``. If the COMMIT
beat is accepted at least eight sample beats before the beat that carries
new samples 174 and 175 of block ``n``, the new words are used from block
``n`` on. If it is accepted less than eight beats before that beat, they are
used from block ``n`` or from block ``n + 1``. A full load of 128 packets
needs at least 512 sample-beat intervals (33.3 µs) under the contract.

Probe packets
~~~~~~~~~~~~~

A probe packet writes one entry of the probe table, which has
``PROBE_COUNT`` entries (a build parameter between 16 and 48).

.. list-table::
   :header-rows: 1

   * - Beat index
     - Half-word
   * - 0
     - Amplitude ``A``, real part, two's complement
   * - 1
     - Amplitude ``A``, imaginary part, two's complement
   * - 2
     - [15] enable, [14:7] ignored, [6:0] bin

Beat 2 completes the packet and replaces the whole entry at once. The
ordering rules are those of coefficient packets. With ``probe_enable`` set,
bin ``k`` (1 to 127) gets the rotated amplitude of the lowest-numbered enabled
entry whose bin is ``k``. An entry for bin 0 adds nothing. A probe of
amplitude ``A`` adds a tone of amplitude ``|A|/2`` LSB at ``dac_data``, at
``k`` times 120 kHz.

Malformed beats
~~~~~~~~~~~~~~~

These beats are malformed and are dropped:

* a beat whose flags are none of the four kinds above,
* a register write to an address above 0x002, or to OBS_DELAY with a 16-bit
  value, unused bits included, above its largest accepted value,
* a coefficient beat with a nonzero bit in [25:23],
* a probe beat with beat index 3, a nonzero bit in [25:22], or an entry
  number not below ``PROBE_COUNT``.

A malformed coefficient or probe beat also drops the unfinished packet of
its own kind. Any other malformed beat changes nothing. No port shows that a
beat was dropped, and a malformed beat counts as a configuration beat in the
contract.

DAC interface
-------------

While ``dac_valid`` is high, ``dac_data`` carries one output sample per
``clk_dac`` cycle, in time order and without gaps. The samples use the scale
of the input, so with the identity coefficients and no probe ``dac_data``
equals the input sample within the rounding of the two transforms.
``dac_valid`` rises with the output of the first sample received after a
reset or a restart and then stays high. It falls at a reset or a restart
and stays low until that sample, and after a ``clk_dac`` reset until the next
block. ``dac_data`` is zero while ``dac_valid`` is low.

The port is cleared at a ``clk_dac`` edge, never between edges. When
``rst_dac_n`` or ``rst_core_n`` is asserted, ``dac_valid`` and ``dac_data``
clear at the third rising edge of ``clk_dac`` after the assertion, or at the
fourth if the assertion meets an edge. Up to and including that edge the
DAC takes whole samples with ``dac_valid`` high, and from the next edge it
sees ``dac_valid`` low and ``dac_data`` zero. At power-on the port is unknown until it clears.

The latency of a beat runs from the ``clk_fh`` edge that accepts it to the
``clk_dac`` edge that launches its earlier sample. It is at most 2,048
``clk_core`` cycles under the contract. With a phase-stable ``clk_fh`` every
beat has the same latency within one ``clk_dac`` period (4 ``clk_core``
cycles), across resets, restarts and clock phases. With a ``clk_fh`` that
drifts against ``clk_core``, the beats of a run differ by up to one
``clk_fh`` period, and every beat lies within 1,817 to 1,826 cycles. The
specification, section Latency and rate, derives these figures.

ADC interface
-------------

``adc_data`` is captured at every rising edge of ``clk_obs``, one sample per
cycle, with no valid strobe. While ``observe_enable`` is set, every second
block is observed. Its observation window is 256 consecutive ADC samples,
placed from the count of captured samples at the launch of the block's
first new sample, so that it lines up with the block's 256 output samples
(the 224 new ones and the 32 sent before them) delayed by OBS_DELAY.

OBS_DELAY is the delay of the monitor path in whole samples, from the launch
of a sample at ``dac_data`` to its capture from ``adc_data``, with the DAC,
laser, receiver and ADC included. Set it to the measured delay, rounded to
the nearest sample. Its largest accepted value is in the specification,
section Latency and rate.

Because ``clk_obs`` is asynchronous, the window slides by one sample against
the schedule from time to time, and every averaging set that spans a slide
is discarded. A set lasts 2^(L+1) block periods of 7.29 µs, and the share
of sets discarded is about the set length divided by the time between
slides. At 20 ppm between ``clk_obs`` and ``clk_dac`` a slide comes about
every 1.6 ms, so about 14% of the sets are lost at L = 4 and nearly all at
L = 7. Between slides the same drift turns the phase of the link response
by a fraction of a sample. The averager measures that phase from each set
with broadband traffic. A set that it cannot measure writes nothing once a
set has passed the check and been kept since the core reset or since the
last change of OBS_DELAY by more than 7 samples, and is turned by the
identity phasor before that (specification, Delay slope).

Scan
----

In shift mode (``scan_mode`` and ``scan_en`` high) ``scan_clk`` clocks every
flop of the block through the clock multiplexers, the internal resets are
inactive and the memories are disabled. Eight chains run from ``scan_in`` to
``scan_out``, balanced within 10% of each other. In functional mode hold
``scan_mode`` and ``scan_en`` low.

Requests that meet
------------------

Configuration write and update write on one bin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Between two swaps a coefficient packet for bin ``k`` wins over the update,
whichever comes first. If the update wrote bin ``k`` first, the packet
overwrites it. If the packet came first, it marks bin ``k`` as configured,
and the update skips bin ``k`` until the next swap clears the mark. The update
never writes bin 0.

Swap against a running load
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Swaps happen only at the start of a block period, so every block reads one
copy of each word and never mixes two copies of one word. A swap activates
the words written since the previous swap, whoever wrote them. A load that
spans a swap therefore reaches the output word by word, and each block uses
for each bin the last copy committed before it.

To have a whole load change at one block boundary, clear
``update_enable``, wait five block periods (36.5 µs) for a running pass to
end, send every packet with no COMMIT between them, and then write COMMIT.
All words of the load then become active at the same boundary. Set
``update_enable`` again afterwards.

COMMIT during an update pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The swap takes place at the next block boundary as usual. The bins that the
pass has written so far, and any configured bins, become active there. The
pass goes on with its remaining bins and its own request at the end
activates them. A bin configured before the COMMIT and not yet reached by the
pass is no longer marked after the swap, so the pass updates it, starting
from the configured value.

Two writes to one coefficient word
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Between two swaps the last completed packet for a bin wins. COMMIT acts after
every packet completed before it, since configuration beats act in order.

Probe write during a spectral pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An entry is replaced whole at beat 2. Bins that the spectral pass has
already looked up in that block use the old entry, and later bins use the
new one. A tone moved from one bin to another can therefore appear in both
bins, or in neither, in the block during which the write lands. A write
accepted before the beat that carries new samples 174 and 175 of block ``n``
applies to the whole of block ``n``. A change of ``probe_enable`` behaves in
the same way. The order of probe writes is otherwise free.

CONTROL write while a set is collected
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fields are taken at fixed cycles of the block period (specification,
Block schedule), so a write never changes a set or a pass half way:

* ``average_length`` is taken at cycle 616 of the period that accumulates
  the set's first observation (period ``n+2`` for an observed block ``n``).
* ``update_enable`` and ``step`` are taken at cycle 880 of the period that
  completes the set.
* ``observe_enable`` is taken at the start of each even block. Clearing it
  pauses the set being collected, and setting it again resumes the same set.
* ``probe_enable`` acts as a probe write (see above).

A change of OBS_DELAY discards the set that holds the first window placed
after it, as for any slide, also when it is written while the schedule is
stopped. Only the first window after a core reset has nothing to be
compared with.

Coefficient packet interleaved with a probe packet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The parser keeps one unfinished packet of each kind, so a coefficient packet
and a probe packet may interleave beat by beat, with register writes and
sample beats between them, and both complete. Their order is free. Two
packets of one kind cannot interleave, because index 0 of the second drops
the first.

FIFO full
~~~~~~~~~

When the FIFO holds eight beats ``fh_ready`` is low and the framer keeps its
beat, so no beat is lost or repeated. This cannot happen under the contract,
because the core empties the FIFO faster than beats arrive and coefficient
words wait in a queue of their own. Configuration bursts cannot fill it
either, since the core takes a configuration beat in every ``clk_core``
cycle. A framer that breaks the contract with sample beats at every
``clk_fh`` edge and a fast ``clk_fh`` brings ``fh_ready`` low, and the
schedule then restarts at its checks (see Breaking the contract).

Resets against traffic
~~~~~~~~~~~~~~~~~~~~~~

A beat in flight at a reset is lost whole or taken whole, never in part:

* ``fh_ready`` falls when the FIFO's framer side is cleared. That follows the
  clear of its core side at the second or third rising edge of ``clk_core``
  after ``rst_fh_n`` or ``rst_core_n`` is asserted. A beat transferred before
  ``fh_ready`` falls is lost with the other beats in the FIFO. A beat that the
  framer presents after that stays with the framer and is transferred after
  ``fh_ready`` rises, including a beat presented at the first edge after the
  release.
* Beats in the FIFO are lost at either reset. At a ``clk_fh`` reset the
  FIFO's core side clears at the second or third rising edge of ``clk_core``
  after the assertion, and a beat that the core has taken from the FIFO before
  then is carried out in full. A core reset loses it.
* A coefficient word and a probe entry are written whole or not at all.
* At a ``clk_dac`` reset the DAC sees whole samples with ``dac_valid`` high
  and then ``dac_valid`` low (see DAC interface for the edge), and no sample
  is repeated when it rises again.
* At a ``clk_obs`` reset the ADC samples are not captured, and the
  observation in flight and the next observation are discarded with their
  sets. The next observation is discarded only if a window was placed before
  the reset since the last core reset, in this run of the schedule or an
  earlier one.
* A packet cut by a ``clk_fh`` reset completes only if its remaining beats
  follow in order. A core reset drops every unfinished packet.
