Top: tile clock alignment and edge hold in 5_eco3
=================================================

The clean build of ce777d4 (record ``clean-signoff-third``) left two own
checks failing, both from the tiles' clock arrivals: ``check-final-top`` read
tile registers up to 61.5 ps after the top's register mean at SS against
47.0 ps (``top_tile_clock_slow``), and flat timing read -0.7 ps of hold at FF
on the column bus from ``u_tile_0`` to ``u_tile_1``
(``flat_timing_fast_hold``).

Cause
-----

The tile offsets were read stage by stage on that build's databases with
their extracted wires (own script, not committed). At ``5_eco`` the eight
tiles lay within 50.9 ps at SS. ``5_eco2`` then gave late port registers
SLVT tree buffers up to ``clkbuf_1_0_1_clk``, a first-level buffer of the
``clk`` tree, which moved the register mean from 503.7 to 490.2 ps at SS and
from 334.8 to 330.1 ps at FF. The chains fed from the root stayed where they
were, so six tiles came 13.5 ps later against the mean at SS. No later stage
measured the tiles again.

The chains fed from the root are runs of up to ten LVT buffers, whose delay
grows by a factor of 1.6 to 1.7 from FF to SS. The target, the register mean
less the tile's own insertion, grows by 1.42. A chain that is right at one
corner is therefore wrong at the other, and ``5_eco``'s retune by the mean
of both corners' errors had added a stage to ``u_tile_4`` (SS +2.9 ps, FF
-31.4 ps), which took it to +40 ps at SS.

::

    u_tile_4 at 5_eco    SS +26.8 ps FF -17.6 ps (tile mean against the register mean)
    u_tile_4 at 5_eco2   SS +40.3 ps FF -12.9 ps

Fix
---

``5_eco3``, the last stage that routes, now aligns the tiles after the port
register work. Each buffer that drives only its tile's chain goes one
flavour faster (LVT to SLVT, RVT to LVT), from the tile's pin upward, until
the tile's registers lie within 38 ps of the mean at SS. A one-flavour step
moves SS about four times as far as FF, which is what the chains' scaling
needs. A swap is undone if it takes a register at FF past 38 ps or setup
under 5 ps.

Hold is then repaired at the tiles' edges with the margin that flat timing
showed it needs. The top's timer reads the tiles through their views, and
flat timing read hold 4.5 ps worse on the history writes into the top's
``write_back`` registers and 11.7 ps worse on the column bus. A load of a
tile's output and a tile input keep 10 ps at FF in the flow's timer, and a
tile input driven by another tile keeps 17 ps. Short loads get BUFx2 RVT
hold buffers ahead of them, placed just outside the tile's edge for a tile
input.

Trial
-----

The new ``5_eco3`` ran on a copy of the ce777d4 build's ``5_eco2``
database, followed by ``5_eco4``, ``6_final``, ``check-final-top``, a
``signoff run --only parasitics`` and flat timing on its extraction.

::

    eco: u_tile_4 at SS +19.7 to +60.7 ps, then -3.8 to +37.2 ps; at FF -23.3 to -2.5 ps, then -29.3 to -8.5 ps
    eco: u_tile_1 chain ends at clknet_1_0_1_clk, which is not the chain's own
    eco: u_tile_1 at SS +9.8 to +50.8 ps, then -0.4 to +40.6 ps; at FF +9.8 to +30.6 ps, then +6.2 to +27.0 ps
    report: 5_eco3 tile_chain_swaps 33
    report: 5_eco3 hold_buffers 285
    report: 5_eco3 router_violations 0
    report: 5_eco3 tile_register_offset_ps 32.8
    check: pass tile_clock_slow: tile registers up to 33.5 ps from the top's register mean of 490.5 ps (u_tile_4), limit 47.0 ps
    check: pass tile_clock_fast: tile registers up to 31.9 ps from the top's register mean of 330.3 ps (u_tile_3), limit 47.0 ps
    flat: func FF hold boundary 3.4 ps, TNS 0.0 ps over 7284 endpoints, u_tile_7/u_history_0.shifted_inverted[117]$_DFF_P_/QN to u_bank_even_7.write_back[117]$_DFF_P_/D

Of the 285 hold buffers, two stand on the column bus into ``u_tile_1``
(view hold 16.3 and 15.8 ps before) and the others on history write paths
into ``write_back`` registers. ``u_tile_1`` ran out of chain at +40.6 ps,
inside the bound of 47 ps, and came to +32.8 ps on the new wires, where the
register mean fell by about 8 ps at SS.

.. list-table::
   :header-rows: 1

   * - figure
     - clean build of ce777d4
     - trial of the new 5_eco3
   * - tile registers from the mean at SS (``check-final-top``)
     - up to 61.5 ps (``u_tile_4``), fail
     - up to 33.5 ps (``u_tile_4``), pass
   * - the same at FF
     - up to 30.6 ps
     - up to 31.9 ps
   * - flat hold at FF, ``func``, worst
     - -0.7 ps, column bus into ``u_tile_1``, fail
     - +3.2 ps, top ``write_back`` to SRAM, pass
   * - flat hold at FF, tile to top
     - -0.7 ps (column bus)
     - +3.4 ps (history write)
   * - flat setup at SS, ``func``
     - +18.7 ps
     - +19.8 ps
   * - flow's timer after ``6_final``, setup and hold
     - +21.9 ps, +3.7 ps
     - +22.5 ps, +3.2 ps
   * - cells outside macros
     - 28,589
     - 28,874

Not run on the trial
--------------------

The whole sign-off run of the trial's top was started beside a clean
build's detailed route and was stopped by the kernel's out-of-memory killer
at 20.5 GB, after 11 checks had passed, so its sign-off figures are not
known from the trial. The top on the ECO'd tile was built from the trial
(``make eco-top eco-top-count``), and its whole run was not started. Both
come from the clean ``make signoff`` of the commit that holds the change.
