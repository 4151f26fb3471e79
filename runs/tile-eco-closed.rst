Tile broadcast-register copies on the closed tile
=================================================

The broadcast-register ECO (``make eco``, scripts under ``eco/correlator_tile``)
ran on the closed tile: the final database of the clean ``make signoff`` at
commit 7b61014, on the 49.032 x 130.680 um outline with the chains stitched
again after the clock tree (``6_final.odb``, SHA-256 ``51e8bdd0``). Its
database, SPEF, synthesized netlist, views, stamps and reports were copied
from that build into the working tree's ``build/correlator_tile``, and its
sign-off folder into ``build/signoff/correlator_tile``. ``make`` then copied
the database into ``build/correlator_tile_eco`` by its own rule (``stamp:
frozen.hash changed``), where the first try had copied it by hand.

The closed tile's sign-off in that build passed every check of the design and
failed only ``record``, because ``runs/signoff.csv`` still holds the frozen
tile's figures (core area 6,024 um2 against 5,492.5 recorded, and likewise the
die area, synthesized cells and wire length). Its slack is the ECO's goal:
setup 0.000752 ns at SS (``history_odd_rd[2]`` to ``current2_0[5]``) and hold
0.003499 ns at FF.

Changes since the first try
---------------------------

- A copy, and an original that keeps a cluster, takes its flop's drive from
  its sink count: ``SDFHx2`` above 6 sinks, ``SDFHx3`` above 12, with the
  original's threshold voltage.
- During ``repair_design`` and ``repair_timing`` every net whose pins the
  edits left alone, and every cell on such nets only, is marked do-not-touch,
  so repair reaches only the copies, their loads, the shared D nets and the
  scan links that the copies made. The swaps on the extracted wires are still
  free to reach every cell.
- A copy whose leaves in reach (12 um past the nearest) carry only chains
  longer than the shortest by more than 2 flops looks again at twice that
  reach. Without this the closed tile's chains ended 954 to 959 flops long,
  over the stage's limit of 4.
- ``eco-clocks`` reports the clock root and scan predecessor of every copy
  from the database, ``eco-windows`` runs the bench with five-frame windows
  on the ECO'd netlist, and each has a negative target.

Selection and copies
--------------------

``copies`` times the closed tile on its extracted SPEF (setup 7.8 ps at SS
and hold 3.5 ps at FF on this timer) and walks each broadcast register's
output through its buffers. The rule is the first try's: a register with more
than 16 sinks is copied where its loads spread wider than 16 um in either
direction, or where its setup slack lies within 20 ps of the tile's worst.
Of the 66 registers, 33 were copied for their spread, and none for slack
alone (``current2_0[4]`` and ``current2_0[5]``, at 12.2 and 7.8 ps, were
copied for their spread). The other 33 show one sink, because the walk stops
at the first gate: ``product_copy``, ``row_restart``, ``row_copy``,
``level1_open``, ``level2_open`` and, on this synthesis, all 28 tap masks.

The 141 copies hold 9 to 16 sinks each (122 of them 13 or more), so 122 are
``SDFHx3`` and 19 ``SDFHx2``. Each is clocked from a leaf of the ``clk`` tree
(179 free leaves, none behind a clock gate) and linked after a flop of its own
leaf, 35, 34, 35 and 37 of them into chains 0 to 3. 13 copies took a leaf
from the doubled reach. The copies of ``current0_*`` take their D from one
``BUFx2`` on the original's D net (8 buffers), which lies behind the ``count``
pin's input and hold buffers.

The table gives each register before and after the ECO, from
``eco/correlator_tile/measure.tcl`` on the closed tile's SPEF and on the
ECO'd tile's SPEF, SS and FF each in a session of its own, ``func`` with
``scan_en`` free. Flops, the most sinks on one flop, buffers and slack read
before / after. Slack is the worst through the register's D or QN, and the
load spread is the box of all its sinks.

