# Gourami-DPD

Gourami-DPD is the frequency-domain predistorter and link-response tracker of an analog
fronthaul laser transmitter. It takes the framer's IF samples, predistorts them per FFT bin
with linear and second-order coefficients, drives the DAC, and corrects its own coefficients
from a monitor ADC that observes the laser output. It is one flat block, `gourami_dpd`, in
IHP SG13G2 at 122.88 MHz, with ten SRAM macros, five clocks, and functional and scan-shift
modes. Since the block has no hardened partitions, its sign-off timing is already flat
timing of the whole block.

![Routed layout](runs/r20/routed.png)

The picture shows the routed design of run R20, release 1.0.5 (see [runs](runs/README.rst)):
the FFT delay lines in the north-west, the spectrum ping-pong and coefficient memory on the
north edge, the three accumulators on the east edge, each above a channel of its own, and
the input, output and observation buffers on the south edge beside the framer, DAC and ADC
pins.

## Status

Release 1.0.5 (commit 0aa5cd3, run R20) is not signed off. `signoff run
signoff/gourami_dpd.toml --record` on it ends `SIGNOFF PASS gourami_dpd: 30 passed; not
applicable: frozen, levels, faults, record`, and of the project's own scripts two fail: the
clock script, on `scan_clk`'s insertion in shift mode (3.032 ns against 2.7 ns), and the
strict antenna check (`make antenna`), which reads 201.9 against 200 on Metal3 at the
coefficient memory's `A_DIN[51]` (What is open). `clk_core` reaches its latest registers at
2.916 ns and meets its 3.0 ns target. Every other script passes. Every layout, timing and
sign-off figure below is R20's unless it names another. Release 1.0.5 carries the RTL of
release 1.0.2 and the layout of 1.0.4 with a clock ECO on its late registers (Release
notes, 1.0.5).

R20 reuses R19's build up to the third timing round, whose inputs are unchanged, and runs
the new stage, `make views`, `make views-commit` and `make signoff SIGNOFF_ARGS=--record`
at 0aa5cd3. R19 was a build from an empty build folder on a new machine.

| Release | Commit | Run | Verdict of the release run | Project's scripts | Signed off | To rebuild it |
|---|---|---|---|---|---|---|
| 1.0 | bea7b66 (release run on 1036d20) | R12 | `SIGNOFF PASS gourami_dpd: 31 passed; not applicable: frozen, levels, faults` | clock script fails (`clk_dac` 2.718, `clk_obs` 2.730 ns; `scan_clk` 3.064 ns); floorplan check, scan shift and four-state reset pass; the views' read-back was not in that run | no | check out bea7b66, then `make views` and `make signoff`; that commit's `make signoff` alone does not build the views, and a clean build of it failed `rebuilt` for that reason (the two-step form has not been run from a clean build) |
| 1.0.1 | fc1ff13 | R13 | `SIGNOFF PASS gourami_dpd: 31 passed; not applicable: frozen, levels, faults` | clock script fails (`clk_dac` 2.718, `clk_obs` 2.730 ns; `scan_clk` 3.064 ns); the rest pass | no | check out fc1ff13, then `make signoff` |
| 1.0.2 | 08ec8a9 | R17 | `SIGNOFF PASS gourami_dpd: 30 passed; not applicable: frozen, levels, faults, record` | clock script (`clk_core` 3.537 ns, 1.003 ns skew, and more) and views' read-back (reset inputs) fail; the rest pass | no | check out 08ec8a9, then `make signoff`; R17 reused R16's build up to the route, and a clean build reproduced R17's layout and views (the sign-off command was not run on it) |
| 1.0.3 | 3271cc9 | R18 | `SIGNOFF PASS gourami_dpd: 30 passed; not applicable: frozen, levels, faults, record` | clock script fails (`clk_core` 3.025 ns against 3.0, `scan_clk` 3.183 ns against 2.7); the rest pass; the strict antenna check, added in 1.0.4, reads five gates over 200 on its layout (230.8 at most) | no | check out 3271cc9, then `make signoff`; R18 reused R17's build up to its second ECO round; run R19 rebuilt its stages from an empty build folder (no byte comparison with R18's files) |
| 1.0.4 | fa057c0 | R19 | `SIGNOFF PASS gourami_dpd: 30 passed; not applicable: frozen, levels, faults, record` | clock script fails (`clk_core` 3.026 ns against 3.0, `scan_clk` 3.184 ns against 2.7); strict antenna check fails (201.9 against 200 at one gate); the rest pass | no | check out fa057c0, then `make signoff`; R19 ran from an empty build folder |
| 1.0.5 | 0aa5cd3 | R20 | `SIGNOFF PASS gourami_dpd: 30 passed; not applicable: frozen, levels, faults, record` | clock script fails on `scan_clk` only (3.032 ns against 2.7; `clk_core` 2.916 ns passes); strict antenna check fails (201.9 against 200 at one gate, as 1.0.4); the rest pass | no | check out 0aa5cd3, then `make signoff`; R20 reused R19's build up to the third timing round |

