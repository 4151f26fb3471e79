Machakos-COR integration
========================

Machakos-COR is delivered as a hard macro ``correlator`` in ASAP7. It holds
eight placed copies of the hardened tile ``correlator_tile`` and sixteen
``fakeram7_256x256`` banks, takes one sensor row of 16 four-bit counts in
every ``clk`` cycle at 1.0625 GHz, and sends the correlation sums of each
window out of a 64-bit valid/ready port. A register ring on its own 100 MHz
``ring_clk`` sets the window length and reads the status. This guide gives
what you need to place the macro on a chip and time, power and test it. The
behaviour at the ports is given in Machakos-COR interface, and the structure
and the derivation of the sizes in Machakos-COR specification.

Figures in this guide name the run that made them. Unless a row says
otherwise they come from the build of commit 3e02654 (record
clean-signoff-seventh): the closed tile of sign-off run ``correlator_tile``
(49.032 x 130.680 um) and the closed top of sign-off run ``correlator``
(524.448 x 358.020 um), both SIGNOFF PASS, and the hand-off that ``make
handoff`` wrote from these two levels of the same build, with
``HANDOFF_TILE``, ``HANDOFF_TOP`` and their sign-off folders set to them.
The ECO'd levels of that build are not handed off: the top on the ECO'd
tile is the closed top's database unchanged, because ``make eco-top`` found
no register to swap, and its sign-off run ``correlator_eco`` reads SIGNOFF
OPEN on the ``frozen`` check, which does not compare a layout with itself.
Release 1.0's guide, with the ECO'd levels of commit 89cb079, is the file of
that commit.

Views
-----

``make handoff`` writes the views of both levels to ``build/handoff``, one
folder a level, with ``MANIFEST`` (the SHA-256 of every file) and
``SOURCES`` (the build and sign-off folders it took them from, and the
commit). It builds nothing. Each source must be complete, and each sign-off
folder must hold a ``SIGNOFF PASS`` whose recorded inputs (GDS, database,
SDC and, for the top, the tile's views) still match the files, and whose
netlist equals the level's final netlist. Otherwise the rule stops and names
the file.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``NAME.gds``
     - layout, the top's with the tile's cells streamed in
   * - ``NAME.lef``
     - abstract: outline, signal and supply pins, obstructions
   * - ``NAME_slow.lib``, ``NAME_typical.lib``, ``NAME_fast.lib``
     - timing view of each corner, with the clock tree's insertion delay
   * - ``NAME.v``
     - final netlist, the sign-off run's own, without fillers and taps
   * - ``NAME_slow.spef``, ``NAME_typical.spef``, ``NAME_fast.spef``
     - parasitics of the sign-off run's own extraction
   * - ``NAME.MODE.CORNER.sdc``
     - constraints of ``func`` and ``shift`` at each corner, standing alone
   * - ``NAME.pins``
     - pin order file: edge, group, port and layer of each signal pin

The views are written for these corners. ASAP7 has a single RC set, so the
three SPEF files of a level hold the same values.

.. list-table::
   :header-rows: 1

   * - corner
     - process
     - supply
     - temperature
     - used for
   * - slow
     - SS
     - 0.63 V
     - 100 C
     - setup
   * - typical
     - TT
     - 0.70 V
     - 25 C
     - clock slew, power and static IR drop
   * - fast
     - FF
     - 0.77 V
     - 0 C
     - hold

The kit's ``fakeram7_256x256`` has a typical view only. Every SDC derates its
arcs by 10% at each corner (0.90 early, 1.10 late) and its setup and hold
checks by 10% (1.10 early and late), so the 50 ps checks are timed as 55 ps.
Figures that rest on the SRAM are estimates. The tile's clock gates are timed
with sign-off's mended copy of the kit's sequential Liberty, whose falling arc
of ``ICGx1`` has no condition; with the stock file the timer disables the
gate's rising arc. Use the same copy (``liberty/`` in the sign-off folder of
``correlator_tile``) when you time the tile's netlist.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period, ``func``
     - period, ``shift``
     - uncertainty
   * - ``clk``
     - north, M5
     - 941 ps
     - 10 ns
     - 28 ps setup, 8 ps hold
   * - ``ring_clk``
     - west, M4
     - 10 ns
     - 10 ns
     - 28 ps setup, 8 ps hold

