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

The routed top, 524.4 x 358.0 um, drawn on M2 to M6 from the GDS of the
clean build of commit 89cb079 (record `runs/clean-signoff-fourth.rst`, drawn
by `flow/correlator_tile/draw_gds.py`): eight tiles across the middle, their
even banks north and odd banks south in pairs around shared register strips,
the readout FIFO in the south-west and the 40 x 40 um keep-out empty in the
south-east. The routed tile is in `runs/tile-layout.png`; its picture from
this build is identical to the one of 7b61014.

## Release 1.0

Release 1.0 is commit 89cb079 (local tag `v1.0`). One `make signoff` from
a fresh clone of it, with `SIGNOFF_RUN_FLAGS=--record`, gave SIGNOFF PASS
at all four configurations and passed every step, and `signoff run
--release` on each configuration from that build then gave SIGNOFF PASS at
all four (record `runs/clean-signoff-fourth.rst`). Every figure below comes
from that build. The commits after 89cb079 change documents and run
records, empty `signoff/pending` of the two rows that the run closed, and
change `scripts/run_signoff.sh` and one `Makefile` target so that
`make signoff` also runs the ECO'd tile's scan shift and the hand-off SDC
check (both passed on the release build afterwards) and runs the two top
whole runs one after the other. No RTL, test, constraint, flow script or
sign-off configuration changed after 89cb079.

To rebuild release 1.0, check out its tag (`git checkout v1.0`) in a fresh
clone and run `SIGNOFF_RUN_FLAGS=--record make signoff`. The tile of
release 1.0 was rebuilt so from this repository for the power work below,
and its own power run gave 11.669 mW again.

## Power recovery (release 1.1, in progress)

The next release lowers the top's power with function, outline, pins and
tile unchanged. The testbench, its SRAM model and its bench data are locked
for this work. Power is judged by the sign-off on the workload at TT, with
a goal of at most 272 mW in `signoff/correlator.toml` and
`signoff/correlator_eco.toml`. The record `runs/top-power-first.rst` gives
release 1.0's breakdown, the expected saving of each measure and the first
routed tops. Changes so far:

- Each `history_bank` gates its read-data and write-back registers behind
  two `clock_gate` cells, with enables from flops of its own
  (`read_open`, and `write_open` from a strobe that the sequencer gives a
  cycle ahead). `sram_write` keeps its late strobe. Each FIFO entry has its
  own gate. `test_enable` of every gate is `scan_en`. The history loop stays
  at 5 cycles.
- The top's `clk` tree is designed from the floorplan in `4_cts` (trunk,
  hubs at the tile pairs, tapped delay chains, spines, leaves, each gate in
  place of a spine's leaf level), with no dummy loads, the tiles aligned by
  the tree and the SRAMs clocked 50 ps ahead at FF.
- `5_eco3` also repairs the last hold misses inside the top and sizes up
  clock leaves with slow register pins.
- `make check-gate-activity` and its netlist run show that every gate
  closes (see the own checks below).

| figure | release 1.0 (89cb079) | first routed top (a2525c7) | with the hold repair (c0f0152) | with the leaf sizing (aff4641) |
|---|---|---|---|---|
| `power_mw` with the tiles | 285.81 | 261.04 | 261.05 | 261.05 |
| `clock_power_mw` | 14.47 | 5.06 | 5.06 | 5.06 |
| `sequential_power_mw` | 23.61 | 13.66 | 13.66 | 13.66 |
| `combinational_power_mw` | 8.83 | 3.04 | 3.04 | 3.04 |
| `macro_power_mw` (SRAMs) | 145.55 | 145.93 | 145.93 | 145.93 |
| clock buffers and dummy loads | 1,487 and 950 | 667 and 14 | 667 and 14 | 667 and 14 |
| clock gates | 0 | 48 | 48 | 48 |
| register mean at SS and FF | 490.5 and 330.3 ps | 403.6 and 261.5 ps | 403.6 and 261.5 ps | 403.6 ps at SS |
| worst clock-pin slew at TT (limit 60 ps) | not read | 61.4 ps | 60.6 ps | 55.8 ps |
| hold buffers | 7,543 | 2,028 | 2,033 | 2,033 |
| setup at SS and hold at FF (sign-off) | +19.85 and +3.22 ps | +25.0 and +0.25 ps | +25.0 and +6.4 ps | +25.0 and +6.4 ps |