Commits after 0aa5cd3 that change only documents, the run table or `signoff/pending` carry the
design of 1.0.5. The table below gives release 1.0.5's figures; those of 1.0.4 are in run
record R19, those of 1.0.3 in run record R18, those of 1.0.2 in run record R17 and those of
1.0.1 in run record R13.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 896 core cycles per 224 samples | 896 | bench, run workload, R20 |
| Framer-to-DAC latency | at most 2,048 core cycles | 1,823 | bench, run latency, R20 |
| Latency spread over beats and resets | with a phase-stable `clk_fh`, at most 4 core cycles; with a `clk_fh` that drifts against `clk_core`, up to one `clk_fh` period between the beats of a run and every beat within 1,817 to 1,826 core cycles | 3 with a phase-stable `clk_fh`; no run judges the drifting case | bench, run latency, R20 |
| Bench runs | every run passes | 19 of 19 (twelve runs) | sign-off bench check, R20 |
| Adaptation at every clock phase | RMS ratio at most 1.5 | 24 of 24 seeds, 1.1435 to 1.1456 | `make adapt-sweep` at 59acca0, whose RTL is 1.0.2's |
| Coverage, lines and branches | 90% | 100% and 99.84% (630 of 631 branches; not `rtl/averager.sv:867`) | sign-off coverage check, R20 |
| Mutants caught | 85% of 30, 70% of 20 in control | 93.3% and 90.0%, 4 survivors listed below | sign-off mutants check, R20 |
| Equivalence of the final netlist | proved | pass; against the RTL, 9 of 33,285 compare points rest on 20,000 random cycles rather than a proof (sign-off's note) | sign-off equiv and rtl checks, R20 |
| Gate simulation, synthesized and final netlists | every run | 24 of 24 | sign-off, R20 |
| Setup slack, every mode and corner | at least 0 | +0.003 ns, func at the slow corner, `first_pass` to `scaled_sum_e3[29]` of the spectral unit | sign-off, R20 |
| Hold slack, every mode and corner | at least 0 | +0.050 ns at the fast corner in both modes (schedule copy `sched_cycle_copy[38]` to the FFT twiddle's `real_scaled_q[0]` scan input) | sign-off, R20 |
| Clock insertion, slow corner | 3.0 ns `clk_core`, 2.7 ns others and `scan_clk` | `clk_core` 2.718 ns mean, 2.916 ns latest; `clk_fh` 2.675, `clk_dac` 2.646, `clk_obs` 2.650 ns latest; `scan_clk` 2.830 ns mean, 3.032 ns latest | clock script, R20 (fails on `scan_clk`) |
| Clock skew | 0.6 ns `clk_core`, 0.5 ns others | 0.422 ns `clk_core`, 0.07 to 0.10 ns others, 0.422 ns `scan_clk` in shift | clock script, R20 |
| SRAM offsets | within 150 ps of plan, at most 1.5 ns | 14 of 14 within | clock script, R20 |
| Hold buffers | under 8% of cell area | 2.42%; with the clock ECOs' 153 delay cells at scan inputs, which the script does not count, 2.55% (a probe session on R20's database) | clock script, R20 |
| Clock-pin slew at typical | at most 150 ps | 84.2 ps at worst | sign-off, R20 |
| Slew, capacitance, fanout | Liberty and SDC limits | no miss (worst slew 0.552 ns at accumulator 0's `A_DIN[2]` against 0.595 ns); every input port buffered | sign-off, R20 |
| Parasitics of every net | complete | complete at all three corners | sign-off, R20 |
| Constraints: sdc, constrained, exceptions | pass | pass; 34 exceptions with reasons, 43,155 timed endpoints | sign-off, R20 |
| Static IR drop | 3% per rail | 0.15% on VDD, 0.09% on VSS | sign-off, R20 |
| Power on the workload | none | 140.79 mW (typical corner) | sign-off, R20 |
| Routing markers, shorts and opens | none | none | sign-off, R20 |
| Antenna | none | pass | sign-off (OpenROAD's check), R20 |
| Antenna, strict copy of the kit's deck | 200 on metal, 20 on vias, counted from the metal that joins a driver or diode | one gate over: 201.9 on Metal3 at the coefficient memory's `A_DIN[51]` (as R19; R18's layout: five gates, 230.8 at most) | `make antenna`, R20 (fails) |
| DRC | no marker | none, 862 rules (density not checked by sign-off) | sign-off, R20 |
| LVS | clean | clean (the SRAMs are black boxes) | sign-off, R20 |
| Hand-off views read back | within 2% of the period | every port of the four views within; largest +0.312 ns at `fh_valid` against 0.326 ns; the reset inputs at most +0.104 ns in func slow | `make views-check`, R20 |
| Scan shift simulation | every chain | 8 of 8 chains of 1,279 flops | `make scan-shift`, R20 |
| Four-state reset simulation | no control output unknown | pass, 5,412 core cycles | `make reset-four-state`, R20 |
| Residual rewrite | equal to the former form | proved for every input | `make residual-proof` at 59acca0 |
| Cells | first estimate 33,000; corrected plan 90,000; sign-off allows 1.5 times | 107,013 synthesized, 89,914 without buffers and ties, 99,604 placed, 109,861 in the routed layout (1,059 of them diodes of the diode and trim stages) | sign-off and the placement stage, R16 and R20 |
| Outline | frozen 2,865.24 x 1,432.62 um | die 2,865.24 x 1,432.62 um (4.105 mm2), 59.45% placed | floorplan check, R20 |

Mutant survivors of the present draw on the RTL of 1.0.2: `rtl/spectral.sv:142` (`step[6]` stuck at
0), `rtl/ingress_parser.sv:122` (no reset of `beat_valid`), `rtl/averager.sv:752`
(`load_index < 128` stuck at 1, the load enable of `previous_re`) and `rtl/ingress_fifo.sv:91`
(`fh_ready` stuck at 0 in the FIFO's look-ahead term). The specification (Verification,
Mutants that no port shows) argues that no port can show them; for the FIFO's term that
rests on reading the RTL and two trial simulations with a fast `clk_fh`, not on a proof.

## RTL freeze

The RTL was frozen at commit a3c8ea0, and the outline with it: the die is 2,865.24 by
1,432.62 µm (4.105 mm²) and the core 2,844.96 by 1,409.94 µm. Changes since, each with its
reason: the delay slope, which makes the adaptation converge at every clock phase (design
review, case 16); copies of three control registers that fanned out across the die on R4's
worst setup paths (run record P5); the observation reset fix, which stops a window placed
before a `rst_obs_n` reset from being read after it (bench run `obsreset`); and the delay
slope review's fixes: the rule for sets that fail the slope check, and the restart rules
(design review, cases 19, 21, 23 and 24);
and the update pass's two residuals formed from `pair_sum` directly, with the negation and
the offset beside the range test, since the two saturations in series made R7's worst setup
path (run record R8). `make residual-proof` shows the new form equal to the old one for every
input, and rejects a copy with a wrong clamp. After release 1.0.1 the RTL took the mends
listed under Release notes, 1.0.2, each with a testbench run that fails on the RTL of 1.0.1 where a
zero-delay simulation can show the defect.

## What is open

Every open item stands in `signoff/pending` with its figure. In short:

- Antenna ratios at the SRAMs' edges (`antenna_strict`). Sign-off's antenna item runs
  OpenROAD's check, which sees neither the SRAMs' own metal and gates nor where a driver
  joins a net; `make antenna` runs a strict copy of the kit's KLayout deck on the GDS,
  which counts a driver or diode only from the metal that joins it. On R18's layout it
  read five gates over 200 (230.8 at most); with the diodes at the SRAMs' edges of R19 it
  reads one, in R19 and R20 alike: 201.9 on Metal3 against 200 at the coefficient memory's
  `A_DIN[51]`, whose diode the stage took out again because its wire cost multiplier 0's
  paths setup (run record R19). 354 nets at the SRAMs have no diode of the stage: 77 whose SRAM pin was near its
  slew or setup limit, 88 whose diode found no free site within 60 um, and 189 taken out
  for setup; the strict check judges them all with the rest.
- `scan_clk`'s insertion (`clock_script`). In shift mode `scan_clk` reaches its latest
  registers at 3.032 ns against 2.7 ns (R19: 3.184 ns). It reaches every register through
  its port buffer and a clock mux, about 0.12 ns after that register's own `clk_core`, so
  the limit would need every `clk_core` register under about 2.58 ns, where their mean is
  2.718 ns. The tree stage still lays a spine buffer every 450 um or less in front of each
  clock gate; the clock ECO on the late registers takes out only those above late
  registers (run record R20). Without the port buffer `scan_clk` read 3.058 ns on R18's variant e, but
  sign-off's electrical check requires a buffer between every input port and its logic
  (`port_buffers`). `clk_core` meets its target at 2.916 ns latest, and the skews (0.422 ns
  in `clk_core` and in shift mode), the small trees (`clk_fh` 2.675, `clk_dac` 2.646,
  `clk_obs` 2.650 ns), the SRAM offsets and the fast corner pass. The clock trunk stays at
  default width on all signal layers (`clock_trunk_rule`).
- Setup in the kit's cell Liberty (`kit_revision_setup`). The flow and the hand-off views
  time the cells with the kit's Liberty, revision 0.1.4, and sign-off with the flow
  platform's earlier revision 0.1.3. In revision 0.1.4 the block's worst setup is -0.286 ns
  (the spectral unit's `first_pass` to `scaled_sum_e3[29]`), where revision 0.1.3 reads
  +0.003 ns on the same path; a chip that times the block flat with revision 0.1.4 sees that
  miss (`make liberty-revisions`; the integration guide, section Liberty revisions). Hold
  passes in both revisions, thinly in 0.1.4: +0.005 ns for the block at the fast corner
  (0.1.3: +0.050 ns), +0.048 ns at `scan_in[2]`, the worst port (R20).
- The delay slope converges at all 24 clock phases. Of its review, cases 20 and 22 are open
  and case 19 in part: until a set passes after a core reset the pass still writes with the
  identity phasor. The reference model has no rule for the turn at a change of OBS_DELAY.
  `delayjump` passes at its seed only: one sample more of residual delay before its change of
  OBS_DELAY (seed 8) drives the tone bins to 1.952 against the inverse link gain of 1.25.
- Behaviour that the mends leave, each in the specification's Known weaknesses: once a set
  has passed the slope check, tone-only and narrow-band sets write nothing, so a change of
  the link during such a stretch is not followed; over all clock phases the window's
  alignment error spans -0.75 to +0.5 samples, since the core knows the launch to a core
  cycle only (`windowphase` runs one phase, at 0.30 samples).
- No bench run fills the FIFO, and the mutant of its look-ahead term
  (`rtl/ingress_fifo.sv:91`) survives with an argument only. The twelve bench runs take 55 s
  in all, over the 40 s that sign-off recommends for gate simulation and mutants.
- The global route's rounds after the first diverge (R16: -0.507 ns after round 1, -1.49 and
  -1.90 ns after rounds 2 and 3), and the stage keeps round 1 after 92 minutes. Setup at
  sign-off is +0.003 ns, with no margin left for a change of the layout.

Closed since R19: `clk_core`'s insertion (3.026 to 2.916 ns latest), by the clock ECO on
the late registers (run record R20); `scan_clk` went from 3.184 to 3.032 ns with it, under
the 3.064 ns of release 1.0.1, and stays open against 2.7 ns.

Since R18 the strict antenna check, new in R19, went from five gates over 200 (230.8 at
most, on R18's layout) to one (201.9), by the diodes at the SRAMs' edges.

Closed since R17: the views' read-back at the three reset inputs (`views_readback`), whose
arcs now carry the block's bound; and, of the clock script's items, `clk_core`'s skew
(1.003 to 0.487 ns), `clk_fh` (2.938 to 2.675 ns), `clk_obs` (2.766 to 2.654 ns) and
`scan_clk`'s skew (1.004 to 0.487 ns), by the clock ECO (run record R18).

Closed since R16: the slew miss at multiplier 4's `b_q[8]` (3.362 ns against 2.507 ns), by
the ECO's design-rule buffers (run record R17), and with it the layout of the RTL mends
(`mended_layout`), on which the sign-off command now passes.

Closed since R11: setup, from -0.120 ns at 3 endpoints to +0.095 ns (run record R12). The
ECO's plan had chosen its resizes with the resizer, which replaces the extracted wires of
each net it touches with a global-route estimate, so its plan read -0.174 ns where the routed
result read -0.384 ns in the flow's view. The plan now sizes cells itself with every net's
extracted wires kept, widens each upsized cell into free sites or pushes up to four
neighbours aside in its row, and runs in two rounds; its first round read its routed result
to within 32 ps. The flow times cells with the kit's Liberty (revision 0.1.4) and sign-off
with the flow platform's (0.1.3), so the flow's view of the result reads -0.132 ns at
worst where sign-off reads +0.095 ns.

Closed since R9: the open at antenna diode `ANTENNA_125` (routing, LVS and parasitics),
whose cause was the antenna round's legalization moving a routed diode by 11.3 um (run
record R10); setup from -0.311 ns at 19 endpoints to -0.120 ns at 3, by the ECO now in the
sign-off chain; and bench runs for restarts and core resets during an update pass and for
`clk_obs` at 20 and 50 ppm during adaptation (`restartpass`, `obsppm20`, `obsppm50`), which
pass.

Closed since R7: the residual path's logic depth (37 cells to 17), the clock pin at 242.3 ps
(every pin within 150 ps), `clk_core` insertion (3.175 to 2.911 ns latest) and skew (0.682 to
0.490 ns), `scan_clk` skew (0.682 to 0.490 ns), mutant 102 (caught by `delayjump`), the global
route keeping its last round instead of its best. Since R5: the short of `_019140_` across accumulator 2, `net222`'s partial
parasitics, accumulator 1's `A_DOUT[9]` capacitance, slew, the SRAM offsets (12 to 14 of 14),
the clock insertion means (3.38 to 3.41 ns down to 2.50 to 2.61 ns), the `obsreset` bench run
and the mutant in the turn of the held angle. Setup, which passed in R5 at +0.109 ns, misses on
the RTL of the delay-slope review's fixes.

## Release notes, 1.0.5

Release 1.0.5 is commit 0aa5cd3, run R20. It is not signed off: its sign-off command ends
`SIGNOFF PASS gourami_dpd: 30 passed; not applicable: frozen, levels, faults, record`, the
clock script fails on `scan_clk`'s insertion only, and the strict antenna check fails at
the gate of 1.0.4 (201.9 against 200). It carries the RTL, documents and bench runs of
1.0.2. Changed since 1.0.4:

- A clock ECO on the late registers, `flow/10_clock_late.tcl`, after the third timing
  round (run record R20). Each `clk_core` register later than 2.92 ns loses a padding
  buffer or a spine buffer of the tree stage above it, and a buffer whose driver stands
  across an SRAM from it gets a copy of that driver of its own; every edit is estimated and
  checked path by path for setup and hold as in the clock ECO, and 118 scan inputs get a
  delay cell for hold. The `scan_clk` port buffer becomes an `sg13g2_buf_8`. Two spine
  buffers and six padding buffers went, and one driver was copied. `clk_core` goes from
  3.026 to 2.916 ns latest and from 0.488 to 0.422 ns of skew, and `scan_clk` from 3.184 to
  3.032 ns.
- Sign-off on R20: setup +0.003 ns and hold +0.050 ns (1.0.4: +0.003 and +0.050 ns); power
  on the workload 140.79 mW (1.0.4: 140.85 mW); 109,861 cells in the routed layout (1.0.4:
  109,747).
- New hand-off views from R20's database; GDS, netlist, views, scripts and sign-off read
  `build/flow/10_clock_late.odb`.

## Release notes, 1.0.4

Release 1.0.4 is commit fa057c0, run R19. It is not signed off: its sign-off command ends
`SIGNOFF PASS gourami_dpd: 30 passed; not applicable: frozen, levels, faults, record`, the clock script fails on `clk_core`'s and `scan_clk`'s insertion as in 1.0.3,
and the new strict antenna check fails at one gate (201.9 against 200). It carries the RTL,
documents and bench runs of 1.0.2. Changed since 1.0.3:

- `make antenna`: a strict copy of the kit's KLayout antenna deck, written at run time by
  `scripts/antenna_strict.py`, run on the GDS with the SRAMs' own metal and gates. It counts
  a driver or diode only from the metal that joins it, holds every ratio to the unprotected
  limit and lists each marker with its ratio and instance. `make antenna-bad` shows it
  failing an inverter with a Metal1 plate and no diode, or with a diode that only Metal2
  joins, and passing it with the diode on Metal1. `make signoff` runs both after the other
  scripts. On R18's layout it reads five gates over 200, the worst 230.8.
- Diodes at the SRAMs' edges on the routed layout, after the clock ECO
  (`flow/10_diodes.tcl`): one `sg13g2_antennanp` in the first row beyond the halo in
  front of each net into an SRAM input, and one beside each cell input that an SRAM
  output drives, with their nets routed again; nets whose SRAM pin is near its slew or
  setup limit get none, and a diode with no free site within 60 um is taken out. A trim
  (`flow/10_slacks.tcl`, `flow/10_diodes_trim.tcl`) then takes out the 189 diodes within
  30 um of the paths that lost over 15 ps of setup, and a third timing ECO round follows
  (it found nothing to change). 1,057 diodes stay. The strict check goes from five gates
  over 200 to one (201.9).
- Sign-off on R19: setup +0.003 ns and hold +0.050 ns (1.0.3: +0.003 and +0.050 ns); power
  on the workload 140.85 mW (1.0.3: 140.79 mW); 109,747 cells in the routed layout (1.0.3:
  108,688).
- New hand-off views from R19's database; GDS, netlist, views, scripts and sign-off read
  `build/flow/10_eco_3.odb`.

## Release notes, 1.0.3

Release 1.0.3 is commit 3271cc9, run R18. It is not signed off: its sign-off command ends
`SIGNOFF PASS gourami_dpd: 30 passed; not applicable: frozen, levels, faults, record`, and the clock script fails on `clk_core`'s and `scan_clk`'s insertion. It
carries the RTL, documents and bench runs of 1.0.2. Changed since 1.0.2:

- A clock ECO on the routed database, `flow/10_clock.tcl`, after the second timing ECO
  round (run record R18): the capture gate whose output wire ran round accumulator 2 stands
  beside its load; the repair stage's delay of three schedule copies is taken out, so that
  no group of flops is clocked apart (design review, case 11); 55 padding buffers sized on
  placement estimates are taken out where their registers came out late, and the registers
  of 16 early leaves get a stage; a buffer whose net ran round accumulator 2 gets a copy on
  the far side for its loads there; 35 scan inputs get a delay cell for hold. `clk_core`
  goes from 3.537 to 3.025 ns latest and from 1.003 to 0.487 ns of skew, `clk_fh` from
  2.938 to 2.675 ns, `clk_obs` from 2.766 to 2.654 ns, `clk_dac` from 2.623 to 2.646 ns,
  and `scan_clk` from 3.695 to 3.183 ns with 1.004 to 0.487 ns of skew.
- Liberty views whose arcs at `rst_core_n`, `rst_fh_n` and `rst_dac_n` carry the block's own
  bound on them (integration guide, Resets in the views): the read-back passes all four
  views, where 1.0.2's failed three on those ports. The integration guide no longer asks a
  chip to bound the resets itself.
- Sign-off on R18: setup +0.003 ns (1.0.2: +0.003 ns) and hold +0.050 ns (1.0.2: +0.061
  ns); power on the workload 140.79 mW (1.0.2: 141.30 mW); 108,688 cells in the routed
  layout (1.0.2: 108,720).
- The interface's sentence on sets that the averager cannot measure states the rule as the
  specification's Delay slope section does: such a set writes nothing once a set has passed
  the check and been kept since the core reset or the last change of OBS_DELAY by more than
  7 samples.
- The README and the integration guide call a release signed off only when its sign-off
  command ends `SIGNOFF PASS` and the project's scripts pass; no release so far is.

## Release notes, 1.0.2

Release 1.0.2 is commit 08ec8a9, run R17. It is not signed off: its sign-off command
(`signoff run signoff/gourami_dpd.toml --record`) ends `SIGNOFF PASS`, but the clock script
and the views' read-back fail. Changed since 1.0.1:

- RTL mends of seven defects of 1.0.1: the observation window is placed in the measured DAC
  launch cycle; observations whose 256 output samples the DAC side did not all send are
  marked bad; the reference window and a `clk_obs` reset are kept across a restart; every
  discard reason gates the mark of a passed set; once a set has passed the slope check, a
  set that fails it writes nothing, at any `clk_obs` offset; the FIFO's core side, the DAC
  side and both core copies of the far-side resets are asserted at an edge of their own
  clock, and the FIFO's framer side is cleared by its core side's clear, so the core never
  sees the framer side's cleared pointer first; and the DAC port clears at the third
  `clk_dac` edge after a reset, so the DAC takes whole samples only. The interface and the
  specification state the new rules.
- Document fixes in the interface and the specification (latency with a drifting `clk_fh`,
  late beats, when each CONTROL field is taken, when a coefficient word reaches the inactive
  copy, which sets a change or a reset discards).
- New testbench runs: `obsdrift`, `dacreset`, `windowphase`, `delayrestart`, `stalehold` and
  `dacresetcycle` fail on the RTL of 1.0.1 and pass on 1.0.2; `slowdrift` (`clk_obs` 0.46 and
  0.69 ppm off, tone-only sets after broadband ones) fails on the held-angle RTL of bdeb890
  with the RMS ratio at 5.23 and passes on 1.0.2 at 1.21; `fhresetcycle` passes on both,
  since a zero-delay simulation cannot show a clear inside a capture window (its bad input,
  a replayed COMMIT, fails). `restartpass` now requires a set that spans a restart to be
  discarded.
- The ports and their places are those of 1.0.1 (the committed pin order differs only in
  its header); the interface states the new rules for the observation window, restarts and
  resets.
- A new layout (runs R16 and R17): the clock nets that cross an SRAM are split by side, each
  global-route round ends with a design repair, the global placement pads each cell by one
  site on each side, and each ECO round buffers the nets over 2.2 ns of slew or over their
  capacitance limit at the slow corner.
- New hand-off views from R17's database. Setup at sign-off is +0.003 ns (1.0.1: +0.095 ns)
  and hold +0.061 ns (1.0.1: +0.003 ns); power on the workload 141.30 mW (1.0.1:
  136.59 mW); 108,720 cells in the routed layout (1.0.1: 109,387).
- The clock script fails more than in 1.0.1: `clk_core` 3.537 ns latest with 1.003 ns of
  skew, `clk_fh` 2.938 ns, `clk_obs` 2.766 ns, `scan_clk` 3.695 ns with 1.004 ns of skew.
  The views' read-back fails on the three reset inputs. With the kit's cell Liberty the
  block's setup reads -0.286 ns, and hold at the scan inputs passes in both Liberty
  revisions.
- `scripts/liberty_revisions.py` leaves out of a column the ports with no path of that kind
  (the three reset inputs have no hold path since their mends) and lists them under its
  table; it had stopped on them.

## Release notes, 1.0.1

Release 1.0.1 carries the design of release 1.0 unchanged: run R13 rebuilt it from a clean
checkout, and its placement, routing, netlist and GDS equal R12's. Signed off: no. One
`make signoff` in a clean build gave `SIGNOFF PASS`, and the clock script failed there, as
on 1.0 (`clk_dac` 2.718 ns and `clk_obs` 2.730 ns latest against 2.7 ns, `scan_clk`
3.064 ns in shift mode). Changed since 1.0:

- `make signoff` builds every hand-off view from the signed-off database before the
  sign-off command, which compares them with the committed views, and runs `views-check`
  and its bad run after it with the other scripts. A clean build of 1.0 failed `rebuilt`
  for want of `build/views`.
- The integration guide gives the Liberty revision of each view (section Liberty
  revisions). The flow and the views use the kit's cell Liberty, revision 0.1.4, and
  sign-off the flow platform's revision 0.1.3. `make liberty-revisions` times the routed
  layout with both and compares every port. Revision 0.1.3 reads the same worst setup
  as sign-off (+0.095 ns), and revision 0.1.4 reads hold at `scan_in[0]` in shift mode at
  the fast corner at -0.049 ns, which is now listed as open (`kit_revision_hold`).
- The README's figures come from run R13, or for the adaptation sweep and the residual
  proof from those scripts run on R13's commit. The table of releases replaces the tag of
  1.0, which copies of the repository do not carry.

## Release notes, 1.0

Release 1.0 is commit bea7b66. Its figures come from run R12 (sign-off at b91b49d,
recorded in 1036d20). Signed off: no: `make signoff` gave `SIGNOFF PASS`, and the clock
script failed. Open with their best figures: the clock script (`clk_dac` 2.718 ns and `clk_obs` 2.730 ns latest
against 2.7 ns, `scan_clk` 3.064 ns in shift mode), the clock trunk's routing rule (default
width on all signal layers, not the planned double width on Metal4 and Metal5), and cases
19 (in part), 20 and 22 of the delay slope's review. Thin margins: hold +0.003 ns in shift
mode at the fast corner, from `scan_in[0]`; setup +0.095 ns.

Changed since the first full pass (run R4, flow of 248d057, sign-off SIGNOFF FAIL with setup
-2.191 ns, slew, capacitance, antenna and clock misses):

- RTL: the delay slope, so that adaptation converges at all 24 clock phases (RMS ratio
  1.1435 to 1.1456 against 1.5; 7 seeds had diverged); copies of the control registers that
  fanned out across the die; the observation reset fix; the residuals formed from `pair_sum`
  directly, proved equal to the former form.
- Synthesis and placement: the flow's wire RC fitted to sign-off's extraction per layer
  (run record P6), no mapper buffers, accumulator channels, and repair at global route with
  a slew target that takes out weak drivers (R7).
- Clock trees: a buffer behind each clock mux, trunks to spines with clock gates at the taps,
  and split clock buffers placed beside their source (C1 to C3): `clk_core` from 4.062 to
  2.911 ns latest and skew from 0.734 to 0.490 ns; hold buffers from 9.97% to 2.54% of cell
  area.
- Antennas repaired inside the route stage with the routed cells held (R10), and an ECO stage
  in two rounds on the routed database that keeps the extracted wires (R12): setup from
  -0.311 ns to +0.095 ns.
- Hand-off views (LEF with antenna areas, Liberty of both modes at two corners, SDC, pin
  order), each read back against flat timing, and the integration guide.

## Running it

The test command is `make ci`, which `.ci/run` calls. It runs
`signoff run signoff/gourami_dpd.toml --only lock,design,bench,coverage,mutants`, the four-state reset
simulation and its run on a bad input, the residual proof and its run on a wrong clamp, the flow from synthesis through detailed placement
(failing on an unconstrained endpoint, a constraint that matches nothing, an illegal macro
or an unconnected supply), `signoff run --early` on the placed database, and the floorplan
check with its run on a damaged layout that must fail. It took 8 minutes from a clean
clone of main at 0aa5cd3, with an empty `HOME`, while the sign-off of run R20 ran beside it.

`make signoff` rebuilds everything from a clean checkout to GDS and the hand-off views,
runs the whole `signoff run signoff/gourami_dpd.toml`, and then the project's own scripts:
the floorplan check, the clock script, the scan shift and four-state reset simulations,
the views' read-back and the strict antenna check, each with its run on a bad input. It
runs outside CI. In run R19, from an empty build folder, synthesis to the clock ECO took
1 h 41 min (global route 32 minutes, detailed route 23), the diode, trim and third timing
stages 25 minutes, the clock ECO on the late registers 11 minutes (run R20), `make views`
10, and `make signoff` 1 h 15 min (the sign-off command about 60 minutes, DRC 56 of them beside
the other checks; the strict antenna check about 15 minutes); R13 took 3 h 21 min for the
whole of `make signoff` from a clean build on a slower machine.

You need these tools on the machine: `signoff` (the project's sign-off, which judges every
check; the design is signed off when one run of it gives SIGNOFF PASS and the project's own
scripts, which `make signoff` runs after it, all pass), Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog 13, KLayout with its Python module, Python 3 with NumPy, and the
IHP SG13G2 kit under `$PDK_ROOT` with OpenROAD-flow-scripts' platform under `$FLOW_HOME`.
Outputs go to `build/`.

| Target | What it does |
|---|---|
| `make synth` ... `make place`, `make cts`, `make repair`, `make route`, `make eco`, `make gds` | one flow stage each, from its checkpoint |
| `make netlist` | the final netlist, `build/flow/final.v` |
| `make check`, `make check-bad` | floorplan and scan targets on the placed design, and on a damaged copy |
| `make eco` | the ECO on the routed database: two timing rounds, each an extraction, a choice of resizes with the extracted wires kept, then the resizes with their nets routed again; the clock ECO (`flow/10_clock.tcl`); the diodes at the SRAMs' edges (`flow/10_diodes.tcl`) and their trim (`flow/10_diodes_trim.tcl`); a third timing round; the clock ECO on the late registers (`flow/10_clock_late.tcl`); `build/flow/10_clock_late.odb` is the database that GDS, netlist, views and sign-off read |
| `make antenna`, `make antenna-bad` | the strict antenna check of `build/flow/final.gds` (about 15 minutes), and its three small cases, two of which must fail |
| `make -k clocks`, `make clocks-bad` | insertion, skew, SRAM offsets and hold buffers in both modes at both corners, and a run on a layout without trees that must fail |
| `make scan-shift`, `make scan-shift-bad` | a pattern flushed through all eight chains of the final netlist, and a run with a broken chain |
| `make residual-proof`, `make residual-proof-bad` | the SAT proof that the update pass's residuals equal their former form, and a run with a wrong clamp that must fail |
| `make reset-four-state`, `make reset-four-state-bad` | the four-state reset simulation in Icarus, and a run with an unknown FIFO pointer |
| `make early` | `signoff run --early` on the placed database |
| `make views`, `make views-commit` | hand-off views in `build/views` (GDS, netlist, abstract LEF with antenna areas, Liberty of both modes at the slow and fast corners, one session each, SPEF at maximum and minimum RC, SDC of both modes with the built trees, pin order), and the copy of the committed ones into `views/` |
| `make views-check`, `make views-check-bad` | each Liberty view read back at a top level against flat timing of the routed block, and a run with a view of the wrong corner that must fail |
| `make integration-notes VIEWS_RUN=R18 SIGNOFF_REPORT=...` | the generated figures of the integration guide |
| `make liberty-revisions VIEWS_RUN=R18` | the routed block timed with the flow platform's cell Liberty beside the kit's, port by port, for the integration guide |
| `make adapt-sweep` | the adaptation run at 24 clock-phase seeds, outside CI |
| `make adapt-extra`, `make adapt-extra-bad` | restarts, core resets and `clk_obs` offsets during adaptation at seeds 1 and 2, outside CI, and runs with bad inputs that every check must reject |
| `make correlate` | the flow's global-route wires against sign-off's extraction on the worst nets, with a fit per layer |
| `make global-route` | the global route with its repair, `build/flow/9_global_route.odb` |
| `openroad -exit scripts/fifo_reset_paths.tcl` | a report of the two paths of the FIFO's reset order on `build/flow/10_clock_late.odb`, the core side's clear to the framer side's synchronizer and `rst_fh_n` to the core side's; a report without a limit, not a check |

## Documents

- `doc/specification.rst`: the specification, with the schedule, formats, floorplan and
  clocking.
- `doc/interface.rst`: ports, registers, packets and the outcome of every request that can
  meet another.
- `doc/design_review.rst`: the review tables, with the reviews of the delay slope and of the planned clock tree.
- `doc/integration.rst`: the integration guide for the chip team, with the hand-off views.
- `runs/README.rst`: the table of runs and a record of each run that decided something.
