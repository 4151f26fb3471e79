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

The routed top, 524.4 x 358.0 um, drawn on M2 to M6 by
`flow/correlator_tile/draw_gds.py` from the GDS of the build of commit
3e02654 (record `runs/clean-signoff-seventh.rst`; the floorplan is release
1.0's): eight tiles across the middle, their even banks north and odd banks
south in pairs around shared register strips, the readout FIFO in the
south-west and the 40 x 40 um keep-out empty in the south-east. The routed
tile is in `runs/tile-layout.png`.

## Release 1.1 candidate

The release 1.1 candidate is the build of commit 3e02654 (record
`runs/clean-signoff-seventh.rst`). One `make signoff` of commit f7a75f0,
whose design sources are 3e02654's, from a fresh clone with an empty build
folder rebuilt it: every stage database, netlist and view compared equal
to the candidate's by SHA-256, and the GDS files equal in content (record
`runs/clean-signoff-eighth.rst`). Besides the power work below, its sources
hold these rules:

- A `window_stop` while the block waits for the row 0 that follows a
  missing frame start ends the acquisition at once, so status bit 1 falls
  from the next status transfer (`rtl/window_control.v`). The bench's
  `framing` run reads the status after such a stop.
- Both mode SDCs of the top derate the SRAM's setup and hold checks by 10%
  (`set_timing_derate -cell_check 1.10`), so the 50 ps checks are timed as
  the specification's 55 ps, in every SDC written from them too.
- The top's timing views are taken at 80 ps of input slew for setup and at
  none for hold, and each input but the clocks carries 80 ps as its
  `max_transition` (`flow/correlator/abstract.tcl`).
- `5_eco4` gives the driver of any pin over its slew limit its SLVT
  flavour, and the build stops if a pin stays over.

The testbench sources are not locked. The SRAM model, the bench data and
the limits are.

Sign-off of this build, each a whole `signoff run` with `--record`:

- `correlator_tile`: SIGNOFF PASS, 26 checks passed (setup +13.25 ps at SS,
  hold +3.50 ps at FF, 11.253 mW).
- `correlator_tile_eco`: SIGNOFF PASS, 28 checks passed (setup +19.24 ps,
  hold +3.71 ps, 11.643 mW).
