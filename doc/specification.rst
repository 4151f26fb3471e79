Machakos-COR specification
==========================

Machakos-COR is the multi-tau photon correlator of the XPCS readout chip. One
block serves 16 sensor columns of 512 pixels. In each ``clk`` cycle it takes
one sensor row of 16 four-bit counts, reads the 128-bit history of each of the
row's pixels from SRAM, multiplies each count by 28 delayed values over three
levels of bin width, adds the products into 44-bit accumulators and writes the
shifted history back. At each window end the sums leave through a 64-bit
valid/ready port. The correlator never stalls. The block is built in ASAP7 for
1.0625 GHz (0.941 ns) at SS, 0.63 V, 100 C, and takes one frame of 512 rows
every 512 cycles.

What you see at the ports and in the registers (word formats, reset rules and
the outcome of requests that meet) is given in Machakos-COR interface and is
not repeated here. This page gives the structure behind it, the floorplan and
clocking, and the derivation of the main sizes and margins.

Levels
------

The block has two levels. The tile ``correlator_tile`` serves two columns and
is hardened once and placed eight times (``u_tile_0`` to ``u_tile_7``, tile k
serving columns 2k and 2k+1). The top ``correlator`` holds everything else and
the 16 SRAMs, two per tile.

===================== ===== =====================================================
module                level function
===================== ===== =====================================================
``correlator_tile``   tile  history update, products and accumulators of two columns
``history_shift``     tile  shift and coarsening of one column's 128 bits
``tap_product``       tile  masked products of one tap, summed over both columns
``tap_accumulator``   tile  44-bit accumulator and shadow of one result word
``column_node``       tile  column bus stage and shadow word select
``clock_gate``        tile  wrapper of ``ICGx1_ASAP7_75t_R``
``sensor_feeder``     top   sensor row registers from the north edge to the tiles
``history_sequencer`` top   row counter, framing check, bank enables, write drop
``history_bank``      top   one SRAM with its address, read-data and write-back registers
``history_sram``      top   wrapper of ``fakeram7_256x256``
``window_control``    top   acquisition and window state, frame number, header fields
``readout_sequencer`` top   header, column bus requests, FIFO credit
``readout_fifo``      top   16-word FIFO driving the readout port
``ring_node``         top   flit forwarding, packet decode, ring registers
``config_sync``       top   configuration and status handshakes between the clocks
``sync_cell``         top   two-stage synchronizer
``reset_sync``        top   reset synchronizer and its output register
===================== ===== =====================================================

The planning estimate is 23,000 cells per tile and 18,000 in the top (tiles
excluded), 202,000 in all. The locked ceilings are twice these (46,000 and
36,000). The first synthesis of each level, recorded in runs/, gives the
counts, and ``TAPS_PER_COLUMN`` is then set to come nearest 23,000 cells per
tile.

History word and coarsening
---------------------------

Each pixel's history is a 128-bit word with three levels. The two columns of a
tile share one 256-bit SRAM word (column 2k in bits 127 to 0). The bit layout
is given in Machakos-COR interface, Tile ports. Frames are numbered n from 0 at
the acquisition start, and the word is updated once per frame for each pixel.

===== ======= ==== ============= ================================ ==== ================== ===
level entries bits shifts when   takes in                         taps lags (frames)       bin
===== ======= ==== ============= ================================ ==== ================== ===
0     16      4    every frame   the count x(n)                   16   1 to 16            1
1     8       5    n odd         level-0 entries 14 + 15, as read 8    17 to 31, odd      2
2     4       6    n mod 4 = 3   level-1 entries 6 + 7, as read   4    33 to 45, step 4   4
===== ======= ==== ============= ================================ ==== ================== ===

The word holds 16 x 4 + 8 x 5 + 4 x 6 = 128 bits. A coarse entry is taken from
the word as read, before the shift, so it starts one frame off the grid of the
current value at its level. In an odd frame n, level-1 entry j holds
x(n-17-2j) + x(n-18-2j) while the current value is x(n) + x(n-1), which puts
the lag at 17 + 2j. In the same way level-2 entry m holds x(n-33-4m) to
x(n-36-4m) in frames with n mod 4 = 3, so the deepest entry reaches 48 frames
back. A grid-aligned rule would stop at lag 44 and count lag 16 twice
(Machakos-COR design review, R1). The masking of entries that still hold
frames from before the acquisition is given with the current values in
Machakos-COR interface, Correlation. The reference model fixes the rule, the
lags and the masking bit-exactly.

