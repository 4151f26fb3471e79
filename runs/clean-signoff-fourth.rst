Fourth make signoff from a clean checkout
==========================================

``make signoff`` ran from a fresh clone of commit 89cb079 with an empty
build folder and ``SIGNOFF_RUN_FLAGS=--record``, so that every whole run
also wrote its figures to the clone's ``runs/signoff.csv``. It started at
16:59 UTC. The commit carries the tile clock alignment and edge hold repair
of ``5_eco3`` (record ``top-tile-clock-eco3``) and the parasitics-only
extraction that lets flat timing and the top's ECO start before the top's
whole run. Its ``scripts/run_signoff.sh`` still started the ECO'd top's
whole run beside the top's own, and the two runs together took the machine
to 44.3 GB of its 47 GB at 20:59 UTC; b35ab4f runs them one after the other.

The tile's build took 1,924 s and the top's 8,457 s (``5_route`` 2,193 s,
``5_eco`` 2,349 s, ``5_eco3`` 2,290 s). Every stage of both levels up to the
top's ``5_eco2`` gave the same reports as the clean build of ce777d4, and
the top's final netlist equals the one of the trial in record
``top-tile-clock-eco3``.

Tile
----

``SIGNOFF PASS correlator_tile: 25 passed`` (``record`` not applicable with
``--record``; the figures equal the recorded rows). Setup +13.25 ps at SS,
hold +3.50 ps at FF, 15,996 endpoints, static drop 0.49% (3.45 mV), power
11.67 mW, utilization 57.0% at the end (3,432.5 um2 in 6,024.0 um2), SLVT
8.5%. ``check-final-tile`` and the scan shift of the tile passed.

Top
---

.. list-table::
   :header-rows: 1

   * - stage (flow's timer)
     - setup at SS
     - hold at FF
   * - ``4_place``
     - +31.5 ps
     - -19.2 ps (before the tree)
   * - ``4_cts``
     - +9.3 ps
     - +3.7 ps, SRAM inputs +3.7 ps
   * - ``5_groute``
     - +8.4 ps
     - +9.7 ps
   * - ``5_eco``
     - +9.3 ps
     - +1.7 ps
   * - ``5_eco2``
     - +18.2 ps
     - +4.3 ps
   * - ``5_eco3``
     - +22.5 ps
     - +3.7 ps
   * - ``6_final``
     - +22.5 ps
     - +3.2 ps

``5_eco3`` moved no port register, sized up three drivers of tile inputs,
made 33 flavour swaps in the tiles' clock chains and put 285 hold buffers
ahead of 284 loads at the tiles' edges; the router left no marker.

::

    report: 5_eco3 tile_chain_swaps 33
    report: 5_eco3 hold_buffers 285
    report: 5_eco3 tile_register_offset_ps 32.8
    SIGNOFF PASS correlator: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - clean build of ce777d4
     - this build
   * - setup at SS (sign-off)
     - +18.67 ps
     - +19.85 ps, ``readout_ready`` to ``u_readout_fifo.read_select[12]``
   * - hold at FF (sign-off)
     - +4.37 ps
     - +3.22 ps
   * - port registers from the mean at SS (sign-off)
     - 33.3 ps
     - 33.3 ps
   * - worst tile-input slew
     - 69.1 ps
     - 69.2 ps (``u_tile_6/scan_in[1]``), limit 80 ps
   * - static drop, VDD and VSS
     - 0.87%, 0.82%
     - 0.87% (6.07 mV), 0.82% (5.73 mV)
   * - power on the workload
     - 285.7 mW
     - 285.8 mW
   * - tile registers from the mean (``check-final-top``)
     - up to 61.5 ps at SS, fail
     - up to 33.5 ps at SS and 31.9 ps at FF, pass
   * - flat timing, ``func``
     - setup +18.7 ps, hold -0.7 ps at FF, fail
     - setup +19.8 ps, hold +3.2 ps at FF, pass
   * - standard-cell area outside macros
     - 5,554.4 um2
     - 5,575.2 um2

DRC and LVS passed on the GDS (258 rules). Die 524.448 x 358.020 um,
187,763 um2.

ECO'd levels
------------

The tile ECO (``make eco``, 4,544 s) fell back within make to the route
from fresh global routes after ``DRT-1231``, and its checks passed, with
chains of 955, 955, 955 and 958 flops. ``SIGNOFF PASS correlator_tile_eco:
27 passed``: setup +19.24 ps, hold +3.71 ps, 12.06 mW.

``make eco-top`` found three endpoints under its floor of 1.0 ps in flat
timing of the closed top on the ECO'd tile (``u_bank_even_6.write_back``
bits 153, 163 and 133 at -1.3, -0.5 and +0.3 ps) and gave those registers
the RVT flavour.