The two clocks are asynchronous. Every path between them crosses a
handshake, held to one receiving period with the clock latencies ignored and
no hold check (Machakos-COR specification, section Register ring and
clock-domain crossings).

Each level has a built clock tree. The timing views carry its insertion
delay as the clock pin's ``min_clock_tree_path`` and ``max_clock_tree_path``
(rise, with the 5% on-chip variation of the SDC), so a chip tree that treats
the macro's clock pin as a sink with that delay keeps the ports aligned. The
mean arrival over the registers is the figure of each level's sign-off run.

.. list-table::
   :header-rows: 1

   * - level, clock
     - corner
     - view, min to max
     - mean register arrival
   * - top, ``clk``
     - SS
     - 319.3 to 457.3 ps
     - 418.6 ps
   * - top, ``clk``
     - TT
     - 253.1 to 354.5 ps
     - 325.4 ps
   * - top, ``clk``
     - FF
     - 214.3 to 296.4 ps
     - 272.3 ps
   * - top, ``ring_clk``
     - SS
     - 62.7 to 74.5 ps
     - 80.6 ps
   * - top, ``ring_clk``
     - TT
     - 47.3 to 57.4 ps
     - 59.5 ps
   * - top, ``ring_clk``
     - FF
     - 38.8 to 48.1 ps
     - 48.1 ps
   * - tile, ``clk``
     - SS
     - 165.1 to 206.2 ps
     - 211.9 ps
   * - tile, ``clk``
     - TT
     - 127.1 to 155.2 ps
     - 154.8 ps
   * - tile, ``clk``
     - FF
     - 104.8 to 125.6 ps
     - 123.4 ps

The view figures are those of the hand-off's Liberty files, which are
written on the flow's own extraction. The mean arrivals are those of runs
``correlator`` and ``correlator_tile`` on sign-off's extraction, so
the two columns do not rest on the same parasitics.

Resets
------

Both resets are active low and asynchronous to both clocks. Each enters a
reset synchronizer in its own domain and acts three edges after it is
sampled. The minimum lengths cover the synchronizer, the distribution to the
tiles and one clearing edge at every register (Machakos-COR specification,
section Resets). What each reset clears is given in Machakos-COR interface,
section Resets.

.. list-table::
   :header-rows: 1

   * - port
     - pin
     - hold low for at least
     - timing in the SDC
   * - ``rst_n``
     - north, M5
     - 16 ``clk`` cycles
     - at most 941 ps to the ``clk`` registers, no hold check
   * - ``ring_rst_n``
     - west, M4
     - 8 ``ring_clk`` cycles
     - at most 10 ns to the ``ring_clk`` registers and 941 ps to the
       ``clk`` synchronizer, no hold check

In ``shift`` every bound is 10 ns. You can assert and release either reset
in any cycle, and both together at power-up.

Port timing
-----------

The project's SDC counts each port's budget from the mean clock arrival at
the block's registers, which moves with the tree. The hand-off SDC writes the
same budgets as plain numbers against the clock edge at the block's clock
pin, one file a corner, so it names no file of the build machine. A ``-max``
delay is the budget plus the late arrival at the register nearest the mean,
and a ``-min`` delay the budget plus the early arrival. An output delay is the
budget less that arrival.