History loop and pipeline
-------------------------

Even rows are kept in the north bank of a tile (``u_bank_even_k``) and odd rows
in the south bank (``u_bank_odd_k``), at word address row / 2, which fills the
256 words of each bank. The loop from the SRAM read to the write of the same
row takes L = 5 cycles.

====== ====================== ===================================================
edge   where                  register
====== ====================== ===================================================
S0     top, north edge        sensor row and frame-start flag (``sensor_feeder``)
S1     top, at each bank      row number after the framing check, bank enable,
                              write enable and address
E0     SRAM (S2)              read of row r from bank r mod 2
E1     top, strip             read data, 256 bits per bank
E2     tile                   bank select into the input register, with count and
                              control of row r from the feeder pipeline
E3     tile                   shifted word in the write-back register, product and
                              normalization registers
E4     top, strip             write-back register, 256 bits per bank, and the
                              tile's accumulators
E5     SRAM (E0 + 5)          write of row r
====== ====================== ===================================================

Row r is written at E0 + 5, which is the read edge of row r + 5. That row
lives in the other bank because 5 is odd, so each single-port bank alternates
between one read and one write, and does not see both in one cycle. A frame has
512 rows, an even number, so the alternation runs on across frame boundaries.
A row is read again 512 cycles after its previous read, 507 cycles after its
write, so there is no read-after-write hazard. Within L = 5 there is no spare
stage for the wire between the strips and the tiles, so it must fit the E1 to
E2 and E3 to E4 cycles. The next odd latency, 7, is the limit and would add a
stage on both sides.

When ``history_sequencer`` sees a framing error at S1, it drops the writes of
the five rows in flight (those read in the five cycles before the new row 0).
This covers both ways a framing error could break the loop. A frame start
after an odd number of rows would read row 0 from the even bank in the cycle
in which an even row is written there, and a frame start within five rows of
the previous one would read a row whose write is still pending. The rows whose
writes are dropped keep older history, which the cleared masks exclude after
the restart.

The kit's simulation model of ``fakeram7_256x256`` ORs the write data into the
stored word. The project keeps its own model, in which a write replaces the
word, and every simulation names it as the macro's model (Machakos-COR design
review, R2).

Tap pipeline
------------

The tap pipeline is two registers deep after the input register and is the
same in every tile. Between E2 and E3 the tile forms the current values c0,
c1 and c2 of both columns and the 2 x ``TAPS_PER_COLUMN`` products, zeroes
masked ones, and registers the sum over both columns in a
13-bit product register. Between E3 and E4 each accumulator adds its product
register, or loads it on the first row of a window. The shadow takes the
accumulator as it stood before that row. The row's control bits travel with it
inside the tile, so the restart and copy reach the accumulators at E4 with the
row's products.

A row adds at most 2 x 63 x 63 = 7,938 to a tap (six-bit entries at full
scale), which is below 2^13. A window of 2^20 frames has 2^29 rows, so an
accumulator reaches at most 2^29 x 7,938 < 2^42, and 44 bits cannot overflow.
The same bound holds for the three normalization sums, which add at most
2 x 60 per row. The 44-bit add of a 13-bit increment is a one-cycle loop of
about 300 ps at SS (planning estimate, to be replaced by the tile's first
placed timing).

``TAPS_PER_COLUMN`` (20 to 28, default 28) sets the tile's size and is taken
from its default value, since a hardened tile is instantiated without
overrides. Taps ``TAPS_PER_COLUMN`` to 27 are left out, so the longest lags go
first. The history word keeps its full layout at each value, and the three
normalization sums stay.

=============== ================================= =========== ============ ===============
taps per column lags kept                         multipliers accumulators words per window
=============== ================================= =========== ============ ===============
28              1 to 45                           56          31           249
24              1 to 31                           48          27           217
20              1 to 16 and 17 to 23 (odd)        40          23           185
=============== ================================= =========== ============ ===============

