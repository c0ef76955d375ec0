R14: first layout of the mended RTL
===================================

Run R14 is ``make eco`` in a new clone of commit 3f95bab, the RTL mended after release 1.0.1
with the constraints that its new synchronizers need, in a new, empty build folder. It was
stopped in the global route's second repair round. The excerpts are in ``r14/``
(``stages.txt`` for every stage's summary lines, ``global_route.txt`` for the rounds).

Constraints
-----------

Two earlier starts of this run stopped in the flow's own checks. The floorplan's
``check_setup`` listed ``u_fifo_core_reset.u_stage1/D`` and ``u_dac_side_reset.u_stage1/D``
as unconstrained, since those synchronizers now take a raw reset at a data input and an input
port with no input delay launches no timed path. The functional constraints give the reset
ports a launch clock (``clk_core`` for ``rst_core_n`` and ``rst_fh_n``, ``clk_dac`` for
``rst_dac_n``) and bound the new paths with the existing one-period maximum delay. The shift
repair's check then listed the same two pins in shift mode, and the shift constraints do the
same with ``scan_clk``. The DAC running level into the core's new synchronizer has the bound
and hold exception of the other synchronizers.

Flow
----

The stages up to the global route read like those of release 1.0.1's commit, which the same
flow rebuilt on this machine at the start of the session and which was stopped in its
detailed route (its figures are the flow's own, as R14's):

==================================  =========================  ==========================
Figure                              1.0.1, rebuilt here        R14
==================================  =========================  ==========================
Cells after the mapper's buffers    89,654                     90,085
Placed cells                        99,192                     99,678
Placement setup (ideal clocks)      -0.488 ns                  -0.465 ns
Deepest gated branch, unbalanced    2.496 ns (update stage 0)  2.599 ns (multipliers)
``clk_core`` mean after the leaves  2.526 ns                   2.611 ns
Setup after the tree's repair       -0.526 ns                  -0.457 ns
Global route, first estimate        -7.279 ns                  -5.380 ns
``clk_core`` at global route        2.601 to 3.134 ns          2.707 to 3.449 ns
Round 1, setup repair alone         +0.015 ns                  +0.096 ns
Round 1 after legalization          -0.816 ns                  -8.636 ns
Round 1 after the full route        -0.620 ns, no overflow     -10.944 ns, overflow 1,109
Round 2 after legalization          -0.331 ns                  -14.378 ns
==================================  =========================  ==========================

Diagnosis
---------

In round 1 the setup repair reached +0.096 ns on the estimate, with 125 buffers inserted and
256 cells sized up, against 90 and 202 in the rebuild of 1.0.1. The detailed placement that follows then moved
cells by up to 279.7 um, where the rebuild's moved them by 85.9 um at most, and setup fell to
-8.636 ns. The full route of the round overflowed (1,109) and read ``clk_core``'s latest
register at 3.983 ns, 0.53 ns later than before the round, so clock buffers were among the
cells moved. Round 2 made it worse (-14.378 ns), so the run was stopped there.

An OpenROAD session on R14's tree database repeated round 1 up to the legalization and
compared every cell's position before and after it (``r14/legalization.txt``). 2,394 cells
moved by more than 20 um. They fall in two groups:

- 40 or so ``wire*`` buffers that repair_design put on long nets at the bottom row (y 11.34 um,
  x 1,949 to 2,114 um), under the observation buffer, were moved 220 to 280 um, above the
  macro or beside it. Each still drives its wire from the new place.
- The update pass's residual logic, packed at x 2,365 to 2,451 um, y 623 to 673 um, had no
  free sites left once the setup repair had sized cells up there, and its ``inv_1``, ``nand2_1``
  and ``nor2_1`` cells were moved 220 to 240 um, out to x 2,600 or down to y 390.

The worst path after the legalization is exactly such a chain, ``pair_sum[97]`` to
``residual_re[12]``: ``_121409_``, ``_121412_`` and ``_121414_``, three of the moved
inverters, each drive 65 to 150 fF with 1.1 to 1.9 ns edges, and the path arrives at 18.8 ns
against 10.2 ns. Its launch clock is also 0.97 ns later than its capture clock (3.657 against
2.688 ns at global route), where run R7 read 0.39 ns on the same path. The deeper multiplier gate branch of this
placement (2.599 ns before balancing) feeds ``pair_sum``, so the residual path starts later
and the repair sizes up more cells in the packed region.

The next run should keep the residual logic's cells where they are or give them room before
the repair (placement padding or a lower density target over the update pass, and a bound on
the legalization's displacement so that a move of that size fails the stage), and bring the
``pair_sum`` registers' branch back to the residual registers' arrival. The buffers under the
observation buffer need a blockage or a route round the macro. Neither change was tried in
this session.

Not run
-------

Detailed route, ECO, GDS, netlist, views and sign-off were not run on this RTL. The layout of
release 1.0.1 (R13) stays the signed-off one.
