Clock ECO for the late port register
====================================

``5_eco3`` (commit 40101fc and the fix below) ran on the threshold-voltage
ECO's database of the clean ``make signoff`` of commit 34ead96 (record
``clean-signoff-first``), copied into the working tree's build folder with
its stamps, so that ``make top`` started at ``5_eco3``.

First run: stopped
------------------

The stage chose the move and the hold buffers::

    eco: u_bank_even_0.read_inverted[224]$_DFF_P_/CLK 61.8 ps late, from clknet_leaf_191_clk to clknet_leaf_196_clk (6.1 um), then 24.2 ps; setup in 343.7 ps less 28.7
    eco:   load u_bank_even_0.write_back\[131\]$_DFF_P_/SI hold 15.6 ps less 39.6, 3 hold buffers
    eco:   load u_tile_0/history_even_rd[224] hold 126.8 ps less 39.6, no buffer

The detailed route then stalled at 16 to 18 markers for over 20 iterations,
all of them shorts on M1 between the three new buffers' nets at
(46.9, 283.8) um. ``insert_buffer`` appends a number to the name it is
given (``eco3_hold_014950``), so the stage did not know its new cells by
name, locked them with the rest and left all three on one spot. The run
was stopped.

The stage now finds the new cells as those that were not there before the
insertion, stops if their count differs from the buffers it asked for, puts
them 1 um apart, and runs ``check_placement`` after legalization.

Second run
----------

.. list-table::
   :header-rows: 1

   * - figure
     - before (``5_eco3_before``)
     - after
   * - setup WNS at SS (flow)
     - +32.2 ps
     - +34.4 ps
   * - hold WNS at FF (flow)
     - +4.3 ps
     - +4.3 ps
   * - worst port register from the register mean, any corner
     - 61.8 ps
     - 34.4 ps
   * - cells
     - 28,549
     - 28,552
   * - router markers, antenna nets
     - n/a
     - 0, 0

The stage took 2,307 s, most of it in routing every net again from its
guides, and 6_final then gave setup +34.4 ps and hold +3.8 ps. The whole
sign-off of this top is below.

Sign-off of the ECO'd top
-------------------------

A whole ``signoff run --record`` of this top in the working tree, with the
two pending rows of the clean run removed::

    PASS  clocks       16 of 16 items passed, 2511 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail correlator_tile: build/signoff/correlator_tile/report.json says PASS, but changed since: rtl/config_sync.v, rtl/correlator.v
    SIGNOFF FAIL correlator (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

Every check on the design passed: setup +37.2 ps at SS, hold +3.8 ps at FF
over 59,208 endpoints, power 286.6 mW, and every port register within
47.05 ps of the mean. ``record`` wrote the new figures to
``runs/signoff.csv``. ``levels`` failed because the tile's sign-off report
in this working tree was written before ``config_sync`` changed; the tile's
bench runs through the top, so its run has to be made again. The clean
build's tile run at the new RTL passed (record ``clean-signoff-first``). The
four-state run on these final netlists fails as before (13 samples of data,
no control output), and the scan shift of the top passes.

Sign-off after the tile's run
-----------------------------

The tile's whole run was repeated in the working tree at the new RTL:
``SIGNOFF PASS correlator_tile: 27 passed`` (setup +10.3 ps, hold +2.9 ps).
With the ``levels`` row removed from ``signoff/pending``, a whole run of the
same ECO'd top into its own folder (``build/signoff/correlator_final2``)
ended::

    PASS  clocks       16 of 16 items passed, 2584 s
    SIGNOFF PASS correlator: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``record`` compared with the figures of the run above and passed. Flat
timing of this top with the tile (``make flat-timing``) passed: func setup
+35.0 ps at SS (boundary +59.8 ps), hold +2.3 ps at FF (boundary,
``u_tile_1`` into ``u_bank_even_1.write_back[238]``); shift passes at both
corners. ``make check-final-top`` passed.
