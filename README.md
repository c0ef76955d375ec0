# Gourami-DPD

Gourami-DPD is the frequency-domain predistorter and link-response tracker of an analog
fronthaul laser transmitter. It takes the framer's IF samples, predistorts them per FFT bin
with linear and second-order coefficients, drives the DAC, and corrects its own coefficients
from a monitor ADC that observes the laser output. It is one flat block, `gourami_dpd`, in
IHP SG13G2 at 122.88 MHz, with ten SRAM macros, five clocks, and functional and scan-shift
modes. Since the block has no hardened partitions, its sign-off timing is already flat
timing of the whole block.

![Routed layout](runs/r7/routed.png)

The picture shows the routed design of run R7 (flow of commit 3c42ef1 on the RTL of commit
ccb8d02, see [runs](runs/README.rst)): the FFT delay lines in the north-west, the spectrum
ping-pong and coefficient memory on the north edge, the three accumulators on the east edge,
each above a channel of its own, and the input, output and observation buffers on the south
edge beside the framer, DAC and ADC pins.

## Status

The design is not signed off. The whole `signoff run signoff/gourami_dpd.toml` was last run
on run R7 and ends
`SIGNOFF FAIL gourami_dpd (not signed off): 22 passed; failed: routing, lvs, parasitics,
clocks, electrical, rebuilt, record; open: slack; not applicable: lock, frozen, levels,
faults`. Of these, routing, LVS, parasitics and electrical failed only on their pending rows
from R6, which had nothing left to list and are removed; clocks on one clock pin's slew;
rebuilt because the run started before `make views` had built the views to compare (run
alone afterwards on the same build, it passes 8 of 8); and record because `runs/signoff.csv`
still holds R5's figures, as this run was not made with --record. The run was made in a second
work tree of the repository, where the lock check found nothing to compare; in the checkout
itself the lock check of the same commit passes.
Run R7 is the flow of commit 3c42ef1: its stages up to the repaired tree are those of run R6,
a clean build of commit ccb8d02, whose database R7 took up, and only its global-route stage
changed. The project's scripts ran beside the sign-off on R7's database (`make -k clocks`,
`make scan-shift` and its bad run, `make views` and `make views-check` with its bad run), not
as one `make signoff`; the floorplan check and the four-state reset simulation, whose inputs
R7 shares with R6, ran on R6. The figures below come from that run and those scripts, unless
a row says otherwise. Open are setup (-0.379 ns, 13 endpoints in the update pass), one clock
pin's slew at the typical corner, and the project's clock script (insertion of `clk_core`,
`clk_dac`, `clk_obs` and `scan_clk`, and the skew of `clk_core` and `scan_clk`).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 896 core cycles per 224 samples | 896 | bench, run workload |
| Framer-to-DAC latency | at most 2,048 core cycles | 1,823 | bench, run latency |
| Latency spread over beats and resets | at most 4 core cycles | 3 | bench, run latency |
| Bench runs | every run passes | 19 of 19 | sign-off bench check, R7 |
| Adaptation at every clock phase | RMS ratio at most 1.5 | 24 of 24 seeds, 1.1435 to 1.1456 | `make adapt-sweep` on the RTL of ccb8d02 |
| Coverage, lines and branches | 90% | 99.49% and 99.35% | sign-off coverage check, R7 |
| Mutants caught | 85% of 30, 70% of 20 in control | 93.3% and 90.0%, 4 survivors listed below | sign-off mutants check on the bench with `delayjump` (R7: 85.0% in control, 5 survivors) |
| Equivalence of the final netlist | proved | pass | sign-off, R7 |
| Gate simulation, synthesized and final netlists | every run | 24 of 24 | sign-off, R7 |
| Setup slack, every mode and corner | at least 0 | -0.379 ns, func at the slow corner, 13 endpoints in the update pass | sign-off, R7 |
| Hold slack, every mode and corner | at least 0 | +0.036 ns | sign-off, R7 |
| Clock insertion, slow corner | 3.0 ns `clk_core`, 2.7 ns others and `scan_clk` | `clk_core` 2.714 ns mean, 3.175 ns latest; `clk_fh` 2.626, `clk_dac` 2.728, `clk_obs` 2.786 ns latest; `scan_clk` 2.860 ns mean, 3.325 ns latest | clock script, R7 |
| Clock skew | 0.6 ns `clk_core`, 0.5 ns others | 0.682 ns `clk_core`, 0.03 to 0.17 ns others, 0.682 ns `scan_clk` in shift | clock script, R7 |
| SRAM offsets | within 150 ps of plan, at most 1.5 ns | 14 of 14 within | clock script, R7 |
| Hold buffers | under 8% of cell area | 2.59% | clock script, R7 |
| Clock-pin slew at typical | at most 150 ps | one pin over, 242.3 ps at `u_averager.u_update.recip_exponent_2[4]_reg/CLK`; 10,243 of 10,244 within | sign-off, R7 |
| Slew, capacitance, fanout | Liberty and SDC limits | no miss | sign-off, R7 |
| Parasitics of every net | complete | complete | sign-off, R7 |
| Constraints: sdc, constrained, exceptions | pass | 24 of 24, 19 of 19, 3 of 3 | sign-off, R7 |
| Static IR drop | 3% per rail | 0.11% (1.33 mV) on VDD, 0.10% (1.17 mV) on VSS | sign-off, R7 |
| Power on the workload | none | 137.17 mW (typical corner) | sign-off, R7 |
| Routing markers, shorts and opens | none | none | sign-off, R7 |
| Antenna | none | pass | sign-off, R7 |
| DRC | no marker | none (density not checked by sign-off) | sign-off, R7 |
| LVS | clean | clean (the SRAMs are black boxes) | sign-off, R7 |
| Hand-off views read back | within 2% of the period | 4 of 4 views pass | `make views-check`, R7 |
| Scan shift simulation | every chain | 8 of 8 chains, 1,274 to 1,281 flops | `make scan-shift`, R7 |
| Four-state reset simulation | no control output unknown | pass, 5,412 core cycles | `make reset-four-state` on the RTL of ccb8d02 |
| Cells | first estimate 33,000; corrected plan 90,000; sign-off allows 1.5 times | 106,582 synthesized, 99,311 placed, 109,929 in the routed layout | synthesis and placement (R6), sign-off (R7) |
| Outline | frozen 2,865.24 x 1,432.62 um | die 2,865.24 x 1,432.62 um (4.105 mm2), 59.4% placed | floorplan check, R6 |

