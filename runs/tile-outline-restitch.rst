Tile outline at 58% and chains stitched by clock leaf
======================================================

The frozen tile (49.032 x 119.34 um) ended at 62.4% utilization against the
specification's 58%::

    check: FAIL utilization: 62.4% (3430.0 um2 of standard cells without taps and fillers in a 5492.5 um2 core), target 58%

Cause
-----

The outline was sized with 1% of growth after the scan netlist, and the
cells grew by 10.1% (3,115.8 to 3,430.0 um2). Comparing the placed and the
final database of the frozen tile by instance name, the clock tree added
443 buffers and 288 dummy loads (121 um2) and hold repair 1,064 buffers
(78 um2). Of those hold buffers, 642 stand ahead of an SI pin (the count of
``report_scan_buffers``, which follows each SI back through buffers), and
the tree stage's hold repair inserted 1,040 in all, because the chains were
stitched by location before the tree existed and a link often ran from an
early leaf to a late one.

Fix
---

- The tile keeps its width and takes its height from the scan netlist's
  area grown by the measured 10.1%, at 58% (``2_floorplan.tcl``). The
  placement check holds placement to 54.6% (58% less the 6.2% the frozen
  tile grew after placement), within three points.
- ``scan_restitch.tcl`` stitches the chains again after the tree: the same
  four strips of equal count, each taking its leaves from the latest arrival
  at FF to the earliest. The next leaf is the nearest of those within 3 ps
  of the latest one left, and links over 30 um get a buffer beside their
  driver.
- The pin order file is written for the new outline, since the M6 or M4
  choice of 20 column-bus pins follows the height.

Trials
------

All trials ran in a separate build from the frozen RTL. The first three
used the frozen synthesis, the last two the synthesis with the tap masks
mapped apart (record ``four-state-netlists``), which sizes the tile at
49.032 x 130.680 um.

.. list-table::
   :header-rows: 1

   * - trial
     - outcome
   * - leaves strictly by arrival, dangling buffers deleted in the database
     - the tree stage crashed in ``repair_design`` (signal 11 in
       ``dbNetwork::findFlatDbNet``); the deleted cells were the tree's dummy
       loads, which have no load by design
   * - the same, dummy loads kept, ``remove_buffers`` for the rest
     - tree stage clean on the frozen placement: hold buffers 1,040 to 421,
       11 of them ahead of SI pins; but 127 links over 30 um, 3,700 um of
       wire per chain, and the routed tile's ECO stage stopped on 6 pins up
       to 352 ps of slew
   * - nearest leaf within 3 ps, long links buffered
     - 2,000 um per chain, 21 links over 30 um, 31 hold buffers ahead of SI
       pins at the tree stage
   * - 130.68 um tile, repair on global routes as before
     - global route +5.5 ps, routed -7.8 ps at SS (the ECO's swaps reached
       +4.0 ps), hold +2.4 ps, 29 pins up to 362 ps of slew: ``FLW-0950``
   * - 130.68 um tile, repair on global routes with 20% slew margin, 15 ps
       setup and 7 ps hold margin
     - global route +15.5 ps, routed +7.2 ps at SS and +3.5 ps at FF in the
       flow's timer, no slew miss, 0 router markers; the worst path runs
       from ``history_odd_rd[2]`` on the south edge to ``current2_0[5]`` by
       the north pins, through a 25 fF input wire

The last trial fell short of the frozen tile's +10.3 ps of sign-off setup,
so the setup margin on global routes was raised to 25 ps for the clean
build.

.. list-table::
   :header-rows: 1

   * - figure
     - frozen tile
     - last trial (130.68 um)
   * - outline
     - 49.032 x 119.340 um
     - 49.032 x 130.680 um
   * - cells in the scan netlist
     - 3,115.8 um2
     - 3,166.2 um2
   * - utilization after placement (taps counted)
     - 59.4%
     - 54.8%
   * - utilization at the end (taps not counted)
     - 62.4%
     - 57.0% (3,432 um2 in 6,024 um2)
   * - hold buffers in the final database
     - 1,064 (78 um2)
     - 553 (40 um2)
   * - buffers ahead of SI pins in the final database
     - 646, 642 of them hold buffers
     - 81, 66 of them hold buffers
   * - wire between flops per chain
     - 1,470 to 1,670 um
     - 1,770 to 2,110 um
   * - chain lengths
     - 920, 921, 920, 921
     - 920, 921, 920, 921

The figures of the clean build are in ``clean-signoff-second``.

Not done: the chain ends now sit on the extreme leaves by construction (the
first flop on the latest, the last on the earliest), so the tile's scan
ports see the widest clock spread; the top's hold repair covers their paths
in ``shift``.
