Machakos-COR interface
======================

Machakos-COR takes one sensor row of 16 four-bit counts every ``clk`` cycle,
correlates each pixel's count with its own history over 28 lags, and sends the
sums of each window out of a 64-bit valid/ready port. A register ring on
``ring_clk`` sets the window length and reads the status. This page gives what
you see at the ports and in the registers, cycle by cycle where a test needs
it. The floorplan, the pipeline and the derivation of the sizes are in the
specification.

In the rules below, an input is *sampled* at a rising edge of its clock, and
edge numbers count rising edges of that clock.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 0.941 ns
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, asynchronous to both clocks
   * - ``sensor_count``
     - in
     - 64
     - ``clk``
     - one row, column c in bits 4c+3 to 4c
   * - ``sensor_frame_start``
     - in
     - 1
     - ``clk``
     - high with row 0 of a frame
   * - ``window_start``
     - in
     - 1
     - ``clk``
     - start an acquisition at the next frame start
   * - ``window_stop``
     - in
     - 1
     - ``clk``
     - end the acquisition after the current frame
   * - ``readout_data``
     - out
     - 64
     - ``clk``
     - header and result words
   * - ``readout_valid``
     - out
     - 1
     - ``clk``
     - ``readout_data`` holds a word
   * - ``readout_ready``
     - in
     - 1
     - ``clk``
     - the receiver takes the word
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 10 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     -
     - ring reset, active low, asynchronous to both clocks
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - ``ring_in_data`` holds a flit
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - flit from the previous node
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - ``ring_out_data`` holds a flit
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - flit to the next node
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 40
     -
     - chain inputs: bits 7 to 0 the top's, bits 8+4k to 11+4k tile k's
   * - ``scan_out``
     - out
     - 40
     -
     - chain outputs, in the order of ``scan_in``

The scan ports are present in the RTL with ``scan_out`` tied low. The chains
are stitched after placement. Hold ``scan_en`` at 0 in every functional test.

Sensor rows and frames
----------------------

The sensor delivers one row in every ``clk`` cycle, and ``sensor_frame_start``
marks row 0 of each frame. A frame has 512 rows, so a frame start is expected
every 512 cycles. Each count is taken as it is (0 to 15).

After a core reset the block is unsynchronized and ignores rows until it
samples a frame start. From then on it expects the next frame start exactly
512 rows later.

A framing error is any of these:

- *early*: a frame start sampled fewer than 512 rows after the previous one,
- *missing*: no frame start with the row that follows row 511.

A *late* frame start is a missing one followed by a frame start some rows
later. It counts as one framing error.

On a framing error the block sets the sticky framing-error bit of the status
register. An early frame start resynchronizes the row count at once, and that
row is row 0 of a new frame. After a missing frame start the block is
unsynchronized again and ignores rows until it samples the next frame start.
A running acquisition restarts at the row 0 that resynchronizes the block, as
described under Windows.

Acquisitions and windows
------------------------

An acquisition is a run of frames numbered from 0. It is cut into windows of
the length set in the window-length register, one after another with no gap
frame. At the end of each window the block copies the sums into shadow
registers, reads them out, and starts the next window's sums from zero. The
frame numbering runs on across windows, so later windows see every lag filled.

``window_start`` and ``window_stop`` are sampled at every ``clk`` edge and act
in this order within one edge:

#. ``window_stop``: during an acquisition, the frame of the row sampled at the
   same edge becomes the last frame of the acquisition. While the block waits
   for the row 0 that follows a missing frame start, the acquisition counts as
   running, so a ``window_stop`` ends it at once (status bit 1 falls). If a
   start is pending, it is cancelled. Otherwise it has no effect.
#. ``window_start``: if no acquisition runs, or the running one has its last
   frame set, a start becomes pending. Otherwise it has no effect.

A pending start begins an acquisition at the first frame start sampled at a
later edge, provided the core holds a configuration (see Resets). That frame
start takes effect before a ``window_stop`` sampled at the same edge, so such a
stop makes the new acquisition one frame long. Until the
first configuration transfer after a core reset has arrived, the start stays
pending and frame starts pass. With a last frame set and a start pending, the
new acquisition begins with the frame that follows the last frame, so you can
run acquisitions back to back.

A window ends with row 511 of its last frame, either the frame that completes
the window length or the last frame of the acquisition. The window length is
taken from the core's configuration when the window's first frame begins, so
a new length applies from the next window on.

