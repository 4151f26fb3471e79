Whole sign-off run of the second routed top
===========================================

``signoff run signoff/correlator.toml -j 6 --record`` ran on the top of
record ``top-route-second`` (commit 98f1aed, ``6_final`` from ``5_eco``),
after the tile's own whole run had given SIGNOFF PASS on its GDS. After
about an hour the run was stopped while its ``routing`` check ran, so that
the ECO's route could have the memory; ``routing``, ``levels``, ``goals`` and
``record`` gave no verdict, and the run none.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, structure, design, equiv, bench, coverage, crossings,
       gatesim, placement, rtl, mutants, parasitics, electrical, corners,
       constrained, sdc, exceptions, power, grid, macros, ir
     - pass
   * - slack
     - fail: setup -1.6 ps at SS from ``readout_ready`` to
       ``fifo_occupancy[4]`` (2 endpoints); hold -8.7 ps at FF in func and
       shift at 113 inputs of ``u_bank_even_2.u_sram.u_macro``
   * - clocks
     - fail: port skew 58.0 ps at SS, 52.9 at TT, 49.5 at FF against
       47.05 ps; 18 of 163 port registers over at SS, the latest
       ``u_sensor_feeder.count_port[8]``
   * - lvs
     - fail ``gds/wires``: 6 database wires on M2 missing from the GDS
   * - drc
     - fail: V1.M2.EN.2 (16,088), M3.S.6 (1,070), M2.S.6 (105), V1.S.3
       (6), M4.S.2 (2), and the same 6 wires

The electrical and clock-slew misses of the first top are gone, as are the
crossing and constant-output entries and the grid's DRC rules.

Causes and fixes
----------------

The DRC and LVS misses come from the ECO stage, which saved its database
after ``extract_parasitics`` had dropped the router's patches from the
wires in memory. The stage now saves before it extracts, and copies the
routed database where nothing changed. This needs the ECO's route again.

The slack and port-skew misses are answered by the threshold-voltage stage
``5_eco2`` (commit ac5d8dc), which changes masters only:

.. list-table::
   :header-rows: 1

   * - figure, flow timing on extracted wires
     - before
     - after
   * - hold at ``u_bank_even_2``'s SRAM inputs, FF (ps)
     - -8.2
     - +4.0 (its clock chain in SLVT, 23 cells on its input paths one
       flavour slower)
   * - farthest port register from the mean (ps)
     - 58.0
     - 34.5 (22 leaf clock buffers in SLVT)
   * - setup WNS at SS (ps)
     - +14.1
     - +33.2 (5 gates on input port paths in SLVT)
   * - hold WNS at FF (ps)
     - -8.2
     - +3.7
