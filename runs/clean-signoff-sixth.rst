Sixth make signoff from a clean checkout: release 1.1 candidate
================================================================

This record covers the ``make signoff`` run of commit aba28fc and the runs
made from its build. aba28fc is f74f9f1 (record ``clean-signoff-fifth``)
with the slow-corner session of ``5_eco4`` (commit d0894f0), the ``tool:``
row ``correlator_eco:frozen`` in ``signoff/pending`` and ``make
eco-top-unchanged``; the other commits between them change documents and run
records only.

The tool row tried again
------------------------

Before the run, ``signoff run signoff/correlator_eco.toml --only frozen``
was run again, in its own folder, on the build of f74f9f1, where the top on
the ECO'd tile is the closed top's database byte for byte. The sign-off is
still version 1.6d, and ``frozen`` still stops::

    OPEN  frozen       0 of 1 items passed, 47 s
            error run: frozen.start is the final layout itself [open: tool: ...]

The row stays.

Clean run of aba28fc
--------------------

``make signoff`` ran from a fresh clone of aba28fc with an empty build
folder and ``SIGNOFF_RUN_FLAGS=--record``, starting at 23:47 UTC, on a
machine of 15 cores and 47 GB. The tile's release run, a set of directed
tests for the mutation survivors and, later, the release runs of the top
and of the ECO'd tile ran beside it, so its stage times are longer than the
fifth run's.

The tile's build took 1,954 s and gave the tile of release 1.0 again, with
the gated top's input activity: ``SIGNOFF PASS correlator_tile: 25 passed``
(1,019 s), setup +13.25 ps at SS, hold +3.50 ps at FF, 11.253 mW, the same
figures as on f74f9f1. The tile ECO (``make eco``, 5,003 s) gave chains of
955, 955, 955 and 958 flops, and ``SIGNOFF PASS correlator_tile_eco: 27
passed`` (1,154 s).

The top's build took 9,603 s. Up to ``5_eco3`` every stage gave the figures
of f74f9f1's build (record ``clean-signoff-fifth``), and ``4_cts`` removed
the same 25 tree buffers without a load. ``5_eco4`` found two swaps in its
session of the slow corner alone and kept both:

::

    eco: slow port budgets of clk from u_bank_even_5.write_back[104]$_DFF_P_/CLK
    eco: slow alone, setup 3.0 ps at SS before
    eco: slow alone, setup 20.4 ps at SS after
    eco: round 1, 0 cells back to their old flavour, hold 5.9 ps at FF
    eco: applied _5820_ OR3x1_ASAP7_75t_SL
    eco: applied place4305 BUFx2_ASAP7_75t_SL
    report: 5_eco4 setup_slow_alone_ps 20.4
    report: 5_eco4 hold_fast_alone_ps 6.6

