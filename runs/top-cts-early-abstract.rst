Top clock trees on the early tile abstract
==========================================

The trees were built on the seeded placement (``top-place-seeded``) by
``make top-cts``. The tile abstract in place was still the one written from
the tile's first global route, before the tile had a clock tree.

Builder's macro tree
--------------------

With the tiles on the builder's own macro tree, it balanced them against the
registers with delay buffers::

    [INFO CTS-0033] Balancing latency for clock clk
    [INFO CTS-0036]  inserted 135 delay buffers
    clock: 4_cts_built clk slow insertion mean 3494.6 ps (3453.3 to 3547.8) over 10101 registers

That is 3.4 ns at every register. The tiles and the SRAMs are now taken off
clk before the tree is built, and each is hung afterwards on the register
tree, on the net whose arrival leads the register mean by the tile's
insertion delay (from the ``max_clock_tree_path`` arc of its view) or, for
an SRAM, by about 50 ps. Each macro gets its own tap buffer beside its
clock pin, and a second round moves every tap that misses its lead by more
than 10 ps.

Register tree
-------------

The register tree alone, at SS and FF, with clock wires estimated on M5:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - clk insertion, mean (range) over 10,101 registers
     - 520.0 ps (476.4 to 584.2)
     - 326.9 ps (301.9 to 380.1)
   * - clk port registers, skew and farthest from the mean
     - 58.1 ps, 36.9 ps
     - 45.6 ps, 28.2 ps
   * - ring_clk insertion over 116 registers, skew at port registers
     - 92.7 ps, 1.9 ps
     - 52.6 ps, 1.8 ps

The SRAM clock pins reached leads of 10 to 89 ps at SS, and their inputs'
hold at FF before hold repair ranged from -30.1 ps (bank even 3, lead 19 ps)
to +22.3 ps (bank odd 2, lead 89 ps). The banks whose taps reached about
50 ps hold between -3 and +15 ps, close to the 7 ps that the plan left.

Failure
-------

The early abstract gives the tile's clk pin the whole unbuffered clock net
of the tile, and an insertion delay from before its tree::

    pin("clk") ... capacitance : 879.3971;
    timing_type : max_clock_tree_path; cell_rise(scalar) { values("142.76610"); }

Driven by a BUFx12 tap, each tile pin's clock came 214 to 488 ps after its
target with 1.1 ns of slew, so every tile input missed hold by up to 301 ps,
and hold repair stopped::

    [INFO RSZ-0046] Found 6094 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 8344 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The routed tile's report gives 205.5 ps of insertion at SS, and its own
root buffer takes the pin, so the stage is run again once the tile's views
are written from the routed tile. Nothing in the top's scripts waits on
that but the figures. A scratch run of the same stage without hold repair
carried the database through the later stages to test them. Its figures
with the tiles are not results.

Not checked: the clock slew at TT (sign-off's 60 ps), and hold and setup at
the tiles' edges, which need the routed tile's views.
