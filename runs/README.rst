Runs
====

Each row is a run that decided something. Up to P4, timing is setup on ``clk_core`` at the
slow corner (1.08 V, 125 C) in func mode with ideal clocks, the 5% derate and the 3% setup
uncertainty. From R1 on it is the whole sign-off's worst over both modes and all corners,
on extracted parasitics.

=====  ========  ==================  ==========  ==========  ======  ========  =====  ===========  =================================
Run    Commit    Stage reached       WNS (ns)    TNS (ns)    Hold    Overflow  DRC    Cells        Decided
=====  ========  ==================  ==========  ==========  ======  ========  =====  ===========  =================================
S1     85448f4+  synthesis           n/a         n/a         n/a     n/a       n/a    94,180       PROBE_COUNT 16; size stays far
                                                                                                     above the plan
P1     d623459-  detailed placement  -12.614     -3,587.5    n/a     n/a       n/a    99,661       setup repair belongs in the
                 (no repair)                                                                         placement stage
P2     d623459   detailed placement  -0.548      -18.18      n/a     0         n/a    95,372       long paths in the spectral
                                                                                                     multiplier operands
P3     bc8e222   detailed placement  +0.018      0           n/a     24        n/a    94,490       operands from registers meet
                                                                                                     setup; overflow at the
                                                                                                     accumulator pins is next
P4     a7cedc5   detailed placement  +0.028      0           n/a     0         n/a    93,385       scan chains stitched; accumulator
                                                                                                     2 turned south ends the overflow
C1     a7cedc5   clock trees         -0.924      -40.17      -0.130  n/a       n/a    n/a          branch balancing and own SRAM
                                                                                                     branches; offsets within 48 ps
R1     3f718d9   GDS, whole          -8.251      -316.4      -0.281  71        5,896  97,289       tie placement, rows under a
                 sign-off                                                                            macro, repair at global route
R2     93fe195+  detailed routing    -0.908 at   n/a         +0.118  0         n/a    n/a          28 shorts over accumulator 0;
                                     global                  at GR                                   the antenna step after the
                                     route                                                           route was removed
R3     248d057-  detailed routing    -4.391      -172.1      +0.072  0         n/a    n/a          Metal4 shorts over the macros;
                                     in the                                                          the ECO must not reuse the
                                     flow                                                            routed wires
R4     248d057   GDS, whole          -2.191      -77.04      +0.063  32        0      93,399       sign-off reads the route stage;
                 sign-off                                                                            undersized drivers and the
                                                                                                     clock root are next
P5     b364eb3   synthesis           n/a         n/a         n/a     n/a       n/a    89,824       phase, cycle count and init
                                                                                                     flag copied; layout not run
P6     eab6d4f   detailed placement  -0.023      -0.023      n/a     0         n/a    83,654       fitted wire RC and no mapper
                 and repair (R4                                                                      buffers; buf_1 fanout trees
                 RTL)                                                                                and a 0.3 ns hold margin cost
                                                                                                     setup
R5     6c043a9   GDS, whole          +0.109      0           +0.053  0         0      99,088       setup, hold and antennas pass;
                 sign-off                                                                            one net shorted across
                                                                                                     accumulator 2
C2     daa97e9   detailed routing,   -0.445      -4.153      +0.075  0         n/a    n/a          mux and gate root buffers,
                 sign-off in part                                                                    gate spines and a full route
                                                                                                     after repair; the rotator
                                                                                                     product and core skew are next
R6     ccb8d02   GDS, whole          -0.349      -1.779      +0.036  0         0      99,311       slope logic misses setup on
                 sign-off                                                                            weak drivers of long wires; one
                                                                                                     open at an antenna diode; late
                                                                                                     update-pass clock pins
