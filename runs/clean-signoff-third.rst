Third make signoff from a clean checkout
=========================================

``make signoff`` ran from a fresh clone of commit ce777d4 with an empty
build folder. It started at 10:13 UTC. A first clone of 2729837 had stopped
in the top's placement (``FLW-0980``: one register of ``u_bank_odd_0`` 2.1 um
outside its strip after the single pull-back round on the new tile's views),
and ce777d4 pulls for up to three rounds. The tile's build took 1,845 s and
the top's 9,481 s (``5_eco`` 2,866 s, ``5_eco3`` 2,628 s, ``5_eco4`` 83 s).

This commit carries the tile's routed VT swap with a 12 ps margin, the top's
sizing of tile-input drivers in ``5_eco3`` and the last VT stage ``5_eco4``
(record ``top-eco-slew-setup``).

Tile
----

.. list-table::
   :header-rows: 1

   * - figure
     - clean build of 7b61014
     - this build
   * - outline
     - 49.032 x 130.680 um
     - 49.032 x 130.680 um
   * - utilization at the end (``make check-final-tile``)
     - 57.0%
     - 57.0%, 3,432.5 um2 in 6,024.0 um2
   * - hold buffers, and those ahead of SI pins
     - 553, 66
     - 553, 66
   * - SLVT share
     - 8.5%
     - 8.5%
   * - setup at SS (sign-off)
     - +0.75 ps, ``history_odd_rd[2]`` to ``current2_0[5]``
     - +13.25 ps, ``column_in_index[1]`` to ``column_out_data[12]``
   * - hold at FF (sign-off)
     - +3.5 ps
     - +3.5 ps
   * - static drop, VDD and VSS
     - 0.40%, 0.49%
     - 0.40%, 0.49%
   * - power on the workload
     - 11.67 mW
     - 11.67 mW

The tile's whole sign-off in ``make signoff`` gave ``SIGNOFF PASS
correlator_tile: 26 passed``, ``record`` included (the slack moved by
12.5 ps, within 2% of the period). The routed ECO swapped one cell
(``_21348_`` to SLVT), which took the flow's timer from +7.8 to +20.3 ps. A
second whole run with ``--record`` on the same build (folder
``build/signoff/correlator_tile_record``) gave ``SIGNOFF PASS
correlator_tile: 25 passed`` and wrote the tile's rows.

Top
---

The top's stages on the new tile views:

