R16: the layout of the RTL with the slope and FIFO-clear mends
================================================================

Run R16 lays out main's RTL after two more mends: a set that fails the delay-slope check
writes nothing once a set has passed, and the ingress FIFO's framer side is cleared by its
core side's clear. The flow adds three changes to R15's: a clock net above the leaves that
crosses an SRAM is split by side in the tree stage, each global-route round ends with a
design repair, and, after a first attempt that diverged, the global placement pads every
cell by one site on each side. Figures are the flow's own (kit Liberty 0.1.4, slow corner
for setup and fast for hold, global-route parasitics up to the global route and the flow's
extraction after it), each stage an OpenROAD session at the stage's fixed thread count.

First attempt, without padding
------------------------------

The first attempt ran ``make global-route`` on main's RTL of 513a3ab with the flow of f1b919c. Synthesis
and placement of the new RTL put the schedule's logic above the output buffer at 81% of
the rows (22,676 um2 of cells in a 140 by 200 um box at x 1,150 um, y 250 um) after the
repairs. The global route stage's legalizations then moved more cells each pass, and setup
ran away (``r16/first_attempt_global_route.txt``):

=======================  ===================  =================
Step of round 1          Cells moved > 20 um  Setup after (ns)
=======================  ===================  =================
design repair            241, at most 110 um  -3.183
timing repair 1          664, at most 113 um  -6.093
timing repair 2          889, at most 121 um  -11.297
timing repair 3          1,110, at most 146   -14.569
=======================  ===================  =================

The stage was stopped there. The setup repair before the first of those legalizations
had read -0.944 ns.

Second attempt, with padding
----------------------------

The global placement now takes ``-pad_left 1 -pad_right 1``. ``set_placement_padding``,
tried first, does not reach the global placer, which produced the same DEF byte for byte.
With the padding the cells' area with their padding is 73% of the free core area, so the
placer spreads the logic evenly at that density instead of packing clusters: placement
wire length rose from 6.41 to 7.04 m and global-route usage from 29.0 to 32.6%, and the
placement's setup TNS fell from -5.655 to -2.320 ns (WNS -0.325 to -0.451 ns, on the
``init_done`` to ``samples_written`` path).

The tree stage split seven clock nets by the side of an SRAM in the first attempt and
eight in the second (``r16/sram_splits.txt``). The functional repair ended at
-0.878 ns. The global route (``r16/global_route.txt``):

=====  =====================================  ==========================  =====================
Round  Repairs (setup after each, ns)         Full route                  Kept
=====  =====================================  ==========================  =====================
1      design -2.948, passes -0.853, -0.689,  -0.507 ns, hold -0.002 ns,  yes: the stage's
       -0.671, last design repair -0.671      no overflow                 database
2      design -0.740, passes -0.914, -1.231,  -1.489 ns, hold +0.052 ns,  no (setup)
       -1.555, last design repair -1.555      no overflow
3      design -1.489, passes -0.969, -3.073,  -1.901 ns, hold -0.021 ns;  no (setup)
       -3.025, last design repair             after its hold repair
                                              -1.902 ns, +0.100 ns
=====  =====================================  ==========================  =====================

The stage took 91.7 minutes. Round 1's legalizations moved 459 and 535 cells by over
20 um in its first two steps, at most 83 um, and 64 or fewer after that. Its full route
read better than its incremental route (-0.507 against -0.671 ns), unlike every full route
of R15. Rounds 2 and 3 lost setup with each timing pass, and round 3's second pass moved
158 cells and read -3.073 ns, so the rounds after the first did not converge here either.

The kept round's worst path (``r16/global_route_kept_paths.txt``) is a product of
multiplier 0, launched at 3.233 ns by ``round_position[2]`` and captured at 2.677 ns: the
multiplier registers sit behind the latest branch of ``clk_core`` (3.59 to 3.67 ns at the
full routes), and an ``sg13g2_xor2_1`` drives the 92 fF wire to ``product[26]`` with a
1.2 ns edge. The next are the update pass's ``phase[0]`` to ``error_re`` (-0.257 ns), a
probe amplitude sum of the spectral unit (-0.251 ns) and ``coef_e`` to ``h2_next``
(-0.231 ns). The split by side of an SRAM took eight leaf-level nets in this tree, none of
them the multiplier's, whose branch is built differently on the padded placement.

