Tile broadcast-register copies on the clean build's closed tile
===============================================================

The broadcast-register ECO ran with ``make eco ECO_FROZEN=build/correlator_tile``
on the closed tile of the clean ``make signoff`` at commit 2729837. That tile
is the final database on the 49.032 x 130.680 um outline (``6_final.odb``,
SHA-256 ``8a9a99d9``), built by the tile flow whose routed threshold-voltage
ECO works to a 12 ps margin. The working tree's ``build/correlator_tile`` and
``build/signoff/correlator_tile`` are links to that build's tile folder and
sign-off folder, and nothing was copied by hand. Make was started at commit
62c350b. The swaps' margin of commit 21963ed was committed before the swaps
session copied its script, so every session ran the scripts of 21963ed.

The closed tile's sign-off passed every check, ``record`` included, with
setup 0.013253 ns at SS (``column_in_index[1]`` to ``column_out_data[12]``)
and hold 0.003499 ns at FF. These two figures are the goals of
``signoff/correlator_tile_eco.toml``.

Changes since the closed-tile run
---------------------------------

- The copies stage now routes again by itself. Where the incremental detailed
  route stops on DRT-1231 or leaves markers, ``copies.tcl`` ends without
  ``copies.odb`` and the same make rule runs ``eco/correlator_tile/reroute.tcl``
  on ``copies_placed.odb``. That script strips every wire, runs pin access and
  a global route with the tile's own layer adjustment, and routes in detail.
  It fails the stage with ``FLW-0966`` when markers remain, and the stage's
  failure then deletes its outputs as before. ``copies_plan.tsv`` is written
  only by the copies session and is left alone by the route.
- The swaps' setup margin is 22 ps. The closed tile signs off 7.0 ps below
  this timer's 20.3 ps, so the earlier margin of 16 ps could leave the ECO'd
  tile below the new goal. On the 7b61014 tile it left 8.7 ps at sign-off.

Route
-----

The copies session made the same plan and cell list as the run on the
7b61014 tile (``copies_plan.tsv`` and ``copies_cells.txt`` are identical).
Its incremental route stopped again in the third pass on the same two pins::

    [ERROR DRT-1231] Pin shadow\[440\]$_DFF_P_/D does not have access point
    [ERROR DRT-1231] Pin word\[21\].u_accumulator.accumulator\[0\]$_DFF_P_/SE does not have access point
    eco: the route stopped on DRT-1231, placed copies in build/correlator_tile_eco/copies_placed.odb after 1513 s

Make then ran the route from fresh global routes in the same recipe. It
stripped 24,668 wires, the global route had no overflow on any layer, and the
detailed route left 7,522, 775, 491, 12 and 0 markers after passes 0 to 4::

    report: reroute router_violations 0
    eco: reroute done in 2403 s

.. list-table::
   :header-rows: 1

   * - session
     - wall time (s)
     - peak memory (GB)
   * - ``copies`` (edits, repair, incremental route up to DRT-1231)
     - 1,527
     - 9.6
   * - ``reroute`` (fresh global and detailed route)
     - 2,415
     - 9.3
   * - ``swaps``, ``final``, three views, four measures
     - 287
     - 1.5
   * - whole ``make eco``
     - 4,243
     - 9.6

On the routed wires setup read -22.0 ps at SS before the swaps. 41 setup
swaps at the 22 ps margin brought it to +23.3 ps, and 3 input buffers went
to a slower threshold voltage for hold, which read +3.7 ps at FF in that
corner's own session. Both figures are this timer's.

Registers
---------

The table gives each broadcast register before and after the ECO, from
``eco/correlator_tile/measure.tcl`` on the closed tile's SPEF and on the ECO'd
tile's SPEF, SS and FF in sessions of their own, ``func`` with ``scan_en``
free. Values read before / after. Slack is the worst through the register's
D or QN. The 33 registers that show one sink are those where the walk stops
at the first gate, as in the earlier runs.

