Gourami-DPD integration
=======================

``gourami_dpd`` is delivered as a hard macro in IHP SG13G2, 2,865.24 by 1,432.62 µm, with
its signal pins on Metal2 and Metal3 at the south and west edges and its supply pins on
TopMetal1. It is one flat level with ten SRAMs inside, and TopMetal2 is left free for your
grid. The ports and their behaviour are described in the interface document, and the
design in the specification. This guide gives what you need to place, connect, time and
sign off the block at the chip level.

.. include:: integration_figures.inc
   :start-after: .. begin source
   :end-before: .. end source

Views
-----

Every view is built by ``make views`` from the routed database after the ECO,
``build/flow/10_clock_late.odb``, that of the clock ECO on the late registers after the
third timing round.
The LEF, the four Liberty views, the two SDC files and the pin order are also committed in
``views/``, and sign-off compares the committed copies with the ones just built.

================================  =================================================================
File                              Use
================================  =================================================================
``gourami_dpd.lef``               abstract with pins, antenna areas and obstructions up to TopMetal1
``gourami_dpd_func_slow.lib``     functional mode, 1.08 V and 125 C, maximum RC
``gourami_dpd_func_fast.lib``     functional mode, 1.32 V and -40 C, minimum RC
``gourami_dpd_shift_slow.lib``    scan shift mode, 1.08 V and 125 C, maximum RC
``gourami_dpd_shift_fast.lib``    scan shift mode, 1.32 V and -40 C, minimum RC
``gourami_dpd_func.sdc``          functional constraints as read with the built trees, with the
                                  scheduled SRAM offsets as comments
``gourami_dpd_shift.sdc``         scan shift constraints as read with the built trees
``gourami_dpd.pinorder``          every pin's edge, position, bus bit, direction, layer and centre
``gourami_dpd_max.spef``          parasitics at maximum RC (capacitance times 1.12), built only
``gourami_dpd_min.spef``          parasitics at minimum RC (capacitance times 0.88), built only
``final.v``, ``final.gds``        netlist and layout, built only
================================  =================================================================

Each Liberty view is written in a session that holds its corner alone, so the fast views
carry fast clock-to-output times. The views are written without the port driving cells of
the block's constraints, so you must set your own drivers on the nets into the block. Each
view was read back at a top level that holds the block alone, with the block's port
budgets and drivers applied at its pins, and its worst slack at every port was compared
with flat timing of the routed block at the same mode and corner (``make views-check``).
The limit is 2% of the port's clock period:

.. include:: integration_figures.inc
   :start-after: .. begin readback
   :end-before: .. end readback

A positive difference means that the view reads better than flat timing. The views are
written by OpenSTA's ``write_timing_model``, which builds the arcs without the 5% on-chip
variation derates. The derates of your SDC apply again to the clock-to-output arcs, but not
to the setup and hold arcs of the inputs, so each input's setup reads about 5% of its clock
insertion plus data path better than flat timing. At the slow corner in functional mode
that is the largest difference of the table, and it can reach the limit. Clock-to-output arcs hold one delay each, the
latest, so hold at the outputs also reads better than flat timing. Where your margin at a
port is less than these differences, time the chip flat with the netlist and the SPEF.

Every port of every view is within its limit, the reset inputs among them (Resets in the
views).

Placement and pins
------------------

Place the block upright (R0). The pin order lists each edge as its neighbour meets it: the
south edge from west to east and the west edge from south to north, each position counted
from that end of the edge.

.. include:: integration_figures.inc
   :start-after: .. begin edges
   :end-before: .. end edges

The abstract obstructs every layer from Metal1 to TopMetal1 over the whole block, so route
over it on TopMetal2 only. Each signal pin carries the gate area (inputs) or the diffusion
area (outputs) that its net reaches inside the block, summed from the kit's cell LEF, so
your antenna check sees them. The block's own antenna diodes have no area in that LEF and
are not counted.

Supplies
--------

