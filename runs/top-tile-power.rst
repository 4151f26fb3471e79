Tile power in the top's static drop
===================================

The top's M8 and M9 grid feeds the eight tiles at their M6 pins, so the top's
2% share of the 3% static drop per rail must carry the tiles' current. The
tile's Liberty views are written for timing and hold no power. This record
reads which power each tile instance carried in the top's sign-off run, and
shows how a run fails when a tile's own run gives no power (Machakos-COR
design review, S4).

Power of each tile
------------------

Sign-off loads each copy of a hardened block with the ``power_mw`` of the
block's own run, unless ``power.macro_mw`` names the block or its Liberty
states power. The tile's whole run (``build/signoff/correlator_tile``, SIGNOFF
PASS) measured the tile on the top's workload, with ``dut.u_tile_0`` as the
instance::

    power total 11.74 mW on the run test=workload,seed=1, mode func, corner TT
    ir drop/VDD 0.415 % (at most 1), 2.9 mV at input2367 (15.093, 2.43)
    ir drop/VSS 0.51914 % (at most 1), 3.63 mV at output2804 (36.585, 2.16)

The top's run (``build/signoff/correlator_final2``, SIGNOFF PASS) shows the
tiles at zero in ``power/instances.tsv``, where the power is still Liberty's,
and notes that the tile's own run is added::

    u_tile_0	correlator_tile	0.0	0.0	0.0	0.0
    note: each correlator_tile counts with the 11.74 mW of its own run

The drop scripts ``ir/VDD.tcl`` and ``ir/VSS.tcl`` give every one of
``u_tile_0`` to ``u_tile_7`` the same load::

    "u_tile_0" "0.011737546928274356"

Drop per rail
-------------

The solver feeds each rail over its 48 (VDD) or 49 (VSS) pin shapes on M9::

    Net              : VDD
    Total power      : 2.87e-01 W
    Worstcase IR drop: 5.82e-03 V
    Percentage drop  : 0.83 %

    Net              : VSS
    Total power      : 2.87e-01 W
    Worstcase IR drop: 5.65e-03 V
    Percentage drop  : 0.81 %

.. list-table::
   :header-rows: 1

   * - figure (run ``correlator_final2``, tile from ``correlator_tile``)
     - value
   * - power of each tile instance
     - 11.74 mW
   * - eight tiles
     - 93.9 mW
   * - sixteen SRAMs (Liberty plus the locked 6 mW each)
     - 145.5 mW
   * - top's own cells
     - 47.2 mW
   * - total
     - 286.6 mW
   * - top's drop, VDD
     - 5.82 mV, 0.83% (limit 2%)
   * - top's drop, VSS
     - 5.65 mV, 0.81% (limit 2%)
   * - tile's drop from ideal pins, VDD and VSS
     - 0.42% and 0.52% (limit 1%)

Both runs solve at the TT corner's 0.7 V. Adding the worst points of the two
levels, which lie in different places, gives at most 8.7 mV on VDD and 9.3 mV
on VSS, against the 18.9 mV that 3% of 0.63 V allows.

Where the tile current enters
-----------------------------

The drop files of the run show the tile current entering at the tile's M6
pins. Over ``u_tile_0`` the 110 vias from M6 to M7 of VDD carry 16.77 mA in
``ir/VDD.current.csv``, which is the tile's 11.74 mW at 0.7 V. With the tiles
at zero (below) the same vias carry 0.04 mA.

A tile run without power
------------------------

A tile run that judged only the GDS gives a report with no ``power_mw``. The
scratch configuration ``build/scratch/correlator_tile_nopower.toml`` is
``signoff/correlator.toml`` with ``report`` of the tile's macro pointed at
that run, and it was not committed::

    signoff run signoff/correlator_tile.toml --only lvs -j 2 --out build/signoff/tile_lvs_only
    SIGNOFF PARTIAL correlator_tile (not signed off): 1 passed; ...

    signoff run build/scratch/correlator_tile_nopower.toml --only power,ir,levels -j 2 --out build/signoff/top_nopower_ir
    PASS  power        4 of 4 items passed, 284 s
            note: the power of fakeram7_256x256, correlator_tile is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  ir           2 of 2 items passed, 979 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail correlator_tile: build/signoff/tile_lvs_only/report.json says PARTIAL
    figures: power_mw=192.66
    SIGNOFF FAIL correlator_tile_nopower (not signed off): 2 passed; failed: levels; ...

The run took 16 minutes. The power and drop checks alone pass with the tiles
at zero and only say so in a note. The run fails in levels, which takes only
a PASS run of the tile, and a PASS run always has a power above zero. So a
whole run of the top fails whenever a tile would carry no power, and no
project setting was changed.

.. list-table::
   :header-rows: 1

   * - figure
     - tiles at their own run (``correlator_final2``)
     - tiles at zero (``top_nopower_ir``)
   * - total power
     - 286.6 mW
     - 192.7 mW
   * - top's drop, VDD
     - 5.82 mV at ``clkbuf_7_120__f_clk``
     - 5.82 mV at ``clkbuf_7_120__f_clk``
   * - top's drop, VSS
     - 5.65 mV at ``clkbuf_6_61_0_clk``
     - 5.65 mV at ``clkbuf_6_61_0_clk``
   * - drop at the tiles, VDD
     - 0.73 to 1.33 mV
     - 0.00 mV
   * - drop at the tiles, VSS
     - 1.89 to 2.29 mV
     - 0.00 mV
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL, levels

The worst points of both rails lie on clock buffers among the top's own cells
and do not move, so the tiles' current shows only at the tiles (the drop that
``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` give for each tile
instance). The drop figures would therefore not have exposed a missing tile.
The levels check does.

A zero entry for the tile in ``power.macro_mw`` stops the power check. The
scratch configuration ``build/scratch/correlator_tile_zero_mw.toml`` adds
``macro_mw.correlator_tile = 0.0`` under ``[power]``::

    signoff run build/scratch/correlator_tile_zero_mw.toml --only power -j 2 --out build/signoff/top_zero_mw
    ERROR power        0 of 1 items passed, 310 s
            error run: power.macro_mw: correlator_tile must be a macro of the layout, with a power above zero
    SIGNOFF FAIL correlator_tile_zero_mw (not signed off): 0 passed; failed: power; ...

Not run
-------

The whole top was not run again. Both scratch configurations stay under
``build/scratch`` and were not committed.
