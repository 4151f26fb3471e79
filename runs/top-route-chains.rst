First top routed with clock chains
==================================

The top with the clock chains of record ``top-cts-chains`` (commit b60ddd8)
was routed by ``make top-final``. The detailed route took 2,437 s at a peak
of 19.5 GB and left no router marker. The ECO stage's first timing of the
extracted wires then read::

    report: 5_eco_before setup_wns_ps -108.7
    report: 5_eco_before setup_tns_ps -741.2
    report: 5_eco_before hold_wns_ps -35.6
    [INFO RSZ-0046] Found 2372 endpoints with hold violations.

Two causes
----------

The setup miss lies on an SRAM address broadcast. One repeater's wire took
269.5 ps at SS::

    1   4.5   39.6  269.5 1157.0 v place3665/Y (BUFx5_ASAP7_75t_L)
                 190.5   59.3 1471.5 v u_bank_even_6.sram_address[5]$_DFF_P_/D

``5_groute`` had repaired this design on placement parasitics, which
leave out the detours of long routes. On the first routed top, repaired on
the global routes, the same stage had left setup at +25.1 ps after routing.

The hold misses start at the tiles' outputs, for example
``u_tile_6/history_even_wr[218]`` into ``u_bank_even_6.write_back[218]``.
On extracted wires the tile chains came out faster than placement had
estimated them, because their long wires were routed above M5:

.. list-table::
   :header-rows: 1

   * - macro clock pins
     - error at SS (ps)
     - error at FF (ps)
   * - tiles
     - -20.5 to -38.9
     - -37.0 to -53.5
   * - SRAMs (target 50 ps early)
     - -22.4 to +21.1
     - -22.4 to +19.6

Fixes
-----

- ``5_groute`` repairs slew and setup on the global routes again and only
  hold on placement parasitics, where the tree and the chains agree.
- ``4_cts`` aims the tile chains 38 ps late on placement estimates, the
  mean error of the tiles over both corners.
- ``5_eco`` measures every chain on the extracted wires first and adds or
  removes a BUFx4 ahead of the chain's last buffer for every 17 ps of mean
  error. A trial on this database asked for 2 or 3 more buffers at each
  tile and one more or one fewer at 9 SRAMs, and the repairs that followed
  added 2,065 cells.

This database was kept in a scratch folder and not finished. Its grid and
SRAM stream still carry the DRC faults of record ``top-signoff-first``.