When a framing error hits a running acquisition, the window in progress is
discarded. It is not read out and takes no sequence number. The acquisition
restarts with frame 0 at the row 0 that resynchronizes the block, unless its
last frame was set, in which case it ends. A pending start then begins at that
same row 0, and its first header has bit 61 clear, because bit 61 marks only
the restart of a running acquisition.

Correlation
-----------

Tile k serves columns 2k and 2k+1. Let x(n) be a pixel's count in frame n of
the acquisition. For each row and each of the two columns, the block forms the
current values

.. list-table::
   :header-rows: 1

   * - level
     - current value
     - frames of the level
   * - 0
     - c0 = x(n)
     - every frame
   * - 1
     - c1 = x(n) + x(n-1)
     - n odd
   * - 2
     - c2 = x(n) + x(n-1) + x(n-2) + x(n-3)
     - n mod 4 = 3

and multiplies the current value of each level by delayed entries on that
level's frames:

.. list-table::
   :header-rows: 1

   * - tap t
     - level
     - entry
     - lag (frames)
     - added from frame
   * - 0 to 15 (i = t)
     - 0
     - x(n-1-i)
     - i + 1
     - n >= i + 1
   * - 16 to 23 (j = t - 16)
     - 1
     - x(n-17-2j) + x(n-18-2j)
     - 17 + 2j
     - n >= 18 + 2j, n odd
   * - 24 to 27 (m = t - 24)
     - 2
     - x(n-33-4m) + ... + x(n-36-4m)
     - 33 + 4m
     - n >= 36 + 4m, n mod 4 = 3

In each row, tap t adds the product for column 2k plus the product for column
2k+1 to its 44-bit accumulator. Until the frame given in the last column, the
tap is masked and adds zero, because its entry still holds frames from before
the acquisition. Normalization sum s (s = 0, 1, 2) adds the current value of level
s of both columns on every frame of level s. The lag-45 tap, for example, adds
on frames 51, 55, 59 and so on.

With ``TAPS_PER_COLUMN`` below 28, taps ``TAPS_PER_COLUMN`` to 27 are left
out, so the longest lags go first. The history word keeps its full layout.

Readout
-------

Each window read out gives one header word followed by ``TAPS_PER_COLUMN + 3``
result words for each tile, tile 0 first. A tile's words are its taps in
order, then its normalization sums for levels 0, 1 and 2. With 28 taps a
window is 249 words.

.. list-table:: Header word
   :header-rows: 1

   * - bits
     - field
   * - 63
     - 1
   * - 62
     - stopped: set when ``window_stop`` ended the window before it reached
       its length, clear when the stop falls in the frame that completes the
       length
   * - 61
     - restarted: the window's acquisition began at a framing-error restart
   * - 60
     - overrun: at least one window was skipped since the previous header
   * - 59 to 56
     - 0
   * - 55 to 48
     - overrun count, as in the status register
   * - 47 to 32
     - window sequence number
   * - 31 to 30
     - 0
   * - 29 to 24
     - first frame: the acquisition frame number of the window's first frame,
       or 48 + (n mod 4) where that number n is over 51
   * - 23 to 21
     - 0
   * - 20 to 0
     - frame count: frames in the window, 1 to 2^20

The header's fields are taken when the window ends. The sequence number
counts every window that ended since the core reset,
starting at 0. Skipped windows take a number, discarded ones do not. With the
frame count and the first frame you can work out how many frames each tap
added, so windows that follow a restart or end early can be normalized.

.. list-table:: Result word
   :header-rows: 1

   * - bits
     - field
   * - 63
     - 0
   * - 62 to 56
     - 0
   * - 55 to 53
     - tile
   * - 52 to 48
     - word index within the tile
   * - 47 to 44
     - 0
   * - 43 to 0
     - accumulator value

The port follows the usual valid/ready rules. A word is transferred at an edge
where ``readout_valid`` and ``readout_ready`` are both high. While
``readout_valid`` is high and ``readout_ready`` low, ``readout_data`` and
``readout_valid`` hold. ``readout_valid`` never depends on ``readout_ready``
in the same cycle. With ``readout_ready`` held high, the words of one window
leave on consecutive cycles.