.. list-table::
   :header-rows: 1

   * - register
     - flops
     - sinks
     - most sinks a flop
     - buffers
     - setup at SS (ps)
     - hold at FF (ps)
   * - ``current0_0[0]``
     - 1 / 3
     - 39
     - 39 / 13
     - 1 / 0
     - 105.8 / 50.4
     - 19.6 / 20.1
   * - ``current0_0[1]``
     - 1 / 6
     - 95
     - 95 / 16
     - 3 / 0
     - 48.8 / 33.1
     - 18.7 / 19.7
   * - ``current0_0[2]``
     - 1 / 3
     - 48
     - 48 / 16
     - 2 / 0
     - 64.3 / 53.8
     - 18.1 / 16.0
   * - ``current0_0[3]``
     - 1 / 3
     - 35
     - 35 / 12
     - 1 / 0
     - 108.4 / 48.4
     - 18.6 / 17.0
   * - ``current0_1[0]``
     - 1 / 3
     - 46
     - 46 / 16
     - 2 / 0
     - 95.0 / 26.7
     - 17.9 / 17.2
   * - ``current0_1[1]``
     - 1 / 3
     - 38
     - 38 / 13
     - 1 / 0
     - 81.6 / 29.6
     - 17.2 / 19.7
   * - ``current0_1[2]``
     - 1 / 3
     - 40
     - 40 / 14
     - 2 / 0
     - 51.4 / 24.7
     - 17.5 / 18.1
   * - ``current0_1[3]``
     - 1 / 3
     - 40
     - 40 / 14
     - 2 / 0
     - 76.5 / 44.6
     - 17.2 / 17.2
   * - ``current1_0[0]``
     - 1 / 3
     - 43
     - 43 / 15
     - 2 / 0
     - 53.1 / 44.7
     - 26.1 / 25.8
   * - ``current1_0[1]``
     - 1 / 4
     - 61
     - 61 / 16
     - 1 / 0
     - 65.6 / 33.4
     - 23.3 / 36.0
   * - ``current1_0[2]``
     - 1 / 4
     - 63
     - 63 / 16
     - 1 / 0
     - 55.1 / 26.3
     - 21.9 / 39.7
   * - ``current1_0[3]``
     - 1 / 3
     - 35
     - 35 / 12
     - 1 / 0
     - 111.8 / 42.1
     - 19.5 / 31.8
   * - ``current1_0[4]``
     - 1 / 2
     - 22
     - 22 / 11
     - 1 / 0
     - 86.2 / 62.9
     - 19.4 / 37.3
   * - ``current1_1[0]``
     - 1 / 3
     - 43
     - 43 / 15
     - 1 / 0
     - 44.5 / 23.5
     - 22.2 / 28.1
   * - ``current1_1[1]``
     - 1 / 2
     - 23
     - 23 / 12
     - 2 / 0
     - 63.8 / 39.9
     - 30.4 / 34.2
   * - ``current1_1[2]``
     - 1 / 4
     - 61
     - 61 / 16
     - 1 / 0
     - 34.6 / 25.6
     - 21.5 / 40.1
   * - ``current1_1[3]``
     - 1 / 3
     - 42
     - 42 / 14
     - 1 / 0
     - 102.2 / 34.6
     - 17.9 / 35.0
   * - ``current1_1[4]``
     - 1 / 2
     - 25
     - 25 / 13
     - 1 / 0
     - 124.3 / 80.1
     - 22.4 / 38.3
   * - ``current2_0[0]``
     - 1 / 2
     - 23
     - 23 / 12
     - 1 / 0
     - 37.6 / 25.1
     - 30.8 / 34.7
   * - ``current2_0[1]``
     - 1 / 2
     - 17
     - 17 / 9
     - 1 / 0
     - 49.7 / 54.3
     - 30.7 / 31.1
   * - ``current2_0[2]``
     - 1 / 2
     - 18
     - 18 / 9
     - 2 / 0
     - 84.0 / 34.8
     - 43.0 / 37.2
   * - ``current2_0[3]``
     - 1 / 2
     - 22
     - 22 / 11
     - 1 / 0
     - 46.1 / 27.3
     - 29.7 / 33.9
   * - ``current2_0[4]``
     - 1 / 2
     - 20
     - 20 / 10
     - 1 / 0
     - 38.1 / 29.4
     - 30.2 / 36.0
   * - ``current2_0[5]``
     - 1 / 2
     - 24
     - 24 / 12
     - 1 / 0
     - 33.6 / 26.8
     - 28.5 / 36.3
   * - ``current2_1[0]``
     - 1 / 2
     - 25
     - 25 / 13
     - 2 / 0
     - 80.3 / 78.3
     - 33.1 / 33.6
   * - ``current2_1[1]``
     - 1 / 2
     - 19
     - 19 / 10
     - 1 / 0
     - 106.3 / 56.4
     - 22.3 / 35.5
   * - ``current2_1[2]``
     - 1 / 2
     - 18
     - 18 / 9
     - 1 / 0
     - 41.7 / 42.6
     - 23.9 / 33.6
   * - ``current2_1[3]``
     - 1 / 2
     - 20
     - 20 / 10
     - 1 / 0
     - 38.4 / 26.2
     - 23.9 / 33.1
   * - ``current2_1[4]``
     - 1 / 2
     - 22
     - 22 / 11
     - 1 / 0
     - 34.1 / 29.9
     - 23.3 / 35.8
   * - ``current2_1[5]``
     - 1 / 2
     - 24
     - 24 / 12
     - 1 / 0
     - 40.8 / 30.2
     - 24.9 / 35.6
   * - ``level1_open``
     - 1 / 1
     - 1
     - 1 / 1
     - 0 / 0
     - 304.7 / 345.4
     - 13.6 / 13.8
   * - ``level2_open``
     - 1 / 1
     - 1
     - 1 / 1
     - 0 / 0
     - 331.4 / 296.4
     - 19.7 / 19.5
   * - ``product_clear``
     - 1 / 83
     - 1314
     - 1314 / 16
     - 24 / 0
     - 281.0 / 130.1
     - 35.6 / 14.8
   * - ``product_copy``
     - 1 / 1
     - 1
     - 1 / 1
     - 0 / 0
     - 404.4 / 412.1
     - 13.7 / 9.9
   * - ``row_copy``
     - 1 / 1
     - 1
     - 1 / 1
     - 0 / 0
     - 414.4 / 418.9
     - 12.3 / 9.2
   * - ``row_level1``
     - 1 / 6
     - 85
     - 85 / 15
     - 2 / 0
     - 420.8 / 384.9
     - 8.8 / 15.4
   * - ``row_level2``
     - 1 / 4
     - 53
     - 53 / 14
     - 1 / 0
     - 404.5 / 351.9
     - 18.5 / 28.4
   * - ``row_restart``
     - 1 / 1
     - 1
     - 1 / 1
     - 0 / 0
     - 412.4 / 424.3
     - 14.5 / 5.4
   * - ``tap[0].level0.u_product.mask``
     - 1 / 1
     - 1
     - 1 / 1
     - 0 / 0
     - 112.2 / 118.8
     - 16.0 / 16.0
   * - ``tap[1].level0.u_product.mask``
     - 1 / 1
     - 1
     - 1 / 1
     - 0 / 0
     - 104.7 / 94.1
     - 21.0 / 22.0
   * - ``tap[2].level0.u_product.mask``
     - 1 / 1
     - 1
     - 1 / 1
     - 0 / 0
     - 86.5 / 74.1
     - 22.0 / 22.0
   * - ``tap[3].level0.u_product.mask``
     - 1 / 1
     - 1
     - 1 / 1
     - 0 / 0
     - 100.1 / 89.0
     - 20.9 / 20.9
   * - ``tap[4].level0.u_product.mask``
     - 1 / 1
     - 1
     - 1 / 1
     - 0 / 0
     - 110.3 / 111.6
     - 13.1 / 12.4
   * - ``tap[5].level0.u_product.mask``
     - 1 / 1
     - 1
     - 1 / 1
     - 0 / 0
     - 68.8 / 64.0
     - 23.9 / 25.1
   * - ``tap[6].level0.u_product.mask``
     - 1 / 1
     - 1
     - 1 / 1
     - 0 / 0
     - 98.8 / 93.6
     - 12.7 / 11.9
   * - ``tap[7].level0.u_product.mask``
     - 1 / 1
     - 1
     - 1 / 1
     - 0 / 0
     - 94.6 / 95.6
     - 17.3 / 15.8
   * - ``tap[8].level0.u_product.mask``
     - 1 / 1
     - 1
     - 1 / 1
     - 0 / 0
     - 112.4 / 104.6
     - 23.3 / 22.3
   * - ``tap[9].level0.u_product.mask``
     - 1 / 1
     - 1
     - 1 / 1
     - 0 / 0
     - 140.2 / 140.9
     - 22.4 / 20.8
   * - ``tap[10].level0.u_product.mask``
     - 1 / 1
     - 1
     - 1 / 1
     - 0 / 0
     - 120.0 / 119.7
     - 11.7 / 10.4
   * - ``tap[11].level0.u_product.mask``
     - 1 / 1
     - 1
     - 1 / 1
     - 0 / 0
     - 138.5 / 130.6
     - 22.5 / 22.3
   * - ``tap[12].level0.u_product.mask``
     - 1 / 1
     - 1
     - 1 / 1
     - 0 / 0
     - 145.7 / 144.7
     - 16.0 / 15.9
   * - ``tap[13].level0.u_product.mask``
     - 1 / 1
     - 1
     - 1 / 1
     - 0 / 0
     - 115.8 / 112.9
     - 18.5 / 18.7
   * - ``tap[14].level0.u_product.mask``
     - 1 / 1
     - 1
     - 1 / 1
     - 0 / 0
     - 117.1 / 112.1
     - 15.5 / 14.2
   * - ``tap[15].level0.u_product.mask``
     - 1 / 1
     - 1
     - 1 / 1
     - 0 / 0
     - 124.4 / 126.8
     - 16.4 / 16.0
   * - ``tap[16].genblk1.level1.u_product.mask``
     - 1 / 1
     - 1
     - 1 / 1
     - 0 / 0
     - 62.1 / 62.0
     - 25.7 / 24.0
   * - ``tap[17].genblk1.level1.u_product.mask``
     - 1 / 1
     - 1
     - 1 / 1
     - 0 / 0
     - 53.7 / 43.7
     - 11.1 / 8.5
   * - ``tap[18].genblk1.level1.u_product.mask``
     - 1 / 1
     - 1
     - 1 / 1
     - 0 / 0
     - 45.1 / 54.5
     - 25.3 / 24.8
   * - ``tap[19].genblk1.level1.u_product.mask``
     - 1 / 1
     - 1
     - 1 / 1
     - 0 / 0
     - 47.6 / 43.4
     - 18.7 / 18.3
   * - ``tap[20].genblk1.level1.u_product.mask``
     - 1 / 1
     - 1
     - 1 / 1
     - 0 / 0
     - 60.6 / 55.3
     - 8.3 / 7.3
   * - ``tap[21].genblk1.level1.u_product.mask``
     - 1 / 1
     - 1
     - 1 / 1
     - 0 / 0
     - 64.6 / 57.6
     - 9.3 / 7.9
   * - ``tap[22].genblk1.level1.u_product.mask``
     - 1 / 1
     - 1
     - 1 / 1
     - 0 / 0
     - 52.4 / 33.2
     - 7.5 / 6.1
   * - ``tap[23].genblk1.level1.u_product.mask``
     - 1 / 1
     - 1
     - 1 / 1
     - 0 / 0
     - 48.5 / 46.5
     - 15.6 / 14.9
   * - ``tap[24].genblk1.level2.u_product.mask``
     - 1 / 1
     - 1
     - 1 / 1
     - 0 / 0
     - 49.0 / 45.4
     - 8.6 / 9.8
   * - ``tap[25].genblk1.level2.u_product.mask``
     - 1 / 1
     - 1
     - 1 / 1
     - 0 / 0
     - 50.4 / 52.0
     - 13.6 / 9.8
   * - ``tap[26].genblk1.level2.u_product.mask``
     - 1 / 1
     - 1
     - 1 / 1
     - 0 / 0
     - 54.3 / 50.3
     - 13.3 / 16.5
   * - ``tap[27].genblk1.level2.u_product.mask``
     - 1 / 1
     - 1
     - 1 / 1
     - 0 / 0
     - 62.7 / 51.1
     - 6.6 / 4.0

