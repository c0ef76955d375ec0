# Gourami-DPD

Gourami-DPD is the frequency-domain predistorter and link-response tracker of an analog
fronthaul laser transmitter. It takes the framer's IF samples, predistorts them per FFT bin
with linear and second-order coefficients, drives the DAC, and corrects its own coefficients
from a monitor ADC that observes the laser output. It is one flat block, `gourami_dpd`, in
IHP SG13G2 at 122.88 MHz, with ten SRAM macros, five clocks, and functional and scan-shift
modes. Since the block has no hardened partitions, its sign-off timing is already flat
timing of the whole block.

![Routed layout](runs/r5/routed.png)

The picture shows the routed design of run R5 (flow and RTL of commit 6c043a9, see
[runs](runs/README.rst)): the FFT delay lines in the north-west, the spectrum ping-pong and
coefficient memory on the north edge, the three accumulators on the east edge, each above a
channel of its own, and the input, output and observation buffers on the south edge beside
the framer, DAC and ADC pins.

## Status

The design is not signed off. The whole `signoff run signoff/gourami_dpd.toml --record` was
last run on run R5 (flow and RTL of commit 6c043a9) at commit 22f770a and ends SIGNOFF FAIL: 20 passed; failed: routing, antenna, lvs, parasitics, slack, rebuilt; open: bench, coverage, clocks, electrical.
The project's scripts ran beside it on the same database, not as one `make signoff`. In that run slack and antenna failed only because their pending rows from R4 had nothing left to list, and the rebuilt check on two stale Liberty files left in the build folder by R4's targets; the rows are removed, and the rebuilt check alone passes 8 of 8 with the folder cleaned. The figures below come from that run and from
the project's scripts on the same database, unless a row says otherwise. Setup and hold
pass at every corner in both modes, antennas pass, and the only electrical miss is one
SRAM output pin 1.7 fF over its limit. Open are one net shorted across accumulator 2, which fails routing and LVS, one net with partial parasitics, clock-pin slew at the typical corner, the bench's `obsreset` run, and the project's clock script (insertion, two SRAM offsets, `scan_clk` skew).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 896 core cycles per 224 samples | 896 | bench, run workload |
| Framer-to-DAC latency | at most 2,048 core cycles | 1,823 | bench, run latency |
| Latency spread over beats and resets | at most 4 core cycles | 3 | bench, run latency |
| Bench runs | every run passes | 12 of 12 on the RTL after R5; 11 of 12 on R5's, where `obsreset` failed on a collision in the observation buffer | sign-off bench check |
| Adaptation at every clock phase | RMS ratio at most 1.5 | 24 of 24 seeds, 1.1435 to 1.1456 | `make adapt-sweep` |
| Coverage, lines and branches | 90% | 99.72% and 98.69% on the RTL after R5 | sign-off coverage check |
| Mutants caught | 85% of 30, 70% of 20 in control | 93.3% and 80.0% on the RTL after R5 (R5: 93.3% and 85.0%), 6 survivors listed below | sign-off mutants check |
| Equivalence of the final netlist | proved | pass | sign-off, R5 |
| Gate simulation, synthesized and final netlists | every run | 24 of 24 | sign-off, R5 |
| Setup slack, every mode and corner | at least 0 | +0.109 ns | sign-off, R5 |
| Hold slack, every mode and corner | at least 0 | +0.053 ns | sign-off, R5 |
| Clock insertion, slow corner | 3.0 ns `clk_core`, 2.7 ns others and `scan_clk` | 3.409 ns mean, 3.628 ns latest `clk_core`; 3.385 to 3.409 ns latest on the others; `scan_clk` 3.782 ns latest in shift | clock script, R5 |
| Clock skew | 0.6 ns `clk_core`, 0.5 ns others | 0.506 ns `clk_core`, 0.03 to 0.27 ns others, 0.506 ns `scan_clk` in shift | clock script, R5 |
| SRAM offsets | within 150 ps of plan, at most 1.5 ns | 12 of 14 within; observation and output buffers 0.853 and 0.857 ns against 0.70 | clock script, R5 |
| Hold buffers | under 8% of cell area | 1.85% | clock script, R5 |
| Clock-pin slew at typical | at most 150 ps | 323.9 ps, 43 of 10,194 pins over | sign-off, R5 |
| Slew, capacitance, fanout | Liberty and SDC limits | one capacitance miss, accumulator 1's `A_DOUT[9]` at 65.69 fF against 64; no slew or fanout miss | sign-off, R5 |
| Parasitics of every net | complete | `net222` partial | sign-off, R5 |
| Constraints: sdc, constrained, exceptions | pass | 24 of 24, 19 of 19, 3 of 3 | sign-off, R5 |
| Static IR drop | 3% per rail | 0.11% (1.34 mV) on VDD, 0.07% (0.88 mV) on VSS | sign-off, R5 |
| Power on the workload | none | 125.48 mW (typical corner) | sign-off, R5 |
| Routing markers and shorts | none | 8 Metal4 markers and 2 shorts, all on net `_019140_` over accumulator 2 | sign-off, R5 |
| Antenna | none | pass | sign-off, R5 |
| DRC | no marker | none (density not checked by sign-off) | sign-off, R5 |
| LVS | clean | one short, net `_019140_` with VDD and VSS | sign-off, R5 |
| Hand-off views read back | within 2% of the period | 4 of 4 views pass | `make views-check`, R5 |
| Scan shift simulation | every chain | 8 of 8 chains, 1,273 to 1,274 flops | `make scan-shift`, R5 |
| Four-state reset simulation | no control output unknown | pass, 5,412 core cycles | `make reset-four-state` |
| Cells | first estimate 33,000; corrected plan 90,000; sign-off allows 1.5 times | 106,709 synthesized, 89,632 without the mapper's buffers, 99,088 placed | synthesis and placement, R5 |
| Outline | frozen 2,865.24 x 1,432.62 um | die 2,865.24 x 1,432.62 um (4.105 mm2), 59.3% placed | floorplan check |

