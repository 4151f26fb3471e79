Top on the ECO'd tile
=====================

The top was built again on the broadcast-register ECO'd tile by ``make eco-top
eco-top-count``, in 8 min 42 s from the copy at commit ce7792b and again from
the swaps on at e1d0631. The inputs were the closed top of the clean ``make
signoff`` at commit 7b61014 (its ``6_final.odb``, netlist and SPEF, and its
sign-off folder) and the ECO'd tile made from the closed tile of that build
(record ``tile-eco-closed``, its ``6_final.gds``, views and sign-off folder).
No stage of either level's flow was run. The checks below ran on an earlier
build of the same branch whose database, netlist, DEF and Liberty files are
the same bytes (database SHA-256 ``69fe625c``). Every figure here is from that
pair.

What was built
--------------

``build/correlator_eco`` holds the closed top's database with five
threshold-voltage swaps, its GDS streamed again with the ECO'd tile's layout,
and the top's LEF and Liberty written against the ECO'd tile's views, one
corner a session. The LEF equals the closed top's. The Liberty files differ
from the closed top's in about 210 lines a corner (the tile's area and the
arcs through its pins).

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - peak memory
   * - flat timing of the closed top on the ECO'd tile, ``func`` and ``shift`` at FF
     - 189 s
     - 2.9 GB a session
   * - hold swaps (``eco/correlator/hold_swaps.tcl``)
     - 30 s
     - 2.1 GB
   * - views, slow, typical and fast
     - 65, 55 and 56 s
     - 3.1, 2.6 and 2.6 GB
   * - GDS stream
     - 26 s
     - 2.1 GB

Flat hold at the tile's outputs
-------------------------------

Flat timing of the closed top on the ECO'd tile's netlist and sign-off SPEF
failed hold at FF in both modes, on three paths from the tile's history
write pins into the top's write-back registers::

    flat: func FF hold boundary -1.7 ps, TNS -2.2 ps over 7767 endpoints, u_tile_7/u_history_0.shifted_inverted[52]$_DFF_P_/QN to u_bank_even_7.write_back[52]$_DFF_P_/D

On the closed tile the same run read +0.6 ps there. The top's timer on the
tile's Liberty reads the path at +3.3 ps, so the top's own sign-off would not
have seen it. Every endpoint under 1 ps is a top register, so the five
registers under that floor were swapped from ``SDFHx1_ASAP7_75t_L`` to
``SDFHx1_ASAP7_75t_R``. The swap keeps the footprint and pins, and no wire
was routed again::

    swaps: u_bank_even_7.write_back[52]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, hold -1.7 ps
    swaps: u_bank_even_7.write_back[54]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, hold -0.3 ps
    swaps: u_bank_even_6.write_back[133]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, hold -0.3 ps
    swaps: u_bank_even_7.write_back[106]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, hold 0.0 ps
    swaps: u_bank_even_3.write_back[99]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, hold 0.9 ps

``make flat-timing-eco`` then timed the swapped netlist with the ECO'd
tile's sign-off folder. The top's sign-off folder of the ECO'd top did not
exist yet, so the run took the closed top's SPEF (``FLAT_ECO_TOP_SIGNOFF=
build/signoff/correlator``), which holds the same wires. Worst slack in ps:

.. list-table::
   :header-rows: 1

   * - flat run
     - setup ``func`` SS
     - hold ``func`` FF
     - hold ``shift`` FF
     - worst hold at FF by class (tile, boundary, top)
   * - closed top on the closed tile (clean ``make signoff`` of 7b61014)
     - -0.2
     - +0.6
     - +0.6
     - +3.8, +0.6, +4.0
   * - closed top on the ECO'd tile
     - -0.2
     - -1.7
     - -1.7
     - +4.1, -1.7, +4.0
   * - swapped top on the ECO'd tile
     - -0.2
     - +1.1
     - +1.1
     - +4.1, +1.1, +4.0

The setup miss of 0.2 ps is the closed top's own port path (``readout_ready``
to ``readout_data[52]``), which the ECO does not touch. Setup inside the
tiles fell from +34.6 to +17.2 ps on the ECO'd tile, and ``shift`` at SS
passed.

Load and hold on the ``count`` pins
-----------------------------------

``make eco-top-count`` times the top in sta with the tile as its Liberty
view, the closed top on the closed tile against the swapped top on the
ECO'd tile, both on the closed top's sign-off SPEF. Capacitance is the fast
view's and the slack the worst of the eight tiles:

.. list-table::
   :header-rows: 1

   * - pin
     - capacitance, closed
     - capacitance, ECO'd
     - hold FF, closed
     - hold FF, ECO'd
     - setup SS, closed
     - setup SS, ECO'd
   * - ``count[0]``
     - 0.9973 fF
     - 0.9972 fF
     - 58.5 ps
     - 57.4 ps
     - 217.0 ps
     - 204.5 ps
   * - ``count[1]``
     - 1.0352 fF
     - 1.0153 fF
     - 49.5 ps
     - 50.4 ps
     - 207.9 ps
     - 204.7 ps
   * - ``count[2]``
     - 0.8086 fF
     - 0.8012 fF
     - 56.9 ps
     - 54.5 ps
     - 237.1 ps
     - 236.6 ps
   * - ``count[3]``
     - 0.9461 fF
     - 0.8754 fF
     - 52.4 ps
     - 50.5 ps
     - 307.0 ps
     - 279.9 ps
   * - ``count[4]``
     - 0.8818 fF
     - 0.8717 fF
     - 53.7 ps
     - 52.7 ps
     - 250.6 ps
     - 239.7 ps
   * - ``count[5]``
     - 0.8355 fF
     - 0.8391 fF
     - 57.6 ps
     - 60.0 ps
     - 187.2 ps
     - 165.1 ps
   * - ``count[6]``
     - 0.7598 fF
     - 0.7598 fF
     - 53.1 ps
     - 53.6 ps
     - 174.0 ps
     - 155.6 ps
   * - ``count[7]``
     - 0.7553 fF
     - 0.7539 fF
     - 54.0 ps
     - 53.9 ps
     - 299.8 ps
     - 284.7 ps

