Clock chains to the top's macros
================================

On the first routed top the tiles' and SRAMs' clock pins were hung on the
register tree at the net whose arrival came nearest their lead (record
``top-cts-routed-abstract``). No tree net near some tiles arrived early
enough, so four tiles were clocked 82 to 106 ps late and the SRAMs from
90 ps early to 31 ps late::

    clock: 4_cts u_tile_4   clk pin 410.9 ps slow, ... +106.4 ps from the register mean at slow
    clock: 4_cts u_bank_even_7.u_sram.u_macro clk pin 540.0 ps slow, ... +31.2 ps from the register mean at slow

Flat timing of that top found hold misses at the tile pins (-3.4 ps at
``u_tile_0`` from ``scan_in[10]``, -3.2 ps at ``u_tile_4/row_word[180]``)
that the tile's timing view had hidden, and the final check put the tiles'
registers up to 105 ps from the top's.

Fix
---

Stage ``4_cts`` now drives each macro's clock pin from a chain of its own.
The chain starts at the nearest tree net that arrives at least 100 ps, and
0.4 ps per um of distance, ahead of the target, with a BUFx12 at that net's
pin and a BUFx12 repeater every 80 um. The other buffers stand beside the
macro's pin. The target is the register mean less the tile's mean
insertion (186.6 ps, the middle of its view's min and max clock tree arcs)
or less 50 ps for an SRAM. Up to five rounds measure every pin on legal
placements and add or remove one buffer per 30 ps of error. The register
mean is measured again in each round, because the chains load the tree.

Global routing
--------------

The first trial of ``5_groute`` on the new tree found 4,693 hold misses
(-98.7 ps at ``u_bank_even_3.write_back[93]``) and a setup miss of
-130 ps at ``u_tile_7/control_bank``. Timed on the same database::

    diag: placement register mean 498.0
    diag: placement u_tile_7 322.2
    diag: global_routing register mean 610.6
    diag: global_routing u_tile_7 324.0

The global-route estimate moves the register tree by 112 ps and the
chains by 2 ps, while the routed top's extracted tree had agreed with
placement within 16 ps (508.8 ps placed, 492.7 ps extracted). The repairs
of ``5_groute`` now use placement parasitics with clock wires on M5, as
at the tree, and a hold margin of 10 ps.

Results
-------

Figures at SS unless marked, from the trial in a scratch folder at the
committed scripts.

.. list-table::
   :header-rows: 1

   * - figure
     - hung on the tree
     - chains
   * - tile clock pins from their lead (ps)
     - -20.5 to +106.4
     - -11.6 to +10.7
   * - SRAM clock pins from the register mean (ps), target -50
     - -90.7 to +31.2
     - -60.9 to -35.9
   * - register mean (ps)
     - 508.8
     - 498.0
   * - port registers, farthest from the mean (ps)
     - 36.1
     - 46.8
   * - worst SRAM input hold at FF (ps)
     - 4.1
     - 4.4
   * - setup WNS after ``5_groute`` (ps)
     - 2.6 (global routes)
     - 7.5 (placement)
   * - hold WNS after ``5_groute`` (ps)
     - -7.1 (global routes)
     - 9.7 (placement)
   * - global-route overflow
     - 0
     - 0

The port registers now lie up to 46.8 ps from the mean, close to the
specification's 5% of the period (47.1 ps). The routed figures are in the
next record.