Mutant survivors on this RTL: `rtl/spectral.sv:142` (`step[6]` stuck at 0),
`rtl/ingress_fifo.sv:110` and `rtl/ingress_parser.sv:122` (no reset of `read_side_up` and
`beat_valid`) and `rtl/averager.sv:750` (`load_index < 128` stuck at 1, the load enable of
`previous_re`). The specification (Verification, Mutants that no port shows) argues that no
port can show them. Mutant 102 at `rtl/averager.sv:848` (the arm for a zero slope sum never
taken in the real part of the slope phasor) survived on R7 and is now caught by the
`delayjump` test, which changes OBS_DELAY by 8 samples during tone-only sets.

## RTL freeze

The RTL was frozen at commit a3c8ea0, and the outline with it: the die is 2,865.24 by
1,432.62 µm (4.105 mm²) and the core 2,844.96 by 1,409.94 µm. Changes since, each with its
reason: the delay slope, which makes the adaptation converge at every clock phase (design
review, case 16); copies of three control registers that fanned out across the die on R4's
worst setup paths (run record P5); the observation reset fix, which stops a window placed
before a `rst_obs_n` reset from being read after it (bench run `obsreset`); and the delay
slope review's fixes: a held angle for failing sets, turned at window moves and at changes
of OBS_DELAY up to 7 samples, and the restart rules (design review, cases 19, 21, 23 and 24);
and the update pass's two residuals formed from `pair_sum` directly, with the negation and
the offset beside the range test, since the two saturations in series made R7's worst setup
path (run record R8). `make residual-proof` shows the new form equal to the old one for every
input, and rejects a copy with a wrong clamp.

## What is open

Every open item stands in `signoff/pending` with its figure. In short:

- Setup, -0.379 ns in func at the slow corner, 13 endpoints, -1.874 ns in all. The worst
  path runs from `u_averager.pair_sum[81]_reg` to `u_averager.u_update.residual_im[3]_reg`
  through 37 cells with a carry chain, launched from the multiplier gate's branch at 2.97 ns
  and captured at 2.58 ns. On R6 the worst paths ran through weak gates driving long wires;
  the slew target of the global-route stage's repair took those out (run record R7), and what
  is left is logic depth against a late launch branch.
- One clock pin, `u_averager.u_update.recip_exponent_2[4]_reg/CLK`, sees 242.3 ps at the
  typical corner against 150 ps.
- Clock trees. The balanced means are 2.61 to 2.71 ns, under the 3.0 ns limit of `clk_core`
  and the 2.7 ns of the others, and the 14 SRAM offsets are within plan. But registers of
  the update pass (`norm_fraction_1`) come out at 3.175 ns, about 0.5 ns after the tree
  stage's latest branch (cause not traced), so `clk_core`'s latest register is over 3.0 ns
  and its skew is 0.682 ns; `clk_dac` and `clk_obs` end 28 and 86 ps over 2.7 ns; and
  `scan_clk`, which reaches the core registers 0.15 ns later than `clk_core`, has 2.860 ns
  mean and 3.325 ns latest against 2.7. The 2.7 ns of `scan_clk` cannot be met by padding the
  present tree, whose core mean is already 2.71 ns. The clock trunk stays at default width on
  all signal layers (`clock_trunk_rule`).
- The global route's repair loop keeps its last round, not its best: R7's second round read
  -0.206 ns and its third -0.368 ns, whose hold repair cost setup.
