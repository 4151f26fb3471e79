Machakos-COR design review
==========================

The plan of Machakos-COR (its specification and interface) was checked before
design work by working concrete cases through it: areas and pin counts against
the floorplan, timing budgets across boundaries and corners, the clock and
power plans, and the design's hazards. Each fault that a case could show is
listed with that case, the fix or the reason for none, and the test or run
that covers it. R1 to R10 come from the first reading and S1 to S5 from a
second one. S1 to S3 and S5 are settled by a rule of Machakos-COR interface.
S4 needed no change, because the top's sign-off already loads each tile with
the power of the tile's own run.

.. list-table::
   :header-rows: 1
   :widths: 5 14 8 28 27 18

   * - id
     - finding
     - severity
     - failing case
     - fix, or reason for none
     - test or run
   * - R1
     - lag table not fixed
     - serious
     - A grid-aligned coarsening of this word stops at lag 44 and counts lag
       16 twice, and the wording allowed it as well as other off-grid rules.
     - The rule is stated (level 1 takes level-0 entries 14 and 15 as read on
       odd frames, level 2 level-1 entries 6 and 7 on frames 3 mod 4), with
       lags 1 to 16, 17 to 31 odd and 33 to 45 in steps of 4.
     - model test of each tap's lag with single-frame impulses, bench run
       ``test=r1_impulse``
   * - R2
     - kit SRAM model ORs writes
     - serious
     - A lag-1 entry holds 5 and the next count is 2. The kit's model stores
       7, so later lag-1 products are wrong and unknown memory never clears.
     - The project's own model of ``fakeram7_256x256`` (a write replaces the
       word) is the macro's model in every simulation.
     - bench run ``test=r2_falling`` (falling counts on one pixel)
   * - R3
     - FIFO credit off by one
     - moderate
     - With 8 slots, a 12-cycle round trip and ``readout_ready`` low, a free
       slot per word in flight lets a ninth word reach the full FIFO.
     - Requests issue only while free slots exceed the words in flight,
       counting the header and the request being issued. The FIFO holds 16
       words against a 13-cycle slot loop.
     - bench run ``test=r3`` (ready low from the first word, then
       released, and 249 cycles per window when always ready)
   * - R4
     - toggle handshakes fail on a reset of one side
     - serious
     - After one ring write both toggles rest at 1. A ring reset returns the
       request to 0, which the core takes for a transfer of the defaults.
       After two writes it starts nothing. A core reset fails by parity too.
     - Four-phase handshakes, idle low in reset on both sides. The ring
       resends its configuration after either reset, and status repeats.
     - bench run ``test=r4`` (each reset alone, after one write and
       after two, checking the core's configuration and the ring's status)
   * - R5
     - clock gates hide clears
     - serious
     - With a one-frame window the level-1 gate is shut in frame 2, so window
       2 reports frame 1's level-1 sums. A core reset in a frame with level 2
       idle gives its accumulators no edge.
     - A coarse-level gate also opens on every restart (window end,
       acquisition or framing restart) and in reset, a shadow gate on a copy
       and in reset.
     - bench run ``test=r5`` (window lengths 1 and 2, a core reset with
       level 2 idle) and the netlist runs from random starts
   * - R6
     - readout cannot realign after a core reset
     - moderate
     - After a core reset at word 100 of 248, a receiver counting 249 words
       per window is 149 words off in every later window.
     - Bit 63 is set in each header and clear in each result word. A core
       reset cuts the window short, and the next word is a header.
     - bench run ``test=r6``
   * - R7
     - die cannot clear the keep-out
     - serious
     - On 484 x 306 um the south bank of tile 7 lies 25 to 35 um inside the
       40 x 40 um keep-out. Clearing it needs 494 um across or 316 um up.
     - A 40 um east margin and a 30 um south band give about 510 x 336 um
       (1.52:1), with the nearest bank 5 um west of the keep-out.
     - floorplan check in CI (keep-out, pin sides, macro orientation) on the
       first placed database
   * - R8
     - cell ceiling allows three times the estimate
     - moderate
     - The locked 46,000 cells per tile, with a size check at 1.5 times that,
       let 69,000 pass.
     - None to the ceiling, twice each level's estimate, because synthesis
       settings alone move the count by half. The first synthesis count is
       tracked, and ``TAPS_PER_COLUMN`` set to come nearest 23,000 per tile.
     - cell counts of the first synthesis of both levels, in runs/
   * - R9
     - resetting every register inflates the top
     - moderate
     - A reset gate on each of the 8,192 read-data and write-back bits adds
       16,384 cells, 91% of the top's 18,000.
     - Only control state is reset. Data registers have no reset.
     - the top's first synthesis count, netlist runs from random starts
   * - R10
     - throughput goal has no headroom
     - minor
     - Over 100 frames, 7 cycles of pipeline latency or a 0.95 ns bench clock
       bring the figure below 2,075 kHz.
     - The bench runs ``clk`` at exactly 0.941 ns and counts frames in steady
       state, from the first checked frame start to the last.
     - ``FIGURE frame_rate_khz`` of the workload run
   * - S1
     - windows after a restart or closed early cannot be normalized
     - serious
     - The header held only bit 63 and a sequence number. A 64-frame window
       after a framing restart adds the lag-45 tap on frames 51, 55, 59 and
       63 only, four frames where a steady window adds sixteen.
     - The header carries the frame count and the first frame (48 + n mod 4
       above 51).
     - model tests of the masking and the header fields, bench runs
       ``test=windows`` and ``test=framing``
   * - S2
     - a ring reset in mid-packet makes later flits look like writes
     - serious
     - Packets were parsed by length with no framing, so after a ring reset
       in a packet the nodes take later flits for register writes.
     - Packets are framed by ``ring_in_valid`` low. A node acts only on a
       complete five-flit request, and after a reset ignores flits until
       ``ring_in_valid`` has been low.
     - bench runs ``test=ring`` and ``test=resets``
   * - S3
     - first window after a core reset can take the wrong length
     - moderate
     - The configuration arrives about 65 to 80 ``clk`` cycles after the first
       edge at which inputs are honoured (31 cycles to the core's first status,
       two to three ``ring_clk`` cycles for the ring to see it, then the
       transfer), and a ``window_start`` and a frame start can come sooner.
     - A ``window_start`` stays pending until the core holds a configuration.
     - bench run ``test=resets`` (``window_start`` in the first cycle after a
       core reset) and ``test=r4``
   * - S4
     - tiles may draw no current in the top's drop
     - serious
     - The top's M8 and M9 grid feeds the eight tiles at their M6 pins, and
       the tiles hold most of the cells. A tile's Liberty has no power, so
       the top could meet its 2% with its own cells and the SRAMs as load
       while the total drop went past 3%.
     - None needed. Sign-off loads each tile instance with the power of the
       tile's own whole run on the workload (11.74 mW), and its levels check
       fails the top when that run is missing or is not a PASS. A zero for
       the tile in ``power.macro_mw`` stops the power check.
     - top sign-off run ``correlator_final2``: 0.83% on VDD, 0.81% on VSS,
       with the eight tiles at 93.9 mW of 286.6 mW, and runs
       ``top_nopower_ir`` and ``top_zero_mw`` failing (record
       ``top-tile-power``)
   * - S5
     - a missing frame start after a window's last row
     - moderate
     - A window of 2^20 frames has received row 511 of its last frame, and
       the next row has no frame start. The window rule makes the window
       complete, while the framing rule discards the window in progress.
     - A window ends with row 511 of its last frame, so it is copied and read
       out before the missing frame start is seen. The acquisition then
       restarts at the next frame start.
     - bench run ``test=framing`` (phase with early, late and missing frame
       starts, where the window of frames 4 to 7 is read out)
   * - held
     - checked and found sound
     - none
     - None found for the bank alternation at L = 5, the 44-bit width, the
       249-word count, framing through S0 to E5, the reset length against the
       handshake round trip, pin capacity on M3 and M5, the SRAM read path
       and the early SRAM clock at FF.
     - None needed. The FF hold margin at the SRAM inputs (about 7 ps) is an
       estimate.
     - hold at FF on every SRAM input at the first clock tree of the top