.. list-table::
   :header-rows: 1

   * - stage (flow's timer)
     - setup at SS
     - hold at FF
   * - ``4_place``
     - +31.5 ps
     - -19.2 ps (before the tree)
   * - ``4_cts``
     - +9.3 ps
     - +3.7 ps, SRAM inputs +3.7 ps
   * - ``5_groute``
     - +8.4 ps
     - +9.7 ps
   * - ``5_eco``
     - +9.3 ps
     - +1.7 ps
   * - ``5_eco2``
     - +18.2 ps
     - +4.3 ps
   * - ``5_eco3`` and ``6_final``
     - +21.9 ps
     - +3.7 ps

``5_eco3`` moved no port register (the tree and ``5_eco2``'s SLVT leaf
buffers left every one within 40 ps) and sized up three drivers of tile
inputs that read over 90% of their limit on the routed wires::

    eco: u_tile_4/count[6] slew 73.0 ps of 80.0, place4314 from BUFx3_ASAP7_75t_L to BUFx6f_ASAP7_75t_SL
    eco: u_tile_7/scan_in[1] slew 98.2 ps of 80.0, wire11965 from BUFx2_ASAP7_75t_L to BUFx4_ASAP7_75t_SL
    eco: u_tile_7/scan_in[3] slew 84.5 ps of 80.0, wire11964 from BUFx2_ASAP7_75t_L to BUFx4_ASAP7_75t_SL

and then routed every net again with 0 router markers. ``5_eco4`` found no
path under its 8 ps margin and swapped nothing. The final database shows no
slew over a limit in the flow's timer.

The top's whole sign-off in ``make signoff`` passed every check of the
design and failed only ``record``, whose area rows were the 119.34 um tile's
outline::

    FAIL  record       15 of 17 items passed, 0 s
            fail core_area_um2: 1.8586e+05, recorded as 1.8022e+05 (within 3.6e+03)
            fail die_area_um2: 1.8776e+05, recorded as 1.821e+05 (within 3.64e+03)
    SIGNOFF FAIL correlator (not signed off): 28 passed; failed: record

A whole run with ``--record`` on the same build, started beside it (folder
``build/signoff/correlator_record``), gave ``SIGNOFF PASS correlator: 28
passed`` and wrote the top's rows of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - clean build of 7b61014
     - this build
   * - setup at SS
     - -0.19 ps, ``readout_ready`` to ``readout_data[52]``
     - +18.67 ps, ``readout_ready`` to ``u_readout_fifo.read_select[12]``
   * - hold at FF
     - +3.4 ps
     - +4.37 ps
   * - worst slew at a tile input (SS)
     - 93.0 ps (over 80)
     - 69.1 ps, ``u_tile_6/scan_in[1]``
   * - port registers from the mean
     - 34.1 ps
     - 33.3 ps
   * - static drop, VDD and VSS
     - 0.95%, 0.89%
     - 0.87% (6.08 mV), 0.82% (5.75 mV)
   * - power on the workload
     - 285.9 mW
     - 285.7 mW
   * - DRC, LVS, router markers
     - clean, clean, 0
     - clean, clean, 0 (382 of 1,908 DRC windows)


Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state on the RTL, reset race
     - pass
   * - ``check-final-tile``, scan shift of the tile
     - pass
   * - four-state on the final netlists of both levels
     - pass
   * - scan shift of the top
     - pass, 2,000 bits a chain checked, 0 wrong
   * - ``check-loop``
     - pass, 5 cycles at all 16 banks
   * - ``check-final-top``
     - fail on ``tile_clock_slow`` only: tile registers up to 61.5 ps from
       the top's mean at SS (``u_tile_4``, +20 to +62 ps) against 47 ps; FF
       within 30.6 ps. Port registers at most 33.3 ps (SS) and 39.4 ps (FF)
       from the mean

Flat timing
-----------

Flat timing (``make flat-timing``, both levels' final netlists and the
sign-off's SPEF) failed hold at FF in both modes::

    flat: pass func SS setup 18.7
    flat: FAIL func FF hold -0.7
    flat: func FF hold TNS -0.8 ps over 4 endpoints
    flat: func FF hold boundary -0.7 ps, TNS -0.8 ps over 7286 endpoints, u_tile_0/column_out_data[62]$_SDFF_PP0_/QN to u_tile_1/column_out_data[62]$_SDFF_PP0_/D
    flat: func FF hold tile 3.8 ps, TNS 0.0 ps over 56146 endpoints
    flat: func FF hold top 4.4 ps, TNS 0.0 ps over 20617 endpoints

The failing paths run along the column bus between abutting tiles, from
``u_tile_0``'s output register through its output buffer straight into
``u_tile_1``'s input buffer, with no cell of the top. ``u_tile_0``'s
register is clocked at 291.2 ps at FF and ``u_tile_1``'s chain comes off
another branch of the top's tree, about 30 ps later, which the tile's views
carry only as one arc per pin. The top's sign-off reads the design's worst
hold at +4.37 ps. The build of 7b61014 read +0.6 ps here. The miss is listed
as ``flat_timing_fast_hold`` in ``signoff/pending``; mending it needs the
late tiles' chains earlier at FF, which is also what ``top_tile_clock_slow``
asks for at SS.

Hand-off
--------

The hand-off step of this ``make signoff`` took the closed levels, wrote
the top's views and then refused the top, as it should::

    handoff: correlator_tile from build/correlator_tile, signed off in build/signoff/correlator_tile (PASS)
    handoff: FAIL build/signoff/correlator ended FAIL, not PASS

``make signoff`` ended with 10 steps passed and 4 failed: the top's sign-off
(``record`` only), flat timing, the hand-off and ``check-final-top``. The
steps took: tile build 1,845 s, top build 9,481 s, tile sign-off 985 s, top
sign-off 4,068 s, flat timing 438 s, four-state on the netlists 1,205 s,
scan shift of the top 613 s.
