R20: a clock ECO on the late registers
======================================

Run R20 takes run R19's build up to the third timing round (``10_eco_3.odb``, the layout
of release 1.0.4) and adds a stage to ``make eco``: ``flow/10_clock_late.tcl``, whose
database (``10_clock_late.odb``) GDS, netlist, views, scripts and sign-off now read. Every
stage up to ``10_eco_3`` is R19's: their inputs' content is that of R19's commit, and
``make -t`` marked their outputs current in this build. The excerpts are in ``r20/``.

Cause
-----

On R19 the clock script failed at the slow corner on ``clk_core`` (3.026 ns latest against
3.0 ns) and on ``scan_clk`` in shift mode (3.184 ns against 2.7 ns). Read on R19's
extracted wires:

- The 18 latest ``clk_core`` registers hang below accumulator 2 on the update stage gate's
  ``clock_eco_side_0``, the clock ECO's copy for that side. Its driver
  ``clkbuf_4_10_0`` stands above the macro, and the net reaches the copy only round the
  macro's west end: 0.118 ns of wire at the copy's input, and 0.227 ns in the driver for
  its 0.275 pF.
- Every core clock gate gets its clock through a spine of ``sg13g2_buf_16`` from the core
  root buffer, one buffer every 450 um or less (``flow/7_cts.tcl``). A hop of 385 um took
  0.126 ns in the buffer and 0.013 ns in its wire (46 fF of wire, 16 fF of pin). The update
  stage gate's spine has seven such hops across the die, 1.02 ns in all, and the tree stage
  pads every core branch up to its latest branch.
- ``scan_clk`` passes its port buffer (``input52``, an ``sg13g2_buf_4``, 0.142 ns) before
  the clock muxes, so each register's ``scan_clk`` arrives 0.158 ns after its ``clk_core``.
  Sign-off's ``port_buffers`` item requires that buffer. Sized as ``sg13g2_buf_8`` it
  brings the mux outputs 0.036 ns earlier (0.376 against 0.412 ns), the other sizes less.

Fix
---