Plan after RTL freeze
---------------------

The plan for the work after RTL freeze (the tile outline and die, the
broadcast-register copy ECO and the hand-off) was checked the same way. P1 to
P4 changed the plan. P5 and P6 did not hold, for the reasons given.

.. list-table::
   :header-rows: 1
   :widths: 5 14 8 28 27 18

   * - id
     - finding
     - severity
     - failing case
     - fix, or reason for none
     - test or run
   * - P1
     - a copy can sit behind a clock gate
     - serious
     - A copy of the restart strobe placed among level-2 accumulator bits
       joins the nearest leaf, which is behind the level-2 gate. A 50-frame
       window ends outside a level-2 frame, the gate is shut on the edge
       where the copy should take the 1, and the accumulator carries the
       first window's sums into the second. Scan shift opens every gate, so
       it does not show this.
     - Each copy is clocked from a leaf of its original's own clock net.
     - the ECO's report of each copy's leaf, equivalence of the ECO'd tile,
       and the bench on the ECO'd netlist with windows of 1, 2 and 5 frames
       (record ``tile-eco-closed``)
   * - P2
     - copying an input register changes the tile's pin arcs
     - serious
     - ``current0_*`` takes ``count`` directly. Its copies would load the
       ``count`` nets and sit on other leaves, so the tile's input arcs move
       by a few ps against the top's hold margin of a few ps, which a top
       frozen at its netlist could not repair.
     - Such copies take their input behind one buffer inside the tile, and
       the top's frozen table keeps only pins, pin order, outline and logic,
       so the top can still add buffers and resize. The ECO's goals hold
       setup and hold no worse than the closed tile's.
     - ``count`` pin capacitance before and after (record
       ``tile-eco-first``), the top's sign-off on the ECO'd tile and flat
       timing at FF in both modes
   * - P3
     - a copy linked beside its original unbalances the chains
     - serious
     - The originals sit near the north pins on one or two chains. About 100
       copies linked beside them would grow those chains from 920 to about
       1,000 flops, and each copy, on another leaf, makes an early-to-late
       link that can fail shift hold at FF.
     - Each copy joins the chain that passes through its own leaf region, at
       the point that keeps that chain's leaf order, and hold is repaired in
       both modes in the ECO stage.
     - chain lengths before and after, and the scan shift simulation on the
       ECO'd netlist (records ``tile-eco-first`` and ``tile-eco-closed``)
   * - P4
     - the top's views go stale after the ECO
     - serious
     - The top's GDS would still hold the closed tile's layout without the
       copies that the handed-over tile netlist has, so the chip's LVS of the
       block fails, and the top's levels check would find the closed tile's
       run.
     - The top is signed off again on the ECO'd tile, with its macro entry
       pointing at the ECO'd tile's Liberty, GDS and sign-off report, and its
       GDS streamed again and its Liberty rewritten before hand-off.
     - ``signoff run`` of ``correlator_eco`` (levels, drc, lvs) and
       ``make handoff`` from the ECO'd views
   * - P5
     - tile hold margin thin at the boundary
     - not held
     - Flat timing was expected to read hold 4 to 6 ps worse than the tile
       alone (+2.9 ps), that is about -2 ps.
     - None. Flat timing of the routed top read +2.3 ps at FF in ``func``,
       and the ECO's goals keep hold no worse than the closed tile's.
     - flat timing in every clean ``make signoff``
   * - P6
     - ECO configurations fail the lock check
     - not held
     - A configuration named ``correlator_tile_eco`` was expected to need
       locked limits of its own name.
     - None. A configuration of that name that includes the tile's locked
       limits passes ``--only lock``. Fanout per register is not a figure of
       the sign-off, so the project's own fanout check measures it.
     - ``--only lock`` on the ECO configuration in CI, and ``make
       eco-fanout`` with its negative case

