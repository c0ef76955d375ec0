R9: the split clock buffers routed
===================================

Run R9 is the flow of commit e0353f3 from a clean build: the residual rewrite of run R8, the
split clock buffers of run C3, and a global-route stage that keeps its best round. Its
synthesis and placement are R8's, and its tree and repair stages C3's. A clean build at
e0353f3 in a second work tree gave the same placed DEF, the same tree and repair
databases, and the same global-route database, byte for byte. The global route ran with a
cap of five rounds and was stopped in its fourth. Its first three rounds are those of the
committed stage, which keeps round 2. The whole sign-off ran as ``make signoff
SIGNOFF_ARGS=--record`` on the routed database, after ``make views``. The excerpts are in
``r9/``.

Global route
------------

=====  =====================  ====================  ========  =======  ==================
Round  Setup after repair and  Setup after the full  Overflow  Hold     Kept
       incremental route (ns)  route (ns)                      (ns)
=====  =====================  ====================  ========  =======  ==================
1      -0.816                 -0.620                0         +0.034   best so far
2      -0.331                 -0.493                0         +0.033   kept
3      -0.121                 -0.607                15        +0.049   overflow
=====  =====================  ====================  ========  =======  ==================

``repair_timing`` reaches its own 0.1 ns margin in every round (``r9/repair_rounds.txt``),
and the full route of the next round takes 0.5 to 0.7 ns of it back. Two variants of the
stage were tried on the same tree and stopped after their first round, since neither
changed that round's outcome. With ``-critical_nets_percentage 10`` on every global route,
round 1 was identical (-0.620 ns, ``r9/variant_critical_nets.txt``). With a setup margin of
0.3 ns it read -0.712 ns (``r9/variant_setup_margin.txt``).

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ran the whole sign-off and then the project's scripts
(``r9/signoff.txt``). The sign-off ends ``SIGNOFF FAIL gourami_dpd (not signed off): 25
passed; failed: routing, lvs, parasitics, clocks; open: slack``. DRC (no marker, density not
checked), antenna, equivalence, gate simulation (24 of 24), the bench (19 of 19, with
``delayjump``), coverage (99.61% and 99.52%), mutants (93.3% and 90.0%), IR drop (0.11% on
VDD, 0.24% on VSS), power (136.57 mW at the typical corner), electrical and the rebuilt views
pass. The routed layout holds 109,384 cells.

* Setup misses by 0.311 ns at 19 endpoints (``r9/worst_setup_path.txt``), on the residual
  path again. The rewrite took it from 37 cells to 17, but ``fanout3757``, a ``buf_2``,
  drives 260 fF with a 0.67 ns edge and the gates after it are ``nor2_1`` and ``nand2_1``
  with 0.3 to 0.6 ns edges. At global route the worst path lay elsewhere, so the repair did
  not size this one. Next is the probe table (``select_held[2]`` to ``probe_re[13]``,
  -0.269 ns).
* Hold passes, at +0.003 ns in shift mode at the fast corner and +0.062 ns in func.
* One net is open, ``u_obs_side_reset.stage2``. The pin of its antenna diode ``ANTENNA_125``
  is not joined to the rest of the net, and the detailed router reported no marker. Routing,
  LVS and parasitics fail on it. R6 had an open of the same kind, and R7 none.
* Clocks failed only on the pending row of R7's clock pin, which had nothing left to list.
  Every clock pin is within 150 ps at the typical corner.

Of the scripts, the floorplan check (15 passed), the scan shift simulation (8 chains of 1,274
to 1,281 flops) and its bad run, and the four-state reset simulation and its bad run pass.
The clock script fails as below.

ECO
---

``make eco`` ran on R9's routed database, outside the sign-off chain. Its own extraction read
-0.568 ns where sign-off reads -0.311 ns. It split 34 clock nets, changed 129 cells, and
routed the whole layout again. After 64 passes the router left 16 markers and 12 nets over
the antenna ratio, and setup read -3.571 ns, as in R4. So the stage stays out of the chain.
An ECO that keeps the other wires is still needed for the last paths.

Clocks
------

The clock script on R9 (``r9/clocks.txt``) against R7:

======================================  ==================  ==================
Figure                                  R7                  R9
======================================  ==================  ==================
``clk_core`` latest, mean               3.175, 2.714 ns     2.911, 2.611 ns
``clk_core`` skew (limit 0.6 ns)        0.682 ns            0.490 ns
``clk_fh`` latest                       2.626 ns            2.595 ns
``clk_dac`` latest (limit 2.7 ns)       2.728 ns            2.718 ns
``clk_obs`` latest (limit 2.7 ns)       2.786 ns            2.730 ns
``scan_clk`` latest, mean               3.325, 2.860 ns     3.064, 2.760 ns
``scan_clk`` skew (limit 0.5 ns)        0.682 ns            0.490 ns
SRAM offsets within plan                14 of 14            14 of 14
hold buffers                            2.59%               2.54%
clock pins over 150 ps (typical)        1                   0
======================================  ==================  ==================

``clk_core`` now meets its insertion and skew limits, and ``scan_clk`` its skew limit.
``clk_dac`` and ``clk_obs`` end 18 and 30 ps over 2.7 ns. Their trees are padded to the
``clk_core`` mean (2.611 ns), and their own spread of 0.17 to 0.20 ns takes the latest
register over the limit. ``scan_clk`` reaches the core registers 0.15 ns after
``clk_core``, so its 2.7 ns would need the core tree near 2.45 ns latest.
