Whole sign-off run of the third routed top
==========================================

The top was routed again from the same global route with the ECO that saves
before it extracts (commit e5338b7), then passed through ``5_eco2`` and
``6_final`` with the split of joined paths in the stream (commit 0d8ee04).
The ECO took the same decisions as in record ``top-route-second`` (17 chains
retuned, 3,600 cells added, 0 router markers), and ``5_eco2`` the same 55
threshold swaps.

``signoff run signoff/correlator.toml -j 6 --record`` (folder
``build/signoff/correlator``, commit 0d8ee04 with ``signoff/pending`` as of
ec3e892) ended::

    SIGNOFF FAIL correlator (not signed off): 25 passed; failed: drc, lvs, slack, clocks

Each of the four failed only on its row in ``signoff/pending``, under which
nothing failed any more::

    fail pending/gds/wires: nothing fails under the pending row correlator:lvs:gds/wires: remove the row
    fail pending/setup/func/SS: nothing fails under the pending row correlator:slack:setup/func/SS: remove the row
    fail pending/*: nothing fails under the pending row correlator:drc:*: remove the row
    fail pending/port_skew/*: nothing fails under the pending row correlator:clocks:port_skew/*: remove the row

Every other check passed, among them routing, levels and goals. The rows
were removed, and a second whole run on the same database (folder
``build/signoff/correlator_final``, commit aad728d) ended::

    SIGNOFF PASS correlator: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - second routed top
     - third routed top
   * - setup slack at SS (ps)
     - -1.6
     - +22.3
   * - hold slack at FF (ps)
     - -8.7
     - +3.5
   * - port registers farthest from the mean, SS (ps, limit 47.05)
     - 58.0
     - within the limit (29.4 in ``make check-final-top``)
   * - DRC rules beyond stock blocks
     - 5, and 6 wires missing
     - 0
   * - LVS
     - 6 wires missing
     - pass
   * - power at the workload (mW)
     - not recorded
     - 286.7
   * - timed endpoints
     - 59,200
     - 59,200

Own checks on this database
---------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make check-final-top``
     - pass: SLVT 4.13%, aspect 1.510:1, channels 9.86 um, keep-out clear,
       port registers within 29.4 ps (SS) and 34.5 ps (FF) of the mean,
       tile registers within 45.5 ps (SS) and 32.6 ps (FF) of the top's
       mean
   * - ``make check-loop``
     - pass: 5 cycles at all 16 banks
   * - ``make flat-timing``
     - fail: func SS setup -49.9 ps, TNS -134.3 ps, from
       ``u_window_control.g_tile[7].bank_tile`` into
       ``u_tile_7/current2_0[3]``; func FF hold +3.5 ps, shift passes at
       both corners
   * - ``make four-state`` on the final netlists
     - fail: ``readout_valid`` unknown from 3,911.7 ns (the reset race)
   * - ``make handoff``
     - 21 files: GDS, LEF, Liberty at three corners, netlist, SPEF and SDC
       of both levels

The flat-timing miss lies on a broadcast from the window control to the
east tile. One top wire takes 279.8 ps at SS::

    1   62.45   15.49   28.69  619.04 v place3902/Y (BUFx16f_ASAP7_75t_SL)
    5    8.21   60.33  279.81  898.85 v u_tile_7/input1850/Y (BUFx2_ASAP7_75t_SL)

On the first routed top the same path had +20.4 ps, because tile 7 was
then clocked 82 ps late. The tile's timing view gives the top +22.3 ps
overall, so the repairs of the top did not see the path. A repeater on that
wire, or a register stage ahead of the tile for the window controls, is the
fix; neither was made.