.. list-table::
   :header-rows: 1

   * - stage (flow's timer)
     - setup at SS
     - hold at FF
     - cells
   * - ``4_place``
     - +33.3 ps
     - -19.3 ps (before the tree)
     - 16,591
   * - ``4_cts``
     - +5.5 ps
     - +5.0 ps
     - 17,922
   * - ``5_groute``
     - +11.3 ps
     - +10.0 ps
     - 18,862
   * - ``5_eco``
     - +13.0 ps
     - +3.6 ps
     - 19,651
   * - ``5_eco2``
     - +28.2 ps
     - +0.8 ps
     - 19,651
   * - ``5_eco3``
     - +25.5 ps
     - +5.9 ps
     - 19,669
   * - ``5_eco4``, ``6_final``
     - +33.6 ps (+20.4 ps with sign-off's reference register)
     - +5.9 ps (+6.6 ps at FF alone)
     - 19,669

Flat timing on the closed levels (``make flat-timing``) passed, with setup
at SS now above release 1.1's +10 ps:

::

    mode   corner      setup       hold  result
    func   SS           20.4       21.0  pass
    func   FF          192.1        4.0  pass
    shift  SS         5073.4       21.0  pass
    shift  FF         5378.0        4.0  pass

The register mean of ``clk`` in flat timing was 402.2 ps at SS (tiles 397.1
to 406.2 ps, SRAMs 321.9 ps) and 261.2 ps at FF (tiles 257.1 to 261.9 ps,
SRAMs 212.7 ps), as on f74f9f1.

Top sign-off
------------

::

    PASS  slack        36 of 36 items passed, 3024 s
    figures: ... power_mw=257.67 period_ns=0.941 setup_slack_ns=0.020351 hold_slack_ns=0.00618 timed_endpoints=59432 ...
    SIGNOFF PASS correlator: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The whole run took 4,974 s at 8 jobs, beside the release runs of the top
and of the ECO'd tile. Setup +20.35 ps at SS (``readout_ready`` to
``u_readout_fifo.read_select[13]``, the path of f74f9f1's +3.02 ps), hold
+6.18 ps at FF (``u_bank_odd_3.write_back[178]`` to its SRAM's
``wd_in[178]``), port registers within 37.8 ps of the mean at SS, worst
clock-pin slew 57.3 ps at TT, worst tile input 58.7 ps at TT
(``u_tile_6/rst_n``), static drop 0.60% on VDD (4.17 mV) and 0.64% on VSS
(4.49 mV), DRC (382 of 1,908 windows) and LVS clean, 0 router violations,
coverage 99.4% of lines and 98.8% of branches, mutants 93.3% and 90% in
control with the same four survivors as on f74f9f1. Every other figure and
the power by part (``scripts/power_breakdown.py``) equal f74f9f1's to the
second decimal: 257.67 mW with the tiles, clock 4.92, sequential 13.64,
combinational 3.14 and macros 235.96 mW.

.. list-table::
   :header-rows: 1

   * - figure
     - f74f9f1
     - aba28fc
   * - setup at SS, top sign-off
     - +3.02 ps
     - +20.35 ps
   * - setup at SS, flat timing on the closed levels
     - +3.0 ps
     - +20.4 ps
   * - hold at FF, top sign-off and flat timing
     - +6.18 ps and +4.0 ps
     - +6.18 ps and +4.0 ps
   * - SLVT share of the top
     - 2.88%
     - 2.89%
   * - ``power_mw``
     - 257.67 mW
     - 257.67 mW

Own checks on the final netlists and databases passed beside the run (see
the steps below).

ECO'd levels
------------

``make eco-top`` timed the closed top flat on the ECO'd tile at FF and again
found no endpoint under its floor of 3.0 ps (hold +4.2 ps in ``func`` and
``shift``), so it swapped no register, and the top on the ECO'd tile is the
closed top's database:

::

    flat: func FF hold 0 endpoints under 3.0 ps
    swaps: 0 endpoints under the floor
    unchanged: PASS no swap, build/correlator_eco/6_final.odb equals build/correlator/6_final.odb (SHA-256 a1bf2f2c...)
    eco-top-unchanged-negative: PASS, the check rejected a database other than the closed top's

The whole run of ``correlator_eco`` started at 04:46 UTC, and ``frozen``
stopped on the unchanged layout as on f74f9f1's build, open on the
``tool:`` row::

    OPEN  frozen       0 of 1 items passed, 113 s

The run ended in 5,374 s::

    figures: ... power_mw=260.79 period_ns=0.941 setup_slack_ns=0.020351 hold_slack_ns=0.00618 ...
    SIGNOFF OPEN correlator_eco (not signed off): 28 passed; open: frozen; not applicable: lock, antenna, rebuilt, faults, record

Every other check passed, with the ECO'd tiles at 11.64 mW each. Flat timing
on the ECO'd levels (``make flat-timing-eco``) passed:

::

    mode   corner      setup       hold  result
    func   SS           20.4       19.7  pass
    func   FF          192.1        4.2  pass
    shift  SS         5073.4       19.7  pass
    shift  FF         5378.0        4.2  pass

``make handoff`` then refused the top on the ECO'd tile (``handoff: FAIL
build/signoff/correlator_eco ended OPEN, not PASS``), and ``make
check-handoff-sdc`` failed in all eight sessions on the missing files.

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - tile build, top build
     - passed
     - 1,954 s, 9,603 s
   * - four-state on the RTL, reset race
     - passed
     - 8 s, 2 s
   * - ``check-final-tile``, tile scan shift
     - passed
     - 48 s, 49 s
   * - whole run ``correlator_tile``
     - SIGNOFF PASS, 25 passed
     - 1,019 s
   * - tile ECO (``make eco``), ECO'd tile's scan shift
     - passed
     - 5,003 s, 70 s
   * - whole run ``correlator_tile_eco``
     - SIGNOFF PASS, 27 passed
     - 1,154 s
   * - four-state on the final netlists, top scan shift, ``check-loop``,
       ``check-final-top``, gate activity on the final netlists
     - passed
     - 1,002 s, 482 s, 9 s, 264 s, 989 s
   * - top parasitics, flat timing
     - passed
     - 1,113 s, 496 s
   * - ``make eco-top eco-top-count eco-top-unchanged-negative``
     - passed
     - 793 s
   * - whole run ``correlator``
     - SIGNOFF PASS, 28 passed
     - 4,974 s
   * - whole run ``correlator_eco``
     - SIGNOFF OPEN, 28 passed, ``frozen`` open on the ``tool:`` row;
       counted as failed
     - 5,374 s
   * - flat timing on the ECO'd levels
     - passed
     - 433 s
   * - hand-off, hand-off SDC check
     - failed (top on the ECO'd tile not signed off)
     -

The run took 6 h 32 min, from 23:47 to 06:19 UTC, and ended with 20 steps
passed and 3 failed (``signoff_correlator_eco``, ``handoff``,
``check_handoff_sdc``).

``check-final-top`` gave port registers within 37.8 ps of the mean at SS
and 18.9 ps at FF, and tile registers within 26.7 ps at SS and 13.6 ps at
FF. The top's scan shift flushed 40 chains with 0 wrong bits (top chains of
1,447 and 1,448 flops), and ``make check-loop`` read 5 cycles at all 16
banks.

Release runs
------------

Each release run ran from the same build in its own folder. ``lock`` is
not applicable in a clone.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - started
   * - ``correlator_tile``
     - SIGNOFF PASS, 26 passed
     - 00:40 UTC, after the tile's whole run
   * - ``correlator_tile_eco``
     - SIGNOFF PASS, 28 passed
     - 03:21 UTC, after the ECO'd tile's whole run, at 2 jobs
   * - ``correlator``
     - first run ended by the kernel for memory at 03:55 UTC, after 11
       checks had passed (its Python process held 21 GB); second run
       SIGNOFF PASS, 29 passed, setup +20.35 ps, 257.67 mW
     - first 03:21 UTC, at 4 jobs, beside the top's whole run, ``make
       eco-top`` and the closed top's views; second 05:11 UTC, at 4 jobs,
       beside the whole run of ``correlator_eco`` (about 6,600 s)
   * - ``correlator_eco``
     - not run: its whole run cannot pass while the ``tool:`` row stands
     -

Hand-off of the closed levels
-----------------------------

After the run of ``correlator``, the closed top's views were written
(``make top-views``, the three corners only) and a hand-off of the closed
levels went to a folder of its own::

    make handoff HANDOFF=build/handoff_closed HANDOFF_TILE=build/correlator_tile HANDOFF_TOP=build/correlator \
        HANDOFF_TILE_SIGNOFF=build/signoff/correlator_tile HANDOFF_TOP_SIGNOFF=build/signoff/correlator

``scripts/integration_figures.py`` read its views and SDC and the two
runs' reports for ``doc/integration.rst``. Every figure equals the one of
the closed-level hand-off of f74f9f1's build; the two flavour swaps of
``5_eco4`` move no clock arrival. ``make check-handoff-sdc`` on it, with
the same settings, passed in all eight sessions::

    handoff-sdc-check: correlator_tile shift fast handoff largest difference 0.0020 ps over 1200 figures
    handoff-sdc-check: correlator shift fast handoff largest difference 0.0010 ps over 237 figures
    handoff-sdc-check: pass, 8 sessions, logs in build/handoff_closed_check