.. list-table::
   :header-rows: 1

   * - register
     - flops
     - sinks
     - most sinks a flop
     - buffers
     - setup at SS (ps)
     - hold at FF (ps)
     - load spread (um)
   * - ``current0_0[0]``
     - 1 / 3
     - 39
     - 39 / 13
     - 1 / 0
     - 105.8 / 50.4
     - 19.6 / 19.9
     - 21.1 x 30.8
   * - ``current0_0[1]``
     - 1 / 6
     - 95
     - 95 / 16
     - 3 / 0
     - 48.8 / 18.8
     - 18.7 / 19.7
     - 21.4 x 32.1
   * - ``current0_0[2]``
     - 1 / 3
     - 48
     - 48 / 16
     - 2 / 0
     - 64.3 / 53.8
     - 18.1 / 16.0
     - 22.5 x 27.0
   * - ``current0_0[3]``
     - 1 / 3
     - 35
     - 35 / 12
     - 1 / 0
     - 108.4 / 48.4
     - 18.6 / 17.0
     - 23.7 x 31.6
   * - ``current0_1[0]``
     - 1 / 3
     - 46
     - 46 / 16
     - 2 / 0
     - 95.0 / 26.7
     - 17.9 / 17.2
     - 20.0 x 22.9
   * - ``current0_1[1]``
     - 1 / 3
     - 38
     - 38 / 13
     - 1 / 0
     - 81.6 / 29.6
     - 17.2 / 19.7
     - 19.4 x 21.9
   * - ``current0_1[2]``
     - 1 / 3
     - 40
     - 40 / 14
     - 2 / 0
     - 51.4 / 24.7
     - 17.5 / 18.1
     - 19.6 x 21.6
   * - ``current0_1[3]``
     - 1 / 3
     - 40
     - 40 / 14
     - 2 / 0
     - 76.5 / 44.6
     - 17.2 / 17.2
     - 19.2 x 22.4
   * - ``current1_0[0]``
     - 1 / 3
     - 43
     - 43 / 15
     - 2 / 0
     - 53.1 / 44.5
     - 26.1 / 33.3
     - 15.1 x 28.6
   * - ``current1_0[1]``
     - 1 / 4
     - 61
     - 61 / 16
     - 1 / 0
     - 65.6 / 33.4
     - 23.3 / 36.0
     - 14.5 x 28.6
   * - ``current1_0[2]``
     - 1 / 4
     - 63
     - 63 / 16
     - 1 / 0
     - 55.1 / 26.2
     - 21.9 / 39.7
     - 15.8 x 28.6
   * - ``current1_0[3]``
     - 1 / 3
     - 35
     - 35 / 12
     - 1 / 0
     - 111.8 / 41.9
     - 19.5 / 31.8
     - 15.9 x 23.8
   * - ``current1_0[4]``
     - 1 / 2
     - 22
     - 22 / 11
     - 1 / 0
     - 86.2 / 17.2
     - 19.4 / 37.2
     - 15.7 x 24.8
   * - ``current1_1[0]``
     - 1 / 3
     - 43
     - 43 / 15
     - 1 / 0
     - 44.5 / 20.2
     - 22.2 / 28.1
     - 8.4 x 27.3
   * - ``current1_1[1]``
     - 1 / 2
     - 23
     - 23 / 12
     - 2 / 0
     - 63.8 / 39.9
     - 30.4 / 34.2
     - 7.7 x 28.1
   * - ``current1_1[2]``
     - 1 / 4
     - 61
     - 61 / 16
     - 1 / 0
     - 34.6 / 25.6
     - 21.5 / 40.1
     - 6.9 x 28.9
   * - ``current1_1[3]``
     - 1 / 3
     - 42
     - 42 / 14
     - 1 / 0
     - 102.2 / 34.6
     - 17.9 / 35.0
     - 5.2 x 25.9
   * - ``current1_1[4]``
     - 1 / 2
     - 25
     - 25 / 13
     - 1 / 0
     - 124.3 / 80.1
     - 22.4 / 38.3
     - 6.3 x 27.0
   * - ``current2_0[0]``
     - 1 / 2
     - 23
     - 23 / 12
     - 1 / 0
     - 37.6 / 25.1
     - 30.8 / 34.7
     - 4.8 x 21.1
   * - ``current2_0[1]``
     - 1 / 2
     - 17
     - 17 / 9
     - 1 / 0
     - 49.7 / 54.3
     - 30.7 / 31.1
     - 5.0 x 22.1
   * - ``current2_0[2]``
     - 1 / 2
     - 18
     - 18 / 9
     - 2 / 0
     - 68.2 / 34.8
     - 43.0 / 37.2
     - 4.3 x 22.1
   * - ``current2_0[3]``
     - 1 / 2
     - 22
     - 22 / 11
     - 1 / 0
     - 46.1 / 19.6
     - 29.7 / 33.9
     - 4.3 x 21.9
   * - ``current2_0[4]``
     - 1 / 2
     - 20
     - 20 / 10
     - 1 / 0
     - 12.2 / 19.5
     - 30.2 / 36.0
     - 4.1 x 24.8
   * - ``current2_0[5]``
     - 1 / 2
     - 24
     - 24 / 12
     - 1 / 0
     - 7.8 / 26.8
     - 28.5 / 36.3
     - 3.1 x 26.7
   * - ``current2_1[0]``
     - 1 / 2
     - 25
     - 25 / 13
     - 2 / 0
     - 80.3 / 78.3
     - 33.1 / 33.6
     - 5.8 x 20.8
   * - ``current2_1[1]``
     - 1 / 2
     - 19
     - 19 / 10
     - 1 / 0
     - 106.3 / 56.4
     - 22.3 / 35.5
     - 5.5 x 20.8
   * - ``current2_1[2]``
     - 1 / 2
     - 18
     - 18 / 9
     - 1 / 0
     - 41.7 / 42.6
     - 23.9 / 33.6
     - 6.2 x 21.6
   * - ``current2_1[3]``
     - 1 / 2
     - 20
     - 20 / 10
     - 1 / 0
     - 38.5 / 26.2
     - 23.9 / 33.1
     - 8.9 x 19.7
   * - ``current2_1[4]``
     - 1 / 2
     - 22
     - 22 / 11
     - 1 / 0
     - 34.1 / 20.2
     - 23.3 / 35.8
     - 8.5 x 24.8
   * - ``current2_1[5]``
     - 1 / 2
     - 24
     - 24 / 12
     - 1 / 0
     - 40.8 / 30.6
     - 24.9 / 35.6
     - 8.8 x 25.1
   * - ``level1_open``
     - 1 / 1
     - 1
     - 1 / 1
     - 0 / 0
     - 304.7 / 345.4
     - 13.6 / 13.8
     - 0.0 x 0.0
   * - ``level2_open``
     - 1 / 1
     - 1
     - 1 / 1
     - 0 / 0
     - 331.4 / 296.4
     - 19.7 / 19.5
     - 0.0 x 0.0
   * - ``product_clear``
     - 1 / 83
     - 1314
     - 1314 / 16
     - 24 / 0
     - 281.0 / 130.1
     - 35.6 / 14.8
     - 46.0 x 86.9
   * - ``product_copy``
     - 1 / 1
     - 1
     - 1 / 1
     - 0 / 0
     - 404.4 / 412.1
     - 13.7 / 9.9
     - 0.0 x 0.0
   * - ``row_copy``
     - 1 / 1
     - 1
     - 1 / 1
     - 0 / 0
     - 414.4 / 418.9
     - 12.3 / 9.2
     - 0.0 x 0.0
   * - ``row_level1``
     - 1 / 6
     - 85
     - 85 / 15
     - 2 / 0
     - 420.8 / 384.9
     - 8.8 / 15.4
     - 29.2 x 28.1
   * - ``row_level2``
     - 1 / 4
     - 53
     - 53 / 14
     - 1 / 0
     - 404.5 / 351.9
     - 18.5 / 28.4
     - 27.9 x 39.2
   * - ``row_restart``
     - 1 / 1
     - 1
     - 1 / 1
     - 0 / 0
     - 412.4 / 424.3
     - 14.5 / 5.4
     - 0.0 x 0.0
   * - ``tap[0].level0.u_product.mask``
     - 1 / 1
     - 1
     - 1 / 1
     - 0 / 0
     - 112.2 / 118.8
     - 16.0 / 16.0
     - 0.0 x 0.0
   * - ``tap[1].level0.u_product.mask``
     - 1 / 1
     - 1
     - 1 / 1
     - 0 / 0
     - 104.7 / 94.1
     - 21.0 / 22.0
     - 0.0 x 0.0
   * - ``tap[2].level0.u_product.mask``
     - 1 / 1
     - 1
     - 1 / 1
     - 0 / 0
     - 86.5 / 74.1
     - 22.0 / 22.0
     - 0.0 x 0.0
   * - ``tap[3].level0.u_product.mask``
     - 1 / 1
     - 1
     - 1 / 1
     - 0 / 0
     - 100.1 / 89.0
     - 20.9 / 20.9
     - 0.0 x 0.0
   * - ``tap[4].level0.u_product.mask``
     - 1 / 1
     - 1
     - 1 / 1
     - 0 / 0
     - 110.3 / 111.6
     - 13.1 / 12.4
     - 0.0 x 0.0
   * - ``tap[5].level0.u_product.mask``
     - 1 / 1
     - 1
     - 1 / 1
     - 0 / 0
     - 68.8 / 64.0
     - 23.9 / 25.1
     - 0.0 x 0.0
   * - ``tap[6].level0.u_product.mask``
     - 1 / 1
     - 1
     - 1 / 1
     - 0 / 0
     - 98.8 / 93.6
     - 12.7 / 11.9
     - 0.0 x 0.0
   * - ``tap[7].level0.u_product.mask``
     - 1 / 1
     - 1
     - 1 / 1
     - 0 / 0
     - 94.6 / 95.6
     - 17.3 / 15.8
     - 0.0 x 0.0
   * - ``tap[8].level0.u_product.mask``
     - 1 / 1
     - 1
     - 1 / 1
     - 0 / 0
     - 112.4 / 104.6
     - 23.3 / 22.3
     - 0.0 x 0.0
   * - ``tap[9].level0.u_product.mask``
     - 1 / 1
     - 1
     - 1 / 1
     - 0 / 0
     - 140.2 / 140.9
     - 22.4 / 20.8
     - 0.0 x 0.0
   * - ``tap[10].level0.u_product.mask``
     - 1 / 1
     - 1
     - 1 / 1
     - 0 / 0
     - 120.0 / 119.7
     - 11.7 / 10.4
     - 0.0 x 0.0
   * - ``tap[11].level0.u_product.mask``
     - 1 / 1
     - 1
     - 1 / 1
     - 0 / 0
     - 138.5 / 130.6
     - 22.5 / 22.3
     - 0.0 x 0.0
   * - ``tap[12].level0.u_product.mask``
     - 1 / 1
     - 1
     - 1 / 1
     - 0 / 0
     - 145.7 / 144.7
     - 16.0 / 15.9
     - 0.0 x 0.0
   * - ``tap[13].level0.u_product.mask``
     - 1 / 1
     - 1
     - 1 / 1
     - 0 / 0
     - 115.8 / 112.9
     - 18.5 / 18.7
     - 0.0 x 0.0
   * - ``tap[14].level0.u_product.mask``
     - 1 / 1
     - 1
     - 1 / 1
     - 0 / 0
     - 117.1 / 112.1
     - 15.5 / 14.2
     - 0.0 x 0.0
   * - ``tap[15].level0.u_product.mask``
     - 1 / 1
     - 1
     - 1 / 1
     - 0 / 0
     - 124.4 / 126.8
     - 16.4 / 16.0
     - 0.0 x 0.0
   * - ``tap[16].genblk1.level1.u_product.mask``
     - 1 / 1
     - 1
     - 1 / 1
     - 0 / 0
     - 62.1 / 62.0
     - 25.7 / 24.0
     - 0.0 x 0.0
   * - ``tap[17].genblk1.level1.u_product.mask``
     - 1 / 1
     - 1
     - 1 / 1
     - 0 / 0
     - 53.7 / 43.7
     - 11.1 / 8.5
     - 0.0 x 0.0
   * - ``tap[18].genblk1.level1.u_product.mask``
     - 1 / 1
     - 1
     - 1 / 1
     - 0 / 0
     - 45.1 / 54.5
     - 25.3 / 24.8
     - 0.0 x 0.0
   * - ``tap[19].genblk1.level1.u_product.mask``
     - 1 / 1
     - 1
     - 1 / 1
     - 0 / 0
     - 47.6 / 43.4
     - 18.7 / 18.3
     - 0.0 x 0.0
   * - ``tap[20].genblk1.level1.u_product.mask``
     - 1 / 1
     - 1
     - 1 / 1
     - 0 / 0
     - 60.6 / 55.3
     - 8.3 / 7.3
     - 0.0 x 0.0
   * - ``tap[21].genblk1.level1.u_product.mask``
     - 1 / 1
     - 1
     - 1 / 1
     - 0 / 0
     - 64.6 / 57.6
     - 9.3 / 7.9
     - 0.0 x 0.0
   * - ``tap[22].genblk1.level1.u_product.mask``
     - 1 / 1
     - 1
     - 1 / 1
     - 0 / 0
     - 52.4 / 33.2
     - 7.5 / 6.1
     - 0.0 x 0.0
   * - ``tap[23].genblk1.level1.u_product.mask``
     - 1 / 1
     - 1
     - 1 / 1
     - 0 / 0
     - 48.5 / 46.5
     - 15.6 / 14.9
     - 0.0 x 0.0
   * - ``tap[24].genblk1.level2.u_product.mask``
     - 1 / 1
     - 1
     - 1 / 1
     - 0 / 0
     - 49.0 / 45.4
     - 8.6 / 9.8
     - 0.0 x 0.0
   * - ``tap[25].genblk1.level2.u_product.mask``
     - 1 / 1
     - 1
     - 1 / 1
     - 0 / 0
     - 50.4 / 52.0
     - 13.6 / 9.8
     - 0.0 x 0.0
   * - ``tap[26].genblk1.level2.u_product.mask``
     - 1 / 1
     - 1
     - 1 / 1
     - 0 / 0
     - 54.3 / 49.8
     - 13.3 / 16.5
     - 0.0 x 0.0
   * - ``tap[27].genblk1.level2.u_product.mask``
     - 1 / 1
     - 1
     - 1 / 1
     - 0 / 0
     - 62.7 / 51.1
     - 6.6 / 4.0
     - 0.0 x 0.0


