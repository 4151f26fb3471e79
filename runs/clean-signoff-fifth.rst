Fifth make signoff from a clean checkout: release 1.1
=====================================================

This record covers the runs on the gated top between the record
``top-power-first`` and release 1.1, and the ``make signoff`` run of the
release commit.

Runs on the top of aff4641
--------------------------

Before any clean run, the rest of the sign-off, flat timing and the
gate-level runs were tried on the top of aff4641 (the top of the record
``top-power-first``, on the rebuilt tile of release 1.0).

Flat timing (``make flat-timing`` on the tile's and the top's parasitics
from ``signoff run --only parasitics``) failed on one item only: the
annotation check found 16 nets of the top without wires. Each is the output
of a tree buffer of ``4_cts`` that drives nothing: a stage of a tile clock
chain past the chain's deepest tap, or an ascent or descent whose chain
``tune_taps`` dropped. The router leaves such nets unrouted, and flat timing
does not accept a net that has a driver and no parasitics. Its timing
figures on that top were:

.. list-table::
   :header-rows: 1

   * - session
     - setup at SS
     - hold at FF
   * - ``func``
     - +25.0 ps
     - +4.0 ps, inside ``u_tile_0`` (accumulator to shadow register)
   * - ``shift``
     - passes
     - passes, every register clocked

The register mean of ``clk`` on the extracted wires was 403.6 ps at SS
(tiles 398.4 to 404.3 ps, SRAMs 322.2 ps) and 261.5 ps at FF (tiles 254.8
to 258.7 ps, SRAMs 212.4 ps); the spread across both levels was 130.3 ps at
SS and 73.2 ps at FF, most of it the SRAMs' lead.

Commit a47acee removes each tree buffer of ``4_cts`` whose output drives
nothing, again and again until none is left, after the chains are trimmed,
and leaves removed names out of the trunk report. Run on the placed top of
aff4641, ``4_cts`` removed 25 buffers, and every path class of the tree's
report moved by at most 6 ps.

The top's scan shift (``make scan-shift-top``) passed on the same top, with
chains of 920 and 921 flops.

The tile's whole run on the same build passed every check but ``record``:
its ``power_mw`` read 11.253 mW against the recorded 11.669 mW. The tile's
layout, netlist, slacks (+13.25 ps at SS, +3.50 ps at FF) and every other
figure equal release 1.0's. Its power run takes each tile's input activity
from the top's simulation of the workload, and the gated top's read-data
registers load only after a read of their SRAM, so the tile's
``history_*_rd`` inputs toggle about half as often (4.52e8 to 2.25e8
transitions a second on the mean). The tile's combinational power fell from
5.394 to 4.986 mW; its clock (2.628 mW) and sequential (about 3.64 mW)
power did not move. The eight tiles so draw 90.02 mW in the gated top,
against 93.35 mW in release 1.0.

A whole run of the top on that build, at 4 jobs, passed size, structure,
design, equivalence, bench, coverage, gate-level simulation, placement,
LVS, RTL, electrical, parasitics, slack, corners, crossings, power, grid,
mutants, macros, clocks, constraints, exceptions, SDC and IR drop (3,630 s
so far) and was then ended by the kernel for memory: beside it ran a top
build in detailed route (17 GB) and a tile ECO's reroute (9 GB), and the
machine reached its 47 GB. No result of that run is taken here.

Release commit
--------------

``make eco-top`` gives the regular flavour to every top register whose
hold at FF reads under a floor in flat timing of the closed top on the
ECO'd tile. Release 1.0 used a floor of 1.0 ps and ended with +1.0 ps in
flat timing on the ECO'd levels; release 1.1's target there is +3 ps, so
f74f9f1 raises the floor to 3.0 ps. The release commit is f74f9f1.

Setup at SS on the readout_ready input
--------------------------------------

The top's sign-off and flat timing read setup +3.0 ps at SS on the same
path, ``readout_ready`` to ``u_readout_fifo.read_select[13]``, while the
flow's timer read +25.5 ps on it at ``6_final``. The two timers take
different reference registers for the port budgets. The SDC counts each
budget from the register nearest the mean clock arrival of the corners that
are loaded. The flow's stages load both corners and took
``u_bank_odd_4.sram_enable`` (late arrival 410.6 ps at SS); sign-off and flat
timing load one corner a session and took ``u_bank_even_5.write_back[104]``
at SS, a register behind its bank's write gate, whose late arrival is
433.1 ps. The budget of 470 ps then starts 22.5 ps later. The path itself
runs through two hold buffers and a BUFx2 (``place4305``) that drives 29
loads at 163 ps of slew.

