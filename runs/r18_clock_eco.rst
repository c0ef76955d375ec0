R18: a clock ECO on run R17's routed layout, and views whose reset arcs follow the block's bound
================================================================================================

Run R18 takes run R17's database after its second timing ECO round (``10_eco_2.odb``, the
layout of release 1.0.2) and adds a stage to ``make eco``: the clock ECO of
``flow/10_clock.tcl``, whose database (``10_clock.odb``) GDS, netlist, views and sign-off
now read. Every stage up to ``10_eco_2`` is R17's:
their inputs' content is that of R17's commit, and ``make -t`` marked their outputs
current in this build. The views are rebuilt with ``flow/views_lib.tcl``'s new reset arcs.
The excerpts are in ``r18/``.

Cause
-----

On R17 the clock script failed in both modes at the slow corner (``clk_core`` 3.537 ns
latest and 1.003 ns of skew, ``clk_fh`` 2.938 ns, ``clk_obs`` 2.766 ns, ``scan_clk``
3.695 ns and 1.004 ns), and the views' read-back failed on the three reset inputs. The
clock causes, read on R17's extracted wires (``r17/clock_latest_branch.txt`` and this
run's stage report):

- the capture gate ``g_capture[2].u_capture_gate`` stood in the channel above accumulator 2
  with its one load below it, its output wire round the macro (1.188 ns edge);
- the repair stage's ``schedule_skew`` buffers delayed schedule copies 0, 2 and 3 by 0.2 to
  0.4 ns, a group of flops clocked apart against design review case 11;
- the tree stage sized its padding on placement estimates: on the routed wires some padded
  branches came out late (the multiplier gate's leaves at 3.126 ns behind one to three
  padding stages; the ``clk_fh`` branch at 2.938 ns behind its root padding);
- ``scan_clk`` passes a port buffer (``input52``, ``sg13g2_buf_4``, 0.15 ns) that the clock
  ports do not have, so ``scan_clk`` reached every register 0.158 ns after ``clk_core``;
- the update stage gate's ``clkbuf_5_21__f`` stood above accumulator 2 and three of its
  four leaves below it (18 registers at 3.09 ns).

Clock ECO
---------

``flow/10_clock.tcl`` measures every register's latency at both corners, plans its edits
with an estimate of each, and refuses an edit whose registers' paths would fall under the
margins (setup -0.2 ns in the flow's view, hold 0.03 ns, each path read with both ends'
shifts), then routes the changed nets again. Its plan and lines are ``r18/clock_eco.txt``;
the committed stage made:

- the capture gate moved beside its load (legalized 49 um away, below the macro) with one
  ``sg13g2_buf_8`` pad after it: its 48 registers from 3.48-3.54 ns to about 2.7 ns;
- the 30 ``schedule_skew`` buffers taken out; ``input52`` stays, since sign-off requires a
  buffer between each input port and its logic;
- 55 padding buffers taken out where registers were late, 14 kept for the floor of 2.50 ns
  or for slack, and one stage added for the registers of 16 early leaves (none on a net
  whose registers carry a path with under 0.5 ns of setup);
- a copy of ``clkbuf_5_21__f`` placed on the far side of accumulator 2 for its three loads
  there;
- 35 ``sg13g2_dlygate4sd1_1`` in front of scan inputs that these edits would leave short of
  hold.