Outcomes on the ECO'd tile
~~~~~~~~~~~~~~~~~~~~~~~~~~

These come from the top built again on the ECO'd tile of the clean build of
7b61014 (record ``top-eco-tile``).

P2 held for the ``count`` pins. Their largest load in the fast view fell
from 1.0352 to 1.0153 fF, and the top's worst hold at FF on the ``count``
paths went from +49.5 to +50.4 ps. The tile's input arcs thus moved against a
margin of about 50 ps, not a few ps. The thin margin lay at the tile's history
write outputs instead. Flat timing of the closed top on the ECO'd tile read
-1.7 ps of hold at FF into the top's write-back registers, where the top's
timer on the tile's Liberty read +3.3 ps. The five top registers under 1 ps
were given the regular threshold voltage with no new wire, and flat hold at
FF then read +1.1 ps in both modes.

P4 is done as far as the views go. The top's GDS was streamed again with the
ECO'd tile's layout, which ``make eco-top-check-gds`` finds in its tile cell
(and not in the closed top's GDS), and the top's Liberty was written again
against the ECO'd tile's views. The top's LEF is unchanged. The sign-off of
``correlator_eco`` passed design, frozen (pins, pin order, outline and
logic) and macros in partial runs, and its slack and electrical checks failed
only on the closed top's own setup and slew misses. Its drc and lvs checks
passed on the streamed GDS. On the clean build of ce777d4 and the ECO'd
tile of record ``tile-eco-clean``, two top registers took the RVT flavour
for flat hold, and the whole run of ``correlator_eco`` gave SIGNOFF PASS
with 29 checks passed, the frozen table finding no change to pins, pin
order, outline or logic (record ``top-eco-clean``). Flat timing on that
pair still missed hold at FF by 0.3 ps on the column bus between
``u_tile_0`` and ``u_tile_1``. Once ``5_eco3`` aligned the tiles' clocks and
repaired hold at their edges, the clean ``make signoff`` of 89cb079 ran the
whole chain (record ``clean-signoff-fourth``). ``make eco-top`` gave three
``write_back`` registers the RVT flavour, ``correlator_eco`` gave SIGNOFF
PASS with 29 checks passed and nothing frozen changed, flat timing on the
ECO'd levels passed with +1.0 ps of hold at FF, and ``make handoff`` wrote
the hand-off from the ECO'd levels.

Power recovery at the top
-------------------------

The plan to lower the top's power (gated bank registers and a clock tree
designed from the floorplan, with the function, outline, pins and tile of
release 1.0) was checked the same way. Q2 to Q6 changed the plan. Q1 did not
hold.