Detailed route and ECO
----------------------

The flow's own stages ran on the kept round in the same build (``r16/route_eco.txt``):

- Detailed route: 37.1 minutes at 12 threads, no violations after the router, 35 nets over
  the antenna ratio in the first round and none after the second. The picture is
  ``r16/routed.png`` (after the second ECO round).
- Extracted: setup -0.585 ns, TNS -12.3 ns, hold +0.034 ns, 15 slew, capacitance or fanout
  misses (R15: 33).
- ECO round 1: 58 resizes kept of 484 tried, 24 endpoints that no resize helps; routed
  -0.265 ns, TNS -2.9 ns. Round 2: 7 resizes of 118, routed -0.273 ns, TNS -2.7 ns, hold
  +0.034 ns, still 15 misses. The worst paths are now the spectral unit's scaled sums
  (``first_pass`` to ``scaled_sum_e3[29]``, 26 cells, launched 0.27 ns after the capture's
  clock), then the multiplier product and ``h2_next``.

Checks on the routed layout
---------------------------

A part of the sign-off ran on the second ECO round's database, at commit c59d112, and its
crossings check again at e63529d with the name below mended (``signoff run signoff/gourami_dpd.toml --only
crossings,slack,electrical,clocks,parasitics,corners``, ``r16/signoff_partial.txt``). Views,
GDS, DRC, LVS and the whole run were not run, since a whole run with the views takes
about 85 minutes and did not fit in the time left.

===========  ========================================================================
Check        Result
===========  ========================================================================
slack        pass, 39 of 39 items: setup +0.016 ns and hold +0.060 ns at worst, in both
             modes at both corners, in sign-off's view (flow platform Liberty 0.1.3)
corners      pass, 12 of 12
parasitics   pass, 3 of 3
electrical   fail, 17 of 19: slew at ``u_averager.g_multiplier[4].u_multiplier.b_q[8]_reg/D``
             and its driver ``_131208_/Y``, 3.362 ns against 2.507 ns, in both modes
crossings    fail, 9 of 11, on a stale name: the configuration named the DAC side's
             running register ``running_reg``, which synthesis names ``dac_running_reg``
             since the running level became a port of the output stage. With the name
             mended the check passes 11 of 11, the FIFO's two reset crossings among them
clocks       pass, 16 of 16
===========  ========================================================================

The project's own scripts on the same database: ``make scan-shift`` passes (8 chains of
1,279 flops, 1,343 bits flushed) and ``make scan-shift-bad`` rejects its broken chain;
``make clocks`` fails in the functional mode at the slow corner: ``clk_core`` reaches its
registers at up to 3.537 ns against 3.0 ns, with 1.003 ns of skew against 0.6 ns,
``clk_fh`` at 2.938 ns and ``clk_obs`` at 2.766 ns against 2.7 ns, and in shift mode
``scan_clk`` reaches its registers at up to 3.695 ns against 2.7 ns with 1.004 ns of skew
against 0.5 ns; the fast corner passes in both modes, and the SRAM offsets (14 of 14) and
the hold buffers (2.43%) pass. ``make clocks-bad`` rejects the placed layout
(``r16/clock_script.txt``). The skew counts the schedule copies that the repair stage
delays on purpose. Sign-off's own clocks check, which judges the tree's edges and the
arrival at the ports, passes.

What is open
------------

- The slew miss at multiplier 4's ``b_q[8]`` (3.362 ns against 2.507 ns), the last item
  that the partial sign-off fails. Its driver ``_131208_`` is an ``sg13g2_a22oi_1``, which
  has no larger size in the kit, so the ECO plan, which only resizes, cannot mend it: a
  trial pass that upsized the driver of each such net found no larger master. The net
  needs a buffer after the gate, placed in the global route's last design repair or in
  the ECO. Then ``make views`` and a whole sign-off run. The flow view still reads -0.273 ns; sign-off
  reads the cells with the earlier Liberty and passes slack.
- The clock script's ``clk_core`` insertion and skew: the multiplier registers' branch is
  the latest (3.59 to 3.67 ns at the global route), and the trees of the padded placement
  are 0.1 to 0.2 ns later on the mean than R15's.
- The global route's rounds 2 and 3 diverge after round 1, which the stage keeps. The
  stage spends 92 minutes for it.