A window is read out as 1 + 8 x (``TAPS_PER_COLUMN`` + 3) words. Throughput
does not depend on the value. The count and the level enables are broadcast
to all multipliers and accumulators of the tile from one named register each,
and any duplicates come from placed timing as a later ECO.

Window control
--------------

``window_control`` acts on the rows at S1 and follows the rules of
Machakos-COR interface, Acquisitions and windows. It counts the acquisition
frame number n and the frames of the running window, and compares the latter
with the window length, which it takes from the core's configuration when a
window's first frame begins. A ``window_start`` stays pending until the core
holds a configuration, so the first window after a core reset cannot run with
a wrong length (Machakos-COR design review, S3).

For each row it sends ``control_valid``, ``control_frame``,
``control_restart`` and ``control_copy`` down the feeder pipeline with the
counts. ``control_frame`` is n up to 51 and 48 + (n mod 4) above. No tap
threshold exceeds 48 and the level frames depend only on n mod 4, so the fold
loses nothing, and each tile decodes its masks and level enables from these
six bits. ``control_restart`` marks the first row of a window (window end,
acquisition start or framing restart), and ``control_copy`` the row after a
window's last row.

At each window end ``window_control`` hands the header fields to the readout
sequencer: sequence number, frame count, first frame (folded as above), and
the stopped, restarted and overrun flags. With the frame count and the first
frame you can work out how often each tap added, so a window that follows a
restart or ends early can still be normalized (Machakos-COR design review,
S1).

Readout and column bus
----------------------

At a copy the readout sequencer writes the header into the readout FIFO and
then requests the ``TAPS_PER_COLUMN`` + 3 words of each tile in turn, tile 0
first. The column bus is a registered 64-bit chain through the eight tiles
from west to east. A request carries a hop count (the tile number) and a word
index. Each tile passes the bus east one cycle later with the hop count less
one, and the tile that sees hop 0 puts its shadow word on the data bits. After
tile 7 the three-bit hop count has come round to the tile number, which the
sequencer writes into the result word. All words therefore return after the
same number of cycles.

======================= ====================================== ==========================
edge after the decision register                               place
======================= ====================================== ==========================
1                       request register                       ``readout_sequencer``
2 to 9                  column register of tile 0 to tile 7    tiles
10                      return register                        top, east of tile 7
11                      return register                        top, south band
12                      write into the FIFO                    top, south-west
======================= ====================================== ==========================

The sequencer issues a request only while the FIFO's free slots exceed the
words in flight, where the words in flight include an unwritten header and
the request being issued. A stalled port therefore cannot lose a word. With
``readout_ready`` held high a slot freed at edge t is counted at that edge,
its refill is issued at edge t + 1, written at edge t + 12 and can leave at
edge t + 13. Each slot is out of use for 13 cycles per word, so one word per
cycle needs at least 13 slots. The FIFO's 16 entries, not counting the port's
output register, cover the 13 needed with 3 to spare (Machakos-COR design
review, R3).

A window is 1 + 8 x 31 = 249 words. At one word per cycle it has entered the
FIFO about 249 + 12 = 261 cycles after the copy, well inside the 512-cycle
frame, so even a one-frame window does not overrun an always-ready port. If
a window ends before the previous one has entered the FIFO, its copy is
skipped and counted as an overrun, as given in Machakos-COR interface,
Readout.

Register ring and clock-domain crossings
----------------------------------------

``ring_node`` runs on ``ring_clk`` and registers each flit once on its way
from ``ring_in_data`` to ``ring_out_data``. It frames packets by
``ring_in_valid`` low between them, acts only on a complete five-flit request,
and after a ring reset ignores flits until it has seen ``ring_in_valid`` low,
so a packet cut by a reset is not misread as a register write
(Machakos-COR design review, S2). The packet format and the registers are
given in Machakos-COR interface, Register ring.

