Top power: gated bank registers and a designed clock tree
=========================================================

Release 1.0 draws 285.8 mW at TT on the workload. This record gives the
sign-off's breakdown of that figure, the saving expected from each measure
before the rebuild, and the first builds of the top with the gated RTL
(commit da099f1 and after) and the clock tree designed from the floorplan
(``flow/correlator/4_cts.tcl`` from a2525c7).

Breakdown of release 1.0
------------------------

The top of commit 89cb079 was built again from a fresh clone with its own
tile, and ``signoff run --only parasitics,power`` judged it. The tile's own
run gave 11.669 mW, its release figure. The top's run read no tile run, so
its ``power_mw`` of 192.46 mW leaves out the eight tiles' 93.35 mW, and the
sum is release 1.0's 285.8 mW. ``scripts/power_breakdown.py`` splits the
instance table by part, and ``scripts/hold_buffer_table.tcl`` classes each
hold buffer by the loads at the end of its run.

.. list-table::
   :header-rows: 1

   * - group (sign-off figure)
     - release 1.0 (mW)
   * - ``clock_power_mw``
     - 14.47
   * - ``sequential_power_mw``
     - 23.61
   * - ``combinational_power_mw``
     - 8.83
   * - ``macro_power_mw`` (16 SRAMs, their models and 6 mW each)
     - 145.55
   * - tiles (eight of the tile's own run)
     - 93.35
   * - ``power_mw`` with the tiles
     - 285.81

.. list-table::
   :header-rows: 1

   * - part of the top
     - cells
     - power (mW)
   * - SRAM models (Liberty, without the 6 mW each)
     - 16
     - 49.55
   * - bank read-data registers (``read_inverted``)
     - 4,096
     - 11.46
   * - bank write-back registers (``write_back``)
     - 4,096
     - 9.22
   * - FIFO storage registers
     - 960
     - 1.25
   * - clock leaf buffers (``clkbuf_leaf_*``)
     - 1,126
     - 8.67
   * - other tree buffers (``clkbuf_*``)
     - 222
     - 2.92
   * - macro clock chains
     - 139
     - 1.04
   * - dummy loads (``clkload*``)
     - 950
     - 1.80
   * - hold buffers
     - 7,543
     - 4.06
   * - feeder registers
     - 336
     - 0.73
   * - other registers
     - 731
     - 0.94
   * - other logic
     -
     - 4.81

The top's own cells draw 46.9 mW. Of the 7,543 hold buffers, 4,622 delay
SRAM inputs (2.86 mW), 1,142 the write-back registers (0.51 mW), 1,055
other registers and 815 other logic; 285 of them came from ``5_eco3``. The
SRAMs were clocked 50 ps ahead of the register mean at SS, about 33 ps at
FF, against their 50 ps of hold at every corner.

Expected savings
----------------

Each estimate was taken from the tables above before the gated top was
built.

.. list-table::
   :header-rows: 1

   * - measure
     - basis
     - expected saving (mW)
   * - gated bank registers
     - half of 20.68 mW, since each register loads every other cycle
     - 10.3
   * - designed tree
     - gated leaves at half rate, fewer buffers, no dummy loads (14.43 mW of
       tree cells and loads)
     - 8.4
   * - SRAM lead held at FF
     - most of the SRAM-input and write-back hold buffers (3.37 mW)
     - 3.0
   * - gated FIFO storage
     - its registers, their recirculating multiplexers and their leaves
     - 2.0
   * - all
     -
     - 23.7, to about 262 mW
