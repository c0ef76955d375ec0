R15: the global route of the mended RTL, repaired in legalized steps
====================================================================

Run R15 takes up R14's databases after the tree and its repair (commit 3f95bab, whose RTL,
constraints and flow up to the repair stage equal main's) and runs the global route stage
in variants, each an OpenROAD session of ``flow/9_global_route.tcl`` as changed for it, in a
clone of its own at 4 threads. Variant f runs the two repair stages again first, with the
useful skew of ``flow/8_repair.tcl``, and g starts from f's repair databases; h runs the
tree stage again as well. Variants ran side by side, three or four at a time. The ``route:`` lines of every variant are in
``r15/variant_*.txt`` and the repair stages' lines in ``r15/repair_skew.txt``. Figures are
the flow's own: kit Liberty 0.1.4, global-route parasitics (the flow's extraction after the
detailed route), slow corner for setup and fast for hold. Only variant g went on to the
detailed route and the ECO, and nothing here is signed off.

What R14 showed
---------------

R14's round 1 repaired design rules against a session slew target of 0.8 ns, then setup and
hold, and legalized once at the end. Setup read +0.096 ns before that legalization and
-8.636 ns after it: cells had moved by up to 280 um (run record R14). The variants change
one cause at a time.

Variants
--------

==  ================================================  ===================================================
    Change, on top of the one above                   Result
==  ================================================  ===================================================
a   legalize after the design repair and after each   design repair (slew target 0.8 ns): 3,007 buffers
    setup and hold repair (up to three passes), so    in 1,604 nets; its legalization moved 1,767 cells
    that each repair works on legal positions         by over 20 um, at most 279.7 um; setup -5.399 ns.
                                                      Stopped
b   no session slew target: the design repair keeps   492 buffers in 449 nets, 170 cells moved (at most
    the Liberty and constraint limits                 240.2 um, the wire buffers over the observation
                                                      buffer); passes -1.558, -2.086, -1.021 ns; full
                                                      route -0.819 ns with overflow 13; round 2 ended at
                                                      -0.703 ns, overflow 16; round 3's first pass read
                                                      -2.014 ns. Stopped
c   hold the clock-tree cells (3,753, every driver    round 1 passes -0.892, -0.678, -0.687 ns; full
    of a clock net) still during each legalization    route -1.753 ns, hold -0.058 ns, overflow 13;
                                                      round 2 -0.998 ns, full route -0.916 ns, hold
                                                      -0.068 ns, overflow 13. Stopped in round 3
d   route again with 50 negotiation iterations when   the overflow of 13 at the corners of accumulators
    ten leave overflow                                1 and 2 went to 0; full route of round 1 -1.697
                                                      ns, hold -0.059 ns (one scan input of the update
                                                      pass). Stopped
e   after each full route, repair hold on its wires,  round 1: hold repair, then a second full route at
    legalize, and route every net again               -0.700 ns and hold -0.106 ns (multiplier
                                                      registers); round 2: -0.720 ns after its repairs,
                                                      full route -1.389 ns and hold -0.136 ns.
                                                      Stopped
f   e, with useful skew for the schedule's cycle      placement after the functional repair -0.306 ns
    copies at the functional repair                   (R14: -0.457 ns); round 1 -0.301 ns after its
                                                      repairs (e: -0.687 ns), full route -0.999 ns and
                                                      hold -0.109 ns (multiplier registers); round 2's
                                                      second full route -1.492 ns, hold +0.031 ns.
                                                      Stopped in round 3
g   f, with the hold repair after the full route      round 1: hold repair on the full route's wires,
    routed incrementally, kept only if that route     its incremental route without congestion: setup
    reports no congestion                             -1.032 ns, hold +0.072 ns, the first round the
                                                      stage keeps; round 2 kept at -0.810 ns; round
                                                      3's full route -0.390 ns, hold +0.017 ns, no
                                                      overflow after the 50-iteration route: the
                                                      stage's database
h   f, with clock buffers whose loads lie beyond an   17 buffers moved in three passes, 23 clock
    SRAM moved to the middle of their loads in the    connections still across an SRAM; functional
    tree stage (not kept in the flow)                 repair -0.268 ns; the first global route read
                                                      ``clk_core``'s latest register at 3.467 ns
                                                      (f: 3.372 ns). Stopped in round 1
==  ================================================  ===================================================

Findings
--------

- The session slew target was the main source of the large moves. With it, the design
  repair put 3,007 buffers on the straight paths of long wires, over the SRAMs and into
  full rows; without it, 492, and the largest move left is about 40 wire buffers that the
  repair put over the observation buffer (moved 220 to 240 um to its sides). The setup
  repair buffers the weak drivers of critical wires itself.
- Legalizing after each repair keeps every move after the first design repair under
  about 95 um, but each legalization still costs setup where rows are full (the update
  pass, the multipliers and the accumulator channels): 0.3 to 1.3 ns in a pass, won back in
  part by the next pass.
- Holding the clock-tree cells halves that cost in the first passes (c against b). The
  clock still moves from one full route to the next: ``clk_core``'s latest register read
  3.304, 3.624 and 3.368 ns at the full routes of e and f, against 3.089 to 3.134 ns for
  release 1.0.1's database rebuilt on this machine.