Read against the clock pin, the numbers carry the tree's insertion delay. At
SS, for example, an input may arrive up to 855.383 ps after the ``clk`` edge
at the pin and must hold for 374.962 ps after it, and the outputs hold for at
least 374.962 ps. A chip tree that clocks its interface registers later by
the insertion delay, as the top does for the tiles, brings the budgets back
to those of the first column.

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output drives
5 fF. The top's timing views take setup at an input slew of 80 ps and hold at
none, and every input but ``clk`` and ``ring_clk`` carries 80 ps as its
``max_transition``, so the chip must keep the slew of each such input at or
under 80 ps. Inputs other than the clocks keep their setup and hold checks,
and the scan ports keep theirs in ``func`` too, because ASAP7's ``SDFH``
checks its SI pin whatever ``scan_en`` holds.

.. list-table:: Top ports in ``func``, delays in ps
   :header-rows: 1

   * - ports
     - clock
     - budget max, min
     - SS max, min
     - FF max, min
   * - ``sensor_count``, ``sensor_frame_start`` (in)
     - ``clk``
     - 425, 0
     - 855.383, 374.962
     - 701.948, 241.660
   * - ``window_start``, ``window_stop`` (in)
     - ``clk``
     - 375, 0
     - 805.383, 374.962
     - 651.948, 241.660
   * - ``readout_ready`` (in)
     - ``clk``
     - 470, 0
     - 900.383, 374.962
     - 746.948, 241.660
   * - ``readout_data``, ``readout_valid`` (out)
     - ``clk``
     - 470, 0
     - 39.617, -374.962
     - 193.052, -241.660
   * - ``scan_in`` except bit 7 (in)
     - ``clk``
     - 188, 0
     - 618.383, 374.962
     - 464.948, 241.660
   * - ``scan_out`` except bit 7 (out)
     - ``clk``
     - 188, 0
     - -242.383, -374.962
     - -88.948, -241.660
   * - ``ring_in_valid``, ``ring_in_data`` (in)
     - ``ring_clk``
     - 4000, 0
     - 4085.560, 71.628
     - 4049.773, 42.354
   * - ``ring_out_valid``, ``ring_out_data`` (out)
     - ``ring_clk``
     - 4000, 0
     - 3914.440, -71.628
     - 3950.227, -42.354
   * - ``scan_in[7]`` (in)
     - ``ring_clk``
     - 2000, 0
     - 2085.560, 71.628
     - 2049.773, 42.354
   * - ``scan_out[7]`` (out)
     - ``ring_clk``
     - 2000, 0
     - 1914.440, -71.628
     - 1950.227, -42.354

In ``shift`` every port has a budget of 4000 ps in and out against its
chain's clock, and the numbers of the table move by the same arrivals
(``clk`` inputs 4465.734 at SS and 4302.230 at FF).

The tile's ports are registered on both sides in the top, and its SDC splits
each path between the two levels (Machakos-COR specification, sections
Floorplan and Clocking). You need these only to time the tile's netlist in
the top's place.

.. list-table:: Tile ports in ``func``, delays in ps
   :header-rows: 1

   * - ports
     - budget max, min
     - SS max, min
     - FF max, min
   * - ``history_even_rd``, ``history_odd_rd``, ``count``, ``control_*``,
       ``rst_n`` (in)
     - 300, 0
     - 523.144, 192.207
     - 428.440, 111.584
   * - ``column_in_*`` (in)
     - 270, 0
     - 493.144, 192.207
     - 398.440, 111.584
   * - ``scan_in`` (in)
     - 488, 0
     - 711.144, 192.207
     - 616.440, 111.584
   * - ``history_even_wr``, ``history_odd_wr`` (out)
     - 300, 0
     - 76.856, -192.207
     - 171.560, -111.584
   * - ``column_out_*`` (out)
     - 670, 0
     - 446.856, -192.207
     - 541.560, -111.584
   * - ``scan_out`` (out)
     - 488, 0
     - 264.856, -192.207
     - 359.560, -111.584

The tile's views take setup at an input slew of 80 ps (400 ps at the history
inputs) and hold at none, and each input pin carries that slew as its
``max_transition``. In ``shift`` the tile's scan ports have 4300 ps.

