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

![Placed top](runs/top-layout.png)

The top after global route on its clock trees, 524.4 x 347.2 um: eight tiles
across the middle, their even banks north and odd banks south in pairs around
shared register strips, the readout FIFO under its pins in the south-west and
the 40 x 40 um keep-out empty in the south-east (commit 0ec7783, record
`runs/top-cts-routed-abstract.rst`). The routed tile is in
`runs/tile-layout.png`.

## Targets and results

Only `SIGNOFF PASS` of the `signoff` command signs a level off. The tile
`correlator_tile` is signed off: a whole `signoff run` gave SIGNOFF PASS on its
GDS (run `tile_full4`, commit be3ef5f, record `runs/tile-route-second.rst`).
The top `correlator` is not signed off: it has been placed, stitched, given
its clock trees and routed with no router markers, and its GDS is written
(record `runs/top-route-first.rst`), but no whole sign-off run of it has been
made yet.

| target | specification | measured | commit, run |
|---|---|---|---|
| core clock, tile, routed | 0.941 ns at SS, hold at FF | setup +10.3 ps (SS), hold +2.9 ps (FF), shift +5.5 ns | be3ef5f, tile-route-second |
| core clock, top, placed | within about 5% of the period | setup +39.8 ps, TNS 0 (SS, ideal clocks, on the routed tile's views) | 8295ddb, top-cts-routed-abstract |
| core clock, top, clock trees and global route | 0.941 ns at SS, hold at FF | setup +2.6 ps (SS), hold -7.1 ps (FF) | 0ec7783, top-cts-routed-abstract |
| core clock, top, routed (signoff's own extraction, func mode only) | 0.941 ns at SS, hold at FF | setup +37.0 ps (SS); hold -10.9 ps (FF), worst from `scan_in[0]`, then -3.6 ps at an SRAM input and -1.6 ps at a sensor input | d1e9134, top-route-first |
| throughput | at least 2,075 kHz | 2,075 kHz (`bench_frame_rate_khz`) | be3ef5f, tile-route-second |
| window readout | 249 cycles with ready held high | 249 cycles | be3ef5f, tile-route-second |
| tile cells | about 23,000 (ceiling 46,000) | 21,603 at synthesis, 28 taps per column; 24,560 placed with tree and hold buffers | be3ef5f, tile-route-second |
| top cells, tiles excluded | about 18,000 (ceiling 36,000) | 16,865 at synthesis | 09fc291, synth-first |
| tile outline and utilization | 58% | 49.032 x 119.34 um; 59.4% placed, 63.0% final (open) | be3ef5f, tile-route-second |
| die outline | about 3:2 wide, 40 x 40 um SE keep-out | 524.448 x 347.220 um (1.51:1), keep-out clear by the floorplan check | 8295ddb, floorplan check on the placed top |
| channels between tiles | at most 10 um | 9.86 um by the floorplan check | 8295ddb, floorplan check on the placed top |
| constraints | the specification's budgets, every exception with a reason | `signoff run --early` passes lock, placement, sdc, constrained and exceptions on the placed top and the placed tile | 8295ddb, early run on the placed top |
| global route overflow at the bus edges | none | tile 0, top 0 in every region | be3ef5f and 0ec7783 |
| routing | no router markers, no antenna violations | tile 0 and 0 (sign-off); top 0 and 0 (router) | be3ef5f; top-route-first |
| SLVT share | at most 25% of cells | tile 9.2% placed, top 5.5% placed | e5721b0 and 8295ddb |
| static IR drop | tile 1%, top 2% | tile 0.52% (sign-off); top 0.56% VDD, 1.00% VSS, estimate fed over all M9 pins | be3ef5f, b6f7800 |
| tile clock | built tree, slew at most 60 ps | insertion 212.9 ps, skew 24.7 ps, port skew 5.3 ps, slew 34 ps | be3ef5f, tile-route-second |
| top clock | SRAM clock pins about 50 ps early, hold at every SRAM input at FF | insertion 508.8 ps at SS; SRAM input hold +4.1 ps at FF after repair | 0bf59ae, top-cts-routed-abstract |
| coverage | 90% of lines and branches | top 99.3% and 98.8%, tile 100% and 100% | 8b5f3da, bench-first |
| mutants | 26 of 30, 14 of 20 in control | tile 27 and 18, top 27 and 17 | 8f82af2, mutants-second |
| scan chains | four a tile, eight in the top, ring_clk alone | tile 920/921 flops, top 7 x 1,443 on clk and 116 on ring_clk; shift simulation passes on both | be3ef5f and f7642e5 |

## What is closed and what is open

Closed: the specification (`doc/specification.rst`), the port and register
specification (`doc/interface.rst`), the design review table
(`doc/design_review.rst`), the reference model with its tests, the full RTL of
both levels, the self-checking testbench (twelve runs), mutants and coverage at
both levels, the SDC of both levels in `func` and `shift`, and the tile, which
signs off whole. The project's own four-state simulation passes on the RTL and
its scan shift simulation passes on the routed tile and the stitched top.

Open:

- The top's whole `signoff run`, and flat timing across the hierarchy. A
  timing-only sign-off run on the routed top gave setup +37.0 ps at SS and
  hold -10.9 ps at FF in `func` before the session ended; the `shift` corners
  had not finished. The hold misses need an ECO round on the routed top.
- The top's clock trees: the tile and SRAM clock pins miss their planned
  leads by up to 106 ps and 81 ps, and the tree pins' slew reaches 138 ps at
  SS. A trunk of its own along the tile row is the planned remedy.
- The tile's final utilization of 63.0% against 58% (listed in
  `signoff/pending`), which comes from the hold buffers on the scan links.
- The tile's hold margin is +2.9 ps, short of the 5 ps planned for the gap
  between the tile alone and flat timing.
- The four-state simulation on the synthesized netlists showed
  `readout_valid` unknown at the first readout and has not been diagnosed;
  signoff's two-state netlist runs of the tile pass.
- Own scripts for the loop latency and for clock slew at every tree pin have
  not been written.
- Surviving mutants that no short test reaches are listed with their reasons
  in `runs/mutants-second.rst`.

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

Other targets: `make tile` (the tile through `tile-final`: synthesis,
floorplan, power grid, placement with the scan swap and stitch, clock tree,
global and detailed route, ECO and GDS), `make abstract` (the tile's LEF and
Liberty at slow, typical and fast, one session a corner), `make top` (the top
the same way, on the tile's views), `make early`, `make check`,
`make four-state`, `make scan-shift-tile` and `make scan-shift-top`, each own
check with a `-negative` target that shows it failing on a bad input. A whole
sign-off of a level is `signoff run signoff/correlator_tile.toml` and then
`signoff run signoff/correlator.toml`. Stages keep a database each under
`build/` and rerun when the content of their inputs changes.