The correlator itself never stalls. If a window ends before every word of the
previous window has entered the readout FIFO (16 words and the port's output
register, 17 in all), the new window is skipped: its sums are lost, the
shadows keep the window being read, the overrun count increments and the next
header has bit 60 set. Bit 63 is set in
every header and clear in every result word, so after a cut readout you can
find the next header.

Register ring
-------------

Every node of the ring registers each flit and passes it on one ``ring_clk``
cycle later. A packet is a run of flits with ``ring_in_valid`` high and must
be followed by at least one cycle with ``ring_in_valid`` low. A request is
exactly five flits:

.. list-table::
   :header-rows: 1

   * - flit
     - bits
   * - 0
     - bit 7 = 0, bits 6 to 0 = hop count
   * - 1
     - bit 7 = 1 for a write, 0 for a read, bits 6 to 4 ignored, bits 3 to 0
       alone name the register
   * - 2, 3, 4
     - data bits 7 to 0, 15 to 8 and 23 to 16

The node passes a packet whose flit 0 has bit 7 set (a response) unchanged. A
request with a hop count above 0 is passed on with the hop count less one. A
request with hop count 0 is addressed to this node. It leaves the node as a
response with flit 0 = 0x80 and flit 1 unchanged. For a read, flits 2 to 4
carry the register's contents in place of the request's data. For a write,
they carry the request's data, and the register takes it in the cycle after
the packet ends, provided the packet had exactly five flits. The node acts on
no packet of another length, but passes it on with flit 0 changed by the same
rules. In a read addressed to the node, flits 2 to 4, where present, still
carry the register as for a read, and every other flit passes unchanged.
Writes to read-only or unused registers are ignored, and reads of unused
registers return 0.

.. list-table:: Registers
   :header-rows: 1

   * - reg
     - name
     - access
     - reset
     - bits
   * - 0
     - identification
     - read
     - 0xC0_1C_01 with 28 taps
     - 23 to 16 = 0xC0, 15 to 8 = ``TAPS_PER_COLUMN``, 7 to 0 = 0x01
   * - 1
     - window length
     - read, write
     - 1023
     - 19 to 0 = window length in frames less one; 23 to 20 read 0
   * - 2
     - control
     - read, write
     - 0
     - 0 = clear status, which clears the framing-error bit and the overrun
       count in the core once. Bits 23 to 1 are ignored, and the whole
       register reads 0
   * - 3
     - status
     - read
     - 0
     - 0 = framing error (sticky), 1 = acquisition running, 2 = the core
       holds a configuration, 15 to 8 = overrun count (saturates at 255),
       23 to 16 = low byte of the last sequence number

The window length and control registers pass to the core as one
configuration transfer. A transfer starts after a write to either register,
after a ring reset, and whenever the status shows that the core holds no
configuration. The core's status passes to the ring continuously, so the
status register is at most about 10 ``ring_clk`` cycles old. A reset of either
side interrupts the status transfer, so until about 10 ``ring_clk`` cycles
after a ring reset ends, or about 80 ``clk`` cycles after a core reset ends,
the status register can read its reset value or the status from before the
reset. A write packet that ends 16 or more ``ring_clk`` cycles before a
window's first frame start applies to that window. One that ends later
applies to that window or the next one.

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the ring node. Each is
synchronized in its own clock domain, so it acts three edges after it is
sampled. Hold ``rst_n`` low for at least 16 ``clk`` cycles and ``ring_rst_n``
for at least 8 ``ring_clk`` cycles. These lengths cover the two-stage
synchronizer, the reset distribution to the tiles and one clearing edge at
every register, with margin.

.. list-table::
   :header-rows: 1

   * - event
     - core reset alone
     - ring reset alone
   * - from the third edge after the reset is sampled low
     - ``readout_valid`` low, rows and window inputs ignored
     - ``ring_out_valid`` low, flits ignored
   * - what is cleared
     - acquisition, pending start, row sync, shadows, readout FIFO and the
       window being read out, sequence number, status, the core's
       configuration
     - ring registers to their reset values
   * - the other side
     - keeps its registers and sends them again
     - keeps running and takes the reset values at the next window start
   * - first edge at which inputs are honoured
     - the third edge after ``rst_n`` is sampled high
     - the third edge after ``ring_rst_n`` is sampled high; flits then wait
       for a cycle with ``ring_in_valid`` low

