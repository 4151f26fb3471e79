# Machakos-COR

Machakos-COR is the multi-tau photon correlator of an XPCS readout chip, built
in ASAP7 for a 1.0625 GHz core clock. Each block serves 16 sensor columns of
512 pixels. Every cycle it takes one sensor row of 16 four-bit counts, reads
each pixel's 128-bit history from SRAM, correlates the count with 28 delayed
values over three lag levels (lags 1 to 48 frames), writes the history back,
and at each window end reads 44-bit sums out of a 64-bit valid/ready port. The
design has two levels: `correlator_tile`, hardened once and placed eight times,
and the top `correlator` with sixteen `fakeram7_256x256` banks, the feeders,
the readout FIFO and the register ring on its own 100 MHz clock.

![Placed tile](runs/tile-place-layout.png)

The tile after global route (flops blue, logic green, clock gates red,
buffers orange), 49.0 x 119.3 um, from commit e5721b0 (record
`runs/tile-place-first.rst`).

## Targets and results

Only `SIGNOFF PASS` of the `signoff` command signs a level off. Neither level
is signed off yet.

| target | specification | measured | commit, run |
|---|---|---|---|
| core clock at SS | 0.941 ns | tile placed: +6.5 ps worst slack, -13.0 ps after global route | e5721b0, tile-place-first |
| top placed slack | within about 5% of the period | not measured yet | |
| throughput | at least 2,075 kHz | 2,075 kHz (`bench_frame_rate_khz`) | 8b5f3da, bench-first |
| window readout | 249 cycles with ready held high | 249 cycles | 8b5f3da, bench-first |
| tile cells | about 23,000 (ceiling 46,000) | 21,603 at synthesis, 28 taps per column | 09fc291, synth-first |
| top cells, tiles excluded | about 18,000 (ceiling 36,000) | 16,865 at synthesis | 09fc291, synth-first |
| tile utilization | 58% | 57.1% after placement | e5721b0, tile-place-first |
| SLVT share | at most 25% of cells at each level | tile 9.2% after placement | e5721b0, tile-place-first |
| global route overflow at the tile's bus edges | none | 0 | e5721b0, tile-place-first |
| coverage | 90% of lines and branches | top 99.3% and 98.8%, tile 100% and 100% | 8b5f3da, bench-first |
| mutants | 26 of 30, 14 of 20 in control | tile 27 and 18, top 27 and 15 | 8b5f3da, mutants-first |

## What is closed and what is open

Closed: the specification (`doc/specification.rst`), the port and register
specification (`doc/interface.rst`), the design review table
(`doc/design_review.rst`), the reference model with its tests, the full RTL of
both levels, the self-checking testbench (twelve runs, all passing under
`signoff run --only lock,design,bench` at both levels), mutants and coverage
at both levels, the SDC of both levels in `func` and `shift`, synthesis, and
the tile's flow through global route with its early sign-off and floorplan
check.

Open: the top's placement, scan stitching, clock trees, routing, GDS and a
whole `signoff run` of either level. `signoff/pending` lists what a whole run
does not meet yet.

## Tools

The project needs, as installed on the build machine: the `signoff` command
(the project's sign-off), OpenROAD with OpenSTA, Yosys with `read_slang`,
Verilator 5, Icarus Verilog 13, Python 3.11, GNU make, and the ASAP7 platform
of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`. No other package is
needed.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's tests, checks the committed bench cases against the model,
runs `signoff run --only lock,design,bench,mutants` on both levels, takes the
tile through synthesis and placement, runs `signoff run --early` on the placed
tile and on the top's synthesized netlist, and runs the floorplan check with
its negative case. It closes with a count of passed and failed steps.

Other targets: `make synth-tile`, `make tile-place`, `make tile-groute`,
`make abstract` (the tile's LEF and Liberty for the top), `make synth-top`,
`make top-place`, `make early`, `make check`. Stages keep a database each under
`build/` and rerun when the content of their inputs changes.
