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

The stages up to the global route read like R13's:

=====================================  ==================  ==================
Figure                                 R13 (release 1.0.1) R14
=====================================  ==================  ==================
Cells after the mapper's buffers       89,654              90,085
Placed cells                           99,192              99,678
Placement setup (ideal clocks)         -0.488 ns           -0.465 ns
Deepest gated branch before balancing  2.49 to 2.50 ns     2.599 ns (multiplier gate)
``clk_core`` mean after the leaves     2.611 ns            2.611 ns
Setup after the tree's repair          -0.526 ns           -0.457 ns
Global route, first estimate           -7.279 ns           -5.380 ns
``clk_core`` at global route           2.601 to 3.134 ns   2.707 to 3.449 ns
Repair round 1, setup repair alone     +0.015 ns           +0.096 ns
Round 1 after legalization             -0.816 ns           -8.636 ns
Round 1 after the full route           -0.620 ns, 0        -10.944 ns, 1,109
                                       overflow            overflow
Round 2 after legalization             -0.331 ns           -14.378 ns
=====================================  ==================  ==================

Diagnosis
---------

In round 1 the setup repair reached +0.096 ns on the estimate, with 125 buffers inserted and
256 cells sized up, as in R13 (90 and 202). The detailed placement that follows then moved
cells by up to 279.7 um, where R13's moved them by 85.9 um at most, and setup fell to
-8.636 ns. The full route of the round overflowed (1,109) and read ``clk_core``'s latest
register at 3.983 ns, 0.53 ns later than before the round, so clock buffers were among the
cells moved. Round 2 made it worse (-14.378 ns), so the run was stopped there.

DIAGNOSIS_HERE

Not run
-------

Detailed route, ECO, GDS, netlist, views and sign-off were not run on this RTL. The layout of
release 1.0.1 (R13) stays the signed-off one.