R7     3c42ef1   GDS, whole          -0.379      -1.874      +0.036  0         0      99,311       a slew target at global route
                 sign-off                                                                            takes out the weak drivers; the
                 (R6's tree)                                                                         miss is now logic depth in the
                                                                                                     update pass
R8     0ec82c8+  global route        -0.366 to   n/a         -0.092  0 to 15   n/a    99,192       residual rewrite; no round of
                                     -0.576 at               to                                      the global route ends clean, and
                                     global                  +0.058                                  repair's gain is lost again in
                                     route                                                           legalization and rerouting
C3     6cb047b   global route        -0.620 at   n/a         +0.034  0         n/a    99,192       split clock buffers beside
                 (R8's placement)    global                                                          their buffer: arrivals at global
                                     route                                                           route 0.12 ns earlier on the
                                                                                                     mean, 0.18 ns on the latest
R9     e0353f3   GDS, whole          -0.311      -2.432      +0.003  0         0      99,192       clk_core meets insertion and
                 sign-off                                                                            skew; the residual's weak
                                                                                                     drivers and one open at an
                                                                                                     antenna diode remain
R10    f936390   GDS, whole          -0.311      -2.432      +0.003  0         0      99,192       held antenna rounds end the open;
                 sign-off                                                                            only slack is open; the ECO must
                                                                                                     choose its resizes apart
R11    bd74ea2   GDS, whole          -0.120      -0.241      +0.003  0         0      99,192       25 upsizes that fit, 71 nets
                 sign-off                                                                            rerouted; only slack is open
R12    b91b49d   GDS, whole          +0.095      0           +0.003  0         0      99,192       a plan that keeps the extracted
                 sign-off                                                                            wires; two ECO rounds, 46
                                                                                                     upsizes; SIGNOFF PASS
R13    86fe758   GDS, whole          +0.095      0           +0.003  0         0      99,192       a clean build reproduces R12
                 sign-off, clean                                                                     byte for byte and gives SIGNOFF
                 build                                                                               PASS in one make signoff (3 h 21
                                                                                                     min); the clock script fails
R14    3f95bab   global route        -8.636 at   n/a         -0.248  1,109     n/a    99,678       the mended RTL; legalization
                 (round 1 of 3)      global                  at GR                                   after the first repair moved
                                     route                                                           packed residual logic by up to
                                                                                                     280 um, and the global route did
                                                                                                     not converge
R15    57b02eb   ECO, 2 rounds       -0.298 in   -0.4        +0.038  0         n/a    99,678       legalize after each repair,
                 (flow view only)    the flow's                                                      clock cells held, no slew
                                     view                                                            target, skew for the schedule
                                                                                                     copies; the multiplier clock
                                                                                                     crosses accumulator 0 twice;
                                                                                                     33 slew, capacitance and
                                                                                                     fanout misses left
R16    721aba5   ECO, 2 rounds;      -0.273 in   -2.7        +0.034  0         n/a    99,604       padded global placement; the
                 partial sign-off    the flow's                                                    first attempt without it
                                     view;                                                         diverged. Sign-off passes slack
                                     sign-off's                                                    and crossings, fails one slew
                                     slack                                                         (3.362 ns at multiplier 4)
                                     passes
R17    08ec8a9   GDS, whole          +0.003      0           +0.061  0         0      99,604       R16's route; each ECO round
                 sign-off                                                                            buffers the nets over 2.2 ns of
                                                                                                     slew at their driver (four);
                                                                                                     SIGNOFF PASS, release 1.0.2
R18    3271cc9   GDS, whole          +0.003      0           +0.050  0         0      99,604       clock ECO on R17's second ECO
                 sign-off                                                                            round: SIGNOFF PASS; clock
                                                                                                     script fails on clk_core
                                                                                                     (3.025 ns) and scan_clk
                                                                                                     insertion, release 1.0.3
R19    fa057c0   GDS, whole          +0.003      0           +0.050  0         0      109,747      clean build; diodes at the SRAM
                 sign-off, clean                                                                     edges, trimmed where they cost
                 build                                                                               setup: strict antenna check
                                                                                                     from five gates over 200 to one
                                                                                                     (201.9), release 1.0.4
R20    0aa5cd3   GDS, whole          +0.003      0           +0.050  0         0      109,861      clock ECO on the late registers:
                 sign-off                                                                            spine and padding buffers out,
                                                                                                     clk_core 3.026 to 2.916 ns,
                                                                                                     scan_clk 3.184 to 3.032 ns;
                                                                                                     SIGNOFF PASS, release 1.0.5
=====  ========  ==================  ==========  ==========  ======  ========  =====  ===========  =================================

A commit with ``+`` means the work tree held uncommitted unit RTL on top of it, and ``-``
the RTL (P1) or the flow (R3) just before that commit. Cells are placed cells from placement on, and synthesized
cells with mapper buffers for S1 and P5.

The records are ``s1_first_synthesis.rst``, ``p1_placement_without_repair.rst``,
``p2_placement_with_repair.rst``, ``p3_operand_timing.rst``,
``p4_scan_chains_and_channel.rst``, ``c1_clock_trees.rst``, ``r1_first_route.rst``,
``r2_second_route.rst``, ``r3_third_route.rst``, ``r4_accumulator_channels.rst``,
``p5_control_replication.rst``, ``p6_wire_correlation.rst``, ``r5_fitted_wires.rst``, ``c2_clock_roots.rst``, ``r6_final_rtl.rst``, ``r7_slew_target.rst``, ``r8_residual_rewrite.rst``, ``c3_clock_splits.rst``, ``r9_clock_splits_routed.rst`` ``r10_held_antenna_rounds.rst``, ``r11_eco_resizes.rst``, ``r12_eco_rounds.rst``, ``r13_clean_release.rst``, ``r14_mended_rtl.rst``, ``r15_global_route_steps.rst``, ``r16_padded_placement.rst``, ``r17_design_rule_eco.rst``, ``r18_clock_eco.rst``, ``r19_sram_diodes.rst`` and ``r20_late_clock_registers.rst``. R3's
figures are the ECO stage's own extraction, and its flow is commit 248d057 without that
commit's accumulator floorplan and Metal4 blockage. C1's figures are on placement estimates. C2 ran on R5's RTL with the Icarus rewrites of
21eb7d7, and only part of the sign-off ran on it. R7 took up R6's database after the tree and its repair. R8's commit had the global-route stage's clock prints added. R10's sign-off ran at dd17406; R12's flow is commit 05376e9. R14's and R15's figures are the flow's own (kit Liberty 0.1.4, global-route parasitics), and its row gives round 1 of the global route. R15's row gives variant g, the flow of 57b02eb on R14's placement, after its two ECO rounds (hold from the same database, overflow from its kept global-route round); its other variants are in its record. R16's row gives the flow's view after its second ECO round, with the main figures of a partial sign-off on that database. R17 reused R16's build up to the route, so its cells are R16's placed cells; its timing is the whole sign-off's. R18 reused R17's build up to its second ECO round, so its cells are R16's placed cells too. R19's cells are those of its routed layout, from sign-off, and so are R20's; R20 reused R19's build up to its third timing round. Overflow is the global
route's after routing starts from R1 on. Report excerpts and the layout
picture of a run are in the folder of its name.
