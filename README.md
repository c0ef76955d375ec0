# Gourami-DPD

Gourami-DPD is the frequency-domain predistorter and link-response tracker of an analog
fronthaul laser transmitter. It takes the framer's IF samples, predistorts them per FFT bin
with linear and second-order coefficients, drives the DAC, and corrects its own coefficients
from a monitor ADC that observes the laser output. It is one flat block, `gourami_dpd`, in
IHP SG13G2 at 122.88 MHz, with ten SRAM macros, five clocks, and functional and scan-shift
modes. Since the block has no hardened partitions, its sign-off timing is already flat
timing of the whole block.

![Routed layout](runs/r4/routed.png)

The picture shows the routed design of run R4 (commit 1feeba0, see [runs](runs/README.rst)):
the FFT delay lines in the north-west, the spectrum ping-pong and coefficient memory on the
north edge, the three accumulators on the east edge, each above a channel of its own, and
the input, output and observation buffers on the south edge beside the framer, DAC and ADC
pins.

## Status

The design is not signed off. The whole `signoff run` was last run on run R4 at commit
1feeba0 (RTL of a3c8ea0, frozen) and ends SIGNOFF FAIL; its output is in
`runs/r4/signoff.txt`, and the figures below come from it unless a row says otherwise.
Routing, DRC and LVS are clean, and IR drop, power, crossings, equivalence, gate
simulation, constraints and hold at every corner pass. That run failed routing, DRC and
LVS only on their pending rows from R1, which are now removed; a second run of routing and
LVS alone confirms them (`runs/r4/signoff_routing_lvs.txt`), and DRC was not run again.
Setup at the slow corner, antenna, electrical and clock-pin slew remain open, with the
project's clock script, as listed below.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 896 core cycles per 224 samples | 896 | bench, run workload |
| Framer-to-DAC latency | at most 2,048 core cycles | 1,823 | bench, run latency |
| Latency spread over beats and resets | at most 4 core cycles | 3 | bench, run latency |
| Coverage, lines and branches | 90% | 100% and 100%, three exclusions with reasons | sign-off, R4 |
| Mutants caught | 85% of 30, 70% of 20 in control | 93.3% and 90% | sign-off, R4 |
| Equivalence and RTL match of the final netlist | proved | pass (11 of 31,212 points on random cycles) | sign-off, R4 |
| Gate simulation, synthesized and final netlists | every run | 24 of 24 | sign-off, R4 |
| Setup slack, every mode and corner | at least 0 | -2.191 ns (func, slow; 137 endpoints), every other item passes | sign-off, R4 |
| Hold slack, every mode and corner | at least 0 | +0.063 ns | sign-off, R4 |
| Clock insertion, slow corner | 3.0 ns `clk_core`, 2.7 ns others and `scan_clk` | 3.602 ns mean, 4.062 ns latest `clk_core`; 3.53 to 3.65 ns latest on the others; `scan_clk` 4.212 ns latest in shift | clock script, R4 |
| Clock skew | 0.6 ns `clk_core`, 0.5 ns others | 0.734 ns `clk_core`, 0.05 to 0.31 ns others, 0.734 ns `scan_clk` in shift | clock script, R4 |
| SRAM offsets | within 150 ps of plan, at most 1.5 ns | 14 of 14 within | clock script, R4 |
| Hold buffers | under 8% of cell area | 9.97% | clock script, R4 |
| Clock-pin slew at typical | at most 150 ps | 409.6 ps, 47 of 9,536 pins over | sign-off, R4 |
| Slew, capacitance, fanout | Liberty and SDC limits | 72 slew and 30 capacitance misses at slow, no fanout miss | sign-off, R4 |
| Constraints: sdc, constrained, exceptions | pass | 24 of 24, 19 of 19, 3 of 3 | sign-off, R4 |
| Static IR drop | 3% per rail | 0.35% (4.17 mV) on VDD, 0.07% on VSS | sign-off, R4 |
| Power on the workload | none | 126.1 mW (typical corner) | sign-off, R4 |
| Routing markers and shorts | none | none | sign-off, R4 |
| Antenna | none | 19 nets, ratio up to 539.6 against 200 | sign-off, R4 |
| DRC | no marker | none (density not checked by sign-off) | sign-off, R4 |
| LVS | clean | clean | sign-off, R4 |
| Scan shift simulation | every chain | 8 of 8 chains, 1,189 to 1,192 flops | `make scan-shift`, R4 |
| Four-state reset simulation | no control output unknown | pass, 5,412 core cycles | `make reset-four-state` |
| Placed cells | about 33,000 planned | 93,399 | placement, R4 |
| Starting utilization | 53% | 53.1% | floorplan |
| Outline | 2:1, long edge south | die 2,865.24 x 1,432.62 um (4.105 mm2) | floorplan |

