Top signed off on the ECO'd tile of the clean build
===================================================

The top of the clean build of ce777d4 (record ``clean-signoff-third``) was
taken onto the ECO'd tile of record ``tile-eco-clean``, made from the closed
tile of 2729837, whose final database is byte for byte that of ce777d4's
build. ``make eco-top eco-top-count`` ran at commit bbbf324 in a scratch
checkout that named those folders, and then the whole sign-off of
``signoff/correlator_eco.toml`` with ``--record`` (folder
``build/signoff/correlator_eco``), since ``runs/signoff.csv`` held no rows
for this level yet.

Hold swaps
----------

Flat timing of the closed top on the ECO'd tile listed five endpoints under
1 ps of hold at FF. Two are registers of the top and took the RVT flavour;
three lie inside ``u_tile_1`` on the column bus from ``u_tile_0`` and have
no cell of the top on their path::

    swaps: NOT MENDED u_tile_1/column_out_data[62]$_SDFF_PP0_/D, hold -0.3 ps, not on a cell of the top
    swaps: u_bank_even_6.write_back[181]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, hold 0.4 ps
    swaps: u_bank_even_7.write_back[36]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, hold 0.7 ps

The ``count`` pins keep 53.9 ps of hold at FF on both tiles, and their worst
setup at SS went from 150.0 to 141.5 ps (``u_tile_0/count[6]``).

Sign-off
--------

::

    PASS  frozen       ... pins 0 changes, pin_order 0 changes, outline 0 changes, logic 0 changes
    SIGNOFF PASS correlator_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - top on the closed tile (``correlator``)
     - top on the ECO'd tile (``correlator_eco``)
   * - setup at SS
     - +18.67 ps
     - +18.67 ps
   * - hold at FF
     - +4.37 ps
     - +4.30 ps
   * - static drop, VDD and VSS
     - 0.87%, 0.82%
     - 0.87%, 0.82%
   * - power on the workload
     - 285.7 mW
     - 288.8 mW
   * - worst tile-input slew at SS
     - 69.1 ps
     - 68.7 ps

Flat timing
-----------

Flat timing on the ECO'd tile (``make flat-timing-eco``) passed setup
(+18.7 ps at SS in ``func``) and ``shift`` at SS, and failed hold at FF in
both modes by 0.3 ps on the same column-bus class that the closed tile
shows at -0.7 ps (``flat_timing_fast_hold``)::

    func   FF          202.4       -0.3  FAIL
    shift  FF         5350.7       -0.3  FAIL

The ECO'd level is therefore signed off, and flat timing across it stays a
listed miss.

