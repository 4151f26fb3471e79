Top placement with the readout FIFO seeded under its pins
=========================================================

The top was placed from the netlist with the one-hot FIFO read select
(commit 9775972) by ``make top-place``, on the tile abstract written at the
tile's first global route. Timing is at SS with ideal clocks, the SDC's 5%
derates and 28 ps of uncertainty, on the scan netlist. The global route was
run on this placement with the stage's own script before the clock tree.

Cause
-----

The run before this one moved the FIFO's named cells into the south band
after global placement. The placer had put the FIFO in the strip of banks 2
and 3, halfway between the readout pins and the column bus return of tile 7,
and its select and enable logic (which has no module name after flattening)
stayed there. The 960 entry wires then ran from the band up into the strip,
and the read pointer paths crossed the same distance::

    readout_ready (input)   u_readout_fifo.read_pointer[3]$_SDFFE_PN0P_/D   -82.62
    u_readout_fifo.read_pointer[1]$_SDFFE_PN0P_/QN   readout_data[41]$_DFFE_PP_/D   -28.38

Its global route ran extra overflow iterations for 25 minutes without
converging.

The band itself was not too short. Counted as scan flops with the logic in
front of their D pins, the FIFO, the sequencer and the port registers need
12.3 um of band over the span of the south pins at 50% density::

    floorplan: readout has 1068 flops and 227 um2 of logic, 616 um2 in all, 12.3 um of band at 50%, band 30.0 um

The earlier move had squeezed the placer's 40 um tall cluster by 0.68 into
the band, so the band height was only a symptom. The floorplan now derives
the band from this count and keeps 30 um, which the keep-out needs anyway.

Fix
---

Before global placement, each readout_data bit's 16 entry flops and its port
register are set FIRM in a column over that bit's pin, in every other row
from the core's south edge, and the ring node's flops are set in the west
margin beside the ring pins. The placer then puts the select, enable and
port logic next to them, and the cells are released before legalization.
The scan chains are stitched on the global placement, and ``scan_en``
(which the repair skips while it is held by case analysis) is buffered with
the case lifted. ``repair_timing`` now follows ``repair_design``, as in the
tile.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - FIFO moved after placement
     - FIFO seeded
   * - worst setup slack after placement
     - -82.6 ps
     - +1.4 ps
   * - total negative slack after placement
     - -358.8 ps
     - 0
   * - worst hold slack, FF, ideal clocks
     - -15.9 ps
     - -17.8 ps
   * - global route
     - not converged after 25 minutes
     - converged, 163 s
   * - global route overflow
     - not known
     - 0 in every region
   * - worst setup slack on the global routes, before repair
     - not known
     - -59.5 ps
   * - cells (without taps)
     - 32,497
     - 19,549

The region table of the global route (use of the track length, in percent)::

    region                   layer      wire_um  use_pct
    north gap, under banks   M4           19851     38.3
    north gap, under banks   M6           11261     29.0
    north gap, under strips  M3           14077     21.0
    south gap, under banks   M4           23257     42.9
    south gap, under banks   M6           10338     25.4
    south gap, under strips  M3            9520     13.5
    total overflow 0 in 0 gcells, 0 congested guides of 270727

No region overflows, and the bus gaps, where the 256-bit buses meet the
tile edges, use at most 43% of their M4 tracks.

The FIFO paths have left the list. The worst path after placement is the
bank select into tile 7 (``control_bank``, +1.4 ps). On the global routes
it is the row counter's broadcast to the address registers of bank even 7,
across the die through four buffers (-59.5 ps), which the global route
stage now repairs.

The chains stitch as 1443 flops each on clk and 116 on ring_clk::

    stitch: chain lengths 1443 1443 1443 1443 1443 1443 1443 116

Not checked here: the tile abstract is the early one (its clk pin carries
879 fF and 143 ps of insertion), so every figure that involves the tile's
timing is an estimate until the routed tile's views are read.