The supply pins ``VDD`` and ``VSS`` are the TopMetal1 straps of the block's grid, 3.6 µm
wide at a 50.4 µm pitch. Your TopMetal2 grid must cross them with stripes running east to
west, VDD and VSS alternating, each net every 100.8 µm, VDD from y = 50.4 µm and VSS from
y = 100.8 µm in block coordinates. The block's IR analysis fed each net at those crossings
(784 points on VDD and 798 on VSS). Static drop must stay within 3% on each rail, from your
pads to every cell:

.. include:: integration_figures.inc
   :start-after: .. begin signoff
   :end-before: .. end signoff

The block's own drop is the IR figure above, counted from its feed points, so your grid may
drop at most the rest of the 3% (the table's last IR rows) from the pads to every feed point.

Clocks
------

Drive each clock port from your clock tree. ``clk_dac`` must stay locked 1:4 to
``clk_core``, at any phase. Inside the block each clock passes a clock mux and its own tree
to the registers, with the insertion delays below (mean over the registers, in ns, and the
spread between the earliest and the latest register):

.. include:: integration_figures.inc
   :start-after: .. begin clocks
   :end-before: .. end clocks

Balance your side of each interface to the mean insertion of its clock, because the port
budgets count from it. The SRAM ``clk_core`` pins are clocked earlier on purpose (see
Scheduled SRAM offsets), and the tree takes their offset inside the block. You need to do
nothing for them at the top.

Port budgets
------------

Each budget is the external delay that the block was timed against, counted from the
rising edge of its clock at a register close to the mean clock arrival of the block's
registers. The block's constraints name that register as a ``-reference_pin``. Outside the
block the budget therefore starts one insertion delay after the edge at the clock port:
the late arrival for the maximum delay and the early arrival for the minimum.

.. include:: integration_figures.inc
   :start-after: .. begin budgets
   :end-before: .. end budgets

Your logic must deliver the inputs and take the outputs within these budgets. The scan
ports carry no budget in functional mode and the functional ports none in shift mode,
where each is bounded by one clock period only. The resets enter the reset synchronizers
only and are bounded by one ``clk_core`` period in functional mode.

Resets
------

Each clock domain has its own active-low reset: ``rst_core_n``, ``rst_fh_n``, ``rst_dac_n``
and ``rst_obs_n``. Release is synchronized in the block, so the domain's clock must run
while you release it. Assertion clears most registers at once, but the FIFO's core side at a
framer reset and the DAC side are cleared at the second or third edge of their own clock, so
``dac_valid`` stays high for up to three more ``clk_dac`` edges after a reset (interface, DAC
interface). Hold ``rst_fh_n`` for at least 49 ns and
each of the others for at least 98 ns, with every clock running. You may assert and release
them in any order. After shift mode, assert every reset before you use the block again. The
specification, section Resets, gives what each reset clears and what the ports show.

Scan
----

Shift mode is entered with ``scan_mode`` and ``scan_en`` both high. ``scan_clk`` then clocks
every flop through the four clock muxes at up to 25 MHz (40 ns), the internal resets are
held inactive and the SRAMs are disabled. Keep ``scan_mode`` static and low in functional
mode. Each chain runs from ``scan_in[i]`` to ``scan_out[i]``, with scan data captured on the
rising edge of ``scan_clk``:

.. include:: integration_figures.inc
   :start-after: .. begin scan
   :end-before: .. end scan

Chain 7 changes clock domain three times, and each change has an ``sg13g2_dllrq_1``
lock-up latch clocked by the launching domain. The budgets of ``scan_in`` and ``scan_out``
are in the table of port budgets.

Scheduled SRAM offsets
----------------------

Each SRAM ``clk_core`` pin is clocked early by a planned offset that helps the read and
the input hold and costs input setup. The offset lies between two paths: the read from the
clock pin into its capture register and the write from a launch register into the port's
inputs. The table gives the offset built at each corner against the mean ``clk_core``
insertion, with setup slack at the slow corner and hold slack at the fast corner, in ns. The
register named for the write is that of the worst setup path. The same figures stand as
comments in ``gourami_dpd_func.sdc``.

.. include:: integration_figures.inc
   :start-after: .. begin offsets
   :end-before: .. end offsets

Hold at the fast corner
-----------------------

Hold is tightest where paths are short or cross between trees. The worst hold slack at the
fast corner, in ns, in both modes, where n/a marks paths that the mode does not time:

.. include:: integration_figures.inc
   :start-after: .. begin hold
   :end-before: .. end hold

The whole block's worst slack in the flow's own timing, in ns (the kit's Liberty files of
``flow/settings.tcl``):

.. include:: integration_figures.inc
   :start-after: .. begin slack
   :end-before: .. end slack

These are timed with the kit's cell Liberty, revision 0.1.4. Sign-off times the block with
an earlier revision of the cells, 0.1.3, and its worst slacks (in the sign-off table under
Supplies) differ from these; the next section gives both.

Liberty revisions
-----------------

The flow, the four Liberty views, the views' read-back and every generated figure of this
guide time the cells with the kit's Liberty, revision 0.1.4 (``$PDK_ROOT``, as named in
``flow/settings.tcl``). Sign-off times them with the flow platform's cell Liberty, revision
0.1.3 (``$FLOW_HOME/platforms/ihp-sg13g2/lib``). The SRAM macros are timed with the kit's
Liberty in the flow and the views; sign-off reads the kit's for the two-port macros and its
own copies of the platform's for the single-port ones. On the worst setup path of run R10
the cells of revision 0.1.4 take about 2.7% longer at the slow corner than those of 0.1.3
(run record R10).

