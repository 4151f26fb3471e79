Eighth make signoff: the release 1.1 candidate from one clean run
=================================================================

This record covers one ``make signoff`` of commit f7a75f0 from a fresh
clone with an empty build folder, with ``SIGNOFF_RUN_FLAGS=--record`` and
``SIGNOFF_TOP_SIDE_BY_SIDE=1``, on a machine of 15 cores and 47 GB. It
started at 14:41 UTC. The sources of f7a75f0 are those of 3e02654 (record
``runs/clean-signoff-seventh.rst``) with one change to
``scripts/run_signoff.sh``: ``make top-views`` runs beside the top's
gate-level checks, and the hand-off and its SDC check take the closed
levels with their sign-off folders when the whole run of the top on the
ECO'd tile does not pass. No RTL, test, constraint, flow script or sign-off
configuration differs from 3e02654.

``make signoff`` ended after 18,389 s (5 h 6 min) with 23 steps passed and
one failed, the whole run of the top on the ECO'd tile, which the
out-of-memory killer ended (below).

In the clone the sign-off's ``lock`` check is not applicable, so each
whole run counts one check fewer than in the checkout.

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``build_tile`` (``make tile abstract``)
     - passed in 2,152 s
   * - ``four_state_rtl``, ``reset_race``
     - passed
   * - ``signoff_correlator_tile``
     - SIGNOFF PASS, 25 passed, 1,140 s
   * - ``check_final_tile``, ``scan_shift_tile``
     - passed (65 s, 70 s)
   * - ``eco`` (``make eco``)
     - passed in 5,030 s
   * - ``build_top`` (``make top``)
     - passed in 9,435 s (4 threads, beside the tile's run and ECO)
   * - ``signoff_correlator_tile_eco``
     - SIGNOFF PASS, 27 passed
   * - ``scan_shift_tile_eco``
     - passed
   * - ``four_state_gates``
     - FOUR-STATE PASS on both final netlists, 1,066 s of simulation
   * - ``scan_shift_top``
     - passed, 40 chains, 0 wrong bits
   * - ``check_loop``
     - passed, 5 cycles at all 16 banks
   * - ``check_final_top``
     - passed; tile registers within 31.7 ps of the register mean at SS
       (418.6 ps) and 16.7 ps at FF (272.3 ps)
   * - ``gate_activity_gates``
     - passed, 3 runs, scan_en low in every run
   * - ``top_views`` (``make top-views``)
     - passed; 120 signal inputs with ``max_transition : 80`` in each of
       the three views
   * - ``top_parasitics`` (``signoff run --only parasitics``)
     - passed in 1,202 s
   * - ``flat_timing`` (``make flat-timing`` on that extraction)
     - passed in 522 s; func setup +21.7 ps at SS (``readout_ready`` to
       ``u_readout_fifo.read_select[12]``), hold +4.0 ps at FF
   * - ``top_eco`` (``make eco-top eco-top-count
       eco-top-unchanged-negative``)
     - passed in 660 s; flat hold of the closed top on the ECO'd tile +4.2
       ps at FF in both modes, 0 endpoints under the floor of 3 ps, no
       swap; ``eco-top-unchanged`` passed (the two databases equal by
       SHA-256) and its negative rejected ``5_eco4.odb``
   * - ``signoff_correlator`` (``--record``, 8 jobs)
     - SIGNOFF PASS, 28 passed, 4,208 s
   * - ``signoff_correlator_eco`` (``--record``, 8 jobs, beside the top's)
     - killed by the out-of-memory killer at 2,433 s (22.7 GB resident);
       of the checks it had ended, 13 passed and ``frozen`` was OPEN on
       its ``tool:`` row
   * - ``flat_timing_eco``
     - passed in 369 s; func setup +21.7 ps at SS, hold +4.2 ps at FF
   * - ``handoff`` (closed levels, since the ECO'd top did not pass)
     - passed in 382 s, 33 files
   * - ``check_handoff_sdc``
     - passed in 407 s, 8 sessions, the hand-off SDC within 0.002 ps of
       the project's at every port

The top's whole run::

    SIGNOFF PASS correlator: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    figures: ... synth_cells=13554 ... cell_area_um2=4802.5 wire_length_um=7.583e+05 power_mw=257.75 period_ns=0.941 setup_slack_ns=0.021678 hold_slack_ns=0.004201 timed_endpoints=59432 exceptions=19 excepted_endpoints=188 ...

The tiles' whole runs::

    SIGNOFF PASS correlator_tile: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS correlator_tile_eco: 27 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults, record

With ``--record`` the clone's ``runs/signoff.csv`` came out unchanged: every
figure of the four configurations' rows equals the committed one.

The second top run
------------------

The whole run of ``signoff/correlator_eco.toml`` started at 18:53 UTC,
once ``make eco-top`` had passed, beside the top's own run. At 19:15 the
kernel's out-of-memory killer ended it (``anon-rss:22700640kB``); the top's
own run and the other steps went on and passed. By then it had passed
``size``, ``structure``, ``design``, ``equiv``, ``bench``, ``coverage``,
``crossings``, ``placement``, ``gatesim``, ``rtl``, ``mutants``, ``grid``
and ``power``, and ``frozen`` stood OPEN on its ``tool:`` row with
``frozen.start is the final layout itself``, as on sign-off 1.6d before.
The top on the ECO'd tile of this build is the closed top's database
(``eco-top-unchanged``, SHA-256 ddbef469...), the same database whose whole
run in the record ``runs/clean-signoff-seventh.rst`` passed 29 checks and
stood OPEN on ``frozen`` alone. ``make signoff`` therefore ends with one
failed step. Two top runs side by side do not fit in 47 GB with the other
steps of the script; the script's default runs them one after the other.

The same build as 3e02654
-------------------------

Every stage database and netlist that was compared equals the build of
3e02654 (record ``runs/clean-signoff-seventh.rst``) by SHA-256: the tile's
``synth.v``, ``6_final.odb``, ``6_final.v``, LEF and views; the ECO'd
tile's ``6_final.odb`` and fast view; the top's ``synth.v``, ``4_place``,
``4_cts``, ``5_groute``, ``5_route``, ``5_eco``, ``5_eco2``, ``5_eco3``,
``5_eco4`` and ``6_final`` databases and ``6_final.v``; the top's three
views. The GDS files differ only in the dates of their library and
structure records: klayout's ``LayoutDiff`` found the tile's, the ECO'd
tile's and the top's GDS identical in content. The hand-off's files equal
those of the hand-off written from 3e02654 but for the GDS and the SPEF
files, whose ``*DATE`` lines differ.

The release runs of the record ``runs/clean-signoff-seventh.rst`` list
their inputs with SHA-256 sums. Against this build, 25 of 26, 26 of 27 and
29 of 31 inputs of ``correlator_tile``, ``correlator_tile_eco`` and
``correlator`` are equal, and the rest are GDS files of identical content.
No release run was made on this build.

``5_eco4``'s stop
-----------------

``make eco4-slew-negative`` (commit 1307ee6) ran ``5_eco4`` on the
``5_eco3`` database of the build of 3e02654, equal to this build's under the project's SDC with
2 pF on ``readout_data[0]``. The stage swapped the one real violator
(``eco3_hold_1810261/A``, 351.6 ps) as the build does, found
``output6637/Y`` at 1,446.7 ps with a BUFx24 SLVT driver that has no
faster flavour, and stopped with ``FLW-0997``; the target passed. A first
form with 400 ps of input slew at ``readout_ready`` passed through the
stage, because the SDC's driving cell takes precedence over
``set_input_transition``; the target reported that as a failure.

CI
--

CI (``.ci/run``) passed 10 of 10 steps on a fresh clone of 1307ee6 with an
empty HOME, in 879 s.