The figures of the two new tops come from `signoff run --only
parasitics,power,slack,clocks,electrical` on builds of those commits on the
rebuilt tile of release 1.0, and their `power_mw` adds the tiles' 93.35 mW
from the tile's own run. Release 1.0's come from its sign-off and from the
top of 89cb079 built again and judged the same way (192.46 mW without the
tiles). The register means come from `check-final-top` (release 1.0) and
the sign-off's clock check (the new tops), which agree on the new tops.
The first two failed the sign-off's clock-pin slew on four pins of one
leaf of `u_bank_odd_0`'s write-back group (61.4 and 60.6 ps at TT against
60 ps). On the top of aff4641, whose `5_eco3` sized that leaf up, all five
checks run (parasitics, power, slack, clocks, electrical) passed. Release
1.1 is not made yet: no new top has had a whole sign-off run or `make
signoff`. The four-state and reset-race runs pass on the gated RTL, and
on that top's final netlists the loop latency check reads 5 cycles and the
gate-activity check passes.

## Status of release 1.0

Only `SIGNOFF PASS` of the `signoff` command signs a level off. The figures
below come from one `make signoff` run from a fresh clone of commit 89cb079
with `SIGNOFF_RUN_FLAGS=--record` (record `runs/clean-signoff-fourth.rst`).
Earlier figures are in `runs/runs.rst`.

- The run took 4 h 36 min. It built the tile to GDS in 1,924 s and the top
  in 8,457 s, and ended with 20 steps passed and none failed.
- Release runs (`signoff run --release`) on the same build, one at a time,
  each in its own folder: SIGNOFF PASS `correlator_tile` (26 checks
  passed), `correlator_tile_eco` (28), `correlator` (29) and
  `correlator_eco` (30). Each judged the same input files, by
  SHA-256, as the recorded whole run of its configuration. `lock` is not
  applicable in a clone; `signoff lock` in the checkout gives LOCK PASS.
- `correlator_tile`: SIGNOFF PASS, 25 checks passed. Setup +13.25 ps at SS,
  hold +3.50 ps at FF.