``make liberty-revisions`` times the routed layout of the views again with the platform's
cell Liberty in place of the kit's: the same database, parasitics, constraints and
propagated trees, one mode and corner a session. Each figure below is in ns and reads
revision 0.1.4 / revision 0.1.3; a change is 0.1.3's slack less 0.1.4's, over every port
with a budget:

.. include:: liberty_revisions.inc
   :start-after: .. begin revisions
   :end-before: .. end revisions

What this means for your timing of the block's ports:

- Revision 0.1.4 is the more pessimistic of the two on this block at both corners: its cells
  are slower at the slow corner and give less hold at the fast one. The clock arrivals that
  the port budgets count from differ between the revisions by up to 0.052 ns (run R18), so
  a chip timed with revision 0.1.3 should allow that much against the SDC views' latencies.
- A chip timed with revision 0.1.4 reads the views consistently with its own cells. A chip
  timed with revision 0.1.3 reads the views' port arcs pessimistic by up to the changes in
  the table, except for a few scan ports in shift mode, where 0.1.3 reads up to 13 ps less
  slack than the views (run R20).
- Inside the block, revision 0.1.4 reads a worst setup of -0.286 ns in functional mode at the
  slow corner, on the spectral unit's ``first_pass`` to ``scaled_sum_e3[29]``, where
  sign-off's revision 0.1.3 reads +0.003 ns on the same path. A chip that times the block
  flat, with the netlist and the SPEF, in revision 0.1.4 sees that miss; the Liberty views
  hold no internal path and do not show it. The block's fix is open.
- Hold passes in both revisions at every port; the scan inputs in shift mode at the fast
  corner are the closest, ``scan_in[2]`` at +0.048 ns in revision 0.1.4 (run R20); the block's own hold
  there is +0.005 ns in revision 0.1.4 and +0.050 ns in 0.1.3.

Resets in the views
-------------------

The block bounds each reset input from its port to its reset synchronizer by
``set_max_delay 8.138 -ignore_clock_latency`` in functional mode, one ``clk_core`` period
without the clock latencies, and gives ``rst_core_n``, ``rst_fh_n`` and ``rst_dac_n`` a
launch clock of zero input delay (``clk_core``, and ``clk_dac`` for ``rst_dac_n``) so that
the bound times the two synchronizers that sample a raw reset at a data input. ``rst_obs_n``
has the bound and no launch clock. Release is synchronized in each domain, so no hold or
removal check applies at the ports. In shift mode the bound is 40 ns, one ``scan_clk``
period, with ``scan_clk`` as the launch clock.

