R10: antenna rounds with the routed cells held, and an incremental ECO
=====================================================================

Run R10 is the route stage of commit f936390 on R9's global-route database, which the
stage did not change. The only change to the flow is in the antenna rounds after the
first detailed route: every routed cell is held while the new diodes are legalized, and a
routed cell that the diode placement moves has its nets routed again. The excerpts are in
``r10/``.

The open of R9
--------------

In R9 the antenna diode ``ANTENNA_125`` of ``u_obs_side_reset.stage2`` was left off its net,
and routing, LVS and parasitics failed on it. Replaying the route stage's first antenna
repair on the global-route database puts the diode at (1,389.12, 68.04) um. R9's routed DEF
has it at (1,391.04, 79.38) um. The legalization in the antenna round, which ran with
every cell free, moved it by 11.3 um (the log shows 48.7 um of displacement over 109,315
cells, 35.5 um at most). The detailed router traces again only the nets that it sees
changed, so the diode's wire still ended at the old place, and no marker was raised.

In R10 the first antenna round found 17 nets over the ratio, as in R9, and moved no routed
cell. The second round found none (``r10/route.txt``). ``ANTENNA_125`` stays at
(1,389.12, 68.04) um.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ran at commit dd17406 on the route stage's database,
after ``make views`` (``r10/signoff.txt``). It ends ``SIGNOFF OPEN gourami_dpd (not signed
off): 29 passed; open: slack``. Routing, LVS and parasitics, which failed on R9's open, pass,
as do DRC (no marker), antenna, IR drop, power, equivalence, gate simulation, the bench,
coverage, mutants, electrical, clocks and the rebuilt views. Setup is R9's to the
picosecond, -0.311 ns at 19 endpoints on the residual path, since the route stage changed
only the antenna round. Hold is +0.003 ns in shift mode at the fast corner.

The floorplan check (15 passed), the scan shift simulation (8 chains) and its bad run, and
the four-state reset simulation and its bad run pass. The clock script gives R9's figures
(``r10/clocks.txt``): ``clk_dac`` 2.718 ns, ``clk_obs`` 2.730 ns and ``scan_clk`` 3.064 ns
latest against 2.7 ns.

ECO
---

The ECO stage was rebuilt to keep the routed wires and route again only the nets that it
changes. Each version was judged by its own extraction of the routed result, in the
flow's view, in which R10's route reads -0.568 ns (sign-off reads -0.311 ns on R9, see
below). Versions in order:

=======================================================  =====================================
Version                                                  Result
=======================================================  =====================================
R9's stage: repair, then the whole layout routed again   -3.571 ns, 16 markers, 12 antenna nets
Wires kept, extraction in the same session               the router stopped on DRT-1010 (37,
                                                         32 and 28 nets at SRAM and port pins
                                                         in three attempts)
Also the 1,502 nets to SRAM pins and ports cleared       946,000 markers after each of the
                                                         first three passes, stopped
Reload with no extraction, no change (test)              0 markers after the first pass
Extraction in its own session, 24 upsizes and 14 pin     -0.505 ns, TNS -4.7 ns
swaps, other cells held
The same with the neighbours free to move                334 cells moved, 665 nets routed
                                                         again, -1.353 ns
Upsizes that move more than 5 um taken back (18 of 24)   -0.463 ns, TNS -7.5 ns
Resizes chosen in a session of their own (25)            -0.384 ns, TNS -4.8 ns (run R11)
=======================================================  =====================================

Three findings decided the present stage:

* After an extraction in the same session
  the detailed router reads the kept wires wrongly. The extraction now runs as a stage of
  its own (``flow/10_extract.tcl``), and the ECO reads its SPEF.
* Held around, some upsized cells have no room and move far. Two gates of the multiplier
  operand path to ``a_q[16]`` moved by 60 um, and that path went from -0.342 to -0.505 ns.
  Let free, the neighbours moved and their rerouted nets detoured round the kept wires.
* A resize that repair makes leaves its nets without wires, also when it is taken back, so
  those nets are routed again for nothing. The resizes are therefore chosen in a session of
  their own (``flow/10_eco_plan.tcl``), which upsizes, legalizes with the other cells held,
  takes back every resize that had to move more than 5 um and keeps repair off that cell
  in the next round, until no resize moves. The ECO then applies only the result.

The session's view and sign-off's
---------------------------------

On R9 the ECO's session read the worst setup path at -0.568 ns, both from its own
extraction and from sign-off's SPEF, while sign-off read the same path at -0.311 ns. The
clock and wire delays agree. The cells differ: sign-off times them with the flow
platform's Liberty (revision 0.1.3), and the flow with the kit's (revision 0.1.4), in which
that path's cells take about 2.7% longer. Every stage of the flow has therefore been
sizing with that much in hand, and the ECO reads -0.568 ns where sign-off reads -0.311 ns.
