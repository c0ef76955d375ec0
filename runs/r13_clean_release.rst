R13: release 1.0.1 from a clean checkout
========================================

Run R13 is one ``make signoff SIGNOFF_ARGS=--record`` in a new clone of commit 86fe758, with
``build/`` a link to a new, empty folder. It rebuilt every stage from synthesis to GDS, the
hand-off views, then ran the whole sign-off and the project's scripts. The excerpts are in
``r13/``.

Cause
-----

Release 1.0's sign-off command passed on run R12, which reused R10's routed database and
the views of an earlier ``make views``. ``make signoff`` depended on the GDS and netlist only, so in a clean
build sign-off started before any view existed, and its ``rebuilt`` check failed within a
second with "there is no file build/views/gourami_dpd.lef". R6's record shows the same
failure.

Fix
---

``make signoff`` now builds every hand-off view from ``build/flow/10_eco_2.odb``, the database
that the sign-off configuration names, before it runs the sign-off command, and runs
``views-check`` and ``views-check-bad`` after it with the other scripts (commit 86fe758).

Flow
----

Wall time 3 h 21 min (12,093 s, 00:56 to 04:18 UTC) from the first stage to the last script (``r13/make_signoff.txt``). Each
stage's figures equal R12's, and so does the layout:

- ``6_place.def``, ``9_route.def``, ``10_eco_2.def``, ``1_synth.v`` and ``final.v`` are byte
  for byte those of R12's build, and KLayout's layout comparison finds ``final.gds`` equal to
  R12's (the files differ only in their header's date).
- The committed LEF and Liberty views equal the ones built here.
- Placement -0.488 ns, the global route's kept round 2 at -0.493 ns, 17 antenna nets repaired
  in one round, ECO round 1 to -0.122 ns and round 2 to -0.132 ns, TNS -0.3 ns, in the flow's
  view (kit Liberty 0.1.4).

Stage times: synthesis and floorplan 2.3 minutes, placement 5.4 minutes, tree 6.5, repair 5.1,
global route 24.6, detailed route with the antenna round 31.4, extraction 0.8, ECO 28.8 minutes in two rounds,
GDS, netlist and views 9.3 minutes, sign-off 75.2 minutes, of which DRC took 75, the project's scripts 12.0 minutes.

Sign-off
--------

The sign-off command ran in the clone, where the lock beside the checkout was found and
compared (2 of 2), and ends ``SIGNOFF PASS gourami_dpd: 30 passed; not applicable: frozen,
levels, faults, record``. ``rebuilt`` passes 8 of 8, the views built by this run equal to the
committed ones. The figures that it wrote to ``runs/signoff.csv`` equal R12's, so that file is
unchanged. Every figure equals R12's:

- setup +0.095 ns in func at the slow corner (``phase[0]`` to ``gain_re[1]`` of the update
  pass), hold +0.003 ns in shift mode at the fast corner from ``scan_in[0]``, +0.062 ns in
  func at the fast corner;
- electrical 19 of 19, routing, antenna, parasitics, LVS (SRAMs as black boxes), DRC (862
  rules in 75 minutes, 0 markers; density not checked), IR drop 0.11% on VDD and 0.24% on
  VSS, power 136.59 mW at the typical corner;
- bench 19 of 19, gate simulation 24 of 24, equivalence, coverage 99.61% of lines and
  99.52% of branches, mutants 93.3% and 90.0%;
- 106,885 synthesized cells, 109,387 in the routed layout.

The project's scripts that ``make signoff`` runs after it: the floorplan check (15 passed), the
scan shift simulation (8 chains of 1,274 to 1,281 flops), the four-state reset simulation
(5,412 core cycles) and the views' read-back (4 of 4 views within 2% of the period) pass,
and each run on a bad input fails as it must. The clock script fails as in R9 to R12 on
three insertion figures at the slow corner and passes everything else (``r13/clocks.txt``):

======================  ==============  ==============  =======
Clock                   Latest          Mean            Limit
======================  ==============  ==============  =======
``clk_dac``             2.718 ns        2.537 ns        2.7 ns
``clk_obs``             2.730 ns        2.593 ns        2.7 ns
``scan_clk``, shift     3.064 ns        2.760 ns        2.7 ns
======================  ==============  ==============  =======

Those three misses make ``make signoff`` end with status 2 after its last script, with the
line "signoff: clocks failed"; they stay in ``signoff/pending``.

Liberty revisions
-----------------

``make liberty-revisions`` timed R13's layout again with the flow platform's cell Liberty
(revision 0.1.3, sign-off's) in place of the kit's (0.1.4, the flow's and the views'). With
0.1.3 the flow's own timing reads the same worst setup as sign-off, +0.095 ns at
``gain_re[1]``, so the whole gap between the flow's -0.132 ns and sign-off's +0.095 ns is the
cell Liberty. In 0.1.4, hold at ``scan_in[0]`` in shift mode at the fast corner is -0.049 ns
against the shift constraints' input budget, where 0.1.3 reads +0.003 ns. That miss is in the
shift view at the fast corner that a chip would time with, and it is listed in
``signoff/pending`` (``kit_revision_hold``). The flow repairs shift-mode hold once, after the
tree, on estimated wires (+0.100 ns there); the global route, the route and the ECO time the
functional mode only, so none of them saw the miss.

Release run
-----------

``signoff run signoff/gourami_dpd.toml --release --out build/signoff_release`` ran in the
same clone on commit fc1ff13, which adds this record, the regenerated integration figures
and the Liberty revisions to 86fe758, and reused R13's build. It took 23 minutes and ends
``SIGNOFF PASS gourami_dpd: 31 passed; not applicable: frozen, levels, faults``, with
``record`` 18 of 18 and ``lock`` 2 of 2 (``r13/release_run.txt``). Its DRC notes that the
kit's extra rules were not run for a release of over 10,000 cells.
