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

The first whole run of the top
------------------------------

In a later session the build folder of c75eaf3 came back, and the top's
whole run (``signoff run signoff/correlator.toml --record``) was started on
it, with ``make eco-top`` and the gate-level runs beside it. It failed one
check::

    FAIL  electrical   11 of 13 items passed, 2482 s
            fail slew/func/SS: 1 pins over; worst eco3_hold_1810261/A 0.3516 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst eco3_hold_1810261/A 0.3516 ns (at most 0.32)

``eco3_hold_1810261`` is a hold buffer of ``5_eco3`` at ``u_bank_odd_6``'s
SRAM input ``wd_in[150]``. ``5_eco3`` placed it at its load, so the
write-back register that drives it (``SDFHx1``, LVT) was left with the
whole wire, 107 um and 22.8 fF, and its output edge reached the buffer at
351.6 ps at SS against the kit's limit of 320 ps. The flow's own report of
``6_final`` (``6_final_electrical.rpt``) had listed the same pin at 351.57
ps, and no stage stopped on it. Every other check finished so far passed
(slack, corners, parasitics, power, LVS, SDC, constrained, exceptions,
clocks and the function checks); the run was stopped during DRC, and the
run of ``correlator_eco`` on the same database, started beside it, was
stopped too.

A probe in ``sta`` on the sign-off's extraction gave, at that pin, 313.1 ps
with the driver in SLVT (same footprint, no wire changed), 230.0 ps with
``SDFHx2`` in LVT, and hold at FF of 139.2 -> 129.2 ps at the SRAM input
and 45.7 -> 36.8 ps at the neighbouring register's SI pin with the SLVT
driver, in both modes. Commit 3e02654 makes ``5_eco4`` read the timer's
slew violators after its setup swaps, give each driver its SLVT flavour,
check hold at FF with the setup swaps and stop (FLW 997) if a pin stays
over its limit. ``make top`` ran ``5_eco4`` (205 s) and ``6_final`` (209 s)
again::

    eco: eco3_hold_1810261/A slew 351.6 ps of 320.0, driver u_bank_odd_6.write_back\[150\]$_DFF_P_ from SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL
    report: 5_eco4 slew_swaps 1
    report: 5_eco4 slew_violations 0
    report: 5_eco4 setup_slow_alone_ps 21.7

and ``6_final_electrical.rpt`` lists no violation. The stop itself (FLW
997) was not seen to fire; its reading of the violators was seen on the
database of c75eaf3, where it found the one pin. The layout picture of the
new ``6_final`` is identical to the one of c75eaf3.

Sign-off of the build of 3e02654
--------------------------------

The steps below ran by hand on that build, one by one, with the commands of
``scripts/run_signoff.sh``; the tile's two whole runs above were not made
again, since every stamp of the tile's build read unchanged. The top's
views were written by ``make top-views`` (the first at 80 ps of input
slew; 120 signal inputs carry ``max_transition : 80`` in each corner's
view).

``signoff run --only parasitics`` took 1,132 s. The top's whole run, with
``--record``, took 4,580 s beside the other steps::

    SIGNOFF PASS correlator: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... synth_cells=13554 ... cell_area_um2=4802.5 wire_length_um=7.583e+05 power_mw=257.75 period_ns=0.941 setup_slack_ns=0.021678 hold_slack_ns=0.004201 timed_endpoints=59432 ...

Setup is worst at SS from ``readout_ready`` to
``u_readout_fifo.read_select[12]`` (+21.68 ps), hold at FF at
``u_bank_odd_7``'s SRAM input ``wd_in[120]`` (+4.20 ps, against the derated
55 ps). Electrical: 0 pins over, worst slew at SS 313.1 ps at the input of
``eco3_hold_1810261`` (limit 320 ps), worst tile input 43.2 ps at TT
(``u_tile_4/scan_in[2]``). Static drop 0.637% (4.46 mV) on VDD and 0.627%
(4.39 mV) on VSS; 0 router violations, 0 of 28,978 nets open; DRC ran on
382 of 1,908 windows with 0 violations; coverage 99.4% of lines and 98.8%
of branches; mutants 93.3% (28 of 30) and 95% in control (19 of 20), with
survivors ``shadow[29]``, header bit 14 and ``config_take``.