## RTL freeze

The RTL is frozen as of commit a3c8ea0. The outline is fixed by the measured synthesis area
(1,214,903 µm² of cells and 914,358 µm² of macros) at 53% starting utilization: the die is
2,865.24 by 1,432.62 µm (4.105 mm²) and the core 2,844.96 by 1,409.94 µm. A later RTL change
needs a reason from a report, a review or a failing test.

## What is open

Every open item stands in `signoff/pending` with its figure. In short:

- Setup. The worst paths run through `sg13g2_buf_1` fanout buffers and small gates that
  drive 100 to 230 fF of routed wire, sized on placement estimates. Extracted, R4's route
  reads -2.33 ns in the flow. An ECO stage (`make eco`) repairs against the extracted wires
  and then routes the layout again, and on R4 that second route came out worse (setup
  -4.09 ns, 224 electrical misses against 111). Reusing the old wires failed in the router,
  so the ECO is not part of the sign-off chain.
- Accumulator 0's write data missed setup in every run so far (-1.55 ns at global route in
  R4): the placer puts part of its saturated sum in the next accumulator's channel, and
  the route then runs round the stack.
- Clock trees. Insertion is 0.6 ns over its limit on average, mostly from the core clock
  mux (0.85 ns into 336 fF) and the padding that brings the ungated trees up to the gated
  branches, which start at the tree's leaves. Hold buffers are 9.97% of cell area, nearly
  all from the functional repair's 0.3 ns margin, on paths into the scan inputs. 47 clock pins see
  more than 150 ps at the typical corner. The trunk runs at default width on all signal
  layers, not on Metal4 and Metal5 at double width.
- Antenna. 19 nets break the rule after detailed routing, although the repair before it
  leaves none at a 40% margin on the global route.
- The adapt run passes at seed 1, but 7 of 24 clock-phase seeds place the observation
  window one sample off and the update then diverges (review table, row 16).
- The design is about 2.8 times the planned 33,000 cells, with `PROBE_COUNT` at 16, the
  value nearest the plan. No function was cut and nothing was padded (specification,
  section Size).

## Running it

The test command is `make ci`, which `.ci/run` calls. It runs
`signoff run signoff/gourami_dpd.toml --only lock,design,bench,coverage,mutants`, the four-state reset
simulation and its run on a bad input, the flow from synthesis through detailed placement
(failing on an unconstrained endpoint, a constraint that matches nothing, an illegal macro
or an unconnected supply), `signoff run --early` on the placed database, and the floorplan
check with its run on a damaged layout that must fail. It takes about half an hour.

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
| `make lef lib spef sdc pinorder` | hand-off views in `build/views`: abstract LEF, Liberty at the slow and fast corners (one session each), SPEF at nominal capacitance, SDC of both modes with the built trees, pin order |

## Documents

- `doc/specification.rst`: the specification, with the schedule, formats, floorplan and
  clocking.
- `doc/interface.rst`: ports, registers, packets and the outcome of every request that can
  meet another.
- `doc/design_review.rst`: the review table.
- `runs/README.rst`: the table of runs and a record of each run that decided something.