``write_timing_model`` alone would write each of the three as a setup arc against each
capture clock whose value counts that clock's latency inside the block, and a chip checks
such an arc against the clocks' own edges, which for ``rst_dac_n`` is the ``clk_dac``
period: up to 26 ns looser than the bound. The view generator therefore sets these arcs
itself, in each view's own session: each arc is the setup relationship between the port's
launch clock and the capture clock, less the capture clock's setup uncertainty, less the
block's slack under the bound, for rising and falling data. A chip that launches the reset
at an edge of that clock, with the block's clocks and uncertainties, then reads the block's
own slack at the pin, less the difference between its driver and the block's. The
read-back above compares these ports like every other. ``rst_obs_n`` has no launch clock,
so neither the block nor the views time it from the port. The SDC view
``gourami_dpd_func.sdc`` holds the block's own bound, for flat timing.

Latency and the DAC phase
-------------------------

A beat's latency runs from the ``clk_fh`` edge that accepts it to the ``clk_dac`` edge that
launches its earlier sample, and it is quantized to ``clk_dac`` edges. With a phase-stable
``clk_fh`` it is 1,819 to 1,824 ``clk_core`` cycles. Because ``clk_dac`` is locked to
``clk_core`` at an unknown phase, the latency then moves within one ``clk_dac`` period
(4 ``clk_core`` cycles) across resets, restarts and clock phases, but it stays fixed for
every beat of a run. With a ``clk_fh`` that drifts against ``clk_core``, the beats of a run
differ by up to one ``clk_fh`` period, and every beat lies within 1,817 to 1,826 cycles.
The DAC side starts from a synchronized level and then runs at exactly one sample per
``clk_dac`` cycle, so ``clk_dac`` must not slip against ``clk_core``. The testbench's
measured latency is in the sign-off table above.

What is not met
---------------

The block is not signed off. The sign-off command passes on the routed database of the
figures above (run R20, ``SIGNOFF PASS``), so the table of failed sign-off items, generated
from that run's report, is empty:

.. include:: integration_figures.inc
   :start-after: .. begin misses
   :end-before: .. end misses

The block's own strict antenna check, a copy of the kit's KLayout deck that counts a
driver or diode only from the metal that joins it and sees the SRAMs' own metal and gates,
reads one gate over its limit in the GDS: 201.9 against 200 on Metal3 at the coefficient
memory's ``A_DIN[51]``. Sign-off's antenna item, OpenROAD's check, passes; the kit's own
deck was not run on this GDS.

The block's own clock report fails one insertion limit at the slow corner, as the clock
table shows: ``scan_clk`` reaches its latest registers in shift mode at 3.032 ns against
2.7 ns, since it passes through its port buffer and the clock muxes to every tree.
``clk_core`` reaches its latest registers at 2.916 ns, within its 3.0 ns. The skews, the
small trees and the SRAM offsets are within their limits. The SDC views give the
latencies as built, so a chip balancing its own clocks against the block should use them
and not the targets. With the kit's cell Liberty of the views the block's own worst setup
is -0.286 ns, where sign-off's earlier revision reads +0.003 ns (Liberty revisions).

Refreshing the views and this guide
-----------------------------------

From a new routed database, run::

    make views views-check
    make views-commit
    make integration-notes VIEWS_RUN=R20 SIGNOFF_REPORT=build/signoff/gourami_dpd/report.json
    make liberty-revisions VIEWS_RUN=R20

``views-commit`` copies the LEF, Liberty, SDC and pin order into ``views/``, and
``integration-notes`` rewrites ``doc/integration_figures.inc``, which holds every figure of
this guide that comes from the layout, and ``liberty-revisions`` rewrites
``doc/liberty_revisions.inc``. The sign-off report must be of the same database.
``make views-check-bad`` shows that the read-back comparison rejects a view written with
the port drivers and a slow view read at the fast corner.