Cells and chains
----------------

.. list-table::
   :header-rows: 1

   * - item
     - count
   * - register copies (122 ``SDFHx3``, 19 ``SDFHx2``)
     - 141
   * - buffers ahead of the ``current0_*`` copies
     - 8
   * - buffer-tree cells removed
     - 67
   * - buffers of ``repair_design`` on the copies' shared D nets
     - 16
   * - hold buffers
     - 0
   * - cells resized in the copies stage (originals, repair)
     - 37
   * - threshold-voltage swaps after the route (setup, hold)
     - 41, 3

.. list-table::
   :header-rows: 1

   * - chain
     - before
     - after
   * - ``scan_in[0]``
     - 920
     - 955
   * - ``scan_in[1]``
     - 921
     - 955
   * - ``scan_in[2]``
     - 920
     - 955
   * - ``scan_in[3]``
     - 921
     - 958

13 copies took a leaf from the doubled reach. The largest load on a
``count`` pin is 0.51 fF of pins before and after, and with the extracted
wire 0.96 fF before and 0.94 fF after at SS, 1.04 fF before and 1.02 fF after
at FF.

Checks
------

Every check of the ECO passed, and each negative case was rejected::

    fanout: 66 passed, 0 failed
    eco-fanout-negative: PASS, the check rejected the frozen netlist (33 registers)
    clocks: PASS 141 copies on 74 leaves, each from its original's root with no clock gate between
    clocks: PASS every copy is a scan flop linked after a flop of its own leaf, chains 955 955 955 958
    case: 82 copies of product_clear clocked from word\[24\].u_accumulator.accumulator_clk in build/correlator_tile_eco/verif/gated_leaf.odb
    eco-clocks-negative: PASS, the check rejected 82 copies behind a clock gate

