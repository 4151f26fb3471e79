Second route of the tile
========================

The tile was rebuilt from placement with ``make tile-final abstract`` at commit
289a94d, which holds both fixes from the first route (record
``tile-route-first``): ``scan_en`` is left free in the stages before routing,
so that repair buffers its net, and the ECO stage ``5_eco`` repairs the routed
database by threshold swaps only. The whole sign-off was then run again with
``--record --out build/signoff/tile_full4``.

Flow
----

The chains came out as before (920, 921, 920 and 921 flops, 462 SI ties
dropped). With the scan enable free, hold repair after the tree found 825
endpoints and added 1,040 buffers, against 779 with the enable held, because
the SI paths are timed with SE at both values. The tree has 731 buffers and
dummy loads on 47 roots (``clk``, its register branch and the 45 gates).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - cells
     - utilization
     - wall time
     - peak memory
   * - 4_place (ideal clock)
     - -5.6
     - +2.5
     - 22,763
     - 59.4%
     - 58 s
     - 1.1 GB
   * - 4_cts
     - +16.6
     - +5.0
     - 24,536
     - 63.0%
     - 50 s
     - 1.0 GB
   * - 5_groute
     - +8.1
     - +5.1
     - 24,560
     - 63.0%
     - 154 s
     - 1.4 GB
   * - 5_route (8 threads)
     - n/a
     - n/a
     - 24,560
     - 63.0%
     - 1,138 s
     - 10.4 GB
   * - 5_eco (extracted)
     - +11.1
     - +2.9
     - 24,560
     - 63.0%
     - 51 s
     - 1.5 GB
   * - 6_final (extracted)
     - +11.1
     - +2.9
     - 24,560
     - 63.0%
     - 43 s
     - 1.3 GB

Each abstract session (slow, typical, fast) took about 27 s and 0.86 GB at
most. Detailed routing ended with no marker and ``check_antennas`` found
nothing. Global route overflow was 0.

ECO
---

On the extracted wires setup and hold held, and three far pins of the
``product_clear`` broadcast (94 loads behind ``place1649``, a BUFx10) were
just over the Liberty slew limit of 320 ps::

   _36087_/A      320.00  320.41   -0.41 (VIOLATED)
   _36085_/A      320.00  320.34   -0.34 (VIOLATED)
   _36090_/A      320.00  320.14   -0.14 (VIOLATED)

The ECO swapped the driver to its SLVT flavour, which has the same layout, and
the misses were gone::

   eco: slew driver place1649 BUFx10_ASAP7_75t_L to BUFx10_ASAP7_75t_SL
   eco: hold 2.9 ps, 0 slew and 0 capacitance misses

Two faults of the first ECO stage showed in LVS on the way. Closing the
incremental global route stripped the detailed wires of both nets on the
swapped buffer (opens on ``net1649`` and ``net1650``), and the database saved
after ``extract_parasitics`` had lost the router's 36,046 patch rectangles,
which the DEF and so the GDS then missed. The stage now leaves the incremental
route open, saves the swaps from a second session that does not extract, and
compares every net's pins and wire length before and after, which caught the
stripped wires when the route was closed again on purpose::

   [ERROR FLW-0951] eco: 0 cells added, moved or resized and 2 nets rewired or unrouted

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - mean insertion delay over 3,682 registers
     - 212.9 ps
     - 123.1 ps
   * - spread over all registers
     - 200.2 to 224.9 ps
     - 114.4 to 129.6 ps
   * - 652 port registers: skew, farthest from the mean
     - 8.1 ps, 5.2 ps
     - 6.2 ps, 5.3 ps
   * - 45 gate branches against the mean
     - -11.0 to +6.9 ps
     - -7.0 to +3.0 ps
   * - clock slew at the registers, in the tree
     - 39.1 ps, 51.9 ps
     -

The slowest tree slew is at the root buffer's input, which the port's BUFx4
driver reaches over the wire from the north pin.

Sign-off
--------

The whole run took 16 minutes and signed the tile off::

   SIGNOFF PASS correlator_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

It wrote the tile's row of ``runs/signoff.csv``, against which the check
``record`` compares later runs.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - first route
     - this run
   * - setup slack, func, SS
     - -4.5 ps
     - +10.3 ps
   * - hold slack, func and shift, FF
     - +1.1 ps
     - +2.9 ps
   * - setup slack, shift, SS
     - +5,469 ps
     - +5,499 ps
   * - slew misses (scan enable, broadcast)
     - 3,728
     - 0
   * - clock insertion at SS
     - 205.5 ps
     - 212.9 ps
   * - port register skew from the mean, SS (limit 47 ps)
     - 15.3 ps
     - 5.3 ps
   * - clock slew at the registers, TT (limit 60 ps)
     - 32.7 ps
     - 34.2 ps
   * - router markers, DRC markers beyond the stock ones
     - 0, 0
     - 0, 0
   * - IR drop (limit 1%)
     - 0.51%
     - 0.52%
   * - placed cells, utilization
     - 24,175, 61.8%
     - 24,560, 63.0%
   * - power on the workload
     - 11.63 mW
     - 11.74 mW

Hold at FF has 2.9 ps, not the 5 ps that hold repair left at global route, so
flat timing of the tiles in the top may find hold misses of a few picoseconds
inside a tile. Restoring the margin needs hold buffers and a new detailed
route of the tile, which the ECO stage does not do. Utilization is 63%, above
the specification's 58%, because of the 1,064 hold buffers, the scan enable
tree and the port buffers that were added after the floorplan was sized.

Not checked here: the scan shift through the chains, which ``signoff`` does
not trace, and flat timing of the tile inside the top.
