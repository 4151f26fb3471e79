Seventh make signoff: the mended sources
========================================

This record covers the first build of the mended sources: the window stop
in the wait for row 0 (commit 3b1e079, with its bench case in ea81f6c), the
SRAM's setup and hold checks derated to 55 ps in both mode SDCs, and the
top's views taken at 80 ps of input slew. ``make signoff`` ran from the
checkout at commit b1e6eb7 with ``SIGNOFF_RUN_FLAGS=--record``,
``SIGNOFF_TOP_SIDE_BY_SIDE=1`` and ``SIGNOFF_JOBS=7``, on an empty build
folder, on a machine of 15 cores and 47 GB. The tile had been built and its
views written beforehand by ``make tile abstract`` from the same sources
(2,178 s), so the run's own tile step found nothing to do.

Tile and ECO'd tile
-------------------

The tile's sources did not change, and the tile came out as in release 1.0
and aba28fc::

    SIGNOFF PASS correlator_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    figures: ... power_mw=11.253 period_ns=0.941 setup_slack_ns=0.013253 hold_slack_ns=0.003499 timed_endpoints=15996 ...

The whole run took 1,009 s. ``check-final-tile`` and the tile's scan shift
passed, as did the four-state run on the RTL and the reset race. The tile
ECO (``make eco``, 4,192 s) passed its checks with chains of 955, 955, 955
and 958 flops. Its whole run was started by hand after ``make signoff`` had
stopped, with ``--record``::

    SIGNOFF PASS correlator_tile_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    figures: ... power_mw=11.643 period_ns=0.941 setup_slack_ns=0.019243 hold_slack_ns=0.003708 timed_endpoints=16560 ...

``make scan-shift-tile-eco`` passed after it.

The top's global route
----------------------

The top's ``4_cts`` gave setup +5.7 ps at SS and hold +5.1 ps at FF on
placement estimates, with 373 hold buffers. The SRAM inputs held +10.7 ps
at FF against the derated 55 ps checks, from the 50 ps lead of the SRAMs'
clock at FF. The scan restitch gave chains of 1,447 and 1,448 flops with at
most one link in a chain more than 3 ps late.

``5_groute`` then stopped. Timed on the global routes, 30 endpoints in
``u_bank_even_7`` missed setup by up to 120.5 ps, all from
``u_history_sequencer.row_number`` across the die, where one routed segment
took 150 ps (the same path held +10.3 ps on placement estimates).
``repair_timing``, run inside ``global_route -start_incremental``, ended
with::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (498, 602) usage=65535 limit=3300

a wrapped usage count of the incremental router after the repair undid a
move, as in OpenROAD issue 10254 (3D edge usage underflow while
repair_timing restores guides). ``make signoff`` ended with the top's build
failed and 7 steps passed.

The stage now repairs on the routes of a plain ``global_route`` and routes
the top again after each pass (commit c75eaf3). A first form of the fix,
with one pass, removed 21 buffers, because a net that a repair makes has no
route and reads as ideal, and left -61.5 ps with a 995 ps slew on placement
estimates. Buffer removal is now skipped, and a second pass on the new
routes repairs what the first misjudged.

.. list-table::
   :header-rows: 1

   * - ``5_groute``
     - stopped run
     - one pass
     - two passes (c75eaf3)
   * - setup on global routes before, after the repairs (ps)
     - -120.5, stopped
     - -120.5, +6.3
     - -120.5, +7.0, then +6.2
   * - buffers removed, resized, inserted by the setup repair
     - stopped
     - 21, 64, 19
     - 0, 95, 2, then 0, 10, 3
   * - setup and hold on placement estimates at the end (ps)
     - not reached
     - -61.5, +10.0
     - +4.4, +10.0
   * - hold buffers in the top
     - not reached
     - 455
     - 455
   * - SRAM-input hold at FF (ps)
     - not reached
     - +10.7
     - +11.1
   * - stage time (s)
     - stopped at about 200
     - 299
     - 319

The first global route had no overflow in any gcell.

The top's stages after the global route
---------------------------------------

``make top`` ran again from ``5_groute`` on c75eaf3 and reached GDS. The
stages from ``4_place`` took 7,788 s (``5_route`` 2,067 s with 0 router
violations, ``5_eco`` 2,125 s, ``5_eco3`` 2,089 s, peak 20.2 GB). Figures of
the flow's timer:

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold at FF (ps)
     - note
   * - ``5_groute`` (placement estimates)
     - +4.4
     - +10.0
     - 455 hold buffers
   * - ``5_eco`` (extracted)
     - +29.8
     - +3.2
     - 2,048 cells added, 0 router violations
   * - ``5_eco3``
     - +26.7
     - +4.5
     - 33 hold buffers, 0 router violations
   * - ``5_eco4`` (one corner a session)
     - +21.7 at SS alone
     - +4.5 at FF alone
     - 
   * - ``6_final``
     - +34.8
     - +4.2
     - 

``scripts/hold_buffer_table.tcl`` on ``6_final`` counted 2,526 hold
buffers: 1,328 at SRAM inputs, 654 at write-back registers, 262 at other
registers and 285 at other logic (aba28fc: 2,240 with 350 at SRAM inputs;
the trial of the scan restitch: 1,487 with 456). The SRAM inputs take the
most, because their hold is now checked against 55 ps.

``make check-final-top`` passed every item: port registers of ``clk`` within
38.1 ps of the register mean at SS (418.6 ps) and 22.9 ps at FF (272.3 ps),
tile registers within 31.7 ps at SS and 16.7 ps at FF, 438 SLVT cells of
20,063 (2.18%), keep-out clear, channels 9.86 um. ``make check-loop`` read 5
cycles at all 16 banks.
``signoff run --only parasitics`` extracted the top in 958 s, and flat
timing (``make flat-timing`` on that folder and the tile's sign-off) passed
both modes at both corners::

    mode   corner      setup       hold  result
    func   SS           21.7       21.0  pass
    func   FF          188.9        4.0  pass
    shift  SS         5042.9       21.0  pass
    shift  FF         5357.7        4.0  pass

Setup at SS is worst from ``readout_ready`` to
``u_readout_fifo.read_select[12]`` (+21.7 ps). Hold at FF is +4.0 ps inside
``u_tile_6``, +7.3 ps across the tile edges and +4.2 ps in the top, at
``u_bank_odd_7``'s SRAM input ``wd_in[120]`` against the 55 ps check.

``make scan-shift-top`` flushed 40 chains with 0 wrong bits (top chains of
1,447 and 1,448 flops, ``ring_clk`` chain of 116).

What was not run
----------------

The top's whole runs of ``correlator`` and ``correlator_eco``, ``make
eco-top``, the four-state and gate-activity runs on the top's final
netlists, flat timing on the ECO'd levels, the top's views (the first at 80
ps of input slew), the hand-off and its SDC check were not run on this
build. The top's views were written once from ``5_groute.odb`` with
placement estimates in place of extraction, in a scratch copy of
``flow/correlator/abstract.tcl``, only to see that 120 signal inputs get
``max_transition : 80``; that view was not used. ``signoff run --early``
on ``5_groute.odb`` passed ``constrained``, ``sdc`` and ``exceptions``
with the derated SRAM checks.