Mutant survivors on the RTL after R5: `rtl/spectral.sv:142` (`step[6]` stuck at 0),
`rtl/ingress_fifo.sv:110` and `rtl/ingress_parser.sv:122` (no reset of `read_side_up` and
`beat_valid`), and in the delay slope `rtl/averager.sv:841` (the all-zero arm never taken),
`rtl/averager.sv:749` (`load_index < 128` stuck at 1) and `rtl/averager.sv:800` (`run` stuck
at 0 in the turn of the held angle, which no run checks). Each needs a better test.

## RTL freeze

The RTL was frozen at commit a3c8ea0, and the outline with it: the die is 2,865.24 by
1,432.62 µm (4.105 mm²) and the core 2,844.96 by 1,409.94 µm. Two changes were made since,
each with its reason: the delay slope, which makes the adaptation converge at every clock
phase (design review, case 16), and copies of three control registers that fanned out across
the die on R4's worst setup paths (run record P5).

## What is open

Every open item stands in `signoff/pending` with its figure. In short:

- Routing. The router took net `_019140_` straight across accumulator 2 on Metal4, which is
  closed over the macro, because its driver sits south of the macro and its loads north of
  it, and the macro stands flush with the core's east edge. Routing and LVS fail on that
  net alone; DRC passes. `net222`, in the channel between accumulators 0 and 1, has partial parasitics.
  The ECO stage that would reroute such nets on the routed database is not in the sign-off
  chain: on R4 it failed in the router at off-grid SRAM and port pins, and the SRAMs' pin
  centres lie on no common 0.48 µm grid, so no macro origin puts them all on tracks.
- Clock trees. Insertion is 0.4 to 0.7 ns over its limits, skew passes in `clk_core` but
  `scan_clk` misses by 6 ps, and two SRAM offsets are 0.15 ns early. The tree is R4's
  structure: the core clock mux drives 336 fF, and the gated branches start at the tree's
  leaves. A trunk and H-tree with gates cloned to the taps was planned and reviewed, and the
  review found four serious faults (design review, cases 26 to 32), so it is not built. 43
  clock pins see more than 150 ps at the typical corner.
- In R5's RTL, three `rst_obs_n` resets in observed windows brought the observation
  buffer's capture write and window read onto one word, because a window placed before a
  reset was still read after the write count had restarted at 0. The RTL after R5 no longer
  reads such a window, and `obsreset` passes. R5's layout predates the fix.
- The delay slope converges at all 24 clock phases. Of its review, cases 20 and 22 are open
  and case 19 in part: a failing set now takes the held angle, turned at window moves, but
  until a set passes after a core reset the pass still writes with the identity phasor.
- One capacitance miss: accumulator 1's `A_DOUT[9]` drives 65.69 fF against 64.
- The route was started with the global route 0.369 ns short of setup, which sign-off's
  extraction then met.
- After the sign-off run, three constructs of the new RTL that Icarus rejects were rewritten
  with the same logic (commit 21eb7d7). The bench and the four-state reset simulation pass on
  the rewrite; equivalence and gate simulation were run on the text before it.

Closed since R4: setup (-2.191 ns to passing), antennas (19 nets to none), slew (72 misses to
none), hold buffers (9.97% to 1.85% of cell area), `clk_core` skew (0.734 to 0.506 ns), the
adaptation at every clock phase (7 of 24 seeds failing to none), and the hand-off views,
which now carry antenna areas and cover both modes at both corners and read back within 2%.

## Running it

The test command is `make ci`, which `.ci/run` calls. It runs
`signoff run signoff/gourami_dpd.toml --only lock,design,bench,coverage,mutants`, the four-state reset
simulation and its run on a bad input, the flow from synthesis through detailed placement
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
| `make reset-four-state`, `make reset-four-state-bad` | the four-state reset simulation in Icarus, and a run with an unknown FIFO pointer |
| `make early` | `signoff run --early` on the placed database |
| `make views`, `make views-commit` | hand-off views in `build/views` (GDS, netlist, abstract LEF with antenna areas, Liberty of both modes at the slow and fast corners, one session each, SPEF at maximum and minimum RC, SDC of both modes with the built trees, pin order), and the copy of the committed ones into `views/` |
| `make views-check`, `make views-check-bad` | each Liberty view read back at a top level against flat timing of the routed block, and a run with a view of the wrong corner that must fail |
| `make integration-notes VIEWS_RUN=R5 SIGNOFF_REPORT=...` | the generated figures of the integration guide |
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
