R11: the ECO on R10's routed layout
==================================

Run R11 is the ECO stage of commit bd74ea2 on R10's routed database: an extraction in a
session of its own (``flow/10_extract.tcl``), the choice of resizes in another
(``flow/10_eco_plan.tcl``), and the ECO itself (``flow/10_eco.tcl``), which applies them
and routes again only the nets of the resized cells. GDS, netlist, views and sign-off read
its database. The excerpts are in ``r11/``.

Resizes
-------

The plan upsizes cells on the failing paths with ``repair_timing -sequence sizeup``,
legalizes them with every other cell held, and takes back each resize whose cell had to
move more than 5 um to fit, keeping repair off that cell in the next round. Seven rounds
left 25 resizes, and no cell moved (``r11/eco.txt``):

=====  ==================  ===========================
Round  Resizes taken back  Setup in the flow's view
=====  ==================  ===========================
1      29                  -0.415 ns, TNS -6.9 ns
2      22                  -0.385 ns, TNS -4.9 ns
3      22                  -0.325 ns, TNS -3.4 ns
4      15                  -0.200 ns, TNS -1.0 ns
5      2                   -0.174 ns, TNS -0.6 ns
6      3                   -0.174 ns, TNS -0.5 ns
7      0                   -0.174 ns, TNS -0.5 ns
=====  ==================  ===========================

The ECO applied them, took the wires off the 71 nets of the resized cells, and routed those
nets in four passes (224 markers after the first, none after the fourth). No net broke the
antenna rule. Its own extraction then read -0.384 ns and TNS -4.8 ns in the flow's view,
against -0.568 ns and -11.7 ns before (``r11/eco_endpoints.txt``). The plan's -0.174 ns is
on estimated wires for the resized nets.

A first sign-off of this database was stopped after its routing check found VDD shorted
to VSS on Metal1 at (2,019.44, 740.88) um. Two resized cells, ``wire11483`` and
``_097551_``, had moved to the next row and kept their old orientation, so their rails lay
across the row's. Its timing had read -0.120 ns at 3 endpoints. The plan now writes each
cell's orientation, the ECO sets it ahead of the place, and the ECO stops on any cell that
faces against its row's rails, which ``check_placement`` does not report.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ran at commit bd74ea2, after ``make views``. It ends
``SIGNOFF OPEN gourami_dpd (not signed off): 29 passed; open: slack``. Setup is -0.120 ns in
func at the slow corner, from ``u_averager.u_update.coef_e[16]_reg`` to
``u_averager.h2_next[17]_reg``, at 3 of 21,073 endpoints and -0.241 ns in all (R10: -0.311 ns
at 19). Hold is +0.003 ns in shift mode at the fast corner. Routing, LVS, DRC (density not
checked), antenna, parasitics, electrical, IR drop and power (136.58 mW) pass. The scan
shift simulation (8 chains), the four-state reset simulation, their bad runs and the
floorplan check pass; the clock script fails on the insertion of ``clk_dac``, ``clk_obs``
and ``scan_clk`` as in R10. The views read back within 2% (4 of 4), and the bad run is
rejected. The orientation check was seen to fail once, on the ECO run that set each cell's
place ahead of its orientation (2 cells against their rows).