- `correlator`: SIGNOFF PASS, 28 checks passed. Setup +19.85 ps at SS
  (`readout_ready` to the FIFO's read select), hold +3.22 ps at FF, 59,208
  endpoints, no slew over a limit (worst tile input 69.2 ps against 80 ps),
  static drop 0.87% on VDD and 0.82% on VSS, power 285.8 mW, DRC and LVS
  clean, 0 router markers.
- `correlator_tile_eco`: SIGNOFF PASS, 27 checks passed. Setup +19.24 ps,
  hold +3.71 ps.
- `correlator_eco` (the top on the ECO'd tile, three `write_back` registers
  given the RVT flavour for flat hold): SIGNOFF PASS, 29 checks passed,
  the frozen pins, pin order, outline and logic unchanged. Setup +19.85 ps,
  hold +3.22 ps, power 288.9 mW. The hand-off was written from the ECO'd
  levels.
- Own checks: four-state on the RTL and on the final netlists of both
  levels, reset race, scan shift of both levels, loop latency, both
  final-database checks, and flat timing on the closed and on the ECO'd
  levels passed. The scan shift of the ECO'd tile and the hand-off SDC
  check, which that commit's `make signoff` did not run, passed on the same
  build afterwards.
- `doc/integration.rst` gives the figures of this build's ECO'd levels and
  hand-off.
- The RTL is frozen at 5abbe8a.

## Targets and results

| target | specification | result |
|---|---|---|
| core clock, tile | 0.941 ns at SS, hold at FF, both modes | setup +13.25 ps (SS), hold +3.50 ps (FF), 15,996 endpoints |
| core clock, top (sign-off) | 0.941 ns at SS, hold at FF, both modes | setup +19.85 ps (SS), hold +3.22 ps (FF), 59,208 endpoints |
| flat timing, top and tiles | as above, across both levels | func setup +19.8 ps at SS, hold +3.2 ps at FF; `shift` passes |
| port registers of the top | within 5% of the period (47.05 ps) of the mean | 33.3 ps at SS (sign-off) |
| tile clock alignment in the top | tile registers within 47 ps of the top's mean | 33.5 ps at SS, 31.9 ps at FF |
| SRAM input hold | positive at FF with the 8 ps uncertainty | +3.7 ps at FF after the top's tree repair |
| static IR drop, top | 2% | 0.87% VDD (6.07 mV), 0.82% VSS (5.73 mV), each tile at its own run's power |
| static IR drop, tile | 1% | 0.40% VDD (2.8 mV), 0.49% VSS (3.45 mV) |
| power | none | top 285.8 mW, tile 11.67 mW, on the workload at TT |
| throughput | at least 2,075 kHz | 2,075 kHz (`bench_frame_rate_khz`) |
| window readout | 249 cycles with ready held high | 249 cycles |
| tile cells | about 23,000 (ceiling 46,000) | 22,413 at synthesis, 24,692 final |
| tile outline and utilization | 58% | 49.032 x 130.680 um, 57.0% final (3,432.5 um2 in 6,024.0 um2) |
| die outline | about 3:2 wide, 40 x 40 um SE keep-out, at most 188,000 um2 | 524.448 x 358.020 um (1.465:1, 187,763 um2), keep-out clear |
| channels between tiles | at most 10 um | 9.86 um |
| SLVT share | at most 25% at each level | tile 8.5%, top 2.8% |
| top electrical | Liberty's limits, tile inputs at most 80 ps | none over; worst tile input 69.2 ps (`u_tile_6/scan_in[1]`) |
| history loop latency | fixed, odd, at most 7 cycles | 5 cycles at all 16 banks |
| tap pipeline | two stages after the tile's input register | product register and accumulator (RTL) |
| scan chains | four a tile, eight in the top, ring_clk alone | tile 920 and 921 flops, 66 hold buffers ahead of SI pins; shift passes at both levels |
| four-state after reset | no output unknown | RTL and final netlists pass |
| coverage | 90% of lines and branches | tile 100% and 100%; top 99.4% and 98.8% (gated RTL of ad3b65f) |
| mutants | 85% of 30, 70% of 20 in control | tile 90% and 90%; top 93.3% and 90% (gated RTL of ad3b65f) |
| top cells | about 18,000 | 15,583 at synthesis and 28,874 final (7,543 hold buffers); gated top 13,575 and 19,485 |
| broadcast-register ECO | fanout to plan, slack no worse than the closed tile's | ECO'd tile: setup +19.24 ps, hold +3.71 ps, chains 955 to 958 flops, SIGNOFF PASS; top on it: setup +19.85 ps, hold +3.22 ps, SIGNOFF PASS |

## What is closed and what is open

Closed: release 1.0 (commit 89cb079, above), the specification
(`doc/specification.rst`), the port and register
specification (`doc/interface.rst`), the design review table with R1 to R10,
S1 to S5 and P1 to P6 (`doc/design_review.rst`), the reference model with
its tests, the RTL of both levels, the self-checking testbench, coverage,
mutants and gate-level runs at both levels, the SDC of both levels in `func`
and `shift`, the pin order files, the tile's outline at 58%, the tiles'
chains stitched by clock leaf, the four-state run on the final netlists, the
tiles' clock alignment in the top and flat timing across both levels (both
mended in `5_eco3`, record `runs/top-tile-clock-eco3.rst`), the tile ECO
run by `make eco` alone (its route falls back to fresh global routes within
make), and these own checks, each shown failing once on a bad input:
floorplan and settings, final-database checks, history loop latency, flat
timing, four-state simulation, reset race, scan shift, the hand-off SDC
check and the ECO's fanout and clock-leaf checks.