``make check-handoff-sdc`` times each level's netlist and SPEF at SS and FF
in both modes, once under the project's SDC on the final database and once
in a fresh ``sta`` session under the hand-off SDC with the netlist and
Liberty alone, and fails if the worst setup or hold slack of the level or of
any port differs by more than 0.1 ps. ``make check-handoff-sdc-negative``
shows it failing on a tile SDC that has lost the setup budget of
``count[0]``. On the hand-off of the closed levels of commit 3e02654 the
check passed in all eight sessions, with the hand-off SDC within 0.002 ps of
the project's SDC at every port. ``make signoff`` runs it only after a
hand-off of the ECO'd levels, so for a hand-off of the closed levels you run
it with the same settings as the hand-off.

Pins
----

Signal pins are placed from the pin order files, which the hand-off carries.
Each line gives a port's edge, its group, the port and its layer, in order
along the edge: west to east on the north and south edges, south to north on
the west and east edges.

.. list-table:: Top pins
   :header-rows: 1

   * - edge
     - ports, in order
     - count
     - layer
   * - north
     - ``sensor_count[31:0]``, ``sensor_frame_start``, ``clk``, ``rst_n``,
       ``sensor_count[63:32]``, the counts of columns 2k and 2k+1 above
       tile k
     - 67
     - M5
   * - south
     - ``readout_data``, ``readout_valid``, ``readout_ready``,
       ``window_start``, ``window_stop``, west of the keep-out
     - 68
     - M5
   * - west
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data``,
       then ``scan_en`` and ``scan_in[39:0]``
     - 52
     - M4
   * - east
     - ``ring_out_valid``, ``ring_out_data``, then ``scan_out[39:0]``, above
       the keep-out
     - 49
     - M4

.. list-table:: Tile pins
   :header-rows: 1

   * - edge
     - ports
     - count
     - layers
   * - north
     - ``history_even_rd`` on M3 and ``history_even_wr`` on M5, interleaved,
       bits 0 to 127 west of the centre group 128 to 255 east of it; the
       centre group holds ``scan_in``, ``scan_en``, ``rst_n``, ``count``,
       ``clk``, ``control_*`` and ``scan_out``, alternating M5 and M3
     - 541
     - M3, M5
   * - south
     - ``history_odd_rd`` on M3 and ``history_odd_wr`` on M5, as on the
       north edge
     - 512
     - M3, M5
   * - west
     - ``column_in_*``
     - 73
     - M4, M6
   * - east
     - ``column_out_*``
     - 73
     - M4, M6

In the tile file, a west or east pin that would meet an M6 supply strap is
given M4. The LEF files of both levels have every pin on the file's layer.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - level
     - pins
     - layer
     - shapes
   * - top
     - ``VDD``, ``VSS``
     - M9
     - 48 ``VDD`` and 49 ``VSS`` vertical straps, 1.6 um wide
   * - tile
     - ``VDD``, ``VSS``
     - M6
     - 24 horizontal straps each, 46.872 x 0.288 um

The top routes signals on M1 to M7 and its grid on M8 and M9, and its LEF
obstructs M1 to M9, so the chip joins its grid to the M9 straps and routes
no signal across the macro. The tile, used only inside the top, routes
on M1 to M6 and is fed from M7 straps of the top.

The static drop is budgeted at 3% per rail, 18.9 mV at 0.63 V, as 1% for a
tile and 2% for the top (Machakos-COR specification, section Power grid and
layers). Sign-off solves each level at TT (0.7 V) from ideal supplies at its
own pins, so the drop of the chip's grid ahead of the top's M9 pins is not in
these figures.

