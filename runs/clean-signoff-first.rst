First make signoff from a clean checkout
========================================

``make signoff`` ran on a fresh clone of commit 34ead96 with an empty build
folder: the RTL with the ring reset's qualifier in ``config_sync`` (record
``four-state-netlists``) and the tile's views written for the slews that the
top brings (record ``tile-view-slews``). It rebuilt the tile and its views,
signed the tile off beside the top's build, rebuilt the top from synthesis
to GDS, ran the top's whole sign-off and the own checks.

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``make tile abstract``
     - tile to GDS and its three views
     - 1,570 s
   * - tile, whole ``signoff run`` (beside the top's build, 4 jobs)
     - SIGNOFF PASS, 26 passed: setup +10.3 ps at SS, hold +2.9 ps at FF,
       the same figures as run ``tile_full4``
     - within the top's build
   * - ``make top``
     - top to GDS, 0 router markers, 0 antenna nets
     - 5,689 s
   * - top, whole ``signoff run``
     - SIGNOFF FAIL, 27 passed; failed: clocks, record (below)
     - 2,934 s
   * - ``make check-final-tile``
     - fail: utilization 62.4% against 58%, as before; SLVT 8.87%
     - 36 s
   * - ``make check-final-top``
     - pass: aspect 1.510, keep-out clear of 36,534 routed nets, tile
       registers within 43.2 ps of the top's register mean at SS
     - 163 s
   * - ``make check-loop``
     - pass: 5 cycles at all 16 banks
     - 4 s
   * - ``make flat-timing``
     - pass: func setup +32.2 ps at SS (boundary +61.5 ps), hold +2.5 ps at
       FF (boundary, ``u_tile_1`` to ``u_bank_even_1.write_back[238]``);
       shift passes at both corners
     - 323 s
   * - ``make four-state`` on the RTL
     - pass
     - 6 s
   * - ``make reset-race``
     - pass
     - 1 s

The top's build stages, as the flow's own reports give them: placement
setup +15.7 ps; clock tree setup +6.8 ps, hold +4.0 ps; global route setup
+22.2 ps, hold +9.6 ps; extracted before the ECO setup +34.0 ps, hold
-35.9 ps; after the ECO (2,242 cells added, 13 clock chains retuned, every
net rerouted) setup +31.3 ps, hold +4.3 ps; final setup +32.2 ps, hold
+3.8 ps. An incremental build of the same commit in the working tree gave
the same figures through global route, stage by stage, before it was
stopped to leave the memory to this run.

The top's sign-off
------------------

Every check on the design passed but one item of ``clocks``: setup
+32.2 ps at SS, hold +3.8 ps at FF over 59,208 endpoints, electrical
(with the tile pins' new slew limits), DRC (371 of 1,855 windows drawn),
LVS, IR, routing, crossings (the new synchronizer of ``ring_rst_n`` on
``clk`` under the ring reset's entry), coverage, mutants, gate-level runs
24 of 24, power 286.6 mW. ``lock`` was not applicable, since the clone has
no locked limits beside it; the working tree's run at the same limits
passed it. The tool's lines::

    FAIL  clocks       13 of 16 items passed, 2157 s
            fail port_skew/func/SS/clk: 0.052915 ns (at most 0.04705), u_bank_even_0.read_inverted[224]$_DFF_P_/CLK at 0.5364, mean 0.4834; 1 of 163 port registers over
    FAIL  record       15 of 17 items passed, 0 s
            fail excepted_endpoints: 188, recorded as 184 (within 0.02)
            fail exceptions: 19, recorded as 18 (within 0.02)

``record`` compares with ``runs/signoff.csv``, written from the previous
top: the new bound of ``ring_rst_n`` on ``clk`` is the nineteenth exception
and adds four endpoints.

The port register is the first flop of scan chain 1, whose ``SI`` takes
``scan_in[1]``, a port with a budget in ``func``. Its leaf
``clkbuf_leaf_191_clk`` arrives at 573.7 ps at SS in the flow's timer,
against 541 ps for the leaves within 10 um. ``5_eco2`` had already given its
leaf and two drivers above it SLVT masters::

    eco: round 1, 1 port registers over 40.1 ps from the mean, worst 77.9 ps
    eco: round 2, 1 port registers over 40.1 ps from the mean, worst 65.5 ps
    eco: round 3, 1 port registers over 40.1 ps from the mean, worst 63.4 ps

The register's output feeds ``u_tile_0/history_even_rd[224]`` (hold
+126.8 ps at FF) and the next flop of the chain,
``u_bank_even_0.write_back[131]``, at ``SI`` (hold +15.6 ps at FF).
Moving its clock pin to a leaf 32 to 40 ps earlier alone would break that
hold by about 24 ps.

Fix
---

A scripted ECO stage, ``5_eco3``, runs on the routed database after the
threshold-voltage ECO. It moves each port register that is still more than
40.05 ps from the register mean (5% of the period less 7 ps for the
reference register's difference between the flow's timer and the
sign-off's) onto the nearest leaf net within 20 um that brings it within
35 ps, keeps 10 ps of setup into it, and puts BUFx2 hold buffers ahead of
each of its loads whose FF hold would keep less than 8 ps. It legalizes the
new buffers with every other cell locked, strips every wire and routes
again from the guides, as ``5_eco`` does. Its run is in record
``top-eco-port-register``.

Mutant survivors of this run
----------------------------

The top's mutants passed their bars (28 of 30, 17 of 20 in control, one
more proved equivalent by the tool). The draw follows the RTL, so it
changed with ``config_sync``. Survivors 0, 22 and 102 are the shadow bit,
the header frame count bit and the tile's level-2 enable reset of record
``mutants-second``. Survivor 101 is that record's inverted load condition of
``config_length``, now written through ``config_take``. One is new:

    survivor 97 (control): rtl/window_control.v:95: 'row_error & ~row_valid & running' stuck at 1 as the condition of 'if (row_error & ~row_valid & running) begin', in the logic of u_window_control.closed_next

With the condition held at 1 for ``closed_next`` alone, ``window_closed``
is cleared one cycle after the row that ends a window. It is read only at
the next ``row_first``. The history sequencer registers ``row_last`` with
row 511 and then gives, one cycle later, either ``row_first`` (a frame start
on time) or ``row_error`` with ``row_valid`` low (a missing frame start),
where the design clears ``window_closed`` too. The idle case, in which the
last window of an acquisition leaves ``window_closed`` set, starts the next
acquisition through the pending start, which restarts the window without
reading ``window_closed``. So no sequence of port inputs shows this mutant;
the argument is read from the RTL of ``window_control`` and
``history_sequencer``, not proved by a tool.
