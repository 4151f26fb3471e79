First synthesis of both levels
==============================

The first synthesis ran the whole RTL of both levels at full size (eight tile
instances, sixteen ``fakeram7_256x256`` banks, 28 taps per column) with
``flow/synth/synth.tcl`` at the SS corner, LVT first, flops mapped to
``DFFHQNx1`` only so that the flow can swap them for ``SDFH`` scan flops.

.. list-table::
   :header-rows: 1

   * - level
     - commit
     - cells
     - flops
     - clock gates
     - SLVT
     - inverters
   * - tile
     - 6bfb8ad
     - 22,072
     - 3,682
     - 45
     - 12.6%
     - 3,028
   * - top
     - 6bfb8ad
     - 24,975
     - 10,202
     - 0
     - 2.2%
     - about 8,900
   * - tile
     - 09fc291
     - 21,603
     - 3,682
     - 45
     - not recorded
     - 2,651
   * - top
     - 09fc291
     - 16,865
     - 10,202
     - 0
     - not recorded
     - 1,318

Cause and fix
-------------

The top came out 39% over its estimate of 18,000 cells. About 8,200 of its
cells were inverters on the ``QN`` outputs of the read-data and write-back
registers, whose outputs go straight to tile and SRAM pins, where no logic can
absorb an inversion. The kit's scan-capable flops have only ``QN``. The fix
keeps the history word inverted in the SRAM and in the tile's write-back
register, so that each inversion is matched by another one across the macro or
the port and synthesis removes both. This took the top to 16,865 cells, 6%
under its estimate, and saved 469 cells in the tile. The tile's unit bench and
the top's history-loop bench were run again with the change and passed.

Taps per column
---------------

At 28 taps per column the tile has 21,603 cells, and at 20 taps the tile RTL
gave 13,922 in its first trial mapping. The count falls with fewer taps, so 28,
the largest value the specification allows, comes nearest 23,000 cells per
tile. ``TAPS_PER_COLUMN`` stays at 28. The tile is 6% under the estimate
because the accumulators and shadows map more compactly than planned.

Not checked here
----------------

Synthesis timing was read with ideal wires only (``flow/synth/sta_synth.tcl``:
tile +93.5 ps, top +200 ps at SS). SLVT shares after the change were not
recorded at synthesis and are taken from placement.