With both resets together, every register takes its reset value and the core
holds no configuration until the ring's first transfer arrives. While
``ring_rst_n`` is low, and for two ``clk`` cycles after it rises, the core
takes no configuration, so none is taken from the ring side's power-up state. A core reset
during a readout cuts that window short. Its remaining words are lost, and the
next word on the port is a header. The configuration and status transfers use
four-phase handshakes that are idle low on both sides in reset, so a reset of
either side in any cycle of a transfer never starts a false transfer. After
the reset the transfer is made again.

Tile ports
----------

Each ``correlator_tile`` is hardened once and placed eight times. The top
drives every input from a register and registers every output, so each port
below is registered on both sides. Row r's count, control and history word are
on the tile's inputs in the same cycle, and the tile registers them at edge E2.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - function
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - north
     - core clock; reset, synchronous and active low, from the top's
       distribution register
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - north
     - scan, ``scan_out`` tied low in the RTL
   * - ``history_even_rd``
     - in
     - 256
     - north
     - word read from the even bank
   * - ``history_odd_rd``
     - in
     - 256
     - south
     - word read from the odd bank
   * - ``history_even_wr``, ``history_odd_wr``
     - out
     - 256, 256
     - north, south
     - the updated word, the same on both, from the register loaded at E3
   * - ``count``
     - in
     - 8
     - north
     - column 2k in bits 3 to 0, column 2k+1 in bits 7 to 4
   * - ``control_valid``
     - in
     - 1
     - north
     - the row belongs to a running acquisition and is accumulated
   * - ``control_bank``
     - in
     - 1
     - north
     - 0: the word is on ``history_even_rd``, 1: on ``history_odd_rd``
   * - ``control_frame``
     - in
     - 6
     - north
     - acquisition frame number, 48 + (n mod 4) above 51
   * - ``control_restart``
     - in
     - 1
     - north
     - first row of a window: the accumulators restart from this row
   * - ``control_copy``
     - in
     - 1
     - north
     - the shadows take the accumulators as they stand before this row
   * - ``column_in_valid``, ``column_in_hop``, ``column_in_index``, ``column_in_data``
     - in
     - 1, 3, 5, 64
     - west
     - column bus from the west neighbour
   * - ``column_out_valid``, ``column_out_hop``, ``column_out_index``, ``column_out_data``
     - out
     - 1, 3, 5, 64
     - east
     - column bus to the east neighbour

History word. Bits 127 to 0 hold column 2k and bits 255 to 128 column 2k+1.
Within a column's 128 bits, level-0 entry i (x(n-1-i) as read in frame n) is
in bits 4i+3 to 4i, level-1 entry j in bits 64+5j+4 to 64+5j, level-2 entry m
in bits 104+6m+5 to 104+6m. In each frame the tile shifts the word: level 0
every frame, taking in the count; level 1 on odd frames, taking in level-0
entries 14 plus 15 as read; level 2 on frames with n mod 4 = 3, taking in
level-1 entries 6 plus 7 as read.

Column bus. Each tile registers the bus and passes it east one cycle later,
with the hop count less one. A tile that receives a valid request with hop
count 0 puts word ``column_in_index`` of its shadows into bits 43 to 0 of
``column_out_data``, with bits 63 to 44 zero. Tile 0's ``column_in_*`` come
from the readout sequencer, and tile 7's ``column_out_*`` go back to it, where
the hop count has come round to the tile number.

Accesses that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``window_start`` and ``window_stop`` at one edge
     - stop first, then start, as under Acquisitions and windows
   * - ``window_stop`` and the window's last row at one edge
     - the window and the acquisition end together, frame count as set
   * - a configuration transfer and a window's first frame at one edge
     - the window takes the old length
   * - a frame start while a start is pending and the core has no configuration
     - the frame start passes and the start stays pending
   * - a window end while the previous window is still being read
     - overrun, as under Readout
   * - a status clear that takes effect at the edge of a framing error or an
       overrun
     - the new event is kept (framing-error bit set, overrun count 1)
   * - an early frame start in the last frame of a window
     - the window is discarded
   * - a missing frame start after row 511 of a window's last frame
     - the window is complete and is read out
   * - a read and a write of one SRAM bank in one cycle
     - never happens: reads and writes alternate between the two banks of a
       tile, and a framing error drops the writes in flight
   * - a ring packet cut by a reset of this node
     - the next node sees a short packet and acts on nothing
   * - a core reset in mid-readout
     - the window is cut short, the next word is a header