- No ECO stage is in the sign-off chain. An ECO on R6's routed database that kept the
  other wires stopped in the router on its own jogs at off-grid SRAM and port pins (DRT-1010),
  and with those nets cleared too its first pass counted 818,810 markers (run record R6).
- The delay slope converges at all 24 clock phases. Of its review, cases 20 and 22 are open
  and case 19 in part: until a set passes after a core reset the pass still writes with the
  identity phasor. The reference model has no rule for the turn at a change of OBS_DELAY.
- `runs/signoff.csv` holds R5's recorded figures: no run since was made with --record.

Closed since R5: the short of `_019140_` across accumulator 2 (the global route now routes
every net again after each repair; no marker, short or open in R7), `net222`'s partial
parasitics, accumulator 1's `A_DOUT[9]` capacitance (65.69 fF to within 64), slew (none in
R7; three pins in R6), the SRAM offsets (12 to 14 of 14), clock-pin slew at the typical
corner (43 pins up to 323.9 ps to one pin at 242.3 ps), the clock insertion means (3.38 to
3.41 ns down to 2.61 to 2.71 ns, by buffers beside the clock muxes and gates and spines to the
56 core clock gates), the `obsreset` bench run, and the mutant in the turn of the held angle
(caught by `tonedelay`). Setup, which passed in R5 at +0.109 ns, misses again on the RTL of
the delay-slope review's fixes.

## Running it

The test command is `make ci`, which `.ci/run` calls. It runs
`signoff run signoff/gourami_dpd.toml --only lock,design,bench,coverage,mutants`, the four-state reset
simulation and its run on a bad input, the residual proof and its run on a wrong clamp, the flow from synthesis through detailed placement
(failing on an unconstrained endpoint, a constraint that matches nothing, an illegal macro
or an unconnected supply), `signoff run --early` on the placed database, and the floorplan
check with its run on a damaged layout that must fail. It takes about 40 minutes.

`make signoff` rebuilds everything from a clean checkout to GDS, runs the whole
`signoff run signoff/gourami_dpd.toml`, and then the project's own scripts. It takes hours
and runs outside CI.

You need these tools on the machine: `signoff` (the project's sign-off, which judges every
check; only its SIGNOFF PASS counts as signed off), Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog 13, KLayout with its Python module, Python 3 with NumPy, and the
IHP SG13G2 kit under `$PDK_ROOT` with OpenROAD-flow-scripts' platform under `$FLOW_HOME`.
Outputs go to `build/`.

| Target | What it does |
|---|---|
| `make synth` ... `make place`, `make cts`, `make repair`, `make route`, `make gds` | one flow stage each, from its checkpoint |
| `make netlist` | the final netlist, `build/flow/final.v` |
| `make check`, `make check-bad` | floorplan and scan targets on the placed design, and on a damaged copy |
| `make eco` | the ECO stage on the routed database, `build/flow/10_eco.odb`, outside the sign-off chain |
| `make -k clocks`, `make clocks-bad` | insertion, skew, SRAM offsets and hold buffers in both modes at both corners, and a run on a layout without trees that must fail |
| `make scan-shift`, `make scan-shift-bad` | a pattern flushed through all eight chains of the final netlist, and a run with a broken chain |
| `make residual-proof`, `make residual-proof-bad` | the SAT proof that the update pass's residuals equal their former form, and a run with a wrong clamp that must fail |
| `make reset-four-state`, `make reset-four-state-bad` | the four-state reset simulation in Icarus, and a run with an unknown FIFO pointer |
| `make early` | `signoff run --early` on the placed database |
| `make views`, `make views-commit` | hand-off views in `build/views` (GDS, netlist, abstract LEF with antenna areas, Liberty of both modes at the slow and fast corners, one session each, SPEF at maximum and minimum RC, SDC of both modes with the built trees, pin order), and the copy of the committed ones into `views/` |
| `make views-check`, `make views-check-bad` | each Liberty view read back at a top level against flat timing of the routed block, and a run with a view of the wrong corner that must fail |
| `make integration-notes VIEWS_RUN=R7 SIGNOFF_REPORT=...` | the generated figures of the integration guide |
| `make adapt-sweep` | the adaptation run at 24 clock-phase seeds, outside CI |
| `make correlate` | the flow's global-route wires against sign-off's extraction on the worst nets, with a fit per layer |
| `make global-route` | the global route with its repair, `build/flow/9_global_route.odb` |

## Documents

- `doc/specification.rst`: the specification, with the schedule, formats, floorplan and
  clocking.
- `doc/interface.rst`: ports, registers, packets and the outcome of every request that can
  meet another.
- `doc/design_review.rst`: the review tables, with the reviews of the delay slope and of the planned clock tree.
- `doc/integration.rst`: the integration guide for the chip team, with the hand-off views.
- `runs/README.rst`: the table of runs and a record of each run that decided something.