``SIGNOFF PASS correlator_eco: 29 passed``, the frozen table finding no
change to pins, pin order, outline or logic: setup +19.85 ps, hold
+3.22 ps, power 288.9 mW, static drop as the top's. Flat timing on the ECO'd
levels (``make flat-timing-eco``) passed, with hold +1.0 ps at FF from
``u_tile_3``'s history output into ``u_bank_even_3.write_back[36]``, the
floor of the swaps, and setup +19.8 ps at SS. ``make handoff`` then wrote
the hand-off from the ECO'd levels.

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - tile build, top build
     - passed
     - 1,924 s, 8,457 s
   * - four-state on the RTL, reset race
     - passed
     - 6 s, 2 s
   * - ``check-final-tile``, tile scan shift
     - passed
     - 70 s, 77 s
   * - whole run ``correlator_tile``
     - SIGNOFF PASS, 25 passed
     - 1,116 s
   * - tile ECO (``make eco``)
     - passed
     - 4,544 s
   * - ``signoff run --only parasitics`` of the top
     - passed
     - 928 s
   * - flat timing, closed levels
     - passed
     - 372 s
   * - whole run ``correlator_tile_eco``
     - SIGNOFF PASS, 27 passed
     - 929 s
   * - ``make eco-top eco-top-count``
     - passed
     - 543 s
   * - whole run ``correlator``
     - SIGNOFF PASS, 28 passed
     - 3,265 s
   * - whole run ``correlator_eco``
     - SIGNOFF PASS, 29 passed
     - 3,649 s
   * - flat timing, ECO'd levels
     - passed
     - 377 s
   * - hand-off
     - passed
     - 327 s
   * - four-state on the final netlists, top scan shift, loop latency,
       ``check-final-top``
     - passed
     - 900 s, 476 s, 6 s, 181 s

``make signoff`` ended with ``signoff: 20 passed, 0 failed``.

After the run
-------------

Two own checks that this commit's ``make signoff`` did not hold were run on
the same build afterwards, and both passed. The scan shift of the ECO'd tile
found four chains of 955, 955, 955 and 958 flops, and the hand-off SDC check
(``make check-handoff-sdc``) passed in all eight sessions, the hand-off SDC
within 0.002 ps of the project's SDC at every port. Both run in
``make signoff`` from 5d00d4f on.

Release runs
------------

The release bars (``signoff run --release``, which cannot be combined with
``--record``) were then applied to each configuration on the same build,
from the same clone, one run at a time and each in a folder of its own
(``build/signoff/release_<name>``; the two top runs with ``-j 7``).
Each release run's report lists the same input files with the same SHA-256
sums as the recorded whole run of its configuration, so the bars were
applied to the build whose figures are recorded above.

::

    SIGNOFF PASS correlator_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS correlator_tile_eco: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS correlator: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS correlator_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

The top's release run took 3,540 s and the ECO'd top's 4,007 s. Their
figures equal the recorded ones (top: setup +19.85 ps, hold +3.22 ps,
285.81 mW; ECO'd top: setup +19.85 ps, hold +3.22 ps, 288.92 mW). ``lock``
is not applicable in the clone, which has no locked limits beside it to
compare; the clone's two locked files are byte for byte those of the lock,
and ``signoff lock`` in the project's own checkout gives ``LOCK PASS`` (0 of
2 locked files missing or changed).

The clone's ``signoff/pending`` still held the two rows that this run
closed (``top_tile_clock_slow`` and ``flat_timing_fast_hold``, both own
checks that passed above); the list was emptied after the run.

Not done in this run
--------------------

DRC is sampled by the sign-off (382 of the top's 1,908 windows).
