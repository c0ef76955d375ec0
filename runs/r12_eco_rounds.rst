R12: two ECO rounds with the extracted wires kept
=================================================

Run R12 is the ECO stage of commit 05376e9 on R10's routed database, in two rounds: round 1
from ``9_route.odb`` to ``10_eco_1.odb``, round 2 from there to ``10_eco_2.odb``, which GDS,
netlist, views, the clock script and sign-off read. No stage before the ECO changed. The
excerpts are in ``r12/``.

Cause
-----

R11's plan chose its resizes with ``repair_timing``. The resizer replaces the extracted
parasitics of each net that it touches with an estimate from the global route, and the
estimates read far fewer wires than the routed nets have:

- R11's plan read -0.174 ns in the flow's view; the routed ECO read -0.384 ns.
- Carrying the plan's pin swaps into the ECO as well (38 cells) made it worse: -0.520 ns
  after routing, at ``h2_next[17]``, whose own cells the plan had not changed.
- A second plan on that database went from -0.520 to -0.158 ns with no resize kept at all:
  every gain came from resizes taken back, whose nets kept the estimate, and from pin swaps.

So the resizer's choices rested on wires that the routed layout does not have.

The new plan
------------

``flow/10_eco_plan.tcl`` now sizes cells itself and never calls the resizer, so every net
keeps its extracted wires and a resize only changes its cell's drive and pin loads. It takes
the worst endpoint that can still gain, tries the next larger master of each cell on its path
(registers, latches and clock gates excepted, since a faster register shortens the scan and
hold paths that it launches), and keeps the one that gains most at that endpoint without
losing setup TNS or taking hold below 0.030 ns. The upsized cell stays in its row: it widens
into free sites beside it or pushes up to four neighbours aside, by no more than the width it
gains, and never pushes a register, latch, clock buffer, clock gate, antenna diode or held
cell, so that no clock wire is routed again. An endpoint on which no resize gains is set
aside. At the end the detailed placer legalizes the changed cells with every other cell held.
The plan stops with an error if it moves one by more than 5 um. Without the 5 um allowance,
that check stopped the first trial plan on ``_129024_``, which the placer had moved to the
next row (3.78 um). With the allowance it has not been seen to fail.

An earlier trial kept each upsized cell within its row's free sites, without pushing any
neighbour, and got only as far as -0.288 ns in the flow's view, whether a cell could move
5, 10 or 20 um: the cells on the failing paths have no free site beside them.

Rounds
------

Flow's view at the slow corner (kit Liberty 0.1.4, about 0.26 ns below sign-off's on these
paths), from ``r12/eco.txt``:

=====  ==================================  ============================  ======================
Round  Plan                                Changed nets rerouted         Routed result
=====  ==================================  ============================  ======================
1      37 resizes on 36 cells, 51 cells    219, in 5 passes (684         -0.122 ns, TNS -0.4 ns
       pushed aside; plan reads -0.090 ns  markers after the first, 0
       and TNS -0.24 ns                    after the fifth)
2      10 resizes, 14 cells pushed; plan   61, then 1 net over the       -0.132 ns, TNS -0.3 ns
       reads -0.122 ns and TNS -0.27 ns    antenna ratio repaired and
                                           routed again
=====  ==================================  ============================  ======================

Round 1's plan read its routed result to within 32 ps. R11's plan was 210 ps off. Round 2
gained TNS and lost 10 ps of WNS at ``h2_next[17]``, whose cells have no larger size that
gains. In round 2 the flow's report counts 7 slew, capacitance or fanout misses against 6
before; sign-off's electrical check passes. Hold in the flow's view stays at +0.040 ns.

Sign-off
--------

Before the full run, ``signoff run --only slack,electrical`` on round 2's database read setup
+0.095 ns and hold +0.003 ns, electrical 19 of 19 passed; the slack row then left
``signoff/pending``.

``make signoff SIGNOFF_ARGS=--record`` ran at commit b91b49d with a clean work tree, after
``make views`` and ``make views-commit``. Every stage before the ECO was reused from the
build of R10 (route stage of f936390 on R9's global route, whose stages a clean build of
e0353f3 reproduced byte for byte). It ends ``SIGNOFF PASS gourami_dpd: 30 passed; not
applicable: frozen, levels, faults, record``:

- setup +0.095 ns in func at the slow corner, from ``u_averager.u_update.phase[0]_reg`` to
  ``u_averager.u_update.gain_re[1]_reg`` (R11: -0.120 ns at 3 endpoints);
- hold +0.003 ns in shift mode at the fast corner, from ``scan_in[0]`` to
  ``u_assembler.forward_address[1]_reg``; +0.062 ns in func at the fast corner;
- routing, LVS (SRAMs as black boxes), DRC (862 rules; density not checked), antenna,
  parasitics, electrical (19 of 19), clocks, IR drop (0.11% on VDD, 0.24% on VSS), power
  136.59 mW on the workload at the typical corner, coverage 99.61% and 99.52%, mutants 93.3%
  and 90.0%, gate simulation 24 of 24, equivalence and the bench (19 of 19) pass.

The worst setup and hold path of each mode are in ``r12/worst_paths.txt``. The project's
scripts, run by the same ``make signoff``: the floorplan check (15 passed), the scan shift
simulation (8 chains, 1,274 to 1,281 flops) and the four-state reset simulation (5,412 core
cycles) pass, and their runs on bad inputs fail as they must. The clock script fails as in
R9 to R11, since the ECO moves no clock cell: ``clk_dac`` 2.718 ns and ``clk_obs`` 2.730 ns
latest against 2.7 ns, and ``scan_clk`` 3.064 ns latest in shift mode. ``clk_core`` (2.911 ns
latest, 0.490 ns skew), the skews, the 14 SRAM offsets and the hold buffers (2.54%) pass
(``r12/clocks.txt``). ``make views-check`` passes 4 of 4 views, and its bad run is rejected.