Cells and chains
----------------

.. list-table::
   :header-rows: 1

   * - item
     - count
   * - register copies (122 ``SDFHx3``, 19 ``SDFHx2``)
     - 141
   * - originals that keep a cluster, resized (17 to x3, 16 to x2)
     - 33
   * - buffers ahead of the ``current0_*`` copies
     - 8
   * - buffer-tree cells removed
     - 67
   * - buffers of ``repair_design`` on the copies' shared D nets
     - 16
   * - hold buffers
     - 0
   * - threshold-voltage changes in repair on estimated wires
     - 3
   * - threshold-voltage swaps after the route (setup, hold)
     - 13, 3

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

On the routed wires setup read -22.0 ps at SS before the swaps and +12.8 ps
after the 13 setup swaps (margin 16 ps). Hold at FF, timed with that corner
alone, read +3.2 ps, and three input buffers went from a faster to a slower
threshold voltage, which left +3.7 ps. Both figures are this timer's.

Repair and route
----------------

On wires estimated from placement the edits read -706 ps of setup, on the
shared D net of the 82 ``product_clear`` copies, until ``repair_design``
buffered it (16 buffers in 3 nets). Hold read 217 endpoints under the 5 ps
margin, down to -5.5 ps on ``tap[27]``'s mask, all on nets that the edits
left alone, so hold repair added no buffer (180 on the first try, every one
on a frozen scan link). Setup repair changed the threshold voltage of 3 cells
and left +11.1 ps on estimated wires. Legalization moved only new and resized
cells, by at most 3.4 um.

