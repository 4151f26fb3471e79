Second make signoff from a clean checkout
==========================================

``make signoff`` ran from a fresh clone of commit 7b61014, with an empty
HOME, on the 130.68 um tile (record ``tile-outline-restitch``), the tap
masks mapped apart from the multipliers (record ``four-state-netlists``)
and the pins placed from the pin order files. It started at 04:40 UTC. The
tile's build took 1,860 s and the top's 8,004 s, of which ``5_eco`` and
``5_eco3`` took about 38 minutes each.

Tile
----

.. list-table::
   :header-rows: 1

   * - figure
     - frozen tile (clean build of 34ead96)
     - this build
   * - outline
     - 49.032 x 119.340 um
     - 49.032 x 130.680 um
   * - utilization at the end (``make check-final-tile``)
     - 62.4% (fail)
     - 57.0%, 3,432.5 um2 in 6,024.0 um2 (pass)
   * - hold buffers, and those ahead of SI pins
     - 1,064, 642
     - 553, 66
   * - chain lengths
     - 920, 921, 920, 921
     - 920, 921, 920, 921
   * - SLVT share
     - 8.9%
     - 8.5%
   * - setup at SS (sign-off)
     - +10.3 ps
     - +0.75 ps, ``history_odd_rd[2]`` to ``current2_0[5]``
   * - hold at FF (sign-off)
     - +2.9 ps
     - +3.5 ps
   * - static drop, VDD and VSS
     - 0.42%, 0.52%
     - 0.40%, 0.49%
   * - power on the workload
     - 11.74 mW
     - 11.67 mW
   * - register clock, port skew at SS
     - 5.3 ps
     - 14.2 ps (limit 47.05 ps)

The tile's whole sign-off in ``make signoff`` passed every design check and
failed only ``record``, whose figures were those of the frozen tile::

    FAIL  record       12 of 16 items passed, 0 s
    SIGNOFF FAIL correlator_tile (not signed off): 25 passed; failed: record

A second whole run with ``--record`` on the same build (folder
``build/signoff/tile_record``) gave ``SIGNOFF PASS correlator_tile: 25
passed`` and wrote the tile's rows of ``runs/signoff.csv``.

The tile's setup margin fell from +10.3 to +0.75 ps. Global routing read
+24.9 ps, the flow's timer +7.8 ps on the extracted wires and sign-off
+0.75 ps, all on the path from ``history_odd_rd[2]`` on the south edge to
``current2_0[5]`` by the north pins, whose input buffer drives 25 fF::

     1   25.0  111.4   35.2  561.3 v input2399/Y (BUFx2_ASAP7_75t_SL)
     1    1.8   23.3  117.4  678.6 v _21348_/Y (AND2x2_ASAP7_75t_R)

The routed ECO swapped threshold voltage only below 3 ps of margin, so it
left this path alone. With 12 ps (commit 9490c90) it swaps ``_21348_`` to
SLVT and the flow's timer reads +20.3 ps on the same routes; that is in the
next clean build, not in this one.

Top
---

.. list-table::
   :header-rows: 1

   * - figure
     - this build
   * - die
     - 524.448 x 358.020 um, 187,763 um2 (goal at most 188,000), 1.465:1
   * - channels, keep-out
     - 9.86 um, keep-out clear of cells, pins and routed wires
   * - SLVT share
     - 3.0%
   * - SRAM input hold at FF, after the tree's repair
     - +4.3 ps worst over the 16 banks (``u_bank_odd_4``)
   * - port registers moved by ``5_eco3``
     - 4, with 4 hold buffers
   * - flow's timer after ``6_final``
     - setup +0.9 ps at SS, hold +3.4 ps at FF
   * - scan chains
     - eight chains of the top and four in each tile (920 and 921 flops),
       shift simulation passes on every chain
   * - history loop latency
     - 5 cycles at all 16 banks

The top's setup in the flow fell from +34.4 to +0.9 ps. The worst path runs
from ``readout_ready`` to ``readout_data[52]`` through four hold buffers
that ``5_eco`` put on the input for hold at FF.

``make check-final-top`` failed one item::

    check: FAIL tile_clock_slow: tile registers up to 63.9 ps from the top's register mean of 489.1 ps (u_tile_4), limit 47.0 ps

At FF the tiles' registers lie within 30.0 ps of the mean, and at SS they
lie 2 to 64 ps after it. The top's clock chains to the tile pins are tuned
so both corners fit, and the new tile's registers spread over 30.6 ps at SS
(169.6 to 200.2 ps from its clock pin) where the frozen tile's spread was
narrower, so the SS window no longer fits in 47 ps.

The top's whole sign-off ran for 3,426 s and failed three checks::

    fail setup/func/SS: -0.000187 ns (at least 0), readout_ready to readout_data[52]$_DFFE_PP_/D; 1 of 29494 endpoints miss, by 0.000187 ns in all
    fail slew/func/SS: 1 pins over; worst u_tile_7/control_valid 0.09302 ns (at most 0.08)
    SIGNOFF FAIL correlator (not signed off): 26 passed; failed: slack, electrical, record

Hold at FF read +3.4 ps, the static drop 0.95% on VDD (6.68 mV) and 0.89%
on VSS (6.20 mV) with each tile at its own run's power, the power 285.9 mW,
and DRC, LVS, clocks (port registers within 34.1 ps of the mean) and levels
passed. The setup miss lies on the path that ``5_eco`` gave four hold
buffers, and the slew on one tile input of the east tile. Both need a last
threshold-voltage and sizing round on the routed top after ``5_eco3``,
which is not written yet. ``record`` failed on the moved die area and setup
figures.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``four_state_rtl``, ``reset_race``
     - pass
   * - ``check_final_tile``
     - pass (utilization 57.0%, SLVT 8.53%, pins against the pin order
       file, tile clock window)
   * - ``scan_shift_tile``, ``scan_shift_top``
     - pass
   * - ``check_loop``
     - pass, 5 cycles
   * - ``check_final_top``
     - fail, ``tile_clock_slow`` as above
   * - ``flat_timing`` (both levels' sign-off netlists and SPEF)
     - fail: func SS setup -0.2 ps at the top's ``readout_ready`` to
       ``readout_data[52]``, the sign-off's miss; tile paths +34.6 ps and
       boundary paths +87.6 ps at SS; func FF hold +0.6 ps; shift passes at
       SS and FF (setup +5,084 and +5,393 ps, hold +3.4 and +0.6 ps)
   * - ``four_state_gates`` (final netlists of both levels)
     - pass: 7,184 cycles checked, 852 words with 4 headers read, the same
       as the RTL run, in 923 s of simulation
   * - ``handoff``
     - fail, as it should: the hand-off takes only levels whose sign-off
       ended PASS (``handoff: FAIL build/signoff/correlator ended FAIL, not
       PASS``)

``make signoff`` ended with ``signoff: 9 passed, 5 failed``.