- `correlator`: SIGNOFF PASS, 29 checks passed: setup +21.68 ps at SS
  (`readout_ready` to `u_readout_fifo.read_select[12]`), hold +4.20 ps at
  FF (`u_bank_odd_7`'s SRAM input `wd_in[120]`, against the derated 55 ps),
  257.75 mW, static drop 0.64% on VDD and 0.63% on VSS.
- `correlator_eco`: SIGNOFF OPEN, 29 checks passed and `frozen` open on
  its `tool:` row (below): setup +21.68 ps, hold +4.20 ps, 260.87 mW with
  the ECO'd tiles. `make eco-top` found no register under its floor, so
  this top is the closed top's database.

Release runs (`signoff run --release`, each in its own folder) on the same
build: SIGNOFF PASS `correlator_tile` (27 checks), `correlator_tile_eco`
(29) and `correlator` (30). `correlator_eco` cannot pass a release run
while its `frozen` row is open.

The two tile whole runs were made on the tile built from commit b1e6eb7. No tile
source, tile constraint or tile flow script changed after it, and every
stamp of the tile's build read unchanged at 3e02654.

Own checks, all passing: four-state on the RTL, reset race, and the
tile's final-database check and scan shift of the tile and of the ECO'd
tile, run by `make signoff` on b1e6eb7, whose RTL and tile are this
build's; and on this build four-state on the final netlists, gate activity
on the final netlists, scan shift of the top (40 chains, 0 wrong bits),
history loop latency (5 cycles at all 16 banks), the top's final-database
check, flat timing of the top with its tiles on the closed levels (setup
+21.7 ps at SS, hold +4.0 ps at FF) and on the ECO'd levels (setup +21.7
ps, hold +4.2 ps), `make eco-top` (no register under its floor) with
`eco-top-unchanged` standing in for the `frozen` check, `make top-views`
(120 signal inputs with `max_transition : 80` in each view), and the
hand-off of the closed levels with `make check-handoff-sdc` (8 sessions,
the hand-off SDC within 0.002 ps of the project's at every port). CI
passed 10 of 10 steps on a fresh clone of 3e02654 with an empty HOME, in
895 s.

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

## Release 1.1 (in progress)

Release 1.1 lowers the top's power with function, outline, pins and tile
unchanged. The testbench, its SRAM model and its bench data were locked for
this work. Power is judged by the sign-off on the workload at TT, with a
goal of at most 272 mW in `signoff/correlator.toml` and
`signoff/correlator_eco.toml`. The record `runs/top-power-first.rst` gives
release 1.0's breakdown, the expected saving of each measure and the first
routed tops; `runs/clean-signoff-fifth.rst` and
`runs/clean-signoff-sixth.rst` give the two clean runs of the gated top.

- Each `history_bank` gates its read-data and write-back registers behind
  two `clock_gate` cells, with enables from flops of its own
  (`read_open`, and `write_open` from a strobe that the sequencer gives a
  cycle ahead). `sram_write` keeps its late strobe. Each FIFO entry has its
  own gate. `test_enable` of every gate is `scan_en`. The history loop stays
  at 5 cycles.
- The top's `clk` tree is designed from the floorplan in `4_cts` (trunk,
  hubs at the tile pairs, tapped delay chains, spines, leaves, each gate in
  place of a spine's leaf level), with no dummy loads, the tiles aligned by
  the tree and the SRAMs clocked 50 ps ahead at FF. Tree buffers left
  without a load are removed.
- `5_eco3` also repairs the last hold misses inside the top and sizes up
  clock leaves with slow register pins.
- `make check-gate-activity` and its netlist run show that every gate
  closes (see the own checks below).
- `make eco-top` repairs flat hold on the ECO'd levels to a floor of 3 ps.
- `5_eco4` finds its setup swaps in a session of the slow corner alone,
  as the sign-off times it, and reports the saved top one corner a
  session.

The top on the ECO'd tile cannot pass while `make eco-top` swaps no
register: the top on the ECO'd tile is then the closed top's database byte
for byte, and the sign-off's `frozen` check stops with "frozen.start is the
final layout itself". It is listed as a `tool:` row of `signoff/pending`
(`correlator_eco:frozen`), and `make eco-top-unchanged` stands in: it passes
only when the swap table is empty and the two databases are equal, and it is
shown failing on a database that differs. The row was tried again on
sign-off 1.6d on the candidate's build (`signoff run
signoff/correlator_eco.toml --only frozen` in its own folder) with the same
result. The hand-off is therefore written from the closed levels
(`correlator_tile` and `correlator`, both SIGNOFF PASS), and
`doc/integration.rst` gives its figures.

| figure | release 1.0 (89cb079) | candidate (3e02654) |
|---|---|---|
| `power_mw` with the tiles | 285.81 | 257.75 |
| `clock_power_mw` | 14.47 | 4.82 |
| `sequential_power_mw` | 23.61 | 13.38 |
| `combinational_power_mw` | 8.83 | 3.57 |
| SRAMs (16, in `macro_power_mw`) | 145.55 | 145.97 |
| tiles (8, in `macro_power_mw`) | 93.35 (11.669 each) | 90.02 (11.253 each) |
| bank read-data and write-back registers | 20.68 | 11.59 |
| clock gates | 0 | 48 |
| register mean of `clk` at SS and FF | 490.5 and 330.3 ps | 418.6 and 272.3 ps |
| worst clock-pin slew at TT (limit 60 ps) | not read | 41.8 ps |
| hold buffers (SRAM inputs, write-back, other registers, other logic) | 7,543 (4,622, 1,142, 1,055, 815) | 2,526 (1,328, 654, 262, 285) |
| setup at SS and hold at FF, top sign-off | +19.85 and +3.22 ps | +21.68 and +4.20 ps |
| setup at SS and hold at FF, flat timing on the closed levels | +19.8 and +3.2 ps | +21.7 and +4.0 ps |
| setup at SS and hold at FF, `correlator_eco` sign-off | +19.85 and +3.22 ps | +21.68 and +4.20 ps (the closed top's database; run OPEN on `frozen`) |
| setup at SS and hold at FF, flat timing on the ECO'd levels | +19.8 and +1.0 ps | +21.7 and +4.2 ps |
| tile and ECO'd tile `power_mw` | 11.669 and 12.058 | 11.253 and 11.643 |

The tiles' layout, netlists and slacks are release 1.0's. Their power is
lower because the sign-off takes each tile's input activity from the top's
simulation, and the gated read-data registers change only after a read, so
the tiles' `history_*_rd` inputs toggle about half as often. A hold buffer
is counted under every class of the loads at the end of its run (three of
the 2,526 end on two classes). The SRAMs take most of the candidate's hold
buffers because their hold is checked against the derated 55 ps. The part
figures come from `scripts/power_breakdown.py` and
`scripts/hold_buffer_table.tcl` on the run and database of the candidate.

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
- `doc/integration.rst` of commit 89cb079 gives the figures of this
  build's ECO'd levels and hand-off; the file now gives the hand-off of
  release 1.1's candidate.
- The RTL of release 1.0 is frozen at 5abbe8a.

## Targets and results

Release 1.0's results come from its clean build (commit 89cb079), the
candidate's from the build of commit 3e02654 (record
`runs/clean-signoff-seventh.rst`). Release 1.1 adds the targets of at least
+10 ps of setup at SS and +3 ps of hold at FF in the top's sign-off and in
flat timing, on the closed and on the ECO'd levels, and a power of at most
272 mW.

| target | specification | release 1.0 (89cb079) | candidate (3e02654) |
|---|---|---|---|
| core clock, tile | 0.941 ns at SS, hold at FF, both modes | setup +13.25 ps (SS), hold +3.50 ps (FF), 15,996 endpoints | the same |
| core clock, top (sign-off) | 0.941 ns at SS, hold at FF, both modes; release 1.1: +10 ps and +3 ps | setup +19.85 ps (SS), hold +3.22 ps (FF), 59,208 endpoints | setup +21.68 ps (SS, `readout_ready` to `u_readout_fifo.read_select[12]`); hold +4.20 ps (FF); 59,432 endpoints |
| flat timing, top and tiles | as above, across both levels | func setup +19.8 ps at SS, hold +3.2 ps at FF; `shift` passes | func setup +21.7 ps at SS; hold +4.0 ps at FF (inside `u_tile_6`); `shift` passes |
| port registers of the top | within 5% of the period (47.05 ps) of the mean | 33.3 ps at SS (sign-off) | 38.1 ps at SS (sign-off) |
| tile clock alignment in the top | tile registers within 47 ps of the top's mean | 33.5 ps at SS, 31.9 ps at FF | 31.7 ps at SS, 16.7 ps at FF |
| SRAM input hold | positive at FF with the 8 ps uncertainty, against the derated 55 ps | +3.7 ps at FF after the top's tree repair, timed against 50 ps | +4.20 ps at FF against 55 ps (sign-off, `u_bank_odd_7` `wd_in[120]`) |
| static IR drop, top | 2% | 0.87% VDD (6.07 mV), 0.82% VSS (5.73 mV), each tile at its own run's power | 0.64% VDD (4.46 mV), 0.63% VSS (4.39 mV) |
| static IR drop, tile | 1% | 0.40% VDD (2.8 mV), 0.49% VSS (3.45 mV) | 0.36% VDD (2.52 mV), 0.40% VSS (2.77 mV) |
| power | release 1.1: top at most 272 mW | top 285.8 mW, tile 11.67 mW, on the workload at TT | top 257.75 mW, tile 11.25 mW |
| throughput | at least 2,075 kHz | 2,075 kHz (`bench_frame_rate_khz`) | the same |
| window readout | 249 cycles with ready held high | 249 cycles | the same |
| tile cells | about 23,000 (ceiling 46,000) | 22,413 at synthesis, 24,692 final | the same |
| tile outline and utilization | 58% | 49.032 x 130.680 um, 57.0% final (3,432.5 um2 in 6,024.0 um2) | the same |
| die outline | about 3:2 wide, 40 x 40 um SE keep-out, at most 188,000 um2 | 524.448 x 358.020 um (1.465:1, 187,763 um2), keep-out clear | the same |
| channels between tiles | at most 10 um | 9.86 um | the same |
| SLVT share | at most 25% at each level | tile 8.5%, top 2.8% | tile 8.5%, top 2.2% |
| top electrical | Liberty's limits, tile inputs at most 80 ps | none over; worst tile input 69.2 ps (`u_tile_6/scan_in[1]`) | none over; worst slew at SS 313.1 ps of 320 ps (a hold buffer's input, after `5_eco4`); worst tile input 43.2 ps at TT (`u_tile_4/scan_in[2]`) |
| history loop latency | fixed, odd, at most 7 cycles | 5 cycles at all 16 banks | the same |
| tap pipeline | two stages after the tile's input register | product register and accumulator (RTL) | the same |
| scan chains | four a tile, eight in the top, ring_clk alone | tile 920 and 921 flops, 66 hold buffers ahead of SI pins; shift passes at both levels | the same tile; top chains of 1,447 and 1,448 flops; shift passes at both levels |
| four-state after reset | no output unknown | RTL and final netlists pass | the same |
| coverage | 90% of lines and branches | tile 100% and 100%; top passed, figures not recorded | tile 100% and 100%; top 99.4% and 98.8% |
| mutants | 85% of 30, 70% of 20 in control | tile 90% and 90%; top passed, figures not recorded | tile 90% and 90%; top 93.3% and 95% |
| top cells | about 18,000 | 15,583 at synthesis and 28,874 final (7,543 hold buffers) | 13,554 at synthesis and 20,063 final (2,526 hold buffers) |
| broadcast-register ECO | fanout to plan, slack no worse than the closed tile's | ECO'd tile: setup +19.24 ps, hold +3.71 ps, chains 955 to 958 flops, SIGNOFF PASS; top on it: setup +19.85 ps, hold +3.22 ps, SIGNOFF PASS | ECO'd tile: the same, 11.64 mW, SIGNOFF PASS; top on it: no swap needed (flat hold +4.2 ps), 260.87 mW, SIGNOFF OPEN on `frozen` alone (`tool:` row) |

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

Closed in the power work and the repair: the gated RTL (bench 16 of 16,
coverage and mutants pass on the top, the four survivors that hold a gate
open set aside by the sign-off's own rule), the gate-activity check on the
RTL and on the final netlists with its negatives, the designed `clk` tree,
the power goal (257.75 mW in the candidate's sign-off), release 1.1's
targets of +10 ps of setup at SS and +3 ps of hold at FF in the top's
sign-off and in flat timing on both pairs of levels, the scan chains of the
top stitched again by clock leaf in `4_cts`, the window stop in the wait
for row 0, the SRAM's derated 55 ps checks and the top's views at 80 ps,
and on the candidate's build SIGNOFF PASS at `correlator_tile`,
`correlator_tile_eco` and `correlator` with every own check passing. Each
of the top's surviving mutants has a directed test of its own.

Open:

- Release 1.1 waits on `correlator_eco:frozen` (`tool:` row of
  `signoff/pending`): the sign-off stops on `frozen` when the top's ECO
  swaps nothing, so the top on the ECO'd tile reads SIGNOFF OPEN, its
  release run cannot pass, and `make signoff` hands off the closed levels;
  `make eco-top-unchanged` stands in.
  `doc/integration.rst` gives the hand-off of the closed levels of the
  candidate's build.
- The clean `make signoff` of f7a75f0 (`SIGNOFF_TOP_SIDE_BY_SIDE=1`)
  passed every step but one: SIGNOFF PASS at `correlator_tile`,
  `correlator_tile_eco` and `correlator`, and every own check including
  the hand-off of the closed levels and its SDC check. The whole run of
  `correlator_eco` beside the top's was killed for memory at 2,433 s,
  with 13 checks passed and `frozen` OPEN on its `tool:` row; its whole
  run on the same database stands in `runs/clean-signoff-seventh.rst`.
  No release run was made on the clean build; the release runs of the
  candidate read the same inputs (SHA-256) but for GDS files of equal
  content.
- `5_eco3` places its hold buffers at their loads, which can leave a weak
  driver with a long wire; the one such pin reads 313.1 ps against 320 ps
  after `5_eco4`'s swap. `5_eco4` stops with FLW 997 when a pin stays over
  its limit (seen on a bad input: `make eco4-slew-negative` on the build of
  c75eaf3 stopped on `output6637/Y` at 1,446.7 ps, a BUFx24 SLVT with no
  faster flavour).
- The flow's stages before `5_eco4` time port paths with the reference
  register of a session with both corners, which is not sign-off's; only
  `5_eco4` repairs against sign-off's.
- The designed tree leaves its spines up to 25 ps from the tiles' register
  arrival at SS and 15 ps at FF, because long spine wires scale less from FF
  to SS than the tiles' own tree; the top's port registers of `clk` spread
  over 67.8 ps at SS (388.9 to 456.7 ps, at most 38.1 ps from the mean).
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
  in `runs/mutants-second.rst`, `runs/clean-signoff-first.rst` and, for the
  gated top, `runs/clean-signoff-fifth.rst`. The top's four survivors
  were survivors of the sign-off's draw on aba28fc. In the candidate's
  sign-off run the draw left three (accumulator `shadow[29]`, header
  frame count bit 14 and `config_take`). Their own directed tests reach the behaviour at a module's inputs
  only, and the `window_closed` mutant cannot be seen at the top's ports at
  all. DRC is sampled by the sign-off (382 of 1,908 windows at the top).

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
takes about 15 minutes.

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
flat-timing-eco`), the hand-off and its SDC check (`make
check-handoff-sdc`) follow the top's run, because a top's whole run takes
over 20 GB of memory at its peak. `make top-views` writes the closed top's
views beside the top's gate-level checks. The hand-off takes the ECO'd
levels when the top on the ECO'd tile passed its whole run, and the closed
levels with their sign-off folders when it did not.
With `SIGNOFF_TOP_SIDE_BY_SIDE=1`, on a machine of more than 47 GB (on one
of 47 GB the out-of-memory killer ended the second run), the ECO'd top's
whole run starts once `make eco-top` has passed, beside the top's own. It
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
their chain buffers and repairs hold at the tiles' edges, and a last threshold-voltage ECO `5_eco4` for
setup and slew on the final wires), `make eco` (the tile's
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
`make scan-shift-top`, `make eco-fanout` and `make eco-top-unchanged` (with
no swap, the top on the ECO'd tile must be the closed top's database; it
stands in for the sign-off's `frozen`, which stops on an unchanged layout).
`make eco4-slew-negative` runs the top's `5_eco4` on the routed `5_eco3`
database under the project's SDC with 2 pF on `readout_data[0]`, and passes
only if the stage stops with FLW 997 on the pin left over its slew limit
after the swaps.

The four mutants that survived the locked bench at the top each have a
directed test of their own in `tests/survivors` (`make check-survivors`,
about 12 s, run by CI). `make check-survivors-negative` copies the RTL with
each mutant in turn and fails unless the test written for it fails:

| mutant | test | level | what it drives |
|---|---|---|---|
| accumulator `shadow[29]` stuck at 0 | `accumulator_range` | `tap_accumulator` | one window of 541,200 rows at full-scale increments, shadow copies checked every 4,096 rows, and a window of 2^29 rows from a preloaded sum |
| header frame count bit 14 stuck at 0 | `long_window_header` | `window_control` | windows of 1, 16,383 and 16,384 frames of 512 rows, every header field checked |
| `window_closed` cleared after a window's last row | `window_gap` | `window_control` | six idle rows with no framing error between a window's last row and the next frame |
| `config_length` loaded outside the take | `length_handshake` | `config_sync` | 24 ring writes, the new length allowed only at the edge where the core acknowledges |

Each test reaches its behaviour at the module's own inputs, not at the top's
ports. The window-gap case cannot be reached from the ports: after row 511
the history sequencer gives either a frame start or a missing frame start,
and the real condition already clears `window_closed` on the second, so that
mutant behaves like the RTL at the top.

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