``make eco-windows`` (``--out build/signoff/correlator_tile_eco_windows``)
ran the bench with five-frame windows on the RTL and the gate-level runs on
the synthesized and the ECO'd netlists. Every run passed from all four
starts::

    PASS  bench        6 of 6 items passed, 43 s
    PASS  gatesim      6 of 6 items passed, 203 s

``make eco-windows-negative`` failed the three runs of the netlist with the
clear copies behind the level-2 gate from every start, and passed the
synthesized netlist::

    FAIL  gatesim      3 of 6 items passed, 184 s
            fail final/test=r5,seed=9: fails from seed1, seed2, seed3, ones: BENCH FAIL: 20 errors in test r5, ...
    eco-windows-negative: PASS, the bench rejected copies behind a clock gate

``make scan-shift-tile SCAN_TILE_DATABASE=build/correlator_tile_eco/6_final.odb``
shifted every chain::

    scan-shift: chain scan_in[0], 993 bits checked, 0 wrong
    scan-shift: chain scan_in[1], 993 bits checked, 0 wrong
    scan-shift: chain scan_in[2], 993 bits checked, 0 wrong
    scan-shift: chain scan_in[3], 990 bits checked, 0 wrong
    SCAN-SHIFT PASS

Sign-off
--------

The whole run (``signoff run signoff/correlator_tile_eco.toml -j 4 --out
build/signoff/correlator_tile_eco``, 995 s) passed every check of the design
and both goals, and failed only ``record``, whose ``correlator_tile_eco``
rows were still those of the first try on the frozen tile::

    PASS  frozen       3 of 3 items passed, 61 s
    PASS  equiv        5 of 5 items passed, 661 s
    PASS  gatesim      24 of 24 items passed, 870 s
    PASS  goals        2 of 2 items passed, 0 s
    FAIL  record       12 of 16 items passed, 0 s
            fail core_area_um2: 6024, recorded as 5492.5 (within 110)
    SIGNOFF FAIL correlator_tile_eco (not signed off): 27 passed; failed: record; not applicable: lock, macros, antenna, rebuilt, levels, faults

