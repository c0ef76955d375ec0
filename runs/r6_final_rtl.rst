R6: the RTL of the closure work, with the tree of run C2
========================================================

Run R6 is ``make route`` on commit ccb8d02 from a clean build folder: the RTL with the
delay-slope fixes (held angle turned at window moves and at changes of OBS_DELAY, restart
rules, the observation reset fix), and the flow of run C2 with early leaves padded to the
core mean and the small trees held to it. The whole ``signoff run signoff/gourami_dpd.toml``
ran on its routed database, and ``make -k clocks``, ``make views`` and ``make views-check``
on the same database. The excerpts are in ``r6/``.

Flow
----

==============================  ==============  ==============
Figure                          R5              R6
==============================  ==============  ==============
Synthesized cells               106,709         106,582
Placed cells                    99,088          99,311
Placed utilization              59.3%           59.4%
Placed WNS, ideal clocks        -0.231          -0.302
Repair after the tree (func)    -0.996 to       -1.020 to
                                -0.294          -0.346
Global route WNS, repaired      -0.369          -0.496
Antenna nets after rounds       26, 5, 0        23, 2, 1, 0
Router markers                  23              0
Setup, sign-off                 +0.109          -0.349
Hold, sign-off                  +0.053          +0.036
==============================  ==============  ==============

The global route read -3.718 ns after its first route, -0.629, -0.485 and -0.496 ns after
the full routes of its three repair rounds, with no overflow from the first round on
(``r6/stages.txt``). The third round's repair read -0.575 ns before its full route: its hold
repair cost setup.

Worst paths
-----------

At global route (``r6/global_route_worst_path.txt``) the worst path runs from
``u_averager.slope_sum_re[41]_reg`` through the delay slope's zero test (``sum_mask == 0``)
into ``cordic_angle[14]_reg``. Three of its gates are the kit's weakest: an ``o21ai_1``, a
``nand4_1`` and a ``nor4_2`` each drive 67 to 87 fF of wire with 1.1 to 1.35 ns edges and
take 1.1 to 1.6 ns each. In sign-off (``r6/worst_setup_path.txt``) the worst path is the
slope's vectoring, ``u_averager.cordic_x[9]_reg`` to ``slope_phasor_re[15]_reg``: the
register (``sg13g2_sdfrbpq_1``) and the ``inv_1`` after it each drive 179 fF with 1.1 ns
edges and take 2.5 ns between them. 18 endpoints miss, by 1.779 ns in all.

Setup repair sizes cells and splits loads, but does not buffer a long wire with one load,
and the kit's slew limit (2.507 ns at the slow corner) is far above these edges, so
``repair_design`` sees nothing to fix. Three pins still break that limit at sign-off, the
worst ``u_averager.u_update.step1_im[3]_reg/D`` at 2.617 ns.

Routing
-------

The detailed route ended with no markers. Antenna repair took three rounds (23, 2 and 1
nets) and left none. Sign-off finds one open: ``_096524__20_net``, the tie-high of eight
assembler reset pins, reaches the antenna diode ``ANTENNA_81`` (Metal1 at 2,270.9, 73.7 µm)
with no wire, so routing and LVS fail on it and its parasitics are partial. The diode was
placed by the route stage's antenna repair, and the router's own check did not report the
open.

Clock script
------------

At the slow corner (``r6/clocks.txt``):

=========================  ==============  ==============  ==============  ==========
Figure                     R5              C2              R6              Limit
=========================  ==============  ==============  ==============  ==========
``clk_core`` mean, latest  3.409, 3.628    2.576, 2.961    2.724, 3.287    3.0
``clk_core`` skew          0.506           0.637           0.776           0.6
``clk_fh`` latest          3.395           2.531           2.626           2.7
``clk_dac`` latest         3.409           2.742           2.724           2.7
``clk_obs`` latest         3.385           2.680           2.796           2.7
``scan_clk`` mean, latest  n/a, 3.782      2.724, 3.111    2.870, 3.436    2.7
``scan_clk`` skew          0.506           0.637           0.776           0.5
SRAM offsets within plan   12 of 14        14 of 14        14 of 14        14
Hold buffers               1.85%           2.41%           2.53%           8%
=========================  ==============  ==============  ==============  ==========

The means moved little from C2, but the latest ``clk_core`` registers now lie in the update
pass (``u_averager.u_update``: ``norm_fraction_1`` at 3.287 ns, ``coef_f``, ``coef_e`` and
``step1_re`` at 3.21 to 3.23 ns). When the tree was balanced, the latest branch was that of
update stage 0's clock gate, at 2.624 ns. Which gate's branch these registers hang on, and why
they came out about 0.6 ns after the tree stage's latest branch, was not traced in this run.
Sign-off's own clock checks (clock-pin slew, 129.8 ps at the typical corner against 150)
pass. The fast corner passes in both modes.

Sign-off
--------

The whole run (``r6/signoff.txt``) ends ``SIGNOFF FAIL``: 23 checks pass, among them bench
(19 of 19), coverage, mutants (93.3% and 85.0%), equivalence, gate simulation (24 of 24),
antenna, DRC (no marker; density is not checked), power (136.24 mW at the typical corner)
and IR drop (0.11% on VDD, 0.09% on VSS). Slack, electrical, routing, LVS and parasitics
fail as above. Clocks failed only on its pending row from R5, which had nothing left to list;
rebuilt because the run started before ``make views`` had written the views (alone
afterwards, 8 of 8 pass); and record because the recorded figures are R5's. DRC took 80
minutes of the run's 83.

Hand-off views
--------------

``make views`` built every view from this database, and ``make views-check`` read each
Liberty view back against flat timing: func slow +0.276 ns, func fast +0.106 ns, shift slow
+0.232 ns and shift fast +0.112 ns at most, all within 2% of their periods;
``make views-check-bad`` rejected the slow view at the fast corner.

ECO tried
---------

An ECO on this routed database (repair against its own extraction with a 0.8 ns slew target,
then a detailed route of the changed nets only) was run and stopped. With the other wires
kept, the router first stopped on wires it had written itself at off-grid SRAM and port pins
(DRT-1010, non-orthogonal wire, on 17 nets). With those nets' wires taken off as well, its
first pass counted 818,810 markers over the whole die, so the run was stopped and the stage
left as it was.