.. list-table::
   :header-rows: 1
   :widths: 5 14 8 28 27 18

   * - id
     - finding
     - severity
     - failing case
     - fix, or reason for none
     - test or run
   * - Q1
     - hold margin unreachable on the ECO'd tile
     - not held
     - Release 1.0's +1.0 ps of hold on the ECO'd levels was read as the
       ECO'd tile's own, which the plan keeps, so +3 ps could never pass.
     - None. The +1.0 ps is a flat-timing figure on a tile-output to
       write-back path, which the top repairs. The ECO'd tile's own hold is
       +3.71 ps.
     - flat timing on the ECO'd levels in ``make signoff``
   * - Q2
     - power goal beyond the named measures
     - serious
     - Gating both bank registers saves about 8 mW of registers and 6 mW of
       the gated subtrees, so gating alone ends near 272 mW, and the split
       left the SRAM models' power unnamed.
     - The goal is 272 mW. Each measure's saving is estimated from the
       sign-off's breakdown of release 1.0 before the rebuild, and the tree
       and the FIFO's gated storage give the margin.
     - power breakdown before and after (``scripts/power_breakdown.py`` on
       the top's sign-off)
   * - Q3
     - gate delay left unbalanced
     - moderate
     - A gate delays its 256 registers by its own delay, so the 4,096
       tile-output to write-back paths lose that much hold at FF and the
       register mean, from which the port budgets count, moves.
     - Each gate takes the place of a spine's leaf level, and the tree tunes
       gated and ungated registers to one target at both corners.
     - flat timing at FF in both modes, ``make check-final-top`` (tile
       registers from the mean), path classes at the tree and global route
   * - Q4
     - SRAM clock lead set at the wrong corner
     - moderate
     - A lead of 50 ps at SS is about 25 ps at FF, while the SRAM's hold does
       not shrink, so the address and enable inputs miss hold at FF.
     - The SRAM lead is held at 50 ps at FF (about 80 ps at SS), in the tree
       and in ``5_eco``, with setup and the read path checked at SS.
     - SRAM-input hold at FF and setup at SS in the path classes of every
       tree trial, and the sign-off's slack
   * - Q5
     - no check shows that a gate closes
     - moderate
     - A gate whose enable is tied high gives release 1.0's function and
       passes the bench and every gate-level run.
     - The project's own check counts each gated group's clock pulses against
       its SRAM's reads and writes or its FIFO entry's pushes.
     - ``make check-gate-activity`` (CI) and
       ``make check-gate-activity-netlist`` (``make signoff``), each with a
       negative case
   * - Q6
     - framing error can load a write-back register with no write
     - minor
     - The early write strobe opens the write-back gate before the framing
       check drops the write, so the registers do not load exactly when the
       SRAM uses them.
     - ``sram_write`` keeps the late strobe. A write-back gate may open once
       with no write at a framing error or a core reset, and a read-data
       gate may miss the read at the edge where a core reset clears its
       enable.
     - bench runs ``test=framing`` and ``test=resets`` on RTL and gates, and
       the gate-activity check, which counts those openings

Results of Q1 to Q6 on the clean build of commit f74f9f1 (record
``runs/clean-signoff-fifth.rst``), the first clean build of the gated top:

- Q1: ``make eco-top`` repairs flat hold on the ECO'd levels to a floor of
  3 ps. Flat timing of the closed top on the ECO'd tile read +4.2 ps at FF
  in both modes, so no register was swapped, and flat timing on the ECO'd
  levels read hold +4.2 ps at FF.
- Q2: ``power_mw`` 257.67 mW with the tiles, against 285.81 mW (goal
  272 mW). By part, from ``scripts/power_breakdown.py`` on the top's
  sign-off: bank registers 20.68 to 11.85 mW (8.83 saved, 10.3 expected),
  clock tree cells, gates and loads 14.43 to 4.92 mW (9.51 saved, 8.4
  expected), hold buffers 4.06 to 0.68 mW (3.38 saved, 3.0 expected), FIFO
  storage and other logic 6.06 to 2.47 mW (3.59 saved, 2.0 expected). The
  eight tiles draw 3.33 mW less (93.35 to 90.02 mW), which no estimate
  foresaw: their history inputs toggle half as often behind the gated
  read-data registers. The SRAM models draw 0.38 mW more.
- Q3: flat timing at FF: hold +4.0 ps in ``func`` and ``shift`` (inside
  ``u_tile_0``); ``make check-final-top``: tile registers within 26.7 ps of
  the top's register mean at SS and 13.6 ps at FF (limit 47 ps).
- Q4: SRAM inputs at ``4_cts``: hold +5.3 ps at FF, setup +506.1 ps at SS;
  at ``5_groute``: hold +10.0 ps, setup +505.9 ps; in sign-off the worst
  hold at FF of the top is an SRAM input, +6.18 ps (``u_bank_odd_3``,
  ``wd_in[178]``).
- Q5: ``make check-gate-activity-netlist`` passed on the final netlists:
  48 groups, 9,152 register clocks, ``scan_en`` low in every run.
- Q6: the same check's ``framing`` and ``resets`` runs passed with the bench
  passing on the gates, counting 64 extra write-back openings at framing
  errors and 112 at core resets, and 112 read-data loads skipped in core
  resets.

The same build missed release 1.1's setup target of +10 ps at SS: +3.02 ps
in the top's sign-off and +3.0 ps in flat timing, on ``readout_ready``. The
cause is in the record; ``5_eco4`` of d0894f0 addresses it.

The clean build of commit aba28fc (record ``runs/clean-signoff-sixth.rst``),
with that ``5_eco4``, gave the results above again and met the setup
target, after two flavour swaps in ``5_eco4``: setup +20.35 ps at SS in the top's sign-off and +20.4 ps
in flat timing, hold +6.18 ps at FF in sign-off (Q4) and +4.0 ps in flat
timing (Q3), tile registers within 26.7 ps at SS and 13.6 ps at FF (Q3),
257.67 mW (Q2), the gate-activity check on the final netlists passing (Q5,
Q6), and flat hold of the closed top on the ECO'd tile +4.2 ps at FF, so
``make eco-top`` swapped no register (Q1).
Those builds timed the SRAM's checks at 50 ps.

The build of commit 3e02654 (record ``runs/clean-signoff-seventh.rst``),
with the SRAM's setup and hold checks derated to 55 ps, gave hold +4.20 ps
at FF in the top's sign-off at an SRAM input (``u_bank_odd_7``,
``wd_in[120]``) with 1,328 hold buffers at SRAM inputs (Q4), setup +21.68
ps at SS, flat hold +4.0 ps at FF (inside ``u_tile_6``) and tile registers
within 31.7 ps at SS and 16.7 ps at FF (Q3), 257.75 mW (Q2), the
gate-activity check on the final netlists passing (Q5, Q6), and flat hold
of the closed top on the ECO'd tile +4.2 ps at FF, so ``make eco-top``
swapped no register (Q1).