The same run with ``--record`` and the same ``--out`` (1,103 s) wrote the
rows of ``runs/signoff.csv``::

    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS correlator_tile_eco: 27 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults, record

The sign-off counted 165 cells added, 67 removed, 81 resized, 13 moved and
16,776 nets rerouted. The figures below are those of the run with
``--record`` against the closed tile's sign-off.

.. list-table::
   :header-rows: 1

   * - figure
     - closed tile (``build/signoff/correlator_tile``)
     - ECO'd tile (``build/signoff/correlator_tile_eco``)
   * - setup slack, ``func`` SS
     - 0.013253 ns (``column_in_index[1]`` to ``column_out_data[12]``)
     - 0.019243 ns (``column_in_index[1]`` to ``column_out_data[42]``)
   * - hold slack, ``func`` and ``shift`` FF
     - 0.003499 ns
     - 0.003708 ns
   * - cell area, utilization
     - 3,432.5 um2, 57.6%
     - 3,486.6 um2, 58.5%
   * - power (workload, TT)
     - 11.67 mW
     - 12.06 mW
   * - timed endpoints
     - 15,996
     - 16,560
   * - wire length
     - 167,067 um
     - 172,177 um

The ECO'd tile keeps the closed tile's slack, with 6.0 ps of setup and 0.2
ps of hold to spare. This timer read 23.3 ps of setup on the ECO'd tile,
4.1 ps above the sign-off. The LEF abstract equals the closed tile's.

What was not run
----------------

- The fallback's failure, a route from fresh global routes that still leaves
  markers, was not seen on the tile. The rule's three outcomes (incremental
  route clean, fallback clean, fallback with markers) were run only with a
  stand-in for OpenROAD in a scratch copy of the tree, where the last one
  failed the stage with ``FLW-0966`` and make deleted ``copies_plan.tsv``.
- The incremental route has not yet run clean on a closed tile, so the path
  in which ``copies.tcl`` itself writes ``copies.odb`` was not taken here.
- The walk still stops at the first gate, so the strobes behind one and the
  28 tap masks were measured as one sink and not copied.
- The top's sign-off on the ECO'd tile (``signoff/correlator_eco.toml``),
  flat timing at FF on the ECO'd tile's netlist and SPEF, and the top's hold
  on the ``count`` paths were not run.
- ``lock`` is not applicable in the working tree, which has no lock beside it.
