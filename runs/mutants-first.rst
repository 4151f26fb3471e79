First mutant runs
=================

``signoff run --only mutants`` was run at commit 8b5f3da on both levels.
Both passed the bars (26 of 30 over all modules and 14 of 20 in control
logic).

.. list-table::
   :header-rows: 1

   * - level
     - caught, all modules
     - caught, control logic
     - run time
   * - tile
     - 27 of 30 (90%)
     - 18 of 20 (90%)
     - 172 s
   * - top
     - 27 of 30 (90%)
     - 15 of 20 (75%)
     - 594 s

Survivors at the tile: a stuck valid in the level-2 normalization increment
(``correlator_tile.v:195``), the level-1 gate enable stuck open
(``correlator_tile.v:215``), bit 33 of an accumulator's restart value, and two
changes to the reset of the level-1 and level-2 gate enables
(``correlator_tile.v:216``). Survivors at the top: bit 29 of a shadow, bit 14
of the header's frame count, the reset of a tile's level-2 register, and five
changes in ``config_sync`` (the request and load conditions of the
configuration transfer and the status hold-off counter). The answers to these
survivors, better tests or a reason why no port shows them, are recorded in
the next mutant record.