::

    Startpoint: readout_ready (input port clocked by clk)
    Endpoint: u_readout_fifo.read_select[13]$_SDFFE_PN0P_
         433.07 ^ u_bank_even_5.write_back[104]$_DFF_P_/CLK
         470.00  903.07 v input external delay
        ...
      29   25.41  163.42   86.75 1160.81 ^ place4305/Y (BUFx2_ASAP7_75t_L)
        ...
                                  3.02   slack (MET)

``5_eco4`` of the commit after f74f9f1 adds a session that loads the slow
corner alone, reads the wires before the SDC as sign-off does, and swaps
flavours for setup at SS up to a margin of 12 ps; the session with both
corners applies those swaps and puts back any that cost hold at FF. It ends
with one session a corner that reports the saved database as sign-off
times it. Run on the routed ``5_eco3`` database of this build (a copy of
the build folder, ``make top`` rerunning ``5_eco4`` and ``6_final``), the
slow session took the same reference register as sign-off, read the same
+3.0 ps, and swapped two cells (``place4305`` and ``_5820_`` to SLVT):

::

    eco: slow port budgets of clk from u_bank_even_5.write_back[104]$_DFF_P_/CLK
    eco: slow alone, setup 3.0 ps at SS before
    eco: slow alone, setup 20.4 ps at SS after
    report: 5_eco4 slow_alone_swaps 2
    eco: round 1, 0 cells back to their old flavour, hold 5.9 ps at FF
    report: 5_eco4 setup_slow_alone_ps 20.4
    report: 5_eco4 hold_fast_alone_ps 6.6

Clean run of f74f9f1
--------------------

``make signoff`` ran from a fresh clone of f74f9f1 with an empty build
folder and ``SIGNOFF_RUN_FLAGS=--record``, starting at 17:01 UTC, on a
machine of 15 cores and 47 GB.

The tile's build took 1,773 s and gave the tile of release 1.0 again:
every recorded figure of ``correlator_tile`` but ``power_mw`` is unchanged
(11.6691 to 11.2531 mW in ``runs/signoff.csv``), and likewise for
``correlator_tile_eco`` (12.0579 to 11.643 mW). ``SIGNOFF PASS
correlator_tile: 25 passed`` (833 s), ``SIGNOFF PASS correlator_tile_eco:
27 passed`` (920 s). The tile ECO (``make eco``, 4,069 s) again fell back
to the route from fresh global routes after ``DRT-1231``; chains of 955,
955, 955 and 958 flops.

The top's build took 7,771 s (``5_route`` 2,025 s, ``5_eco`` 2,233 s,
``5_eco3`` 2,205 s, peak 20.3 GB). ``4_cts`` removed 25 tree buffers without
a load, the same 25 as in the trial on aff4641's placement.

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
     - +25.5 ps
     - +5.9 ps
     - 19,669

``5_eco3`` moved no port register, sized no tile-input driver, swapped no
tile chain buffer, sized up one clock leaf and put 18 hold buffers ahead of
18 loads inside the top; the router left no marker. ``5_eco4`` made no swap.

Path classes at global route (``5_groute``):

::

    paths: 5_groute write_back     4095 endpoints, setup +488.5 ps at SS, hold +10.3 ps at FF
    paths: 5_groute sram_inputs    4256 endpoints, setup +505.9 ps at SS, hold +10.0 ps at FF
    paths: 5_groute read_data      4096 endpoints, setup +681.4 ps at SS, hold +114.8 ps at FF
    paths: 5_groute tile_history   4096 endpoints, setup +145.6 ps at SS, hold +30.3 ps at FF
    paths: 5_groute tile_feeders    144 endpoints, setup +58.0 ps at SS, hold +52.8 ps at FF

Top sign-off
------------

