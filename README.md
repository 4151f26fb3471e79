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

![Routed top](runs/top-layout.png)

The routed top, 524.4 x 347.2 um, drawn on M2 to M6 from the GDS of the
clean build of commit 34ead96 after the clock ECO `5_eco3` (record
`runs/top-eco-port-register.rst`, drawn by `flow/correlator_tile/draw_gds.py`):
eight tiles across the middle, their even banks north and odd banks south
in pairs around shared register strips, the readout FIFO in the south-west
and the 40 x 40 um keep-out empty in the south-east. The routed tile is in
`runs/tile-layout.png`.

## Status

Only `SIGNOFF PASS` of the `signoff` command signs a level off. Figures
below come from the clean `make signoff` run of commit 34ead96 unless a row
names another commit.

- `make signoff` has rebuilt both levels from a clean checkout (commit
  34ead96, record `runs/clean-signoff-first.rst`): tile to GDS in 1,570 s,
  top to GDS in 5,689 s, the tile's whole sign-off beside the top's build,
  the top's whole sign-off in 2,934 s, then the own checks.
- `correlator_tile` is signed off: SIGNOFF PASS in that run (26 passed,
  setup +10.3 ps at SS, hold +2.9 ps at FF), as in runs `tile_full4`
  (commit be3ef5f) and `correlator_tile` (commit a566e4e) before it.
- `correlator` is signed off at the current RTL. A whole `signoff run` gave
  SIGNOFF PASS (run folder `build/signoff/correlator_final2`, record
  `runs/top-eco-port-register.rst`) on the top of the clean build of commit
  34ead96 after the clock ECO stage `5_eco3` (commit ff39530): setup
  +37.2 ps at SS, hold +3.8 ps at FF over 59,208 endpoints, every port
  register within 47.05 ps of the mean, clocks, electrical, DRC, LVS, IR,
  routing, crossings, coverage, mutants, gate-level runs and levels, after
  the tile's run at the new RTL passed again in the working tree. In the
  clean build, before `5_eco3`, one port register was 52.9 ps from the mean.
- Flat timing across the hierarchy now passes (on the ECO'd top: func setup
  +35.0 ps at SS, hold +2.3 ps at FF; shift passes). The tile's timing views are written for
  an input slew of 80 ps (400 ps at the SRAM-driven history inputs) and carry
  it as `max_transition`, which closed the 104 ps between flat timing and the
  top's view-based timing (record `runs/tile-view-slews.rst`).
- The RTL is ready to freeze. The reset race in `config_sync` is fixed (the
  core takes configurations only while a synchronized `ring_rst_n` is high);
  `make reset-race` and the four-state run on the RTL pass. The four-state
  run on the final netlists still shows `readout_data` bits 7 to 4 of one
  result word unknown while every control output is known, because the
  tile's synthesis applied one tap's mask after part of its product sum
  (record `runs/four-state-netlists.rst`).

## Targets and results

