Top: tile clock alignment by chain flavour, a trial
===================================================

The clean build of ce777d4 (record ``clean-signoff-third``) left two misses
that both come from the tiles' clock arrivals: ``check-final-top`` read
tile registers up to 61.5 ps after the top's register mean at SS
(``top_tile_clock_slow``), and flat timing read -0.7 ps of hold at FF from
``u_tile_0`` to ``u_tile_1`` on the column bus, where ``u_tile_1`` is the
latest tile at FF (``flat_timing_fast_hold``).

Trial
-----

A scratch copy of that build's ``5_eco3.odb`` was run through a variant of
``5_eco4`` that, ahead of its setup repair, climbs each tile's clock chain
from the tile's ``clk`` pin while a net has only the chain's own load, and
gives each buffer one flavour faster (RVT to LVT, LVT to SLVT), one swap at
a time, until the tile's latest register lies within 42 ps of the mean at
SS. A swap was undone, and the tile left, if it took the tile's earliest
register at FF past -42 ps, the design's hold at FF under 3 ps or setup
under 5 ps. The window of each tile is its clk pin's arrival plus the
``min_clock_tree_path`` and ``max_clock_tree_path`` of its views, as in
``check-final-top``. ``6_final``, ``check-final-top`` and flat timing at SS
and FF then ran on the trial. The variant was not committed to the flow.

::

    eco: u_tile_1 at SS +9.8 to +50.9 ps, then -0.4 to +40.6 ps; at FF +9.9 to +30.6 ps, then +6.3 to +27.0 ps
    eco: u_tile_4 at SS +19.6 to +60.6 ps, then -0.0 to +41.0 ps; at FF -23.3 to -2.5 ps, then -28.3 to -7.6 ps
    eco: u_tile_7 kept u_tile_7_clock_chain_7 as BUFx4_ASAP7_75t_L: FF -17.0 ps, hold 3.5 ps, setup 21.9 ps after the swap
    eco: u_tile_7 at SS +18.3 to +59.3 ps, then +14.1 to +55.1 ps; at FF -14.8 to +6.0 ps, then -16.0 to +4.8 ps
    report: 5_eco4 tile_chain_swaps 16

.. list-table::
   :header-rows: 1

   * - figure
     - clean build of ce777d4
     - trial
   * - tile registers from the mean at SS (``check-final-top``)
     - up to 61.5 ps (``u_tile_4``)
     - up to 55.1 ps (``u_tile_7``), the other seven within 42 ps
   * - the same at FF
     - within 30.6 ps
     - within 29.6 ps
   * - flat hold at FF, both modes
     - -0.7 ps, ``u_tile_0`` to ``u_tile_1`` column bus
     - -1.0 ps, ``u_tile_7`` history output to ``u_bank_even_7.write_back[51]``
   * - flat setup at SS, ``func``
     - +18.7 ps
     - +18.7 ps
   * - hold at FF, flow's timer
     - +3.7 ps
     - +3.5 ps

Outcome
-------

The swaps mend the column-bus hold and bring seven tiles inside the bound
at SS, but ``u_tile_7`` stops at +55.1 ps, because its next swap took hold
at FF under the floor, and its earlier clock moves the thin hold of its
history write outputs into the top's ``write_back`` registers below zero in
flat timing. Those paths need slower top registers or delay at the same
time, which the tile's views alone do not show: the top's own timer read
+3.5 ps there. Both misses therefore stay listed. The next attempt should
tune the tile chains at both corners in ``4_cts`` and hold the history
write paths to flat timing's margin, rather than swap after the route.