``flow/10_clock_late.tcl`` measures every register's latency at both corners and walks
each ``clk_core`` register later than 2.92 ns up its clock chain. It takes out a padding
buffer above it, or a spine buffer, which leaves its driver a hop of twice the length
(estimated at the buffer's delay less 0.03 ns); no two neighbours on one spine go. A
buffer whose driver stands across an SRAM from it gets a copy of that driver beside the
driver, fed from the same net, for itself alone (estimated at half the old wire's delay).
The estimates and checks are the clock ECO's: no register earlier than 2.50 ns, setup at
least -0.20 ns in the flow's view and hold at least 0.03 ns on the paths into and out of
the moved registers, and a delay cell in front of each scan input left under 0.10 ns of
hold. The scan_clk port buffer becomes an ``sg13g2_buf_8``. The changed nets are routed
again, as in the clock ECO.

The plan (``r20/clock_late.txt``):

=================================================  =========  ============  ==========================
Edit                                               Registers  Estimate      Setup and hold after (ns)
=================================================  =========  ============  ==========================
spine buffer above the update stage gate 0 out     594        -0.075 ns     +0.187, +0.051
spine buffer above the multiplier gate out         843        -0.087 ns     -0.184, +0.072
six padding buffers out                            3 to 94    -0.10 to      +0.175 or more,
                                                              -0.121 ns     +0.112 or more
own driver for ``clock_eco_side_0``                18         -0.059 ns     +0.216, +0.171
scan_clk port buffer to ``sg13g2_buf_8``           all        -0.036 ns     (shift mode only)
=================================================  =========  ============  ==========================

The six padding buffers stood above free registers, a leaf of the multiplier gate, the
observe-even gate and probe-table entry 7's amplitude gate. Refused: the padding above
multiplier registers whose setup would fall to -0.374 ns (22 registers, on paths among the
block's worst in the flow's view), and further spine buffers of the two gates, whose
earliest registers would pass the 2.50 ns floor. 118 scan inputs got an
``sg13g2_dlygate4sd1_1``, 105 of them for the two spine buffers. The stage took 11.1
minutes: 256 nets changed, three nets over the antenna ratio after the first route and none
after the repair round; the flow's view is unchanged (setup -0.286 ns, hold +0.005 ns).

The first attempt stopped at legalization: a delay cell in the packed rows beside the probe
table found its site 122 um away, over the stage's 100 um bound for clock cells. Delay cells
in front of scan inputs now have a bound of 200 um, since the longer wire only adds to the
hold they mend, on a shift path of 40 ns. The farthest in R20 is 132 um. Goals of 2.90 and
2.93 ns were planned and not run: 2.90 ns would also take the FFT gate's padding (3,634
registers) and 178 delay cells, 2.93 ns would leave ``scan_clk`` 0.012 ns under R13's
3.064 ns in the estimate.

Clock script
------------

=====================================  ======================  ======================
Slow corner                            R19                     R20
=====================================  ======================  ======================
``clk_core`` latest (mean)             3.026 ns (2.735 ns)     2.916 ns (2.718 ns)
``clk_core`` skew                      0.488 ns                0.422 ns
``scan_clk`` latest (mean), shift      3.184 ns (2.888 ns)     3.032 ns (2.830 ns)
``scan_clk`` skew, shift               0.488 ns                0.422 ns
``clk_fh``, ``clk_dac``, ``clk_obs``   2.675, 2.646, 2.654 ns  2.675, 2.646, 2.650 ns
SRAM offsets                           14 of 14                14 of 14
=====================================  ======================  ======================

The two spine buffers brought their gates' registers 0.09 and 0.11 ns earlier, more than
their estimates; the update stage gate 0 now spans 2.545 to 2.856 ns (R19: 2.626 to
3.026 ns) and the multiplier gate 2.494 to 2.835 ns (R19: 2.601 to 2.945 ns), read with a
probe session on the stage's database. The latest ``clk_core`` registers are now those of
probe-table entries 9 and 7 and of free registers at 2.91 ns, which the stage left alone.
``scan_clk``'s registers now come 0.116 ns after ``clk_core``'s latest. The 2.7 ns target
of ``scan_clk`` would need every ``clk_core`` register under about 2.58 ns, where their mean
is 2.718 ns.

Sign-off
--------

``make views`` and ``make views-commit`` ran on ``10_clock_late.odb`` (commit 0aa5cd3), then
``make signoff SIGNOFF_ARGS=--record`` at 0aa5cd3 in the same build; make found every stage
current. The command ends ``SIGNOFF PASS gourami_dpd: 30 passed; not applicable: frozen,
levels, faults, record`` (``r20/signoff.txt``; DRC took 49 minutes), and its figures are now
``runs/signoff.csv``:

- setup +0.003 ns in func at the slow corner (``u_spectral.first_pass`` to
  ``scaled_sum_e3[29]``, R19's path and figure), hold +0.050 ns at the fast corner in both
  modes (R19's path);
- electrical 19 of 19 (worst slew 0.552 ns at accumulator 0's ``A_DIN[2]`` against
  0.595 ns), clocks 16 of 16 (clock-pin slew 84.2 ps), antenna (OpenROAD's check), IR drop
  0.149% on VDD and 0.088% on VSS, power 140.79 mW at the typical corner (R19: 140.85 mW),
  LVS with the SRAMs as black boxes, DRC 862 rules with no marker (density not checked);
- bench 19 of 19, gate simulation 24 of 24, equivalence, coverage 100% of lines and 99.84%
  of branches, mutants 93.3% and 90.0% with R19's four survivors;
- 107,013 synthesized cells and 109,861 in the routed layout (R19: 109,747).

The project's scripts, run by ``make signoff`` after the command (``r20/scripts.txt``):

=====================  ============================================================
Script                 Result
=====================  ============================================================
floorplan check        pass, 15 of 15, placed 59.45%
clock script           fails at the slow corner in shift mode only: ``scan_clk``
                       3.032 ns against 2.7 ns; ``clk_core`` 2.916 ns passes, as do
                       the skews (0.422 ns in both modes), ``clk_fh`` 2.675,
                       ``clk_dac`` 2.646 and ``clk_obs`` 2.650 ns, the 14 SRAM
                       offsets and the hold buffers (2.42%); the fast corner passes
scan shift             pass, 8 chains of 1,279 flops, 1,343 bits flushed; its bad
                       run rejects the broken chain
four-state reset       pass, 5,412 core cycles, 744 DAC samples; its bad run rejects
                       the unknown pointer
views' read-back       passes all four views (largest +0.312 ns at ``fh_valid`` against
                       0.326 ns); its bad run rejects the slow view read at the fast
                       corner (132 port checks over the limit)
strict antenna check   fails at R19's gate and figure: 201.9 against 200
                       (Ant.b_Metal3, 10 markers over Metal3 to TopMetal2) at the
                       coefficient memory's ``A_DIN[51]``, and no other
                       (``r20/antenna.txt``); its bad cases behave as they must
=====================  ============================================================

The hold buffers' share counts cells named ``hold*`` only. The clock ECOs' 153 delay cells
in front of scan inputs (35 of R18's stage, 118 of this one) are not among them; with them
the share is 2.55%, read with a probe session on this database.

``make liberty-revisions VIEWS_RUN=R20``: with the kit's cell Liberty (revision 0.1.4) the
block's worst setup is -0.286 ns on the path that sign-off passes at +0.003 ns; hold passes
in both revisions, +0.005 ns for the block at the fast corner in 0.1.4 (0.1.3: +0.050 ns)
and +0.048 ns at ``scan_in[2]``. ``make integration-notes VIEWS_RUN=R20`` regenerated the
integration guide's figures.

``.ci/run`` with an empty ``HOME`` on a clean clone of 0aa5cd3 passed in 8 minutes, beside
the sign-off run.

Repeat
------

A second run of the stage, started by hand at its fixed thread counts in another checkout
of 0aa5cd3 on copies of R19's ``10_eco_3.odb`` and its extraction, wrote a plan and a
``10_clock_late.def`` equal to this build's byte for byte. That session stopped at the
layout picture, since it was started outside make without the offscreen display setting,
so its database and extraction were not compared.

What is open
------------

- ``scan_clk``'s insertion, 3.032 ns against 2.7 ns in shift mode.
- The tree stage still lays its spines with a buffer every 450 um or less; this stage takes
  out spine buffers only where registers are late. A new run from the tree stage would
  need the spacing there, and was not made.
- Setup at sign-off has no margin (+0.003 ns), and the flow's view reads -0.286 ns on the
  same path.
