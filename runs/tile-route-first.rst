First route of the tile
=======================

The tile was taken from its placed netlist to GDS with ``make tile-final`` and
then signed off whole with
``signoff run signoff/correlator_tile.toml -j 4 --out build/signoff/tile_full``.
The stage scripts were those of commit b3bfd33 without the two changes that
this run led to: the free scan enable and the ECO stage between ``5_route``
and ``6_final``.

Flow
----

The four scan chains are stitched in ``4_place``, on the global placement and
ahead of ``repair_design`` and legalization, so that repair sizes the chain
nets and detailed placement fills the room of the dropped SI ties.

.. code-block:: text

   stitch: chain 0 scan_in[0] to scan_out[0], 920 flops, 1588 um between flops
   stitch: chain 1 scan_in[1] to scan_out[1], 921 flops, 1641 um between flops
   stitch: chain 2 scan_in[2] to scan_out[2], 920 flops, 1571 um between flops
   stitch: chain 3 scan_in[3] to scan_out[3], 921 flops, 1652 um between flops
   stitch: dropped 462 tie cells

SDFHx1 has only QN, so every link inverts and a chain inverts its data at each
flop. Gated and free flops share the chains, all on ``clk``. The tree was built
with ``set_wire_rc -clock -layer M5`` from BUFx12 roots and BUFx8 leaves (440
buffers, and 294 dummy loads for balancing), then the SDC was read again with
``::clock_tree_built`` set and setup and hold were repaired with margins of
5 ps. Hold repair added 779 buffers after the tree and 77 after global route,
nearly all on the QN to SI links of the chains.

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
     - -3.6
     - +2.5
     - 22,585
     - 58.4%
     - 73 s
     - 1.1 GB
   * - 4_cts
     - +5.3
     - +4.7
     - 24,098
     - 61.7%
     - 54 s
     - 1.0 GB
   * - 5_groute
     - +5.4
     - +5.0
     - 24,175
     - 61.8%
     - 294 s
     - 1.8 GB
   * - 5_route (8 threads)
     - n/a
     - n/a
     - 24,175
     - 61.8%
     - 1,745 s
     - 10.9 GB
   * - 6_final (extracted)
     - -5.8
     - +1.1
     - 24,175
     - 61.8%
     - 37 s
     - 1.3 GB

Detailed routing went from 6,826 markers after the first pass to 729, 413
and then 0, and ``check_antennas`` found nothing. The GDS was streamed from the
DEF with the platform's layer map and the cells' own GDS, the cells kept as
instances.

Sign-off
--------

The whole run took 13 minutes and failed three checks. LVS, DRC (0 markers
beyond the stock ones), routing, grid, IR drop (0.51%), clocks, gatesim,
equivalence, bench, coverage and mutants passed.

.. code-block:: text

   FAIL  slack        29 of 30 items passed, 379 s
           fail setup/func/SS: -0.004463 ns (at least 0), history_odd_rd[0] to current2_0[5]$_DFF_P_/D; 2 of 7409 endpoints miss
   FAIL  electrical   7 of 13 items passed, 379 s
           fail slew/func/SS: 3728 pins over; worst word[13].u_accumulator.accumulator[18]$_SDFF_PP0_/SE 75.25 ns (at most 0.32)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for correlator_tile: run once with --record, and commit it

The slew fault is the scan enable. The SDC holds ``scan_en`` at 0, and
``repair_design`` skips a net under case analysis, so the port buffer that
``buffer_ports`` added drove all 3,682 SE pins and the 45 clock gates alone.
The stages from placement on now unset the case analysis on ``scan_en`` before
repair, so that the net gets a buffer tree. Sign-off still reads the SDC as
committed.

The setup miss starts at a south history pin. Its port buffer (BUFx2) drives
21 fF of wire at 110 ps of slew into the bank select AND, which then takes
106 ps, and the path ends in the level-2 current sum::

   0.3000    0.5211 v input external delay
   0.0340    0.5576 v input1952/Y (BUFx2_ASAP7_75t_L)
   0.1061    0.6636 v _20572_/Y (AND2x2_ASAP7_75t_SL)
   ...
             1.0764   data arrival time
             1.0719   data required time

Global route had timed the path at +5.4 ps.

ECO on this database
--------------------

A first ECO stage followed the usual recipe on the routed database: repair on
the extracted wires (176 buffers on ``scan_en``, 143 hold buffers for a 5 ps
margin), legalization of the new cells with the others locked, and the wires of
the 460 touched nets destroyed. Its detailed route reported pins not visited
on 3,043 nets, most of them untouched, and crashed after 8 minutes::

   Error: checkConnectivity break, net history_odd_rd[238]
   Command terminated by signal 11

A threshold swap alone, in the same session, took the setup miss from
-5.8 ps to +5.6 ps with one cell, and leaves every pin and wire where it was.
A swap without an open incremental global route crashed in the router's
callback (``grt::GlobalRouter::addDirtyNet``), so the stage opens one. The
ECO stage ``5_eco`` now repairs setup by threshold swaps only, checks that no
cell moved and no net changed, and stops where hold, slew or capacitance would
need new cells. On this database it stopped on the scan enable, as it should::

   eco: hold 1.1 ps, 3728 slew and 0 capacitance misses

The scan enable is therefore fixed before routing, and the tile was rebuilt
from placement (record ``tile-route-second``). The missing ``record`` row is
written by a passing run with ``--record``.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - this run
   * - setup slack, func, SS
     - -4.5 ps
   * - hold slack, func and shift, FF
     - +1.1 ps
   * - setup slack, shift, SS
     - +5,469 ps
   * - clock insertion, SS and FF
     - 205.5 ps and 119.5 ps
   * - port register skew from the mean, SS
     - 15.3 ps (limit 47.05)
   * - clock slew at the registers, TT
     - 32.7 ps (limit 60)
   * - IR drop
     - 0.51% (limit 1%)
   * - power on the workload
     - 11.63 mW

Not checked here: the scan shift through the chains, which ``signoff`` does
not trace, and flat timing of the tile inside the top.