The incremental route stopped as on the first try, on DRT-1231 (no access
point for ``shadow[440]``'s D and an SE pin of ``word[21]``), and the stage's
fallback stripped every wire and routed again on the incremental guides. That
route stalled at 878 markers (382 shorts, 287 spacing, 173 end-of-line
keep-outs, most beside clock nets on M1 and M2) for 60 passes, and the stage
failed (``FLW-0966``). The route was then run again from the stage's placed
database (``copies_placed.odb``) by ``eco/correlator_tile/reroute.tcl``,
with fresh global routes under the tile's own layer adjustment (no overflow)
and a detailed route that was clean after the 4th pass, in 2,378 s at four
threads. That step was started by hand, outside ``make``, because there was
no time to rerun the whole stage, and ``copies_plan.tsv``, which ``make``
deletes with a failed stage, was restored from a run of the same script on
the same database that stopped before repair (identical cell list and
selection). ``make eco`` then ran the swaps, the final stage, the views, the
measures and the checks from that ``copies.odb``.

Sign-off
--------

The whole run (``signoff run signoff/correlator_tile_eco.toml -j 4 --out
build/signoff/correlator_tile_eco``) passed every check of the design and
both goals, and failed on ``record``, whose rows for ``correlator_tile_eco``
in ``runs/signoff.csv`` are still the first try's, made on the frozen tile::

    PASS  frozen       3 of 3 items passed, 47 s
    PASS  equiv        5 of 5 items passed, 229 s
    PASS  slack        30 of 30 items passed, 498 s
    PASS  gatesim      24 of 24 items passed, 844 s
    PASS  goals        2 of 2 items passed, 0 s
    FAIL  record       12 of 16 items passed, 0 s
            fail core_area_um2: 6024, recorded as 5492.5 (within 110)
    SIGNOFF FAIL correlator_tile_eco (not signed off): 27 passed; failed: record; not applicable: lock, macros, antenna, rebuilt, levels, faults

The verdict is therefore FAIL, and the run was not recorded. A second whole
run with ``--record`` must write the closed tile's rows before the ECO'd tile
counts as signed off. The sign-off counted 165 cells added, 67 removed, 53
resized, 13 moved and 16,776 nets rerouted (every net, after the reroute).

.. list-table::
   :header-rows: 1

   * - figure
     - closed tile (``build/signoff/correlator_tile``)
     - ECO'd tile (``build/signoff/correlator_tile_eco``)
   * - setup slack, ``func`` SS
     - 0.000752 ns (``history_odd_rd[2]`` to ``current2_0[5]``)
     - 0.008713 ns (``column_in_index[0]`` to ``column_out_data[15]``)
   * - hold slack, ``func`` and ``shift`` FF
     - 0.003499 ns
     - 0.003708 ns
   * - cell area, utilization
     - 3,432.5 um2, 57.0%
     - 3,486.6 um2, 57.9%
   * - power (workload, TT)
     - 11.67 mW
     - 12.06 mW
   * - timed endpoints
     - 15,996
     - 16,560
   * - wire length
     - 167,067 um
     - 172,180 um

Review findings
---------------

P1, copies behind a clock gate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-clocks`` walks the clock pin of every copy and of its original up
through buffers and inverters to its root, from ``6_final.odb``, and lists
them in ``reports/copy_clocks.tsv``::

    clocks: PASS 141 copies on 74 leaves, each from its original's root with no clock gate between

Every copy and every original reaches the ``clk`` port through five buffers.
None of the 45 clock gates lies on a copy's clock path. ``make
eco-clocks-negative`` moves the clock pins of the 82 ``product_clear`` copies
onto ``word[24]``'s gated accumulator clock (``tests/cases/eco_copy_gated_leaf.tcl``)
and the check rejects them::

    case: 82 copies of product_clear clocked from word\[24\].u_accumulator.accumulator_clk in build/correlator_tile_eco/verif/gated_leaf.odb
    eco-clocks-negative: PASS, the check rejected 82 copies behind a clock gate

The bench change is ``eco/correlator_tile/five_frame_windows.patch``.
``make eco-windows`` copies ``tb`` to ``build/correlator_tile_eco/windows``,
applies the patch there and writes a design file whose bench reads that copy
(``eco/correlator_tile/windows_design.py``). The patch adds a phase of
five-frame windows to the R5 test after its one-frame and two-frame phases:
one acquisition of 16 frames, whose windows end in frames 4, 9 and 14 and
whose fourth window is cut short by the stop in frame 15. Windows that end in
frames 4 and 14 end outside level-1 (odd) and level-2 (3 mod 4) frames, and
the restart after frame 9 falls in frame 10, which is neither. The R5 test
thus covers window lengths 1, 2 and 5 in one run. ``eco/correlator_tile/windows.toml``
runs the bench on the RTL and the sign-off's gate-level runs on the
synthesized netlist and on the ECO'd netlist, each from three random starts
and from all ones, for ``+test=r5`` with seeds 9 and 13 and ``+test=windows``
(``--out build/signoff/correlator_tile_eco_windows``)::

    PASS  bench        6 of 6 items passed, 388 s
    PASS  gatesim      6 of 6 items passed, 446 s
    gatesim final/test=r5,seed=9: passes from seed1, seed2, seed3, ones
    gatesim final/test=r5,seed=13: passes from seed1, seed2, seed3, ones
    gatesim final/test=windows,seed=5: passes from seed1, seed2, seed3, ones

On the RTL the phase reads, for example::

    window 9 ends: 5 frames from frame 0, stopped 0, restarted 0, 0 words of earlier windows outstanding
    window 10 ends: 5 frames from frame 5, stopped 0, restarted 0, 0 words of earlier windows outstanding
    window 11 ends: 5 frames from frame 10, stopped 0, restarted 0, 0 words of earlier windows outstanding
    window 12 ends: 1 frames from frame 15, stopped 1, restarted 0, 0 words of earlier windows outstanding

``make eco-windows-negative`` runs the same gate-level runs on the copy of the
ECO'd database with the clear copies behind the level-2 gate
(``--out build/signoff/correlator_tile_eco_windows_negative``). The
synthesized netlist passed, and the gated netlist failed every run from every
start, first in window 1 of the one-frame windows::

    FAIL  gatesim      3 of 6 items passed, 432 s
            fail final/test=r5,seed=9: fails from seed1, seed2, seed3, ones: BENCH FAIL: 20 errors in test r5
    eco-windows-negative: PASS, the bench rejected copies behind a clock gate

The ECO configuration's ``equiv`` check proved the ECO'd netlist against the
synthesized one::

    PASS  equiv        5 of 5 items passed, 229 s
    registers: 3823 of 3823 registers' next states proved equal to the synthesised netlist
    clocks: 3823 of 3823 registers' clocks and edges proved equal to the synthesised netlist

P2, load on the ``count`` pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The copies of ``current0_*`` take their D from one ``BUFx2`` inside the tile,
on the original's D net behind the ``count`` pin's input and hold buffers, so
each ``count`` pin still drives one buffer. The largest load on a ``count``
pin reads:

.. list-table::
   :header-rows: 1

   * - load on the worst ``count`` pin
     - closed tile
     - ECO'd tile
   * - pins alone (``copies``)
     - 0.51 fF
     - 0.51 fF
   * - pins and extracted wire, SS session
     - 0.96 fF
     - 0.94 fF
   * - pins and extracted wire, FF session
     - 1.02 fF
     - 1.04 fF

The wire part moved because every wire of the tile was routed again. The
top's hold on the ``count`` paths into the ECO'd tile is to be measured when
the top is signed off again on the ECO'd tile (``signoff/correlator_eco.toml``),
which this run did not do.

P3, scan links of the copies
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every copy is an ``SDFH`` scan flop, and ``eco-clocks`` also checks that
each one is linked after a flop of its own clock leaf, so the link out of the
copy has the clocks of the link that it replaced and the chain's leaf order
stands::

    clocks: PASS every copy is a scan flop linked after a flop of its own leaf, chains 955 955 955 958

The copies went 35, 34, 35 and 37 into chains 0 to 3, and the chains stayed
within 3 flops of each other (table above). No hold buffer was needed on any
link, and the sign-off's hold at FF covers the ``shift`` mode. ``make
scan-shift-tile SCAN_TILE_DATABASE=build/correlator_tile_eco/6_final.odb``
shifted every chain::

    scan-shift: chain scan_in[0], 993 bits checked, 0 wrong
    scan-shift: chain scan_in[1], 993 bits checked, 0 wrong
    scan-shift: chain scan_in[2], 993 bits checked, 0 wrong
    scan-shift: chain scan_in[3], 990 bits checked, 0 wrong
    SCAN-SHIFT PASS

``make eco-fanout`` passed all 66 registers against the plan, and ``make
eco-fanout-negative`` showed the check rejecting the closed tile's netlist::

    fanout: 66 passed, 0 failed
    eco-fanout-negative: PASS, the check rejected the frozen netlist (33 registers)

The frozen table
----------------

The ``[frozen]`` table of ``signoff/correlator_tile_eco.toml`` keeps the
closed tile's pins, pin order and outline, and not its logic. The logic
comparison names each register's state by its instance, so every register
that reads a copy through its data or its scan input reads as changed (1,805
of them on the first try), and ``frozen.except`` would have to name nearly
every register of the tile. The function is left to ``equiv`` and ``rtl``,
which prove every register, copy included. The LEF abstract of the ECO'd tile
equals the closed tile's (``eco: the LEF equals the frozen tile's``).

What was not checked
--------------------

- The route that made ``copies.odb`` was run by hand with
  ``eco/correlator_tile/reroute.tcl``, which ``make eco`` does not yet call,
  and ``copies_plan.tsv`` was restored from an identical run that stopped
  before repair. A fresh ``make eco`` would fail again at the copies stage's
  route until the stage calls that route in place of its fallback.
- The walk stops at the first gate, so the strobes behind one (``product_copy``,
  ``row_restart``, ``row_copy``, ``level1_open``, ``level2_open``) and, on
  the closed tile's synthesis, all 28 tap masks were measured as one sink
  and not copied. The first try saw 21 to 57 sinks on each mask.
- Do-not-touch kept the estimated hold of 217 endpoints on untouched nets out
  of repair. Their hold on the extracted wires was left to the swaps and to
  the sign-off.
- The five-frame phase was not seen to fail on its own: on the netlist with
  gated clear copies the bench already failed in the one-frame windows and
  stopped at its error limit before the phase.
- The top's sign-off on the ECO'd tile (``signoff/correlator_eco.toml``),
  flat timing at FF on the ECO'd tile's netlist and SPEF, and the top's hold
  on the ``count`` paths were not run.
- ``lock`` is not applicable in the working tree, which has no lock beside it.
