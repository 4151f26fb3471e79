First placement of the tile
===========================

The tile was placed at full size from commit e5721b0 with ``make tile-groute``:
floorplan from the netlist's area, scan swap, power grid, timing-driven global
placement, ``repair_design``, detailed placement and a global route for the
congestion check. Timing is at SS with ideal clocks and the SDC's 5% derates
and 28 ps uncertainty, on the scan netlist with its 45 clock gates.

.. list-table::
   :header-rows: 1

   * - figure
     - after placement
     - after global route
   * - worst setup slack
     - +6.5 ps
     - -13.0 ps
   * - total negative slack
     - 0
     - -80.2 ps
   * - worst hold slack, FF, before the tree
     - -2.8 ps
     - -2.9 ps
   * - cells and taps
     - 21,850 and 1,086
     - same
   * - utilization
     - 57.14%
     - 57.14%
   * - SLVT share
     - 9.15%
     - 9.15%
   * - global route overflow (tile, north edge, south edge)
     -
     - 0, 0, 0

The outline is 49.032 x 119.34 um. Its width is set by the register strip
beside a bank (at least 41.95 um) and by the 3:2 die (49.01 um). The scan swap
changed all 3,682 ``DFFHQNx1_L`` into ``SDFHx1_L``, with SI tied low through
461 shared tie cells until the chains are stitched.

The worst path after placement runs from ``control_bank`` (300 ps input budget)
through the bank select and the level-2 current value into ``current2_0[4]``::

    300.0  300.0 v input external delay
     36.9  338.5 v input1678/Y (BUFx2_ASAP7_75t_L)
     67.9  406.4 v _20405_/Y (BUFx2_ASAP7_75t_R)
    ...
                 889.1   data arrival time
                 885.5   data required time

The bank select fans out to 256 multiplexers and the three current-value
adders, so it is the first candidate for the broadcast duplication that the
specification plans as an ECO. The global route found no overflow at either
bus edge, so the pin plan of 512 history pins per edge on M3 and M5 holds.
Placement and global route gave identical databases in four runs at four
threads once ``optimize_mirroring`` was left out.

Not checked: IR drop, routing, and the tile's timing with a clock tree.
