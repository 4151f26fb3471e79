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