230 nets changed and 54 cells were placed; the changed nets were routed again with no
antenna violation, in 9.9 minutes. Flow view afterwards: setup -0.286 ns (R17's), hold
+0.005 ns.

The stage took six variants to reach this (``r18/clock_attempts.txt``, clock script at
the slow corner on each); variants a to e also took ``input52`` out, and were followed by a
third timing ECO round, which on e kept none of the 89 resizes it tried:

=======  ============================================================  ===========  ============  =======
Variant  Edit for the late registers left                              ``clk_core``  ``scan_clk``  Hold
=======  ============================================================  ===========  ============  =======
a        leaves hung on the net above their parent; gate not padded    3.042/0.508  3.074/0.562   -0.165
b        new buffers from the net two stages up; gate padded           3.156/0.630  3.189/0.645   -0.059
c        a copy of the buffer whose net runs round accumulator 2       3.026/0.512  3.058/0.514   +0.005
d        c, and a stage for the registers of 19 early leaves           3.025/0.480  3.058/0.480   +0.005
e        d without pads on nets under registers with little setup      3.025/0.487  3.058/0.487   +0.005
f        e with ``input52`` kept, and no third timing round            3.025/0.487  3.183/0.487   +0.005
=======  ============================================================  ===========  ============  =======

Figures are latest and skew in ns, and the flow's hold WNS after the route in ns. Variant
a's extra loads on ``clkbuf_4_10_0`` made its siblings 0.09 ns later; variant b loaded
``clkbuf_2_2_0``'s net and made its 160 registers 0.2 ns later; variant c left the earliest
registers at 2.512 ns, so that ``scan_clk``'s skew was over 0.5 ns; variant d padded a
register on the net of ``clkbuf_6_25__f_core_clk_regs``, whose wires then made the launch of
the block's worst path 7 ps later (flow setup -0.293 ns). On variant e the sign-off command
failed one item, ``port_buffers``, in its first 17 checks: it requires a buffer or pad
between every input port and its logic, and ``scan_clk`` then met the clock muxes directly;
that run was stopped there.
Variant f, the committed stage, keeps ``input52``.

What stays over: the update stage gate's 18 registers below accumulator 2 at 3.025 ns,
against 3.0 ns. Their branch reaches the south side of the macro only round its west end,
through ``clkbuf_4_10_0``'s net (0.275 pF, six loads on both sides); the copy of
``clkbuf_5_21__f`` took 0.065 ns of the 0.09 ns. ``scan_clk`` reaches every register
through its port buffer and the clock muxes 0.158 ns after its own clock, so its
insertion is ``clk_core``'s latest plus that, 3.183 ns against 2.7 ns.


Views
-----

``flow/views_lib.tcl`` now sets the Liberty arcs of ``rst_core_n``, ``rst_fh_n`` and
``rst_dac_n`` from the block's slack under its own bound, in each view's session: the
launch-to-capture edge relationship less the capture clock's setup uncertainty less that
slack, for rising and falling data (9 arcs in each functional view, 6 in each shift view).
On R17's database, with R17's SPEF, the four views so written read back within their limits
before this layout was made. ``make views`` built the views from ``10_clock.odb`` and ``make
views-commit`` copied them into ``views/`` (commit 3271cc9).

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ran at 3271cc9 in the same build; make found every
stage current, so it ran the sign-off command and the project's scripts only, in 1 h 42
min: the command 90 minutes (DRC ran for 88 of them beside the other checks), then the
scripts. The command ends ``SIGNOFF PASS gourami_dpd: 30 passed; not applicable: frozen,
levels, faults, record`` (``r18/signoff.txt``), and its figures are now ``runs/signoff.csv``:

- setup +0.003 ns in func at the slow corner (``u_spectral.first_pass`` to
  ``scaled_sum_e3[29]``, R17's path), hold +0.050 ns at the fast corner in both modes
  (``u_assembler.sched_cycle_copy[38]`` to the scan input of
  ``u_fft_engine.u_twiddle2.real_scaled_q[0]``: schedule copy 3, whose clock is no longer
  delayed);
- electrical 19 of 19, ``port_buffers`` among them (worst slew 0.552 ns at accumulator 0's
  ``A_DIN[2]``, its limit 0.595 ns); clocks 16 of 16 (clock-pin slew 84.2 ps); crossings 11
  of 11; routing, antenna, parasitics, grid; IR drop 0.15% on VDD and 0.09% on VSS; power
  140.79 mW at the typical corner; LVS (SRAMs as black boxes); DRC (862 rules, no marker;
  density not checked);
- bench 19 of 19 (49 s), gate simulation 24 of 24, equivalence, coverage 100% of lines and
  99.84% of branches, mutants 93.3% and 90.0% with R17's four survivors;
- 107,013 synthesized cells and 108,688 in the routed layout.

The project's scripts (``r18/scripts.txt``):

=====================  ============================================================
Script                 Result
=====================  ============================================================
floorplan check        pass, 15 of 15, placed 59.45%
clock script           fails at the slow corner in both modes: ``clk_core`` 3.025 ns
                       latest against 3.0 ns, ``scan_clk`` 3.183 ns against 2.7 ns;
                       the skews (0.487 ns in both modes), ``clk_fh`` 2.675,
                       ``clk_dac`` 2.646 and ``clk_obs`` 2.654 ns, the 14 SRAM offsets
                       and the hold buffers (2.43%) pass; the fast corner passes
scan shift             pass, 8 chains of 1,279 flops, 1,343 bits flushed; its bad
                       run rejects the broken chain
four-state reset       pass, 5,412 core cycles, 744 DAC samples; its bad run rejects
                       the unknown pointer
views' read-back       passes all four views; its bad run rejects the slow view
                       read at the fast corner (132 port checks over the limit)
=====================  ============================================================

``make liberty-revisions VIEWS_RUN=R18``: with the kit's cell Liberty (revision 0.1.4) the
block's worst setup is -0.286 ns on the path that sign-off passes at +0.003 ns; hold passes
in both revisions, +0.005 ns for the block at the fast corner in 0.1.4 (0.1.3: +0.050 ns)
and +0.048 ns at ``scan_in[1]``.

``.ci/run`` with an empty ``HOME`` on a clean clone of 3271cc9 passed in 17 minutes, beside
the sign-off run.

Reproduction
------------

Every stage up to ``10_eco_2`` is R17's, whose inputs are unchanged. A clean clone of
ed3b4ba ran variant e of ``flow/10_clock.tcl`` on a copy of R17's ``10_eco_2.odb`` and its
extraction: its plan, its ``10_clock.def`` and its extraction (date line aside) equal
those of this build's variant e byte for byte, so the stage repeats at its fixed thread
count. Variant f was not run twice.

What is open
------------

- The clock script: ``clk_core`` 3.025 ns against 3.0 ns at the update stage gate's 18
  registers below accumulator 2, and ``scan_clk`` 3.183 ns against 2.7 ns.
- Setup in the kit's Liberty (-0.286 ns) and at sign-off (+0.003 ns): no margin is left for
  a change of the layout.
