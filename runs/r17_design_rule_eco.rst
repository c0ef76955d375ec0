R17: run R16's route with the ECO's design-rule buffers
=======================================================

Run R17 takes run R16's routed database (``9_route.odb``, the layout of main's RTL with the
padded global placement) and runs the ECO's two rounds again with the design-rule step
that commit f778d3c adds to ``flow/10_eco.tcl``. Every stage before the ECO is R16's, built
by the flow of commit 721aba5, whose stages equal main's. The excerpts are in ``r17/``.

Cause
-----

R16's partial sign-off failed one electrical item: a slew of 3.362 ns against 2.507 ns at
``u_averager.g_multiplier[4].u_multiplier.b_q[8]_reg/D``. Its driver ``_131208_`` is an
``sg13g2_a22oi_1`` at x 2,132 um, y 733 um, and the register sits at x 2,304 um, y 317 um:
about 590 um of wire (0.26 pF) behind the smallest drive of a gate that has no larger size
in the kit. The path has 1.19 ns of setup to spare, so the ECO plan, which only resizes the
cells of failing paths, never reached it.

Fix
---

Each ECO round now reads the slew and capacitance checks at the slow corner on the
extracted wires, after the plan's resizes, with the design's transition limit set to
2.2 ns for that reading, short of the cells' 2.507 ns. Every net with a pin over it gets an
``sg13g2_buf_4`` that takes all of the net's loads, placed on the driver and legalized with
every other cell held; a buffer moved more than 20 um from its driver, a clock net, a net
without a cell driver and an unparsed report line stop the stage. The router then routes
the changed nets again with the resized cells' nets.

ECO
---

``r17/route_eco.txt`` has the stage lines. Round 1's plan is R16's, since its inputs did
not change; round 1 itself ran on a copy of ``flow/10_eco.tcl`` that differs from f778d3c's
in two comment lines.

- Round 1: 56 resizes and 52 cells pushed aside, as in R16, and four buffers: on
  multiplier 4's ``b[8]`` and ``b[4]``, on the enable of the averager's even observation
  gate and on ``g_pair[0].sum[3]``, each legalized 4.3 to 6.2 um from its driver. 281 nets
  were routed again; one net over the antenna ratio was repaired in the second antenna
  round. Routed: setup -0.285 ns, TNS -2.8 ns, hold +0.034 ns in the flow's view, 13 slew,
  capacitance or fanout misses (R16: -0.265 ns, 15 misses). 22.1 minutes.
- Round 2: 3 resizes of 83 tried and 3 cells pushed aside; no net over 2.2 ns, so no
  buffer. Routed: setup -0.286 ns, TNS -2.8 ns, hold +0.034 ns, 13 misses. 12.1 minutes.

The 13 misses that the flow counts after round 2 are all fanout items, none slew or
capacitance (``r17/flow_design_rules.txt``). The three largest, read pin by pin, have eight
logic loads and five, four and two antenna diodes; sign-off counts diodes as capacitance
and not as fanout.

The picture is ``r17/routed.png``, after the second round.

Sign-off
--------

``make views`` built the views from the second round's database and ``make views-commit``
copied them into ``views/`` (commit 08ec8a9). ``make signoff SIGNOFF_ARGS=--record`` then ran
at 08ec8a9 in the same build; make found every stage current, so it ran the sign-off
command and the project's scripts only. It took 1 h 43 min: the sign-off command 91
minutes, DRC running for 74 of them, then 11 minutes of scripts. The command ends
``SIGNOFF PASS gourami_dpd: 30 passed; not applicable: frozen, levels, faults, record``
(``r17/signoff.txt``), and its figures are now ``runs/signoff.csv``:

- setup +0.003 ns in func at the slow corner (``u_spectral.first_pass`` to
  ``scaled_sum_e3[29]``), hold +0.061 ns at the fast corner in both modes
  (``u_averager.increment_y_re[0]`` to ``increment_y_re[9]``'s scan input);
- electrical 19 of 19: the worst slew is 0.552 ns at accumulator 0's ``A_DIN[2]`` (its limit
  0.595 ns), and the fanout items that the flow counts carry no miss in sign-off's count;
- crossings 11 of 11, clocks 16 of 16 (clock-pin slew 84.2 ps at worst), routing, antenna,
  parasitics, grid, IR drop 0.15% on VDD and 0.09% on VSS, power 141.30 mW at the typical
  corner, LVS (SRAMs as black boxes), DRC (862 rules, no marker; density not checked);