Own checks on this build:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``make four-state`` on both final netlists
     - pass, 7,184 cycles, 852 words with 4 headers, 1,184 s of simulation
   * - ``make check-gate-activity-netlist``
     - pass, 3 runs, 48 groups
   * - ``make check-final-top``
     - pass; port registers of ``clk`` within 38.1 ps of the mean at SS,
       tile registers within 31.7 ps at SS and 16.7 ps at FF, 439 SLVT
       cells of 20,063 (2.19%)
   * - ``make check-loop``
     - pass, 5 cycles at all 16 banks
   * - ``make scan-shift-top``
     - pass, 40 chains, 0 wrong bits
   * - ``make flat-timing`` (499 s)
     - pass; func setup +21.7 ps at SS, hold +4.0 ps at FF
   * - ``make eco-top eco-top-count eco-top-unchanged-negative`` (752 s)
     - pass; flat hold of the closed top on the ECO'd tile +4.2 ps at FF,
       0 endpoints under the floor of 3 ps, no swap,
       ``eco-top-unchanged`` passes (databases equal by SHA-256), its
       negative rejects ``5_eco4.odb``
   * - ``make flat-timing-eco``
     - pass; func setup +21.7 ps at SS, hold +4.2 ps at FF
   * - ``scripts/hold_buffer_table.tcl`` on ``6_final``
     - 2,526 hold buffers (1,328 at SRAM inputs, 654 write-back, 262 other
       registers, 285 other logic)

``make eco-top`` and ``make flat-timing-eco`` read the extraction of the
``--only parasitics`` run, which is of the same database as the ECO'd top.
``signoff run signoff/correlator_eco.toml --only frozen`` (own folder, on
the ECO'd top of the c75eaf3 build, which is the same database) ended
``OPEN frozen: error run: frozen.start is the final layout itself``, so the
``tool:`` row ``correlator_eco:frozen`` stays.

The whole run of the top on the ECO'd tile, with ``--record``, took 4,420
s beside the top's::

    SIGNOFF OPEN correlator_eco (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, faults, record
    figures: ... power_mw=260.87 period_ns=0.941 setup_slack_ns=0.021678 hold_slack_ns=0.004201 timed_endpoints=59432 ...

Its ``frozen`` check stopped as before (``frozen.start is the final layout
itself``), under the ``tool:`` row.

``make top-views`` wrote the closed top's views (88, 60 and 61 s a corner)
and ``make eco-top`` the ECO'd top's; each view gives 120 signal inputs
``max_transition : 80``, and ``readout_ready`` takes a setup constraint of
-52.0 ps (rise) at SS in the ECO'd top's slow view. ``make handoff`` with
``HANDOFF_TILE``, ``HANDOFF_TOP`` and their sign-off folders set to the
closed levels wrote the hand-off, whose SDC files carry the four SRAM
derate lines (``-cell_delay`` and ``-cell_check``, early and late), and
``make check-handoff-sdc`` with the same settings passed all eight
sessions, the hand-off SDC within 0.002 ps of the project's at every port.
``scripts/integration_figures.py`` on that hand-off gave the integration
guide's figures.

CI (``.ci/run``) passed 10 of 10 steps on a fresh clone of 3e02654 with an
empty HOME, in 895 s.

Release runs
------------

``signoff run --release`` on the same build, each in its own folder, the
top with 8 jobs beside the two tiles with 3 each::

    SIGNOFF PASS correlator_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS correlator_tile_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS correlator: 30 passed; not applicable: frozen, antenna, rebuilt, faults

in 1,671 s, 1,643 s and 4,266 s. No release run of ``correlator_eco`` was
made, since its ``frozen`` row is open.
