R19: a clean build, and diodes at the SRAMs' edges
==================================================

Run R19 builds the design from an empty build folder on a new machine, with the flow of
release 1.0.3 up to the clock ECO, and adds three stages to ``make eco``: the diodes at the
SRAMs' edges (``flow/10_diodes.tcl``), a trim of the diodes whose wires cost setup
(``flow/10_slacks.tcl``, ``flow/10_diodes_trim.tcl``) and a third timing ECO round
(``flow/10_eco.tcl`` on the trim's database). GDS, netlist, views, scripts and sign-off now
read ``10_eco_3.odb``. It also adds a project check, ``make antenna``, and its bad cases,
``make antenna-bad``. The excerpts are in ``r19/``.

Cause
-----

Sign-off's antenna item runs OpenROAD's ``check_antennas``, which sees neither the metal
nor the gates inside an SRAM and counts a net's driver from the lowest metal of the net.
On the wafer a driver or diode protects a gate only from the metal that joins it. A strict
copy of the kit's KLayout antenna deck, written at run time by
``scripts/antenna_strict.py``, counts a layer's metal towards a gate's cumulative ratio only
while no diffusion is joined to the gate through that layer and the ones below, holds every
ratio to the unprotected limit (200 for metal, 20 for vias), and reads the GDS with the
SRAMs' own metal and gates. On R18's layout, rebuilt here (``10_clock.def`` through
``flow/11_gds.py``), it read five nets over 200 (``r19/antenna_r18.txt``):

=====================================  ================================  =====================
SRAM                                   Gate                              Ratio, first over
=====================================  ================================  =====================
input buffer (2P 512x16)               x 483.93 um                       223.9 on Metal2, 230.8 on Metal3
spectrum ping-pong (2P 512x32)         x 1393.01 um                      227.9 on Metal3
FFT stage 0 line (2P 256x32)           x 488.93 um                       204.0 on Metal3
FFT stage 1 line (2P 256x32)           x 665.73 um                       202.8 on Metal3
spectrum ping-pong (2P 512x32)         x 1689.15 um                      201.8 on Metal3
=====================================  ================================  =====================

The check names the instance and the gate's place, not the pin. The input buffer's gate
lies under the pins of the tie net ``_096523__81_net`` (``A_BIST_ADDR[1]``, ``[2]``, ``[3]``
and ``[7]``, read from the database). On the first layout with diodes (variant 1 below)
that net's route runs 60 um of Metal2 up from the pins through the 40 um halo and joins the
tie and the diodes only on Metal3; its small gate makes each um of that Metal2 worth about
3 of the ratio.

``make antenna-bad`` draws an inverter whose input carries a 20 x 10 um Metal1 plate: with no
diode, and with a diode that only Metal2 joins, the check fails at 836.1 on Metal1; with the
diode joined on Metal1 it passes.

Diodes
------

``flow/10_diodes.tcl`` runs on the clock ECO's database. It puts an ``sg13g2_antennanp`` in
the first row outside the macro's halo in front of each net into an SRAM input, one per net
(a tie's net joins up to four neighbouring pins of one macro), and one beside each cell input
that an SRAM output drives; it legalizes them with every other cell held and routes their
nets again. Three variants ran (``r19/diodes.txt``):

=======  ==========================================================  ======================  ===================================
Variant  Diodes                                                      Strict check            Cost
=======  ==========================================================  ======================  ===================================
1        one per SRAM input pin (2,416) and per driven input (380);  one gate over: the      sign-off setup -0.090 ns
         legalized 31.7 um from their targets on average, 156 um     input buffer's          (multiplier 0's product[26]),
         at most                                                     ``A_BIST_ADDR[1]``,     -0.031 ns (coefficient memory
                                                                     202.9 on Metal2         ``A_WEN``); five nets into SRAM
                                                                                             inputs over their limits in the
                                                                                             flow's view
2        one per net (1,411), 25.1 um on average, 132 um at most     not run                 five SRAM inputs over their 0.60 ns
                                                                                             slew limit in the flow's view
                                                                                             (accumulator 0's ``A_DIN[21]``
                                                                                             0.68 ns)
3        as 2, without the 77 nets whose SRAM pin was over 0.35 ns   no marker               sign-off setup -0.003 ns
         of slew or under 0.5 ns of setup slack, and without the                             (multiplier 0's high_q[20]);
         88 diodes legalized over 60 um away: 1,246 diodes                                   electrical passes
=======  ==========================================================  ======================  ===================================

The placement pads each cell by a site, so the rows in front of the SRAM pins have few gaps
of the diode's three sites, and most diodes land away from their pins. In variant 3 the
diodes in front of accumulator 0 stand among multiplier 0's logic, and their routed
branches cost its ``high_q[20]`` 74 ps in the flow's view (-0.129 to -0.202 ns), through the
coupling of the three nets at the end of its path.

``flow/10_slacks.tcl`` writes the clock ECO's endpoint slacks, and
``flow/10_diodes_trim.tcl`` reads the diode stage's extraction: 21 endpoints under 0.3 ns
had lost over 15 ps, and the 189 diodes within 30 um of a cell on their worst paths were
taken out, their nets routed again (``r19/trim_plan.txt``). The third timing round found no
resize and no design-rule miss to mend. The layout carries 1,057 diodes of the stage,
beside the 275 of the route stage and two that the trim's antenna round added.

After the trim's own route the flow's view still shows 18 endpoints under 0.3 ns that lost
over 15 ps against the clock ECO's database (the averager's ``h2_next[4]`` 0.107 ns, to
+0.078 ns), and sign-off's worst setup is back to R18's path (below).

Without a diode stay: the 77 nets near their limits, the 88 whose diode found no site within
60 um (17 of them SRAM outputs' loads), and the 189 nets of the trim; the strict check on the
final GDS judges them (below).

Clean build
-----------

The machine was new, so every stage ran from an empty build folder; stage times are in
``r19/clean_build.txt`` (synthesis to the clock ECO in 1 h 41 min, global route 32 minutes).
No byte comparison with R18's outputs was possible, since R18's build folder was gone; the
first ECO round's plan (56 cells resized, 52 pushed aside) and the clock ECO's flow view
(setup -0.286 ns, hold +0.005 ns) equal R18's records.

Sign-off
--------

``make views`` and ``make views-commit`` ran on ``10_eco_3.odb`` (commit fa057c0), then
``make signoff SIGNOFF_ARGS=--record`` at fa057c0 in the same build; make found every stage
current. The command ends ``SIGNOFF PASS gourami_dpd: 30 passed; not applicable: frozen,
levels, faults, record`` (``r19/signoff.txt``; DRC took 56 minutes), and its figures are
now ``runs/signoff.csv``:

- setup +0.003 ns in func at the slow corner (``u_spectral.first_pass`` to
  ``scaled_sum_e3[29]``, R18's path and figure), hold +0.050 ns at the fast corner in both
  modes (R18's path);
- electrical 19 of 19 (worst slew 0.552 ns at accumulator 0's ``A_DIN[2]``, against
  0.595 ns: that net got no diode, its pin being over 0.35 ns); clocks 16 of 16 (clock-pin
  slew 84.2 ps); antenna (OpenROAD's check) passes; IR drop 0.149% on VDD and 0.088% on VSS;
  power 140.85 mW at the typical corner (R18: 140.79 mW); LVS with the SRAMs as black
  boxes; DRC 862 rules, no marker, density not checked;
- bench 19 of 19, gate simulation 24 of 24, equivalence, coverage 100% of lines and 99.84%
  of branches, mutants 93.3% and 90.0% with R18's four survivors;
- 107,013 synthesized cells and 109,747 in the routed layout (R18: 108,688).

The project's scripts, run by ``make signoff`` after the command (``r19/scripts.txt``):

=====================  ============================================================
Script                 Result
=====================  ============================================================
floorplan check        pass, 15 of 15, placed 59.45%
clock script           fails at the slow corner in both modes: ``clk_core`` 3.026 ns
                       latest against 3.0 ns, ``scan_clk`` 3.184 ns against 2.7 ns
                       (R18: 3.025 and 3.183 ns); the skews (0.488 ns in both modes),
                       ``clk_fh`` 2.675, ``clk_dac`` 2.646 and ``clk_obs`` 2.654 ns,
                       the 14 SRAM offsets and the hold buffers (2.43%) pass; the
                       fast corner passes
scan shift             pass, 8 chains of 1,279 flops, 1,343 bits flushed; its bad
                       run rejects the broken chain
four-state reset       pass, 5,412 core cycles, 744 DAC samples; its bad run rejects
                       the unknown pointer
views' read-back       passes all four views (largest +0.311 ns at ``fh_valid`` against
                       0.326 ns); its bad run rejects the slow view read at the fast
                       corner (132 port checks over the limit)
strict antenna check   fails: one gate over, 201.9 against 200 (Ant.b_Metal3, two gate
                       polygons, 10 markers over Metal3 to TopMetal2) at the
                       coefficient memory's ``A_DIN[51]``; its bad cases behave as
                       they must (two rejected at 836.1 on Metal1, one passed)
=====================  ============================================================

``make liberty-revisions VIEWS_RUN=R19``: with the kit's cell Liberty (revision 0.1.4) the
block's worst setup is -0.286 ns on the path that sign-off passes at +0.003 ns; hold passes
in both revisions, +0.005 ns for the block at the fast corner in 0.1.4 (0.1.3: +0.050 ns)
and +0.047 ns at ``scan_in[2]``. ``make integration-notes VIEWS_RUN=R19`` regenerated the
integration guide's figures.

``.ci/run`` with an empty ``HOME`` on a clean clone of fa057c0 passed in 9 minutes, beside
the sign-off run.

What is open
------------

- The strict antenna check: 201.9 against 200 on Metal3 at the coefficient memory's
  ``A_DIN[51]`` (net ``net714``), whose diode the trim took out; 354 nets at the SRAMs have
  no diode of the stage (77 near their limits, 88 without a free site within 60 um, 189
  taken out by the trim).
- The trim judges setup in the flow's view against the clock ECO's database, and its own
  route moves other paths again: after it, 18 endpoints under 0.3 ns had lost over 15 ps
  (the averager's ``h2_next[4]`` 0.107 ns). Sign-off's setup is +0.003 ns, no margin.
- The clock script: ``clk_core`` 3.026 ns against 3.0 ns, ``scan_clk`` 3.184 ns against
  2.7 ns, as in R18.
- The third timing round made no change on this layout; the diode and trim stages' bounds
  (0.35 ns of slew, 0.5 ns and 0.3 ns of slack, 60 um and 30 um) were each chosen from one
  reading of this layout, not from a sweep.