- bench 19 of 19 (55 s), gate simulation 24 of 24, equivalence, coverage 100% of lines and
  99.84% of branches, mutants 93.3% and 90.0% with the four survivors of R16;
- 107,013 synthesized cells and 108,720 in the routed layout.

The project's scripts (``r17/scripts.txt``):

=====================  ============================================================
Script                 Result
=====================  ============================================================
floorplan check        pass, 15 of 15, placed 59.45%
clock script           fails in func and shift mode at the slow corner, as in R16:
                       ``clk_core`` 3.537 ns latest and 1.003 ns skew, ``clk_fh``
                       2.938 ns, ``clk_obs`` 2.766 ns, ``scan_clk`` 3.695 ns and
                       1.004 ns; SRAM offsets 14 of 14 and hold buffers 2.43% pass;
                       the fast corner passes
scan shift             pass, 8 chains of 1,279 flops, 1,343 bits flushed; its bad
                       run rejects the broken chain
four-state reset       pass, 5,412 core cycles, 744 DAC samples; its bad run rejects
                       the unknown pointer
views' read-back       fails in three of four views, on the three reset inputs only;
                       its bad run rejects the slow view read at the fast corner
=====================  ============================================================

The read-back's failures come from the reset constraints, not from the layout: the reset
ports took a launch clock after release 1.0.1 (so that the bound times the two
synchronizers that take a raw reset at a data input), and the Liberty views turn each
port's ``set_max_delay -ignore_clock_latency`` bound into a setup arc against that clock.
The views' README gives the figures, and the integration guide the bound that a chip must
apply instead.

``make liberty-revisions VIEWS_RUN=R17`` stopped at first on the reset ports, whose hold
figure is ``none``; its generator now leaves such ports out of that column and lists them.
With the kit's cell Liberty (revision 0.1.4) the block's worst setup is -0.286 ns on the
path that sign-off passes at +0.003 ns, and hold passes in both revisions (+0.051 ns at
``scan_in[1]`` in shift mode at the fast corner, where R13 read -0.049 ns at ``scan_in[0]``).

The clock script's latest branch
--------------------------------

``r17/clock_latest_branch.txt`` reads the clock path to the latest ``clk_core`` register,
``u_averager.capture[43]_reg`` (3.746 ns in that report, as a hold check's capture clock;
the clock script reads 3.537 ns). The gate
``u_averager.g_capture[2].u_capture_gate.u_cell`` (an ``sg13g2_slgcp_1``) stands at x 2,521
um, y 631 um, in the channel above accumulator 2, and its only load, the first delay
buffer of its branch, at x 2,537 um, y 415 um, below it. The macro is flush with the east
edge, so the wire runs round its west end: 0.189 pF, a 1.188 ns edge, 0.953 ns in the gate
and 0.458 ns in the next buffer. Every other clock gate's edge is under 0.23 ns. The gate's
branch was estimated at 2.417 ns in the tree stage and padded to the tree's target there.
The next latest registers are schedule copies 0, 2 and 3 at up to 3.213 ns, which the
repair stage delays on purpose; the design review's case 11 counts them in the skew.

Clean build
-----------

A clean clone of 08ec8a9 with an empty build folder ran ``make eco`` (2 h 45 min) and then
``make views`` (9 minutes) while the sign-off above ran (``r17/clean_build.txt``).
``1_synth.v``, ``6_place.def``, ``9_route.def``, both ECO plans, ``10_eco_1.def``,
``10_eco_2.def`` and ``final.v`` are equal byte for byte to those of R16's and R17's build,
the extractions differ only in their date line, the GDS files first differ at byte 18,
in the library header, and KLayout's ``LayoutDiff`` finds the layouts equal; the eight
views built there equal the committed ones. The global route took 80.1 minutes and the
detailed route 27.3, against 92 and 37 in R16's build. The sign-off command was not run on
that build.

What is open
------------

- The clock script: the capture gate's wire round accumulator 2, the schedule copies'
  delayed clock, and the small trees padded to a ``clk_core`` mean of 2.743 ns, which
  leaves ``clk_fh`` and ``clk_obs`` over 2.7 ns. Each needs the tree and a new route.
- The views' read-back at the reset inputs.
- Setup in the kit's Liberty (-0.286 ns) and at sign-off (+0.003 ns): no margin is left for
  a change of the layout.