- Every full route reads 0.7 to 1.1 ns of setup and 0.16 to 0.24 ns of hold worse than the
  incremental route before it. The hold misses are scan and data inputs of the multiplier
  registers, behind the deepest gated branch of the tree, so the full route's longer clock
  wires set them. The repair does not converge against that: it works on the incremental
  route's wires and the full route moves them again.
- The late clock is a tree that crosses an SRAM. The latest ``clk_core`` registers after a
  full route are the multiplier's (3.577 ns in f's tree database,
  ``r15/clock_multiplier_branch.txt``). Their branch runs from the multiplier gate in the channel between accumulators 2 and 1 up
  to ``clkbuf_4_15_0`` at (2,504, 975) um, under accumulator 0, then to ``clock_split_25``
  at (2,693, 1,183) um, above it, and back down to the leaf buffer at (2,700, 956) um: two
  crossings of accumulator 0, which the router takes round its west end. The placement
  estimate sees two straight wires. ``clock_split_25`` drives two leaves above the SRAM and
  two below, so moving it to the middle of its loads (variant h) only puts it back on one
  side: the net has to be split by side, one buffer above and one below.
- The ten-iteration route leaves overflow of 11 to 16 at the SRAM corners by the channel
  between accumulators 1 and 2; fifty iterations remove it each time.
- The schedule's cycle copies (``sched_cycle_copy``) were the worst setup paths after the
  tree and at global route: each copy's next value takes the anchor and check, which start
  at the coefficient store's ``init_done`` in the north-east and cross the die through the
  schedule in the south-west. Copies 0, 2 and 3 launch paths with 3.2 ns or more to spare,
  so their registers' clock is delayed by four, two and four ``sg13g2_buf_8`` stages on a
  leaf net of their own (30 buffers), ahead of the functional repair, so that the shift
  repair sees the delayed captures. Copy 1 launches a path with 0.08 ns to spare and keeps
  its clock. The functional repair then ended at -0.306 ns instead of -0.457 ns, and round 1
  at -0.301 ns instead of -0.687 ns; the worst paths are now the multipliers' and
  ``pair_sum``'s.

What is next
------------

The flow on main is variant g's. Its global route stage keeps round 3 at -0.390 ns of
setup and +0.017 ns of hold, with no overflow (``r15/global_route_kept_paths.txt``): a
multiplier product, three schedule copies and the update pass's phase to gain path, the
path whose setup release 1.0.1's sign-off command passed. Release 1.0.1 carried -0.493 ns into its detailed
route. Variant g took f's repair databases, which ``flow/8_repair.tcl`` of 57b02eb writes,
so ``make global-route`` on that commit repeats it from R14's placement. The detailed route
and the ECO of this database are in the next section.

Detailed route and ECO of variant g
-----------------------------------

The flow's own stages ran on g's database in its clone (``flow/9_route.tcl``,
``flow/10_extract.tcl``, then the two ECO rounds), with the figures in the flow's view:

- Detailed route: 34.3 minutes at 12 threads, no violations after the router, antenna rounds down to 0
  nets over the ratio (32, then 2, then none). The picture is ``r15/routed.png``.
- Extracted: setup -0.390 ns, TNS -3.87 ns, hold +0.038 ns. Release 1.0.1's routed
  database read -0.568 ns here (run R13), and passed sign-off's slack check at +0.095 ns after its ECO, as
  sign-off reads the flow platform's Liberty 0.1.3, about 0.23 ns better on that path.
- The first ECO plan kept 18 resizes of 155 tried, with 6 endpoints that no resize helps,
  and planned -0.289 ns. Its routed result read -0.298 ns, TNS -0.5 ns, hold +0.038 ns.
  The second plan kept 2 resizes of 28 tried and gained nothing (-0.298 ns, 5 endpoints
  that no resize helps); its routed result read -0.298 ns, TNS -0.4 ns, hold +0.038 ns,
  with 32 slew, capacitance or fanout misses. This is the flow's final database,
  ``10_eco_2.odb``. Release 1.0.1's flow view read -0.132 ns after its ECO, and sign-off
  +0.095 ns, so this database would miss setup at sign-off too unless sign-off reads it
  0.3 ns better than the flow, more than the 0.23 ns seen on release 1.0.1.
- Slew, capacitance and fanout: 33 misses in the flow's view of the routed database
  (``r15/routed_design_rules.txt``), against 6 on release 1.0.1's: slew up to 3.481 ns
  against 2.507 ns on a multiplier operand, fanout up to 14 against 8, and
  ``pair_sum[71]`` driving 0.366 pF against 0.3. The global route stage ends each round
  with a timing repair and no design repair after it; without the session slew target that
  leaves these. Sign-off's check of these limits would very likely fail on this database,
  and the stage needs a design repair after its last timing repair.

The views, GDS, sign-off and the project's own scripts were not run on this database.

The causes to take up next are the clock nets that cross an SRAM (split each by side in
the tree stage, so that the multiplier branch stops detouring and the full route stops
moving hold), and the full rows round the update pass, the multipliers and the accumulator
channels, where every legalization costs setup (a lower placement density there).
