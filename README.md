# Gourami-DPD

Gourami-DPD is the frequency-domain predistorter and link-response tracker of an analog
fronthaul laser transmitter. It takes the framer's IF samples, predistorts them per FFT bin
with linear and second-order coefficients, drives the DAC, and corrects its own coefficients
from a monitor ADC that observes the laser output. It is one flat block, `gourami_dpd`, in
IHP SG13G2 at 122.88 MHz, with ten SRAM macros, five clocks, and functional and scan-shift
modes.

![Placed layout](runs/p3/placed.png)

The picture shows the placed design of run P3 (see [runs](runs/README.rst)): the FFT delay
lines in the north-west, the spectrum ping-pong and coefficient memory on the north edge,
the accumulators on the east edge, and the input, output and observation buffers on the
south edge beside the framer, DAC and ADC pins.

## Status

The design is not signed off. The RTL, testbench, reference model, constraints and the flow
through detailed placement exist; clock trees, scan stitching, routing, GDS and the full
sign-off run do not yet. Figures below come from commit bc8e222, and a CI run on a clean
clone of it reproduced them exactly in 14 minutes.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 896 core cycles per 224 samples | 896 | bench, run workload |
| Framer-to-DAC latency | at most 2,048 core cycles | 1,823 | bench, run latency |
| Latency spread over beats and resets | at most 4 core cycles | 3 | bench, run latency |
| Placed setup slack, `clk_core`, slow corner, func, ideal clocks | no worse than -0.41 ns | +0.018 ns (TNS 0) | run P3 |
| Placed cells | about 33,000 planned | 94,490 | run P3 |
| Synthesized cells (limit 1.5 x 66,000, buffers aside) | 99,000 | 88,610, of which 13,126 mapper buffers | run P3 |
| Starting utilization | 53% | 52.9% | floorplan of run P3 |
| Outline | 2:1, long edge south | die 2,865.24 x 1,432.62 um | floorplan of run P3 |
| Global-route overflow after placement | none | 24 edges, beside the accumulators | run P3 |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | `signoff --only mutants` |
| Setup and hold in both modes after routing, insertion delay, skew, offsets, hold buffers, IR drop, DRC, LVS | see the specification | not run | open |

## What is open

Every open item stands in `signoff/pending` with its figure. In short:

- The design is about 2.7 times the planned 33,000 cells, with `PROBE_COUNT` at 16, the
  value nearest the plan. A pipelined 17x17 multiplier costs 1,600 to 2,600 cells in this
  kit, which has no full-adder cell, and the design needs eighteen of them. No function was
  cut and nothing was padded. The specification, section Size, gives the count by unit.
- The adapt run passes at seed 1, but 7 of 24 clock-phase seeds place the observation
  window one sample off, and the update then diverges. The drift of an asynchronous
  `clk_obs` (a fractional delay that the window cannot follow) is an open review case.
- The global route after placement overflows on 24 edges in front of the accumulator
  pins on the east edge. Detailed routing waits until that is gone.
- Clock trees, scan chains, routing, GDS, the hand-off views and the whole sign-off run are
  not built. The `make` targets for the views print that they are not implemented and fail.

## Running it

The test command is `make ci`, which `.ci/run` calls. It runs
`signoff run signoff/gourami_dpd.toml --only lock,design,bench,mutants`, the flow from
synthesis through detailed placement (failing on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the
placed database, and the floorplan check with its run on a damaged layout that must fail.

You need these tools on the machine: `signoff` (the project's sign-off, which judges every
check; only its SIGNOFF PASS counts as signed off), Yosys with `read_slang`, OpenROAD,
Verilator, Python 3 with NumPy, and the IHP SG13G2 kit under `$PDK_ROOT` with
OpenROAD-flow-scripts' platform under `$FLOW_HOME`. Outputs go to `build/`.

| Target | What it does |
|---|---|
| `make synth` ... `make place` | one flow stage each, from its checkpoint |
| `make check`, `make check-bad` | floorplan and scan targets on the placed design, and on a damaged copy |
| `make early` | `signoff run --early` on the placed database |
| `make gds lef lib netlist spef sdc pinorder` | hand-off views, not implemented yet |

## Documents

- `doc/specification.rst`: the specification, with the schedule, formats, floorplan and
  clocking.
- `doc/interface.rst`: ports, registers, packets and the outcome of every request that can
  meet another.
- `doc/design_review.rst`: the review table.
- `runs/README.rst`: the table of runs and a record of each run that decided something.
