Runs
====

Every run that decided something is listed here, with its record beside it.
Slack is at the SS corner (setup) and FF (hold) with the SDC's OCV and
uncertainty. Before the clock tree, clocks are ideal. Area is the standard-cell
area without taps and fill.

.. list-table::
   :header-rows: 1

   * - record
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - synth-first
     - 6bfb8ad
     - tile
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 2,865
   * - synth-first
     - 6bfb8ad
     - top
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 3,873
   * - synth-first
     - 09fc291
     - tile
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 2,827
   * - synth-first
     - 09fc291
     - top
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - not recorded
   * - tile-place-first
     - e5721b0
     - tile
     - placement
     - +6.5
     - 0
     - -2.8
     - n/a
     - not run
     - 3,138
   * - tile-place-first
     - e5721b0
     - tile
     - global route
     - -13.0
     - -80.2
     - -2.9
     - 0
     - not run
     - 3,138
   * - tile-route-first
     - b3bfd33
     - tile
     - whole sign-off, FAIL
     - -4.5
     - not recorded
     - not recorded
     - not recorded
     - 0
     - not recorded
   * - tile-route-second
     - 289a94d
     - tile
     - whole sign-off, PASS
     - +10.3
     - 0
     - +2.9
     - 0
     - 0
     - 3,430
   * - top-place-seeded
     - cc596d8
     - top
     - placement
     - +1.4
     - 0
     - -17.8
     - n/a
     - not run
     - not recorded
   * - top-place-seeded
     - cc596d8
     - top
     - global route
     - -59.5
     - not recorded
     - not recorded
     - 0
     - not run
     - not recorded
   * - top-cts-routed-abstract
     - 8295ddb
     - top
     - placement
     - +39.8
     - 0
     - -17.9
     - n/a
     - not run
     - not recorded
   * - top-cts-routed-abstract
     - 0ec7783
     - top
     - clock trees and global route
     - +2.6
     - 0
     - -7.1
     - 0
     - not run
     - not recorded
   * - top-route-first
     - d1e9134
     - top
     - detailed route and GDS
     - +37.0
     - not recorded
     - -10.9
     - 0
     - 0 router markers
     - not recorded
   * - top-signoff-first
     - 8c0b7b1
     - top
     - sign-off of the first routed top
     - +37.0
     - 0
     - -10.9
     - n/a
     - 3,740 markers in 4 rules beyond stock (205 of 1,855 windows)
     - not recorded
   * - top-eco-first
     - 8c0b7b1
     - top
     - hold ECO, route lost to an edited script
     - +25.1 (flow)
     - 0
     - -5.5 (flow)
     - n/a
     - 0 router markers before the stop
     - not recorded
   * - top-cts-chains
     - b60ddd8
     - top
     - clock chains and global route
     - +7.5 (placement)
     - 0
     - +9.7 (placement)
     - 0
     - not run
     - 97,306 with macros
   * - top-route-chains
     - b60ddd8
     - top
     - detailed route
     - -108.7 (flow)
     - -741.2
     - -35.6 (flow)
     - 0
     - 0 router markers
     - 97,306 with macros
   * - top-route-second
     - 515e154
     - top
     - detailed route, ECO and GDS
     - +14.1 (flow)
     - 0
     - -8.2 (flow)
     - 0
     - 0 router markers
     - 97,682 with macros
   * - top-signoff-second
     - 98f1aed
     - top
     - sign-off, stopped in routing
     - -1.6
     - -0.002 ns
     - -8.7
     - n/a
     - 5 rules beyond stock, 6 wires missing
     - 97,682 with macros
   * - top-signoff-third
     - 0d8ee04
     - top
     - whole sign-off, failed only on stale pending rows
     - +22.3
     - 0
     - +3.5
     - 0
     - 0 rules beyond stock, LVS clean
     - 5,603 standard cells outside macros
   * - clean-signoff-first
     - 34ead96
     - both
     - make signoff from a clean checkout: tile signed off, top failed one
       port register's skew
     - +32.2
     - 0
     - +3.8
     - 0
     - 0 rules beyond stock, LVS clean
     - 5,551 standard cells outside macros
   * - top-eco-port-register
     - 40101fc and its fix
     - top
     - clock ECO on the clean build, whole sign-off: SIGNOFF PASS after the
       tile's run at the new RTL (first run: levels on the tile's stale
       report)
     - +37.2
     - 0
     - +3.8
     - 0
     - 0 rules beyond stock, LVS clean
     - 5,551 standard cells outside macros
   * - top-tile-power
     - 40101fc and its fix
     - top
     - tile power in the top's static drop (11.74 mW per tile, 0.83% VDD,
       0.81% VSS), and a tile run without power failing levels
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - tile-eco-first
     - e4bd5ec
     - tile
     - broadcast-register copies on the frozen tile's final database, whole
       sign-off of the ECO'd tile
     - +19.1
     - 0
     - +3.4
     - 0
     - 0 rules beyond stock, LVS clean
     - 3,503
   * - tile-eco-closed
     - 4900bd0
     - tile
     - broadcast-register copies on the closed tile's final database, whole
       sign-off of the ECO'd tile (FAIL on ``record`` only)
     - +8.7
     - 0
     - +3.7
     - 0
     - 0 rules beyond stock, LVS clean
     - 3,487
   * - tile-outline-restitch
     - 9293837 to 7b61014
     - tile
     - trials of the 58% outline and the second stitch by clock leaf, to
       GDS in the flow's timer
     - +7.2
     - 0
     - +3.5
     - 0
     - n/a
     - 3,432
   * - clean-signoff-second
     - 7b61014
     - tile
     - clean make signoff, whole sign-off: every design check passed,
       record failed on the frozen tile's rows, then PASS with --record
     - +0.75
     - 0
     - +3.5
     - 0
     - 0 rules beyond stock, LVS clean
     - 3,432
   * - clean-signoff-second
     - 7b61014
     - top
     - clean make signoff, whole sign-off: 26 checks passed, slack (-0.19 ps at one endpoint), electrical (one tile
       input at 93 ps of slew) and record failed
     - -0.19
     - -0.19
     - +3.4
     - 0
     - 0 rules beyond stock, LVS clean
     - 5,564 standard cells outside macros
   * - top-eco-slew-setup
     - 2729837
     - top
     - trial of 5_eco3's tile-input sizing and 5_eco4 on copies of the 7b61014 build, flow's timer only
     - +20.1
     - 0
     - +3.4
     - 0
     - 0 router markers
     - 5,564 standard cells outside macros
   * - tile-eco-clean
     - 21963ed
     - tile
     - broadcast-register copies on the closed tile of the clean build at
       2729837, with the route from fresh global routes run by make, whole
       sign-off of the ECO'd tile (FAIL on ``record`` only, then PASS with
       --record)
     - +19.2
     - 0
     - +3.7
     - 0
     - 0 rules beyond stock, LVS clean
     - 3,487
   * - top-eco-tile
     - e1d0631
     - top
     - closed top of 7b61014 on the ECO'd tile, five hold swaps, GDS and views
       written again, partial sign-off: design, frozen, macros, drc and lvs
       passed, slack and electrical failed on the closed top's own misses
       (figures of flat timing)
     - -0.2
     - -0.2
     - +1.1
     - n/a
     - 0 rules beyond stock, LVS clean
     - 5,564 standard cells outside macros
   * - clean-signoff-third
     - ce777d4
     - tile
     - clean make signoff, whole sign-off SIGNOFF PASS (26 passed), then PASS with --record
     - +13.25
     - 0
     - +3.5
     - 0
     - 0 rules beyond stock, LVS clean
     - 3,432
   * - clean-signoff-third
     - ce777d4
     - top
     - clean make signoff, whole sign-off: 28 checks passed, record failed on the old outline's rows, then
       SIGNOFF PASS with --record
     - +18.67
     - 0
     - +4.37
     - 0
     - 0 rules beyond stock, LVS clean
     - 5,564 standard cells outside macros
   * - top-tile-clock-align
     - bd458a7
     - top
     - trial of tile clock-chain VT swaps on a copy of the ce777d4 build (not in the flow), check-final-top and
       flat timing
     - +18.7
     - 0
     - -1.0 (flat)
     - 0
     - n/a
     - 5,564 standard cells outside macros
   * - top-eco-clean
     - bbbf324
     - top
     - top of ce777d4 on the ECO'd tile, two hold swaps, whole sign-off of correlator_eco with --record:
       SIGNOFF PASS, 29 passed; flat timing -0.3 ps hold at FF
     - +18.67
     - 0
     - +4.30
     - 0
     - 0 rules beyond stock, LVS clean
     - 5,564 standard cells outside macros
   * - top-tile-clock-eco3
     - 28a599e
     - top
     - new 5_eco3 (tile clock alignment, edge hold) on a copy of the ce777d4 build, 5_eco4, 6_final,
       check-final-top and flat timing pass; whole sign-off stopped by the out-of-memory killer
     - +19.8 (flat)
     - 0
     - +3.2 (flat)
     - 0
     - 0 router markers
     - 5,575 (standard cells outside macros, check-final-top)
   * - clean-signoff-fourth
     - 89cb079
     - tile
     - clean make signoff, whole sign-off with --record: SIGNOFF PASS, 25 passed
     - +13.25
     - 0
     - +3.50
     - 0
     - 0 rules beyond stock, LVS clean
     - 3,433
   * - clean-signoff-fourth
     - 89cb079
     - top
     - clean make signoff, 20 steps passed: SIGNOFF PASS correlator (28 passed) and correlator_eco (29 passed)
       with --record, flat timing and check-final-top pass
     - +19.85
     - 0
     - +3.22
     - 0
     - 0 rules beyond stock, LVS clean
     - 5,575 (standard cells outside macros)
   * - clean-signoff-fourth
     - 89cb079
     - both
     - release 1.0: signoff run --release on the same build, SIGNOFF PASS correlator_tile (26 passed),
       correlator_tile_eco (28), correlator (29), correlator_eco (30 passed)
     - +13.25 tile, +19.85 top
     - 0
     - +3.50 tile, +3.22 top
     - 0
     - 0 rules beyond stock, LVS clean
     - as above
   * - top-power-first
     - 89cb079
     - top
     - release 1.0's top built again, signoff --only parasitics,power: 192.46 mW without the tiles, 285.81 mW with them
     - n/a
     - n/a
     - n/a
     - 0
     - not run
     - as above
   * - top-power-first
     - a2525c7
     - top
     - gated RTL and designed tree to GDS; signoff --only parasitics,power,slack,clocks,electrical:
       261.04 mW with the tiles, clocks fail (clock-pin slew 61.4 ps at TT)
     - +25.0
     - 0
     - +0.25
     - 0
     - not run
     - 4,766 (standard cells outside macros)
   * - top-power-first
     - c0f0152
     - top
     - 5_eco3's last hold repair on the same 5_eco2 database; same checks: 261.05 mW, clocks fail (60.6 ps)
     - +25.0
     - 0
     - +6.4
     - 0
     - not run
     - 4,766 (standard cells outside macros)
   * - top-power-first
     - aff4641
     - top
     - 5_eco3's leaf sizing on the same 5_eco2 database; same checks all pass: 261.05 mW, clock-pin slew 55.8 ps at TT
     - +25.0
     - 0
     - +6.4
     - 0
     - not run
     - 4,766 (standard cells outside macros)
   * - clean-signoff-fifth
     - f74f9f1
     - tile
     - clean make signoff, whole run with --record: SIGNOFF PASS, 25 passed; power 11.253 mW (activity from the gated top); release run SIGNOFF PASS, 26 passed
     - +13.25
     - 0
     - +3.50
     - 0
     - clean
     - 3,432.5
   * - clean-signoff-fifth
     - f74f9f1
     - top
     - clean make signoff, whole run with --record: SIGNOFF PASS, 28 passed; 257.67 mW with the tiles; setup misses release 1.1's +10 ps on readout_ready
     - +3.02
     - 0
     - +6.18
     - 0
     - clean (382 of 1,908 windows)
     - 4,776.6 (standard cells outside macros)
   * - clean-signoff-fifth
     - f74f9f1 with d0894f0's 5_eco4
     - top
     - copy of the clean build, 5_eco4 and 6_final again; signoff --only parasitics,slack
     - +20.35
     - 0
     - +6.18
     - 0
     - not run
     - 4,776.6 (standard cells outside macros)
   * - clean-signoff-sixth
     - aba28fc
     - tile
     - clean make signoff, whole run with --record: SIGNOFF PASS, 25 passed; release run SIGNOFF PASS, 26 passed
     - +13.25
     - 0
     - +3.50
     - 0
     - clean
     - 3,432.5
   * - clean-signoff-sixth
     - aba28fc
     - top
     - clean make signoff, whole run with --record: SIGNOFF PASS, 28 passed; 257.67 mW with the tiles; setup meets release 1.1's +10 ps; release run SIGNOFF PASS, 29 passed
     - +20.35
     - 0
     - +6.18
     - 0
     - clean (382 of 1,908 windows)
     - 4,776.6 (standard cells outside macros)
   * - clean-signoff-sixth
     - aba28fc
     - top on the ECO'd tile
     - clean make signoff, whole run with --record: SIGNOFF OPEN, 28 passed, frozen open on the tool: row (database equal to the closed top's); 260.79 mW
     - +20.35
     - 0
     - +6.18
     - 0
     - clean (382 of 1,908 windows)
     - 4,776.6 (standard cells outside macros)
   * - top-scan-restitch
     - (flow after aba28fc, trial on aba28fc's build)
     - top
     - 4_cts to 6_final again with the scan restitch; whole run SIGNOFF PASS, 29 passed, no --record; 257.51 mW; 1,487 hold buffers
     - +29.89
     - 0
     - +5.59
     - 0
     - clean (sampled)
     - n/a
   * - clean-signoff-seventh
     - b1e6eb7
     - tile
     - make signoff of the mended sources, whole run with --record: SIGNOFF PASS, 26 passed; ECO'd tile SIGNOFF PASS, 28 passed
     - +13.25
     - 0
     - +3.50
     - 0
     - clean
     - 3,432.5
   * - clean-signoff-seventh
     - b1e6eb7
     - top
     - 5_groute stopped on GRT-0228 in the incremental repair; figures of 4_cts on placement estimates
     - +5.7
     - 0
     - +5.1
     - n/a
     - n/a
     - n/a
   * - clean-signoff-seventh
     - c75eaf3
     - top
     - 5_groute in two repair passes on plain global routes, then 5_route; figures of 5_groute on placement estimates
     - +4.4
     - 0
     - +10.0
     - 0
     - 0 router violations
     - n/a
   * - clean-signoff-seventh
     - c75eaf3
     - top
     - 6_final (flow's timer, 5_eco4 one corner a session); flat timing on the sign-off's extraction passes, func +21.7 and +4.0 ps; not signed off
     - +21.7
     - 0
     - +4.5
     - 0
     - 0 router violations
     - 4,802.5 (standard cells outside macros)
   * - clean-signoff-seventh
     - c75eaf3
     - top
     - whole sign-off run: FAIL electrical, one pin at 351.6 ps of slew against 320 ps at SS (stopped during DRC)
     - n/a
     - n/a
     - n/a
     - 0
     - not reached
     - 4,802.5 (standard cells outside macros)
   * - clean-signoff-seventh
     - 3e02654
     - top
     - 5_eco4 and 6_final again; SIGNOFF PASS correlator (29 checks), 257.75 mW; flat timing passes on both pairs of levels
     - +21.68
     - 0
     - +4.20
     - 0
     - 0 (382 of 1,908 windows), 0 router violations
     - 4,802.5 (standard cells outside macros)
   * - clean-signoff-eighth
     - f7a75f0
     - both
     - clean make signoff: SIGNOFF PASS correlator_tile, correlator_tile_eco and correlator; correlator_eco run killed for memory; every stage database equal to 3e02654's
     - +21.68
     - 0
     - +4.20
     - 0
     - 0 (382 of 1,908 windows), 0 router violations
     - 4,802.5 (standard cells outside macros)

Function runs are recorded in bench-first, mutants-first and mutants-second.