``config_sync`` carries the configuration (window length and the clear-status
bit, 21 bits) from the ring to the core, and the status (19 bits) back. Each
direction is a four-phase handshake. The sender holds its data bus, then
raises its request, and the receiver sees the request through a two-stage
``sync_cell``, captures the bus and raises its acknowledge, which returns
through a second ``sync_cell``. Request and acknowledge are reset low on
both sides, so a reset of either side starts no transfer. The ring side's
registers take their reset only at ``ring_clk`` edges, so at power-up its
request can stand high over an unwritten bus before the ring reset has acted.
The core therefore takes a configuration only while a copy of ``ring_rst_n``,
synchronized on ``clk`` by a third ``sync_cell``, is high. Each phase takes two
to three edges of the receiving clock, so one handshake takes about 6
``ring_clk`` and 6 ``clk`` cycles (about 66 ns). The status handshake repeats
without pause, which keeps the status register at most about 10 ``ring_clk``
cycles old.

After a core reset the core holds off its first status transfer for 31
``clk`` cycles, so that the held status bus stays still while the ring can
still capture on a request from before the reset. That first status reports
no configuration. The ring learns of it two to three ``ring_clk`` cycles
later, and the configuration transfer then takes one more ``ring_clk`` cycle
and three ``clk`` cycles. The configuration therefore arrives about 65 to 80
``clk`` cycles after the first edge at which the core honours its inputs,
which is why a pending start waits for it.

=================== ======================== ============================ ==================
crossing            direction                scheme                       bound
=================== ======================== ============================ ==================
configuration bus   ``ring_clk`` to ``clk``  held bus, four-phase request max delay 0.941 ns
                                             through ``sync_cell``
configuration ack   ``clk`` to ``ring_clk``  ``sync_cell``                max delay 10 ns
status bus          ``clk`` to ``ring_clk``  held bus, four-phase request max delay 10 ns
                                             through ``sync_cell``
status ack          ``ring_clk`` to ``clk``  ``sync_cell``                max delay 0.941 ns
``rst_n``           port to ``clk``          ``reset_sync``               asynchronous input
``ring_rst_n``      port to ``ring_clk``     ``reset_sync``               asynchronous input
``ring_rst_n``      port to ``clk``          ``sync_cell``, qualifies     max delay 0.941 ns
                                             configuration requests
=================== ======================== ============================ ==================

The bound on a held bus is one period of the receiving clock, shorter than
the time its request takes through two synchronizer stages, so the bus has
settled when the request is seen. No other path crosses between the clocks.

Resets
------

Each reset enters a ``reset_sync`` in its clock domain (two ``sync_cell``
stages and an output register), so it acts three edges after it is sampled.
``rst_n`` then passes through a distribution register beside each tile to the
tile's ``rst_n`` port. Resets are synchronous because ASAP7's scan flip-flops
have no asynchronous reset. Only control state is reset (valid bits, enables,
counters, FIFO pointers, handshake registers and ring registers). The
accumulators are cleared through their restart path, and the shadows copy the
cleared accumulators through a gate that is open in reset. Data registers
(feeder data, read data, write-back, products) have no reset, because a reset
gate on each of their roughly 9,000 bits in the top would add about half the
top's estimate (Machakos-COR design review, R9).

================================= ============== ===================
step                              ``clk`` edges  ``ring_clk`` edges
================================= ============== ===================
sampling of the asynchronous edge 1              1
two synchronizer stages           2              2
output register                   1              1
per-tile distribution register    1              none
clearing edge at the registers    1              1
shadow copy of the cleared sum    1              none
needed                            7              5
minimum length                    16             8
================================= ============== ===================

``rst_n`` must be held for at least 16 ``clk`` cycles and ``ring_rst_n`` for
at least 8 ``ring_clk`` cycles. The core figure is more than twice what is
needed, so it stays valid if placement adds a second distribution register to
reach the far tiles. Neither length has to cover a handshake round trip,
because both sides are idle low in reset and the ring sends its configuration
again after either reset. What each reset clears and the first edge at which
each port honours its inputs are given in Machakos-COR interface, Resets.

Clock gating
------------

All gates are ``clock_gate`` instances in the tile, with the test enable on
``scan_en``. The enables are formed at E3 from the row's control bits and the
tile's reset, and the gated registers take their clock at E4.

