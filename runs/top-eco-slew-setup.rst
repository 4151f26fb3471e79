Top: tile-input drive in 5_eco3 and a last VT stage
===================================================

The clean build of commit 7b61014 (record ``clean-signoff-second``) failed
the top's sign-off on two items, both after the last route of ``5_eco3``:

::

    slack       setup -0.000187 ns at SS, readout_ready to readout_data[52]$_DFFE_PP_/D
    electrical  slew/func/SS: 1 pins over; worst u_tile_7/control_valid 0.09302 ns (at most 0.08)

The flow's own timer on the final database read the same slew (93.02 ps) and
+0.9 ps of setup on the same path, so both were visible before sign-off.

Causes
------

``u_tile_7/control_valid`` is driven by ``wire12071`` (``BUFx2_ASAP7_75t_L``),
the last repeater that ``repair_design`` placed at global route, through
10.7 fF of routed wire. Repair at global route keeps 20% of slew margin, so
its estimate was under 64 ps, but the routed wire gives 78.8 ps at the driver
and 93.0 ps at the pin. The setup path runs from the ``readout_ready`` input
through four hold buffers that ``5_eco`` placed for input hold, an ``OR2``
and ``place4268`` (``BUFx2``, fanout 27, 104 ps of slew) to the output
register's D pin. ``5_eco2`` speeds up port paths but leaves hold buffers in
their flavour, and ``5_eco3``'s full route of every net took the last ps.

Fix
---

- ``5_eco3`` reads the tile's input limits (``max_transition`` of each pin in
  the tile's slow view) and, for every tile input above 90% of its limit on
  the extracted wires at SS, gives the driver the next size of its function
  with at least twice the drive, in SLVT, if every load of the net keeps
  15 ps of hold at FF. The stage then legalizes the resized cells with the
  new hold buffers and routes every net again, as before.
- A new stage ``5_eco4`` extracts ``5_eco3``'s wires, repairs setup by
  threshold voltage alone with an 8 ps margin, and puts back the old flavour
  of any swapped cell on a hold path under 3 ps at FF (or under the hold it
  found, if lower). The swaps are saved from a fresh session, as in
  ``5_eco2``, so no net is routed again. ``6_final`` opens ``5_eco4``.

Trial on the 7b61014 build
--------------------------

Both stages were run in a scratch build on copies of that build's
``5_eco2.odb`` and ``5_eco3.odb``, with its tile views, followed by
``6_final``. No sign-off was run on the trial; the figures are the flow's.

::

    eco: u_tile_7/control_valid slew 93.0 ps of 80.0, wire12071 from BUFx2_ASAP7_75t_L to BUFx4_ASAP7_75t_SL
    report: 5_eco3 drivers_resized 1
    report: 5_eco3 router_violations 0
    eco: setup 0.9 ps at SS, hold 4.2 ps at FF before, hold floor 3.0 ps
    [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
    eco: applied hold12078 BUFx2_ASAP7_75t_SL

.. list-table::
   :header-rows: 1

   * - figure (flow's timer, final database)
     - 7b61014
     - trial
   * - setup at SS
     - +0.9 ps
     - +20.1 ps
   * - hold at FF
     - +3.4 ps
     - +3.4 ps
   * - slew over the limit
     - 1 pin (93.0 ps, 80 ps limit)
     - none
   * - ``5_eco3`` wall time
     - 2,218 s
     - 2,514 s
   * - ``5_eco4`` wall time
     - n/a
     - 62 s

The first clean build with both stages is recorded in
``clean-signoff-third``.
