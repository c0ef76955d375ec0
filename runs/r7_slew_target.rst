R7: a slew target for the repair at global route
=================================================

Run R7 is R6's tree and repaired database (``8_repair_shift.odb`` of run R6) taken through
the global-route and route stages again, with one change in the global-route stage: a slew
target of 0.8 ns for ``repair_design``, set in that session only (commit 3c42ef1). Every
other stage and the RTL are R6's. The whole ``signoff run`` ran on its routed database, with
``make -k clocks``, ``make scan-shift``, ``make views`` and ``make views-check`` beside it. The excerpts are in ``r7/``.

Cause
-----

On R6 the worst paths at global route and at sign-off both ran through the kit's weakest
gates driving long single-load wires: an ``o21ai_1``, a ``nand4_1`` and a ``nor4_2`` of the
delay slope's zero test at 67 to 87 fF with 1.1 to 1.35 ns edges, and a register and an
``inv_1`` of its vectoring at 179 fF with 1.1 ns edges (run record R6). Setup repair sizes
cells and splits loads, but does not buffer a long wire with one load, and the kit's slew
limit (2.507 ns at the slow corner) is far above these edges, so ``repair_design`` saw
nothing to fix. A target of 0.8 ns, less its 20% margin, makes it buffer them.

Results
-------

=====================================  ===============  ===============
Figure                                 R6               R7
=====================================  ===============  ===============
slew misses fixed in repair round 1    n/a              1,784
buffers added in repair round 1        n/a              2,638
global route WNS after rounds 1-3      -0.629, -0.485,  -0.669, -0.206,
                                       -0.496           -0.368
antenna nets after rounds              23, 2, 1, 0      20, 0
router markers                         0                0
setup, sign-off                        -0.349 ns        -0.379 ns
failing endpoints, TNS                 18, -1.779 ns    13, -1.874 ns
slew misses, sign-off                  3                0
open nets                              1                0
clock pins over 150 ps (typical)       0                1 (242.3 ps)
``clk_core`` mean, latest (script)     2.724, 3.287     2.714, 3.175
``clk_core`` skew (script)             0.776            0.682
``clk_dac``, ``clk_obs`` latest        2.724, 2.796     2.728, 2.786
``scan_clk`` mean, latest, skew        2.870, 3.436,    2.860, 3.325,
                                       0.776            0.682
hold buffers                           2.53%            2.59%
=====================================  ===============  ===============

The slew target removed the weak drivers from the worst paths and the three slew misses. The
global route's best round (-0.206 ns after round 2) was 0.28 ns better than R6's, but the
loop keeps its last round, and round 3's hold repair cost setup again (-0.368 ns).

In sign-off the worst path is now logic depth in the update pass
(``r7/worst_setup_path.txt``): ``u_averager.pair_sum[81]_reg`` to
``u_averager.u_update.residual_im[3]_reg``, 37 cells with a carry chain of ``nor2`` and
``inv`` stages in its second half and no edge over 0.53 ns. It is launched from the
multiplier gate's branch at 2.97 ns and captured at 2.58 ns, 0.39 ns earlier. The slack barely moved (-0.349 to -0.379 ns), so the misses
that remain are in the logic and the clock branches, not in the drivers.

One clock pin, ``u_averager.u_update.recip_exponent_2[4]_reg/CLK``, sees 242.3 ps at the
typical corner against 150 ps; it was under the limit in R6. The open of R6 at an antenna
diode does not recur, but this run does not show that the change caused that: R6's open net
was a tie net far from any repaired path, and the antenna repair placed different diodes.

Sign-off
--------

The whole run (``r7/signoff.txt``) ends ``SIGNOFF FAIL``: 22 checks pass, among them DRC (no
marker; density is not checked), antenna, bench (19 of 19), coverage, mutants (93.3% and
85.0%), equivalence, gate simulation (24 of 24), power (137.17 mW at the typical corner) and
IR drop (0.11% on VDD, 0.10% on VSS). Setup misses as above and clocks on the one pin.
Routing, LVS, parasitics and electrical failed only on their pending rows from R6, which had
nothing left to list; rebuilt because the run started before ``make views`` had written the
views (alone afterwards, 8 of 8 pass); record because the recorded figures are R5's. The run
was made in a second work tree of the repository, where the lock check found nothing to
compare. Hold is +0.036 ns. The routed layout holds 109,929 cells, 2,209 more than R6's
routed layout (107,720), most of them slew buffers.

``make views-check`` read each Liberty view back against flat timing within 2% of the
periods (largest setup differences: func slow +0.276 ns, func fast +0.106 ns, shift slow
+0.245 ns, shift fast +0.089 ns), and ``make views-check-bad`` rejected the slow view at the fast corner.
``make scan-shift`` flushed all eight chains of the final netlist, and its bad run failed as
it must. The floorplan check and the four-state reset simulation were not run again: their
inputs, the placement and the RTL, are R6's.