=============================== =================== ===========================================
gated registers                 gates per tile      open
=============================== =================== ===========================================
level-1 accumulators and sum 1  9                   rows of odd frames, every restart, reset
level-2 accumulators and sum 2  5                   rows of frames 3 mod 4, every restart, reset
shadows                         31                  the copy row, reset
=============================== =================== ===========================================

A gate of a coarse level also opens on every restart (window end, acquisition
start and framing restart) and during reset, so that a clear is never held
back by a closed gate. Without this, a one-frame window would keep level 1
closed in its only frame and report the previous window's sums, and a core
reset in a frame with level 2 idle would leave its accumulators uncleared
(Machakos-COR design review, R5). The level-0 accumulators and the product
registers run on the ungated clock. At 28 taps, level 1 is clocked on half
the frames, level 2 on a quarter, and the shadows once per window.

Scan
----

Every register is a scan flip-flop. In ``shift`` mode ``scan_en`` is 1, both
clocks run at 10 ns, and the clock gates are held open. Each tile has four
balanced chains on ``clk``. The top has eight, seven on ``clk`` and one that
holds only the ``ring_clk`` flip-flops, so no chain crosses clocks. The chains
are stitched after placement by the project's own script, and the scan ports
stand in the RTL with their outputs tied low.

A tile's chains are stitched a second time once its clock tree is built.
The flip-flops are cut into the same four vertical strips of equal count,
and each chain takes its leaves from the latest clock arrival at FF to the
earliest, so that a link stays under one leaf buffer or runs to a leaf that
arrives earlier (or at most 3 ps later). A link that would need hold buffers
in ``shift`` because it runs from an early leaf to a late one then seldom
appears. Links longer than 30 um get a buffer beside their driver, so the
chain's wire does not slow the flip-flop's functional loads.

The top's chains 0 to 6 are also stitched a second time, once the ``clk``
tree is built. The ``clk`` flip-flops are cut into the same seven bands of
equal count from north to south, and each band is crossed from west to east
leaf by leaf: the next leaf is taken from those whose centre lies within
60 um of the westernmost leaf not yet on the chain, so that the chain still
ends near its ``scan_out`` pin on the east edge, and of those it is the
latest leaf that arrives at FF at most 3 ps after the leaf just left. Where
every leaf of that window arrives later, the latest of the window starts a
new descent. Within a leaf the flip-flops follow the nearest neighbour, and
no chain ends on a synchronizer's first stage. Chain 7 keeps its first
stitch, since the ``ring_clk`` tree is the stock builder's. Links longer
than 30 um get a buffer beside their driver, as in the tile.

=================== ================= ========================================
top ports           chain             registers
=================== ================= ========================================
bits 0 to 6         top chains 0 to 6 ``clk`` registers of the top
bit 7               top chain 7       ``ring_clk`` registers
bits 8+4k to 11+4k  tile k, 0 to 3    tile k's ``scan_in[3:0]`` and
                                      ``scan_out[3:0]``, wired straight through
=================== ================= ========================================

From the register list, a tile holds about 3,700 flip-flops (two 1,364-bit
sets of accumulators and shadows, the 256-bit input and write-back registers,
the product registers and the column stage), about 930 per chain. The top
holds about 10,000 on ``clk`` and about 200 on ``ring_clk``. These are
planning estimates, and the scan insertion of each level's first synthesis
gives the chain lengths.

Floorplan
---------

The floorplan follows the data flow. Sensor rows enter at the north edge, the
history of each tile sits in two banks directly north and south of it, and
results leave at the south edge.

A tile is sized from the planning estimate of about 3,000 um2 of cells, which
stands until the first synthesis is measured. At 58% utilization it needs
3,000 / 0.58 = 5,172 um2, so the tile is about 48 x 108 um (400 rows of
0.27 um, 5,184 um2). Its width is set by the banks and the pin edges, so a
different synthesis area changes its height by about 1 um per 28 um2 of cells
(48 um x 0.58). The eight tiles stand in one row, in column order from west to
east, with 10 um channels, so the row is 8 x 48 + 7 x 10 = 454 um long.