Closed in the power work so far: the gated RTL (bench 16 of 16, coverage
and mutants pass on the top, the four survivors that hold a gate open set
aside by the sign-off's own rule), the gate-activity check on the RTL with
its negative, the designed `clk` tree through a routed top, and the power
goal, met at 261.05 mW on the top of aff4641 (setup +25.0 ps, hold +6.4 ps
and clock-pin slew 55.8 ps at TT in the sign-off's checks).

Open:

- Release 1.1: no whole sign-off run of the gated top yet, no clean `make
  signoff` and no release runs. Flat timing, the gate-level four-state and
  scan-shift runs, the ECO'd levels and the hand-off have not been run on
  the gated top.
- Of the sign-off, only parasitics, power, slack, clocks and electrical have
  run on the gated top.
- The top's scan chains are stitched before the tree, so links between
  leaves of different arrival need hold buffers (about 1,100 of the gated
  top's 2,033, nearly all at SI pins).
- The designed tree leaves its spines up to 25 ps from the tiles' register
  arrival at SS and 15 ps at FF, because long spine wires scale less from FF
  to SS than the tiles' own tree; the register spread at SS is 51 ps on
  placement estimates.
- Flat timing on the ECO'd levels passes with +1.0 ps of hold at FF, from
  `u_tile_3`'s history output into `u_bank_even_3.write_back[36]`, the floor
  that `make eco-top` repairs to; on the closed levels the same class keeps
  +3.4 ps.
- Release 1.0: the tile clock alignment of `5_eco3` swaps flavours only.
  `u_tile_1`, whose chain starts on a shared tree net, ran out of buffers at
  +40.6 ps before the route (aim 38 ps) and came to +32.8 ps on the new
  wires. The designed tree places the tiles itself, and `5_eco3` swapped
  nothing on the gated top.
- The chains' first and last flops sit on the latest and earliest leaves
  wherever they are, so a tile's `scan_out` pins are reached by long wires;
  two `scan_in` drivers of `u_tile_7` needed the size-up of `5_eco3`.
- The ECO'd tile's frozen table keeps pins, pin order and outline but not
  logic, because the logic comparison names every register that reads a
  copy as changed; equivalence proves function instead. Strobes behind a
  gate and the tap masks were not copied.
- Surviving mutants that no short test reaches are listed with their reasons
  in `runs/mutants-second.rst` and `runs/clean-signoff-first.rst`. DRC is
  sampled by the sign-off (382 of 1,908 windows at the top).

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
and `--only lock,design` on both ECO configurations, takes the tile
through synthesis and placement, runs `signoff run --early` on the placed
tile and on the top's synthesized netlist, and runs the floorplan check with
its negative cases. It closes with a count of passed and failed steps and
takes about 10 minutes.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs a
whole `signoff run` of the tile beside the top's build and then of the top,
and runs the own checks beside the builds and sign-off runs (RTL checks with
the tile's build, the tile's checks with the top's build, the top's
gate-level checks with its sign-off). Beside the top's build it runs the
tile ECO (`make eco`) and then the ECO'd tile's whole sign-off and scan
shift (`make scan-shift-tile-eco`). Once the top
is built, one `signoff run --only parasitics` extracts it for flat timing and
for the top on the ECO'd tile, so that flat timing and `make eco-top
eco-top-count` go on beside the top's own whole run. The whole run of
`signoff/correlator_eco.toml`, flat timing on the ECO'd tile (`make
flat-timing-eco`), the hand-off from the ECO'd levels and its SDC check
(`make check-handoff-sdc`) follow the top's run, because a top's whole run takes over 20 GB of memory at its peak. It
fails unless every step passes. The top runs take 8 cores (`SIGNOFF_JOBS`),
the tile's 4 (`SIGNOFF_TILE_JOBS`), and `SIGNOFF_RUN_FLAGS` passes flags such
as `--record` or `--release` to every whole run. The top's build needs about 22 GB of memory at its peak in
detailed route.

Stage targets: `make tile` (synthesis, floorplan, power grid, placement with
the scan swap and stitch, clock tree, global and detailed route, ECO and GDS),
`make abstract` (the tile's LEF and Liberty at slow, typical and fast, one
session a corner), `make top` (the top the same way, on the tile's views,
with an ECO stage that retunes the macro clock chains and repairs slew, setup
and hold on the extracted wires, a threshold-voltage ECO, a clock ECO that
moves late port registers to earlier leaves, sizes up drivers of tile
inputs near their slew limit, aligns the tiles' clocks by the flavour of
their chain buffers and repairs hold at the tiles' edges, and a last threshold-voltage ECO `5_eco4` on
the final wires), `make eco` (the tile's
broadcast-register copies on a copy of its final database, with views,
before-and-after measures and the fanout check, in `build/correlator_tile_eco`,
signed off by `signoff/correlator_tile_eco.toml`), `make eco-top` (the routed
top on the ECO'd tile in `build/correlator_eco`: hold swaps where flat timing
needs them, the GDS streamed again with the ECO'd tile and the top's views
written against the ECO'd tile's, signed off by `signoff/correlator_eco.toml`),
`make top-views` (the top's LEF and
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

The gate-activity check shows that the top's 48 clock gates close, which the
testbench cannot see because a gate held open gives the same function. A
monitor bound into the testbench counts the pulses at the clock pin of every
gated register in each cycle and compares them with what the group needs:

| group | a pulse is needed at | a pulse is also allowed at |
|---|---|---|
| read data (`read_inverted` of each bank) | the edge after each read of its SRAM (`ce_in` high, `we_in` low) | no other edge |
| write-back (`write_back` of each bank) | the edge before each write of its SRAM (`ce_in` and `we_in` high) | one edge per bank at each framing error and at each core reset |
| FIFO entry (`storage[i]` of `u_readout_fifo`) | the edge of each push into that entry | one edge per entry at each core reset |

Every register of a group must get the same pulses, and `scan_en` must stay
low. A read-data group may also miss one load at each core reset, because the
reset clears the gate's enable flop (`read_open`) at the edge of the SRAM's
last read, so the word read there is never loaded.
Framing errors are taken from the `row_error` flop, pushes from the steps of
the FIFO's write pointer and core resets from the `rst_n` port, so that the
RTL and a netlist are judged alike. A push at the first edge of a core reset
loads its entry without moving the pointer, which is why a FIFO entry may open
once in a reset.

`make check-gate-activity` runs all twelve bench tests on the RTL in under two
minutes, and CI runs it with its negative. `make check-gate-activity-netlist`
runs `workload`, `framing` and `resets` on the top's and the tile's final
netlists, or on the files that `GATE_ACTIVITY_NETLIST` names. Its build takes
about 15 minutes on two cores and its runs under a minute. In a netlist the
read-data registers are the flops whose D pins the SRAM's `rd_out` pins
reach, the write-back registers are those that drive its `wd_in` pins, through
buffers and inverters in both cases, and the FIFO entries are found by name.
The kit's flop and latch models are rewritten for Verilator first, because
Verilator evaluates their primitives as soon as an input changes and a flop
would then take the new value of a flop that loads on the same edge.
`make check-gate-activity-negative` and `make check-gate-activity-netlist-negative`
tie the enable of the read-data gate of `u_bank_even_3` high in a copy of the
design and pass only when the check fails on that group alone.

The SDC sets no clock-path slew limit, so no own check of slew at every tree
pin is needed; the sign-off's clock check holds clock pins to 60 ps at TT.
