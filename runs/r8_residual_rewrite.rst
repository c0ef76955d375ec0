R8: the residual rewrite through global route
===============================================

Run R8 is a clean build of commit 0ec82c8 up to the global-route stage, with the clock
prints of that stage added to its script. The commit changes two things against R7. The
update pass forms its two residuals from ``pair_sum`` directly, with the negation and the
offset beside the range test instead of after a first saturation, because R7's worst setup
path ran through both in series (37 cells, -0.379 ns at sign-off). ``make residual-proof``
shows the new expressions equal to the old ones for every input. The global-route stage
also keeps the best of its rounds instead of the last one.

Results
-------

Synthesis gave 106,895 cells and placement 99,192 (R6: 106,582 and 99,311). The tree stage
read the ``clk_core`` mean at 2.715 ns, as in R6. The global route's rounds
(``r8/global_route.txt``):

=====  ===================  ====================  ========  =========================
Round  Setup after repair   Setup after the full  Overflow  Hold after the full route
       and incremental      route (ns)                      (ns)
       route (ns)
=====  ===================  ====================  ========  =========================
1      -1.121               -0.487                0         -0.092
2      -1.471               -0.576                15        -0.040
3      -0.134               -0.366                11        +0.058
=====  ===================  ====================  ========  =========================

No round ended without overflow and with hold of at least -0.01 ns, so the stage stopped
with an error and nothing was routed. The rewrite took the residual paths out of the worst
list, and the worst paths at global route are now spread over the update pass (``error_re``,
``gain_re``) and the accumulators' write data.

``r8/repair_rounds.txt`` shows where setup is lost. In each round ``repair_timing`` ends at
+0.006 to +0.082 ns on its own estimate, and the slack after legalization and the
incremental route is -0.134 to -1.471 ns. The full route then lands between -0.366 and
-0.576 ns. The repair itself converges. What it gains is spent again by legalizing the new
cells and routing every net anew.

The stage's check of a kept round ran ``connect_supplies`` and then read the slack with the
parasitics stale (EST-0104). This was found in the runs that followed and fixed in the
stage, which now estimates again after writing a round.