The die is 16 + 454 + 40 = 510 um wide and 30 + 84 + 10 + 108 + 10 + 84 + 10
= 336 um high (1.52:1), with regions as below. Coordinates are in um from the
south-west corner.

========================= ================ ================
region                    x                y
========================= ================ ================
south band                16 to 470        0 to 30
south banks and strips    16 to 470        30 to 114
tile row                  16 to 470        124 to 232
north banks and strips    16 to 470        242 to 326
north band                16 to 470        326 to 336
west margin (ring node)   0 to 16          0 to 336
east margin               470 to 510       40 to 336
keep-out                  470 to 510       0 to 40
========================= ================ ================

The SRAM is 33.25 x 84 um, with all signal pins on one vertical edge on M4 at
0.144 um pitch (read data at the bottom, write data above it, then address,
enables and clock at the top). Two neighbouring tiles form a pair, 106 um
wide, and their banks turn their pin edges to one shared strip. The bank of
the even tile of a pair is placed MY at 5 um from the pair's west edge, the
bank of the odd tile R0 at 5 um from the pair's east edge, and the strip
between them is 106 - 10 - 2 x 33.25 = 29.5 um wide. Each bank stays within
its tile's width. A strip holds the address, enable, read-data and write-back
registers of its two banks, 2 x 522 = 1,044 flip-flops, or about 380 um2 of
``SDFHx1_ASAP7_75t_R`` in 2,478 um2, which leaves room for the repeaters of
the 512 wires to each tile edge. The SRAM blocks only M1 to M4, so the top can
take these wires across the banks on M5 to M7. The 20 um columns between pairs
carry the feeder buses and the clock trunk.

The keep-out covers x 470 to 510 and y 0 to 40 and holds no cells, no signal
wires and no pins. The south bank of tile 7 ends at x = 465, 5 um west of it,
the south band ends at its west edge, and the east margin above it holds only
pins and their buffers (Machakos-COR design review, R7). The floorplan script
places a hard blockage over the keep-out, and the floorplan check in CI holds
the placed database to it.

The floorplan scripts repeat this derivation from the synthesized netlist and
the views they read. With the first synthesis (2,827 um2 of cells, 3,115.8 um2
after the scan swap) the tile came out 49.032 x 119.34 um (434 rows). Its
width is the larger of the bank and its register strip (41.95 um) and the
width that gives the die its 3:2 aspect (49.01 um). The die came out
524.448 x 347.220 um (1.51:1), with channels of 9.864 um between tiles and a
strip of 25.65 um for each bank, against 6.84 um needed at 50% density
(runs tile-place-first and top-place-seeded).

That first outline allowed 1% of growth after the scan netlist, and the
frozen tile ended at 62.4% utilization because its cells grew by 10.1%
(3,115.8 to 3,430.0 um2, taps not counted): the clock tree and its dummy
loads, hold buffers and repair. Since RTL freeze the tile keeps its width of
49.032 um and takes its height from the scan netlist grown by that measured
10.1%, at 58% of the core. With the tap masks mapped apart from the
multipliers (3,166.2 um2 after the scan swap) this gives a core of
46.872 x 128.520 um and a die of 49.032 x 130.680 um (476 rows). The die grows
in height only, to 524.448 x 358.020 um (1.46:1, 187,763 um2). Because the
chains are now stitched again after the clock tree (see Scan), the growth is
smaller than the 10.1% allowed, so the final utilization stays under 58%.

====== ================================================= ===== ===== =========== =========
edge   top pins                                          count layer span needed edge free
====== ================================================= ===== ===== =========== =========
north  ``clk``, ``rst_n``, ``sensor_count``, frame start 67    M5    6.4 um      510 um
south  ``readout_*``, ``window_*``                       68    M5    6.5 um      470 um
west   ``ring_clk``, ``ring_rst_n``, ``ring_in_*``,      52    M4    5.0 um      336 um
       ``scan_en``, ``scan_in``
east   ``ring_out_*``, ``scan_out``                      49    M4    4.7 um      296 um
====== ================================================= ===== ===== =========== =========

