Top power: gated bank registers and a designed clock tree
=========================================================

Release 1.0 draws 285.8 mW at TT on the workload. This record gives the
sign-off's breakdown of that figure, the saving expected from each measure
before the rebuild, and the first builds of the top with the gated RTL
(commit da099f1 and after) and the clock tree designed from the floorplan
(``flow/correlator/4_cts.tcl`` from a2525c7).

Breakdown of release 1.0
------------------------

The top of commit 89cb079 was built again from a fresh clone with its own
tile, and ``signoff run --only parasitics,power`` judged it. The tile's own
run gave 11.669 mW, its release figure. The top's run read no tile run, so
its ``power_mw`` of 192.46 mW leaves out the eight tiles' 93.35 mW, and the
sum is release 1.0's 285.8 mW. ``scripts/power_breakdown.py`` splits the
instance table by part, and ``scripts/hold_buffer_table.tcl`` classes each
hold buffer by the loads at the end of its run.

.. list-table::
   :header-rows: 1

   * - group (sign-off figure)
     - release 1.0 (mW)
   * - ``clock_power_mw``
     - 14.47
   * - ``sequential_power_mw``
     - 23.61
   * - ``combinational_power_mw``
     - 8.83
   * - ``macro_power_mw`` (16 SRAMs, their models and 6 mW each)
     - 145.55
   * - tiles (eight of the tile's own run)
     - 93.35
   * - ``power_mw`` with the tiles
     - 285.81

.. list-table::
   :header-rows: 1

   * - part of the top
     - cells
     - power (mW)
   * - SRAM models (Liberty, without the 6 mW each)
     - 16
     - 49.55
   * - bank read-data registers (``read_inverted``)
     - 4,096
     - 11.46
   * - bank write-back registers (``write_back``)
     - 4,096
     - 9.22
   * - FIFO storage registers
     - 960
     - 1.25
   * - clock leaf buffers (``clkbuf_leaf_*``)
     - 1,126
     - 8.67
   * - other tree buffers (``clkbuf_*``)
     - 222
     - 2.92
   * - macro clock chains
     - 139
     - 1.04
   * - dummy loads (``clkload*``)
     - 950
     - 1.80
   * - hold buffers
     - 7,543
     - 4.06
   * - feeder registers
     - 336
     - 0.73
   * - other registers
     - 731
     - 0.94
   * - other logic
     -
     - 4.81

The top's own cells draw 46.9 mW. Of the 7,543 hold buffers, 4,622 delay
SRAM inputs (2.86 mW), 1,142 the write-back registers (0.51 mW), 1,055
other registers and 815 other logic; 285 of them came from ``5_eco3``. The
SRAMs were clocked 50 ps ahead of the register mean at SS, about 33 ps at
FF, against their 50 ps of hold at every corner.

Expected savings
----------------

Each estimate was taken from the tables above before the gated top was
built.

.. list-table::
   :header-rows: 1

   * - measure
     - basis
     - expected saving (mW)
   * - gated bank registers
     - half of 20.68 mW, since each register loads every other cycle
     - 10.3
   * - designed tree
     - gated leaves at half rate, fewer buffers, no dummy loads (14.43 mW of
       tree cells and loads)
     - 8.4
   * - SRAM lead held at FF
     - most of the SRAM-input and write-back hold buffers (3.37 mW)
     - 3.0
   * - gated FIFO storage
     - its registers, their recirculating multiplexers and their leaves
     - 2.0
   * - all
     -
     - 23.7, to about 262 mW

Function of the gated RTL
-------------------------

On the gated RTL of ad3b65f, ``signoff run --only
lock,design,bench,coverage,mutants`` passed: the locked bench 16 of 16,
99.4% of lines and 98.8% of branches, 28 of 30 mutants and 18 of 20 in
control logic. The FIFO entries are plain registers, one behind each gate,
so the sign-off's mutant analysis could model the design; with the entries
as a memory of 16 write clocks (da099f1) it could not, and control fell to
13 of 20. Four survivors of that draw were set aside by the sign-off's
rule for changes that only a RAM's idle pins, unused reads or scan mode
see, and others were drawn: 96 and 103 hold ``write_open`` high, 106 holds
``read_open`` high, and 105 holds a tile's column reset released. The gate
mutants survive the locked bench by construction, since a gate held open
gives the same function. The gate-activity check's negative case ties one
read-data gate's enable high, as mutant 106 does, and the check fails on
it; mutants 96 and 103 were not run against the check.

``make check-gate-activity`` ran all twelve bench tests on the RTL and
passed, and its negative (the read-data gate of ``u_bank_even_3`` with its
enable tied high) failed as it must:

::

    gate-activity: 16 read groups of 1 register clock, over the runs: 2775496 loads at 2775664 reads, 168 skipped in a core reset
    gate-activity: 16 write-back groups of 1 register clock, over the runs: 2774176 writes, 240 extra openings (72 framing, 168 core reset)
    gate-activity: PASS, 12 runs, scan_en held low in every run
    gate-activity: workload: GATE-ACTIVITY FAIL: 1 of 48 groups: u_bank_even_3 read, BENCH PASS, 1 s

The netlist run passed on a synthesized netlist of ad3b65f (9,152 register
clocks in 48 groups, edge for edge the RTL's counts) and failed on its copy
with one enable tied high. Its run on a final netlist is given below.

The clock tree
--------------

The stock builder clustered all 10,219 sinks and balanced them with delay
buffers and dummy loads. ``4_cts`` now builds the tree itself. A trunk of
BUFx24 and BUFx16f buffers runs from the clock pin along the north gap to a
hub in the channel of each tile pair. Each hub drives its two tile clock
chains, a riser halfway down the channel, and four chains of BUFx4 delay
stages: in the north gap, in the south gap and in the bands beyond the two
bank rows. Every other level-one sink of a pair's region (a leaf buffer of
ungated registers, a clock gate, or an SRAM's own clock buffer) hangs on a
spine buffer beside its region's chain. Registers sit under BUFx8 leaves of
at most 32 clock pins within 40 um, and each clock gate drives its group's
leaves itself. Each spine is moved along its chain until its registers meet
the tiles' register arrival, with the SRAM spines held 50 ps ahead at FF,
and then trimmed by its own size. The tiles' chains are kept as short as the
spines allow.

Four trials on the placed top of the gated RTL came before the one built
through. A trunk of BUFx12 buffers and spines at their sinks' centre put the
hubs at 200 ps and loaded the chains with long stubs; the spines then
converged on whatever mean they started from, 576 ps at SS. Anchoring the
target on the tiles, spines beside their chains, chains that start with a
BUFx12 and a riser halfway down each channel brought the target to 459 ps at
SS, with one BUFx4 in each tile chain.

::

    cts: clkbuf_hub_0         output at 206.8 ps SS, 141.2 ps FF, input slew 41.1 ps
    cts: taps round 8 target 459.4 ps SS, 296.3 ps FF, worst spine error 25.3 ps SS, 14.3 ps FF, 1 changes
    clock: 4_cts clk slow insertion mean 452.7 ps (434.4 to 485.2) over 10135 registers
    clock: 4_cts clk slow port registers 163, 441.1 to 480.1 ps, skew 39.0 ps, farthest 27.3 ps from the mean
    paths: 4_cts sram_inputs    4256 endpoints, setup +506.1 ps at SS (...), hold +5.3 ps at FF (...)
    holds: 4_cts 598 hold buffers, other_registers 398, other_logic 201

First routed top
----------------

Commit a2525c7 took the gated top through every stage on the tile of
release 1.0 (the tile's build equals release 1.0's, 11.669 mW in its own
power run). The build took 6,527 s, against 8,457 s for release 1.0.
``5_eco3`` found nothing to move, swap or repair, so the tiles' clocks came
from the tree alone.

.. list-table::
   :header-rows: 1

   * - stage (flow's timer)
     - setup at SS
     - hold at FF
   * - ``4_cts``
     - +9.5 ps
     - +5.0 ps
   * - ``5_groute``
     - +10.9 ps
     - +10.0 ps
   * - ``5_eco``
     - +10.1 ps
     - -5.7 ps
   * - ``5_eco2``
     - +36.8 ps
     - +0.3 ps
   * - ``6_final``
     - +36.8 ps
     - +0.3 ps

``signoff run --only parasitics,power,slack,clocks,electrical`` on it gave
setup +25.0 ps at SS, hold +0.25 ps at FF, no electrical miss, port
registers within 33.9 ps of the mean at SS, and a register mean of 403.6 ps
at SS, 312.6 ps at TT and 261.5 ps at FF on the extracted wires. It failed
``clocks`` on four clock pins of one leaf of ``u_bank_odd_0``'s write-back
group, 61.4 ps of slew at TT against 60 ps. The hold minimum is a scan link
between two feeder registers whose capture leaf routed slow (53 ps at FF);
``5_eco``'s hold repair stopped at its margin there (RSZ-0064).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - first routed top
   * - ``power_mw`` with the tiles
     - 285.81
     - 261.04
   * - ``clock_power_mw``
     - 14.47
     - 5.06
   * - ``sequential_power_mw``
     - 23.61
     - 13.66
   * - ``combinational_power_mw``
     - 8.83
     - 3.04
   * - ``macro_power_mw`` (SRAMs)
     - 145.55
     - 145.93
   * - the top's own cells
     - 46.91
     - 21.76
   * - clock buffers (leaf, spine, chain, trunk, macro, builder)
     - 1,487
     - 667
   * - dummy loads
     - 950
     - 14 (``ring_clk``'s builder)
   * - clock gates
     - 0
     - 48
   * - hold buffers
     - 7,543
     - 2,028

.. list-table::
   :header-rows: 1

   * - part
     - release 1.0 (mW)
     - first routed top (mW)
     - saving (mW)
     - expected (mW)
   * - bank read-data and write-back registers
     - 20.68
     - 11.87
     - 8.81
     - 10.3
   * - clock tree cells and loads
     - 14.43
     - 5.06
     - 9.37
     - 8.4
   * - hold buffers
     - 4.06
     - 0.58
     - 3.48
     - 3.0
   * - FIFO storage and other logic
     - 6.06
     - 2.46
     - 3.60
     - 2.0
   * - other registers and feeders
     - 1.67
     - 1.79
     - -0.12
     -
   * - SRAM models
     - 49.55
     - 49.93
     - -0.38
     -

The hold buffers left are mostly on scan links (1,121 ahead of other
registers, nearly all at SI pins), 377 ahead of write-back registers and
212 at SRAM inputs, against 4,622 at SRAM inputs before. The dummy loads
left belong to the stock tree of the 100 MHz ``ring_clk``, whose builder
balances its 116 registers with them; they draw no measurable power.

Last hold repair
----------------

``5_eco3`` of c0f0152 also gives every register or SRAM input under 6 ps of
hold at FF a BUFx2 ahead of it, and routes the nets again from their guides.
Run from the first top's ``5_eco2`` database, it found five such inputs.

::

    report: 5_eco3 inner_hold_loads 5
    report: 5_eco3 hold_buffers 5
    report: 5_eco3 router_violations 0
    report: 5_eco3 setup_wns_ps 35.8
    report: 5_eco3 hold_wns_ps 6.4

The same sign-off checks then gave setup +25.0 ps at SS and hold +6.4 ps at
FF in both modes (a scan link from ``u_readout_fifo.storage[15].entry[42]``
to ``u_bank_odd_1.read_inverted[23]``), ``power_mw`` 167.70 mW, 261.05 mW
with the tiles, and the same four clock pins at 60.6 ps of slew at TT.
``make check-final-top`` passed: port registers within 34.1 ps of the mean
at SS and 14.7 ps at FF, tile registers within 27.0 ps at SS and 16.3 ps at
FF of the register mean (403.6 and 261.5 ps).

The placed top of that build is in ``runs/top-gated-placed.png``
(``5_groute``'s picture): the bank registers in the strips between the
SRAM pairs and the FIFO in the south band under its pins.

Clock leaf sizing
-----------------

``5_eco3`` of aff4641 also sizes up every clock leaf whose register pins
read over 55 ps of slew at SS on the extracted wires. Run again from the
same ``5_eco2`` database, it sized one leaf (70.8 ps at SS) from BUFx8 to
BUFx12 and again repaired the five hold loads.

::

    eco: clkbuf_leaf_56 registers at 70.8 ps slew at SS, from BUFx8_ASAP7_75t_L to BUFx12_ASAP7_75t_L
    report: 5_eco3 leaves_resized 1
    report: 5_eco3 hold_wns_ps 6.4

The same five sign-off checks passed: worst clock-pin slew 55.8 ps at TT on
the same pin (``u_bank_odd_0.write_back[252]``), setup +25.0 ps at SS, hold
+6.4 ps at FF, port registers within 34.2 ps of the mean at SS and
``power_mw`` 167.70 mW, 261.05 mW with the tiles.

::

    PASS  slack        36 of 36 items passed, 1020 s
    PASS  power        4 of 4 items passed, 1123 s
    PASS  clocks       16 of 16 items passed, 1356 s
    figures: power_mw=167.7 period_ns=0.941 setup_slack_ns=0.024993 hold_slack_ns=0.006418

The four-state and reset-race runs pass on the gated RTL. On the final
netlists of this top and its tile, ``make check-loop`` read 5 cycles at all
16 banks, and ``make check-gate-activity-netlist`` passed on ``workload``,
``framing`` and ``resets``, with the bench passing on the gates:

::

    make_monitor: 48 groups, 9152 register clocks from the netlist build/correlator/6_final.v build/correlator_tile/6_final.v
    gate-activity: 16 read groups of 256 register clocks, over the runs: 1257280 loads at 1257392 reads, 112 skipped in a core reset
    gate-activity: 16 write-back groups of 256 register clocks, over the runs: 1256440 writes, 176 extra openings (64 framing, 112 core reset)
    gate-activity: PASS, 3 runs, scan_en held low in every run

Not run on these tops: the whole sign-off (DRC, LVS, IR drop and the
sign-off's own gate-level runs among its checks), flat timing, the
four-state and scan-shift runs on gates, the ECO'd levels and the hand-off.