The ``count`` paths keep about 50 ps of hold, far from the few ps that the
review feared, and their setup lost up to 27 ps of a margin of 150 ps or
more. In the same sessions the worst hold of the whole top stayed at +4.0 ps
(``u_bank_even_7.write_back[57]`` into its SRAM), and the worst setup stayed
at +1.4 ps. Without the swaps the ECO'd side read +3.3 ps of hold
(``u_tile_7/history_even_wr[52]`` into ``write_back[52]``). This timer reads
the port path 1.6 ps better than the sign-off (+1.4 against -0.19 ps).

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``signoff run signoff/correlator_eco.toml --only lock,design,frozen,macros``
       (``build/signoff/topeco_try``, 446 s at ``-j 4``, 8.8 GB peak)
     - PARTIAL, with design, frozen and macros passed (lines below)
   * - ``signoff run signoff/correlator_eco.toml --only slack,electrical``
       (``build/signoff/topeco_timing``, 994 s at ``-j 4``, 7.1 GB peak)
     - FAIL on the closed top's own two misses (lines below)
   * - ``signoff run signoff/correlator_eco.toml --only drc,lvs``
       (``build/signoff/topeco_decks``, 3,938 s at ``-j 4``, 18.1 GB peak)
     - PARTIAL, with drc and lvs passed (lines below)
   * - ``signoff run signoff/correlator_eco.toml --only lock,design``, the
       new step of ``scripts/run_ci.sh`` run by hand
     - PARTIAL, design passed in 49 s
   * - ``make eco-top-check-gds``, the tile cell of the streamed top against
       the ECO'd tile's GDS
     - PASS, 377,140 instances and 241,105 shapes each
   * - ``make eco-top-check-gds-negative``, the closed top's GDS
     - rejected (373,193 instances in its tile cell)
   * - ``make eco-top-views-negative``, a session that also reads the closed
       tile's fast Liberty
     - rejected (``FLW-0985``)
   * - ``make eco-top-count-negative``, a session that lost
       ``u_tile_3/count[5]``
     - rejected (63 count pins)
   * - ``make eco-top-swaps-case``, a list with a top register, a tile
       register and an SRAM pin
     - PASS, one swap and the other two named as not mended

The sign-off's partial run read (the ``lock`` line, N/A since the clone
held no lock to compare, is left out)::

    PASS  design       14 of 14 items passed, 45 s
    PASS  frozen       4 of 4 items passed, 237 s
    PASS  macros       11 of 11 items passed, 440 s

The timing run failed on the same two items as the closed top's whole run.
Setup and hold in ``func`` and hold in ``shift`` read the same worst figures
at every corner, with hold at FF at +3.978 ps on the SRAM path. Output setup,
pulse width and setup in ``shift`` moved by 0.1 to 12.7 ps, each with more
than 90 ps to spare::

    FAIL  electrical   11 of 13 items passed, 991 s
            fail slew/func/SS: 1 pins over; worst u_tile_7/control_valid 0.09299 ns (at most 0.08)
            fail slew/shift/SS: 1 pins over; worst u_tile_7/control_valid 0.09299 ns (at most 0.08)
    FAIL  slack        35 of 36 items passed, 992 s
            fail setup/func/SS: -0.000187 ns (at least 0), readout_ready to readout_data[52]$_DFFE_PP_/D; 1 of 29494 endpoints miss, by 0.000187 ns in all

The deck run read the streamed GDS against the swapped database. The tile
is traced to its pins there, and its inside rests on its own run::

    PASS  lvs          7 of 7 items passed, 685 s
            note: traced to their pins, and not checked inside: correlator_tile
    PASS  drc          3 of 3 items passed, 3934 s
            note: the deck ran on 382 of the die's 1908 windows; --seed draws others

Both timing misses lie in the closed top of 7b61014, which the build of 2729837
addresses in its own stages. Frozen counted 5 cells resized and none added, removed or moved, and no net
rerouted. Macros found no difference between the ECO'd tile's LEF, Liberty
and model.

What was not run
----------------

- The whole sign-off of ``signoff/correlator_eco.toml``, so its
  ``levels``, ``ir``, ``routing`` and function checks on the ECO'd tile are
  not known, and the deck saw 382 of 1,908 windows. Its
  ``levels`` check will fail until the ECO'd tile's own run passes, and that
  run of record ``tile-eco-closed`` failed on ``record``.
- ``make handoff`` from the ECO'd folders, which needs both whole runs.
- ``make signoff`` with the new steps, and ``scripts/run_ci.sh``.
- The swaps rest on this pair. The build of 2729837 has a new top and a new
  ECO'd tile, so its registers under the floor may differ. An endpoint inside
  a tile or on an SRAM is only listed as not mended, and flat timing of the
  swapped top then fails on it.