.. list-table::
   :header-rows: 1

   * - figure
     - ``VDD``
     - ``VSS``
     - run
   * - top, from its M9 pins
     - 4.46 mV, 0.64% of 0.7 V
     - 4.39 mV, 0.63% of 0.7 V
     - ``correlator``
   * - tile, from its M6 pins
     - 2.52 mV, 0.36%
     - 2.77 mV, 0.40%
     - ``correlator_tile``
   * - both levels' worst points added
     - 7.0 mV
     - 7.2 mV
     - both
   * - left of 18.9 mV
     - 11.9 mV
     - 11.7 mV
     -

If the chip holds the macro's supply to the same 3% from its own supply, its
grid may drop the last row of the table up to the M9 pins. The top drew
257.75 mW on the workload in run ``correlator``.

Keep-out
--------

The south-east corner of the top, x 484.448 to 524.448 um and y 0 to 40 um
from the south-west corner, holds no cells, no signal wires and no pins. Only
the M8 and M9 grid crosses it. The top's floorplan check holds the placed
and final databases to it
(Machakos-COR specification, section Floorplan).

Scan
----

Every register is a scan flip-flop. The top has forty chains: seven on
``clk`` through its own registers, one on ``ring_clk`` through the ring
node, and four in each tile, wired straight through to the top's ports. No
chain crosses clocks. ``SDFHx1`` has only an inverted output, so a chain with
an odd number of flops delivers its input inverted at ``scan_out``.

.. list-table::
   :header-rows: 1

   * - ``scan_in``, ``scan_out`` bits
     - chain
     - clock
     - flops
     - at ``scan_out``
   * - 0
     - top chain 0
     - ``clk``
     - 1,447
     - inverted
   * - 1 to 6
     - top chains 1 to 6
     - ``clk``
     - 1,448 each
     - not inverted
   * - 7
     - top chain 7
     - ``ring_clk``
     - 116
     - not inverted
   * - 8+4k, 10+4k
     - tile k, chains 0 and 2
     - ``clk``
     - 920 each
     - not inverted
   * - 9+4k, 11+4k
     - tile k, chains 1 and 3
     - ``clk``
     - 921 each
     - inverted

The lengths and polarities are those of the scan shift simulations of the
closed top and the closed tile in the same build (``make scan-shift-top``
and ``make scan-shift-tile``). The ECO'd tile, which this hand-off does not
carry, stitches its chains again after its clock tree, to 955, 955, 955 and
958 flops.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - clocks
     - scan port budgets
   * - ``func``
     - 0
     - ``clk`` 941 ps, ``ring_clk`` 10 ns
     - 188 ps on ``clk``, 2000 ps for bit 7 on ``ring_clk``
   * - ``shift``
     - 1
     - both 10 ns, through the same trees
     - 4000 ps

In ``shift`` the clock gates of the tiles are held open by ``scan_en``.
``scan_en`` is an untimed static pin in both SDCs, held by case analysis. Hold
it at 0 in every functional test.

Register ring
-------------

The block is one node of a register ring on ``ring_clk``. It registers each
flit and passes it on one cycle later. A request is exactly five flits with
``ring_in_valid`` high, followed by at least one cycle with it low. The node
takes the request whose hop count is 0 and returns a response in its place,
and passes every other packet with the hop count less one. The packet format
and its rules are in Machakos-COR interface, section Register ring.

.. list-table::
   :header-rows: 1

   * - register
     - name
     - access
     - reset
   * - 0
     - identification, 0xC0_1C_01 with 28 taps
     - read
     - 0xC0_1C_01
   * - 1
     - window length in frames less one, bits 19 to 0
     - read, write
     - 1023
   * - 2
     - control, bit 0 clears the status once
     - read, write
     - 0
   * - 3
     - status: framing error, acquisition running, configuration held,
       overrun count, low byte of the last sequence number
     - read
     - 0

A write that ends 16 or more ``ring_clk`` cycles before a window's first
frame start applies to that window. After a core reset the configuration
reaches the core about 65 to 80 ``clk`` cycles after the first edge at which
the core honours its inputs, and a pending ``window_start`` waits for it.