::

    PASS  slack        36 of 36 items passed, 1517 s
    PASS  power        4 of 4 items passed
    PASS  goals        power_mw pass 257.67 (at most 272)
    figures: ... power_mw=257.67 period_ns=0.941 setup_slack_ns=0.003023 hold_slack_ns=0.00618 timed_endpoints=59432 ...
    SIGNOFF PASS correlator: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The whole run took 3,210 s at 8 jobs. Setup +3.02 ps at SS (``readout_ready``
to ``u_readout_fifo.read_select[13]``), hold +6.18 ps at FF
(``u_bank_odd_3.write_back[178]`` to its SRAM's ``wd_in[178]``), port
registers within 37.8 ps of the mean at SS, worst clock-pin slew 57.3 ps at
TT, no electrical miss (worst tile input 58.7 ps at TT, ``u_tile_6/rst_n``),
static drop 0.60% on VDD (4.17 mV) and 0.64% on VSS (4.49 mV), DRC (382 of
1,908 windows) and LVS clean, 0 router violations, coverage 99.4% of lines
and 98.8% of branches, mutants 93.3% (28 of 30) and 90% in control (18 of
20, four set aside by the sign-off's rule); the survivors are 0 and 21 of
the whole draw and 98 and 104 of control.

Power by part, from ``scripts/power_breakdown.py`` on this run and the hold
buffer table of ``scripts/hold_buffer_table.tcl`` on the final database:

.. list-table::
   :header-rows: 1

   * - part of the top
     - release 1.0 (cells, mW)
     - f74f9f1 (cells, mW)
   * - SRAM models (Liberty, without the 6 mW each)
     - 16, 49.55
     - 16, 49.93
   * - bank read-data registers
     - 4,096, 11.46
     - 4,096, 6.16
   * - bank write-back registers
     - 4,096, 9.22
     - 4,096, 5.69
   * - FIFO storage registers
     - 960, 1.25
     - 960, 0.00
   * - clock gates
     - 0
     - 48, 0.31
   * - clock leaf buffers
     - 1,126, 8.67
     - 485, 2.96
   * - other tree buffers (spines, chains, trunk; release 1.0: the builder's)
     - 222, 2.92
     - 111, 1.16
   * - macro clock buffers
     - 139, 1.04
     - 25, 0.41
   * - ``ring_clk``'s stock tree buffers
     - in the builder's above
     - 22, 0.08
   * - dummy loads
     - 950, 1.80
     - 14, 0.00
   * - hold buffers
     - 7,543, 4.06
     - 2,240, 0.68
   * - feeder registers
     - 336, 0.73
     - 336, 0.72
   * - other registers (ring side included)
     - 731, 0.94
     - 763, 1.07
   * - other logic
     - 4.81
     - 2.47

Hold buffers by the class of their loads (a buffer whose run ends on two
classes counts under both): SRAM inputs 4,622 to 350, write-back registers
1,142 to 433, other registers 1,055 to 1,139, other logic 815 to 326. The
FIFO's gated entries load only on a push, so their registers and leaves draw
under 0.005 mW.

Own checks on the final netlists and databases, beside the top's run: the
four-state run on both levels' netlists, the top's scan shift (every chain
flushed, 0 wrong bits), ``make check-loop`` (5 cycles at all 16 banks),
``make check-final-top`` (port registers within 37.8 ps of the mean at SS
and 18.9 ps at FF, tile registers within 26.7 ps at SS and 13.6 ps at FF)
and ``make check-gate-activity-netlist`` all passed. Flat timing passed:

::

    mode   corner      setup       hold  result
    func   SS            3.0       21.0  pass
    func   FF          192.1        4.0  pass
    shift  SS         5073.4       21.0  pass
    shift  FF         5378.0        4.0  pass

The register mean of ``clk`` in flat timing was 402.2 ps at SS (tiles 397.1
to 406.2 ps, SRAMs 321.9 ps), with 139.0 ps from the earliest to the latest
clock pin across both levels, the SRAMs' lead included.

Surviving mutants of the top
----------------------------

The top's draw passed both bars, and four mutants survived the locked
bench. Each was read against the RTL; none was proved equivalent by a tool,
and no test of the project's own was added for them in this job.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why the bench misses it
   * - 0 (all)
     - ``u_tile_1``, word 13: accumulator ``shadow[29]`` stuck at 0
     - No test's sums reach 2^29: a window of the bench has far fewer than
       the 2.4 million frames of 225 counts that bit 29 needs.
   * - 21 (all)
     - bit 14 of the header's frame count ``window_frames + 1`` stuck at 0
     - No test has a window of 16,383 frames or more, so bit 14 is always 0.
   * - 98 (control)
     - the framing-error condition stuck at 1 where it clears
       ``closed_next``
     - ``window_closed`` is then cleared one cycle after a window ends. The
       bench's frames follow each other with no idle cycle, so the next
       frame's first row reads ``window_closed`` in that very cycle and
       restarts the window as before. A run with idle cycles between a
       window's last row and the next frame would show it.
   * - 104 (control)
     - ``config_take`` inverted as the load condition of ``config_length``
     - ``config_length`` then follows ``config_length_held`` in every cycle
       but the take, so a new length arrives a few cycles before the
       handshake ends. The core reads ``config_length`` only when a window
       starts, and no test starts a window within those few cycles of a
       ring write.

ECO'd levels
------------

``make eco-top`` timed the closed top flat on the ECO'd tile at FF and found
no endpoint under its floor of 3.0 ps (hold +4.2 ps in ``func`` and
``shift``), so it swapped no register: the database of the top on the ECO'd
tile equals the closed top's byte for byte (SHA-256 e4394c65...). Only the
GDS was streamed again with the ECO'd tile.

::

    flat: func FF hold 0 endpoints under 3.0 ps
    swaps: 0 endpoints under the floor
    SIGNOFF FAIL correlator_eco (not signed off): 28 passed; failed: frozen; not applicable: lock, antenna, rebuilt, faults, record

Every check of ``correlator_eco`` but ``frozen`` passed (setup +3.02 ps,
hold +6.18 ps, 260.79 mW with the ECO'd tiles at 11.64 mW each). ``frozen``
stopped with the error ``frozen.start is the final layout itself``: the
sign-off does not compare a layout with an equal start. Its ``--record``
still wrote the configuration's rows. Flat timing on the ECO'd levels
(``make flat-timing-eco``) passed with setup +3.0 ps at SS and hold +4.2 ps
at FF. ``make handoff`` refused the top, whose run had not passed, and
``make check-handoff-sdc`` then failed in all eight sessions on the missing
hand-off files.

The commit after d0894f0 lists ``correlator_eco:frozen`` in
``signoff/pending`` with a reason that starts with ``tool:``, and adds
``make eco-top-unchanged`` to ``make eco-top``: it passes only when the
swap table is empty and the two databases are equal, or when the table lists
swaps, which the sign-off's ``frozen`` then judges. Run on this build's
files, it passed, and it failed on the closed top's ``5_eco4`` database in
place of its ``6_final``, which ``make eco-top-unchanged-negative`` gives
it; both make targets passed in the clone with the new files. With the row,
``signoff run --only frozen`` on this build reads
``OPEN frozen`` and the verdict is not PASS. A whole run of
``signoff/correlator_eco.toml`` on the same build with the row (without
``--record``, in its own folder) ended::

    SIGNOFF OPEN correlator_eco (not signed off): 29 passed; open: frozen; not applicable: lock, antenna, rebuilt, faults


Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - tile build, top build
     - passed
     - 1,773 s, 7,771 s
   * - four-state on the RTL, reset race
     - passed
     - 7 s, 2 s
   * - ``check-final-tile``, tile scan shift
     - passed
     - 38 s, 41 s
   * - whole run ``correlator_tile``
     - SIGNOFF PASS, 25 passed
     - 833 s
   * - tile ECO (``make eco``), ECO'd tile's scan shift
     - passed
     - 4,069 s, 45 s
   * - whole run ``correlator_tile_eco``
     - SIGNOFF PASS, 27 passed
     - 920 s
   * - four-state on the final netlists, top scan shift, ``check-loop``,
       ``check-final-top``, gate activity on the final netlists
     - passed
     - 750 s, 369 s, 5 s, 164 s, 821 s
   * - top parasitics, flat timing
     - passed
     - 891 s, 372 s
   * - ``make eco-top eco-top-count``
     - passed
     - 549 s
   * - whole run ``correlator``
     - SIGNOFF PASS, 28 passed
     - 3,210 s
   * - whole run ``correlator_eco``
     - SIGNOFF FAIL, 28 passed, ``frozen`` stopped
     - 3,240 s
   * - flat timing on the ECO'd levels
     - passed
     - 449 s
   * - hand-off, hand-off SDC check
     - failed (top not signed off)
     - 1 s, 48 s

The run took 4 h 50 min, from 17:01 to 21:51 UTC. Release runs from the
same build, each in its own folder: ``SIGNOFF PASS correlator_tile: 26
passed``, ``SIGNOFF PASS correlator_tile_eco: 28 passed`` and ``SIGNOFF PASS
correlator: 29 passed`` (5,330 s at 4 jobs, beside the whole run of
``correlator_eco``, with 33 GB of the machine in use at one reading). ``lock`` is not
applicable in a clone. The release run of ``correlator_eco`` was not made,
since its whole run had failed.

After the run, the top's views were written (``make top-views``) and a
hand-off from the closed levels (``correlator_tile`` and ``correlator``,
both SIGNOFF PASS) went to a folder of its own; ``make check-handoff-sdc``
on it passed in all eight sessions, each level's hand-off SDC within
0.001 ps of the project's SDC. It is the first hand-off of the gated top;
it is not the release's, and ``doc/integration.rst`` keeps release 1.0's
figures.