Top pins are placed at least two tracks apart (0.096 um on M4 and M5). The
sensor pins of columns 2k and 2k+1 sit above tile k, and ``clk`` sits at the
north end of the column between the second and third pairs (x = 243 um).
The south pins lie west of x = 470 um near the FIFO, and the east pins above
y = 40 um.

Each tile edge facing a bank carries 512 history pins (256 read, 256 write),
and the north edge also carries the count, control, clock, reset and scan
pins, 541 in all on about 48 um. At two tracks apart M3 (0.036 um pitch)
gives 48 / 0.072 = 666 pin sites and M5 (0.048 um pitch) gives 48 / 0.096 =
500, 1,166 in all. The read pins go on M3 and the write pins on M5, side by
side at an even pitch (0.158 um on each layer, at least three tracks), and
the 29 other pins share about 5.6 um at the centre of the north edge on M5
and M3. The column bus pins (73 on the west edge, 73 on the east) alternate
M4 and M6 at 0.192 um, and a pin that would meet an M6 supply strap takes M4.
The pitches are those of the kit's technology LEF and track definitions. The
pin order files ``constraints/correlator_tile.pins`` and
``constraints/correlator.pins`` give each port's edge, order and layer, and
the floorplan scripts place the pins from them.

Clocking
--------

``clk`` enters at x = 243 um on the north edge and runs down the column
between the second and third pairs to the gap north of the tiles. From there a
balanced trunk runs along the tile row as a three-level H-tree (branches of
116, 58 and 29 um), so the clock pin of each tile lies 203 um of trunk from
the split. Each tile has its own tree, built once at tile level, and its
insertion delay enters the tile's timing model. The top tree counts each tile
clock pin as a sink with that delay, so the strip, feeder and band registers
of the top are clocked in step with the tile's registers. Flat timing across the
hierarchy checks the skew on the paths from E1 to E2 and from E3 to E4.

The SRAM clock pins are taken from taps about 50 ps ahead of the strip
registers' leaves. This brings the SRAM's hold requirement (55 ps with
the derate) within the clock-to-output delay of the strip registers. The read path has room for the
lead and the write path does not need it (see SRAM timing).

``ring_clk`` enters on the west edge and has a small tree in the
west margin for the ring node and the ring side of ``config_sync``. In
``shift`` both clocks run at 10 ns through the same trees. The insertion
delays and the skew come from the first clock tree of each level.

As built, the tree builder balances the top's registers alone, and each
tile and SRAM clock pin is driven by a buffer chain of its own instead of
the H-tree. A chain starts at the nearest tree net that arrives early
enough, repeats its long wire every 80 um and ends in buffers beside the
pin. Its length is tuned at the tree to the register mean less the tile's
mean insertion delay (186.6 ps at SS) or less 50 ps for an SRAM, and tuned
again on the extracted wires of the routed top, one BUFx4 for each 17 ps
of error. On the second routed top the tiles' registers lie within 41.4 ps
of the top's register mean at SS and 33.9 ps at FF.

The tile's timing views give each arc a single value, so each is taken for a
range of input slews: setup at 80 ps (400 ps at the history inputs, which the
SRAM outputs drive without repeaters) and hold at none. Each input pin of the
views carries that slew as its ``max_transition``, which the top's repairs and
its sign-off keep to. Views taken at a zero slew with no limit let the top
bring up to 553 ps to a tile pin, and the top's sign-off then read setup
+54 ps on a path that flat timing read at -49.9 ps.

SRAM timing
-----------

The kit's Liberty for ``fakeram7_256x256`` has a typical view only (1.0 V,
25 C). Its access time of 218 ps and setup and hold of 50 ps are taken with a
10% derate, as 240 ps and 55 ps, at both corners, and figures that rest on it
are estimates. Paths are timed with 5% OCV. The flip-flop figures below are
from the kit's RVT Liberty for ``SDFHx1_ASAP7_75t_R``.