| target | specification | measured | commit, record |
|---|---|---|---|
| core clock, tile | 0.941 ns at SS, hold at FF | setup +10.3 ps (SS), hold +2.9 ps (FF), shift +5.5 ns | be3ef5f, tile-route-second |
| core clock, first routed top (sign-off) | 0.941 ns at SS, hold at FF | setup +37.0 ps (SS); hold -10.9 ps (FF) at `scan_in[0]`, 4 of 29,484 endpoints | d1e9134, top-signoff-first |
| core clock, top (sign-off) | 0.941 ns at SS, hold at FF, both modes | SIGNOFF PASS: setup +37.2 ps (SS), hold +3.8 ps (FF), 59,208 endpoints | clean build of 34ead96 with `5_eco3` (ff39530), top-eco-port-register |
| flat timing, top and tiles | as above, across both levels | func: setup +35.0 ps at SS, hold +2.3 ps at FF; shift passes | ECO'd top, top-eco-port-register |
| port registers of the top | within 5% of the period (47.05 ps) of the mean clock arrival | pass after `5_eco3` (34.4 ps worst in the flow's timer); 52.9 ps at SS before it | top-eco-port-register, clean-signoff-first |
| top DRC and LVS | no rule beyond a stock block's, every pin on its net | pass (371 of 1,855 windows drawn by the deck) | 34ead96, clean-signoff-first |
| top electrical and clock slew | Liberty's limits, tile inputs at most 80 ps (history 400 ps), clock pins at most 60 ps at TT | pass | 34ead96, clean-signoff-first |
| static IR drop, top | 2% | pass | 34ead96, clean-signoff-first |
| top power | none | 286.6 mW on the workload | 34ead96, clean-signoff-first |
| throughput | at least 2,075 kHz | 2,075 kHz (`bench_frame_rate_khz`) | be3ef5f, tile-route-second |
| window readout | 249 cycles with ready held high | 249 cycles | be3ef5f, tile-route-second |
| tile cells | about 23,000 (ceiling 46,000) | 21,603 at synthesis, 28 taps per column; 24,560 final | be3ef5f, tile-route-second |
| top cells, tiles excluded | about 18,000 (ceiling 36,000) | 15,583 at synthesis | 34ead96, clean-signoff-first |
| tile outline and utilization | 58% | 49.032 x 119.34 um; 59.4% placed, 62.4% final (open) | 34ead96, `make check-final-tile` |
| die outline | about 3:2 wide, 40 x 40 um SE keep-out | 524.448 x 347.220 um (1.51:1, 182,099 um2), keep-out clear of cells, pins and routed wires | 34ead96, `make check-final-top` |
| channels between tiles | at most 10 um | 9.86 um | 34ead96, `make check-final-top` |
| SLVT share | at most 25% of cells at each level | tile 8.9%, top 2.3% (final databases) | 34ead96, `make check-final-*` |
| history loop latency | fixed, odd, at most 7 cycles | 5 cycles at all 16 banks, counted on the final netlists | 34ead96, `make check-loop` |
| tap pipeline | two stages after the tile's input register | product register and accumulator | RTL |
| global route overflow at the bus edges | none | tile 0, top 0 in every region | be3ef5f, top-cts-chains |
| routing | no router markers, no antenna violations | tile 0 and 0, top 0 and 0 (sign-off) | 34ead96, clean-signoff-first |
| static IR drop, tile | 1% | 0.52% (sign-off) | be3ef5f |
| tile clock | built tree, slew at most 60 ps | insertion 212.9 ps, skew 24.7 ps, port skew 5.3 ps, slew 34 ps | be3ef5f, tile-route-second |
| top clock, macro pins | tiles matched to their insertion, SRAMs about 50 ps early | first chains: tile pins within 15 ps of their lead and SRAM pins 36 to 64 ps early on placement estimates, then tiles 21 to 54 ps early on extracted wires; the ECO now retunes every chain on extracted wires | b60ddd8 and 515e154, top-cts-chains and top-route-chains |
| SRAM input hold | confirmed at FF, about 7 ps of margin planned | +4.0 ps at FF after the tree's repair (placement) | 515e154, top-cts-chains |
| coverage | 90% of lines and branches | top 99.4% and 98.8%, tile 100% and 100% | 34ead96, clean-signoff-first |
| mutants | 85% of 30, 70% of 20 in control | tile 27 and 18 (8f82af2); top 28 and 17 | 34ead96, clean-signoff-first |
| gate-level bench | synthesized and final netlists, random starts and all ones | tile 24 of 24, top 24 of 24 | 34ead96, clean-signoff-first |
| four-state after reset | no control output unknown | RTL passes; final netlists: every control output known, `readout_data` bits 7 to 4 of result word 26 unknown in 13 samples (open) | 34ead96, four-state-netlists |
| scan chains | four a tile, eight in the top, ring_clk alone | tile 920/921 flops, top 7 x 1,443 on clk and 116 on ring_clk; shift simulation passes on both | be3ef5f and f7642e5 |

## What is closed and what is open

Closed: the specification (`doc/specification.rst`), the port and register
specification (`doc/interface.rst`), the design review table
(`doc/design_review.rst`), the reference model with its tests, the RTL of
both levels, the self-checking testbench (twelve runs), coverage, mutants and
gate-level runs at both levels, the SDC of both levels in `func` and `shift`,
the tile through a whole sign-off, and these own checks, each shown failing
once on a bad input: floorplan and settings, final-database checks (SLVT
share, utilization, aspect, pins, channels, keep-out, port registers, tile
clock alignment), history loop latency, flat timing, four-state simulation,
reset race and scan shift.

Open, with a row in `signoff/pending` for each check that misses:

- Four-state simulation on the final netlists (`four_state_netlists`):
  `readout_data` bits 7 to 4 of result word 26 unknown in 13 samples while
  `readout_valid` is high; every control output is known. Synthesis
  merged tap 26's mask into its partial products, so an unwritten history
  entry reaches carry logic that cancels it only in two-state logic. The
  synthesis script now maps the masks on their own, and the four-state run
  passes on netlists synthesized that way; the tile's final netlist holds
  the old structure until the tile is implemented again.
- The tile's final utilization of 62.4% against 58% (`tile_utilization`),
  which comes from the hold buffers on the scan links.
- The tile's hold margin is +2.9 ps alone and +3.5 ps in flat timing,
  short of the 5 ps planned for the gap between the two.
- Surviving mutants that no short test reaches are listed with their reasons
  in `runs/mutants-second.rst` and `runs/clean-signoff-first.rst`.
- `make signoff` fails as long as any of these stands: in the clean run of
  34ead96, `signoff_correlator`, `check_final_tile` and `four_state_gates`
  failed and the other eleven steps passed. That run predates `5_eco3`; the
  stages up to `5_eco2` are content-identical at the current commit, and
  `5_eco3`, `6_final` and both levels' sign-off were run after them in the
  working tree, but `make signoff` has not yet been run end to end from a
  clean checkout of a commit with `5_eco3`.

## Tools

The project needs, as installed on the build machine: the `signoff` command
(the project's sign-off), OpenROAD with OpenSTA (`openroad`, `sta`), Yosys
with `read_slang`, Verilator 5, Icarus Verilog 13, KLayout's Python module
(`$PYTHON_EXE`), Python 3.11, GNU make, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`. No other package is
needed.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's tests, checks the committed bench cases against the model,
runs `signoff run --only lock,design,bench,coverage,mutants` on both levels
and `--only lock,design` on the tile's ECO configuration, takes the tile
through synthesis and placement, runs `signoff run --early` on the placed
tile and on the top's synthesized netlist, and runs the floorplan check with
its negative cases. It closes with a count of passed and failed steps and
takes about 10 minutes.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs a
whole `signoff run` of the tile beside the top's build and then of the top,
runs the own checks beside the builds and sign-off runs (RTL checks with the
tile's build, the tile's checks with the top's build, the top's gate-level
checks with its sign-off, flat timing after both sign-offs) and writes the
hand-off. It fails unless every step passes. The top's run needs about 22 GB
of memory at its peak, so nothing else large should run beside it.

Stage targets: `make tile` (synthesis, floorplan, power grid, placement with
the scan swap and stitch, clock tree, global and detailed route, ECO and GDS),
`make abstract` (the tile's LEF and Liberty at slow, typical and fast, one
session a corner), `make top` (the top the same way, on the tile's views,
with an ECO stage that retunes the macro clock chains and repairs slew, setup
and hold on the extracted wires, a threshold-voltage ECO, and a clock ECO
that moves late port registers to earlier leaves), `make eco` (the tile's
broadcast-register copies on a copy of its final database, with views,
before-and-after measures and the fanout check, in `build/correlator_tile_eco`,
signed off by `signoff/correlator_tile_eco.toml`), `make top-views` (the top's LEF and
Liberty) and `make handoff` (GDS, LEF, Liberty, netlist, SPEF, a standalone SDC of each
mode and corner and the pin order file of both levels in `build/handoff`, described for the
integrator in `doc/integration.rst`). The hand-off builds nothing and takes the ECO'd levels
unless `HANDOFF_TILE`, `HANDOFF_TOP`, `HANDOFF_TILE_SIGNOFF` and `HANDOFF_TOP_SIGNOFF` name
other folders, and it stops on a missing input or one that its sign-off run did not read. Stages keep a
database each under `build/`, run a copy of their script, and rerun when the
content of their inputs changes.

Pins are placed from the pin order files `constraints/correlator_tile.pins`
and `constraints/correlator.pins`. Each line gives a port's edge, its group,
the port and its layer, and the ports stand in order along the edge, west to
east on the north and south edges and south to north on the west and east
edges. The floorplan scripts compute the span and pitch of each group from the
outline, and a change to a file reruns the floorplan. `make pin-files` writes
both files again from the synthesized netlists with
`scripts/make_pin_files.tcl`. The tile's file is written for a die 130.68 um
high (`TILE_PIN_DIE_HEIGHT`), because a west or east M6 pin that would meet
an M6 supply strap at its height is given M4. A tile floorplan at another
height stops with FLW-0927 when a file's M6 pin meets a strap, and the
floorplan check fails on every pin whose edge, layer or order differs from
the file. The hand-off carries both files.

Own checks, each with a `-negative` target that shows it failing on a bad
input: `make check` (floorplan and settings on the placed levels),
`make check-final-tile`, `make check-final-top` and `make check-loop` (final
databases and netlists), `make check-handoff-sdc` (each level under its hand-off SDC
against the project's SDC, at SS and FF in both modes), `make flat-timing` (both levels' final netlists and
SPEF in `sta`, at SS and FF in `func` and `shift`), `make four-state` (with
`FOUR_STATE_NETLIST` for gates), `make reset-race`, `make scan-shift-tile`,
`make scan-shift-top` and `make eco-fanout`.

The SDC sets no clock-path slew limit, so no own check of slew at every tree
pin is needed; the sign-off's clock check holds clock pins to 60 ps at TT.