========================================= =========== ========================================
read path at SS (E0 to E1)                ps          source
========================================= =========== ========================================
period                                    941         specification
setup uncertainty                         -28         specification
register setup                            -40         SS Liberty
OCV, 5% of about 300 ps of clock path     -15         planning estimate
access, derated                           -240        SRAM Liberty, 218 x 1.1
wire to the strip register                -20         planning estimate
slack without the early SRAM clock        598
lead of the SRAM clock                    +50
slack                                     648
========================================= =========== ========================================

The write path (write-back register to the SRAM at E5) and the address and
enable paths (S1 to E0) lose the 50 ps lead. They start from a strip register
(about 96 ps clock to output at SS) and need the derated 55 ps setup, which
leaves about 941 - 28 - 15 - 50 - 55 - 96 - 20 = 677 ps.

========================================= =========== ========================================
hold at the SRAM inputs at FF             ps          source
========================================= =========== ========================================
strip register clock to output            37          FF Liberty, 10 ps clock slew, 1.4 fF
wire and pin                              3           planning estimate
lead of the SRAM clock at FF              33          planning estimate, 50 ps at SS
SRAM hold, derated                        -55         SRAM Liberty, 50 x 1.1
hold uncertainty                          -8          specification
OCV on about 60 ps of uncommon path       -3          planning estimate
margin                                    7
========================================= =========== ========================================

Without the lead the margin would be about -26 ps, and each of the 266 timed
inputs of each SRAM would need about five hold buffers, some
16 x 266 x 5 = 21,000 cells, more than the top's whole estimate. The 7 ps
margin is a planning estimate. The first clock tree of the top must confirm it
at FF on each SRAM input.

Power grid and layers
---------------------

Tiles route signals and supplies on M1 to M6. Their grid has M1 and M2 rails
along the rows, vertical M5 straps and horizontal M6 straps, and the M6 straps
are the tile's supply pins. The top routes signals on M1 to M7 and has its
main grid on M8 and M9. It joins the tiles' M6 pins from M7 straps, and the
SRAMs' M4 rails from M5 straps across each bank. The strips and bands have M1
and M2 rails. M8 and M9 pass over the keep-out, and no strap
below M8 enters it.

The static drop of 3% per rail (18.9 mV at 0.63 V) is split as 1% for a tile
and 2% for the top, since the drops of the levels add. Each SRAM is taken as
6 mW, 96 mW for the 16 banks (about 152 mA at 0.63 V). The cell power comes
from the activity of the workload run, and the drop from the static IR check
of the sign-off run.

Budgets
-------

================================ ====================================== ===================================
item                             figure                                 source
================================ ====================================== ===================================
period, uncertainty, OCV         0.941 ns, 28 ps setup, 8 ps hold, 5%   specification
SRAM access, setup, hold         240, 55, 55 ps (218, 50, 50 derated)   SRAM Liberty, typical view
read path slack at SS            about 650 ps                           derived above, estimate
hold margin at SRAM inputs, FF   about 7 ps                             derived above, first clock tree
accumulate loop                  about 300 ps at SS                     planning estimate, first placed tile
tile                             23,000 cells, 58%, at most 25% SLVT    estimate, first synthesis
top                              18,000 cells, at most 25% SLVT         estimate, first synthesis
tile outline                     about 48 x 108 um                      derived
die                              about 510 x 336 um (1.52:1)            derived
keep-out clearance               5 um to the nearest bank               derived, floorplan check in CI
tile edge pins                   541 of 1,166 sites on M3 and M5        derived
FIFO depth                       16 against 13 needed                   derived
readout                          249 words in 261 of 512 cycles         derived
accumulator                      44 bits against a 2^42 bound           derived
reset length                     16 ``clk``, 8 ``ring_clk`` cycles      derived
static drop                      1% tile, 2% top, 6 mW per SRAM         specification, split here
throughput                       2,075 kHz                              workload run
placed slack, cell counts        not yet run                            first synthesis and placement
================================ ====================================== ===================================

One frame takes 512 cycles of 0.941 ns, 481.8 ns, which is 2,075 frames per
millisecond (16 samples per cycle). The sustained workload of the top-level
testbench measures it with ``clk`` at exactly 0.941 ns, counting frames that
were checked against the model from the first checked frame start to the last,
and prints the result as ``FIGURE frame_rate_khz`` (Machakos-COR design
review, R10).
