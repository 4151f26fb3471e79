Four-state runs on the netlists
===============================

``make four-state`` passes on the RTL (852 words, 4 headers). On the
synthesized netlists and on the final netlists of the first routed top (top
from record ``top-route-first``, tile from ``tile-route-second``) it fails::

    four-state: FAIL, readout_valid unknown from 3911.737 ns, 0 words

Diagnosis
---------

The unknown was traced back through a full dump of the top:

.. list-table::
   :header-rows: 1

   * - time (ns)
     - signal that turns unknown
   * - 19.291
     - ``config_valid``, ``config_acknowledge`` and ``config_length``, at the
       core's first edge out of reset, from ``config_request_core``
   * - 48.46
     - ``status_held[2]`` (``config_valid``), then ``ring_status[2]`` at 128.3
   * - 188.3
     - ``u_config_sync.config_request``, and with it the hold enable
   * - 488.3
     - ``config_length_held`` after the length write, ``config_length`` at
       488.85
   * - 2935
     - ``u_window_control.window_length`` at the acquisition start
   * - 3911.7
     - ``readout_valid``, through ``copy_due``, the readout sequencer and the
       FIFO

This is a fault of the design. With both resets at their minimum lengths,
the core leaves reset (``rst_n`` rises at 16.0 ns, the core runs from
19.29 ns) before the ring reset has acted (its registers are first cleared
at 38.3 ns). Until then the core samples the ring side's power-up state:
``config_request``, the reset-free synchronizer stages and the held length.
In an RTL run where ``config_request`` powers up at 1 and the held length at
0, the core takes a configuration that the ring never sent. It starts an
acquisition at 22.1 ns with one-frame windows and sends a header at
519.9 ns, where the interface specification has the core hold no
configuration until the ring's first transfer (taken at 120.9 ns, with the
acquisition starting at 503.9 ns). On gates the unknown lasts, since the
four-phase loop through ``config_load`` is pessimistic, but silicon would
still take the false transfer.

The fix is in ``config_sync``: synchronize the ``ring_rst_n`` port into
``clk`` and take a request only while that copy is high. A patched copy of
``config_sync`` at gate level passed the four-state run with the RTL's 852
words and 4 headers. The RTL is not changed yet, because every routed
database and sign-off figure of this round rests on the current RTL. The
test ``make reset-race`` powers the ring side up in mid-transfer, starts an
acquisition at 21.2 ns from the false configuration and fails; on a copy of
the RTL with the fix it passes. It stays in as a listed miss until the fix
is made.

With the race removed, ``readout_data`` bits 7 to 4 of result word 26 still
came out unknown for some tiles. Their cone reconverges on XOR and XNOR
cells from history bits that are masked by design, and all 1,024 settings of
those bits give 0 in a two-state evaluation. The structure that lets the
unknown through was made by synthesis (see "Unknown data in word 26"). It is
not masked in the check.

Harness changes
---------------

- On stitched netlists ``scan_out`` comes from the last flop of a chain, a
  data register without reset, so it is checked only where it is tied low.
- Netlist runs have their own folder and a limit of 3,600 s (the run on the
  final netlists took 2,246 s).
- Progress lines are printed as the simulation runs.

``make four-state-negative`` still rejects the copy without the reset of
``readout_valid`` (17 unknown samples).

Gate-level bench runs
---------------------

``signoff run --only gatesim`` passed at both levels on the first routed top
and the routed tile (24 of 24 each: synthesized and final netlists, three
random starts and all ones). Random two-state starts do not show the race,
since the ring's real transfer overwrites the false one before the bench
starts a window.

After the fix
-------------

Commit 529f6a5 made the fix in the RTL. On the final netlists of the clean
``make signoff`` of commit 34ead96 (record ``clean-signoff-first``, 924 s)
every control output is known after reset, and the race is gone. The check
still fails on data::

    FOUR-STATE ERROR at 4452.812 ns, clk edge 4732: readout_data is unknown (valid 1, data 003a0000000000X0, ring valid 0, scan_out XXXXXXXXXX)
    FOUR-STATE FAIL: 13 unknown samples

All 13 samples are bits 7 to 4 of result word 26 (word index 0x1a in bits
52 to 48) of tiles 0, 1, 2, 4, 5 and 6 (bits 55 to 53), the cone described
above. ``make reset-race`` and the four-state run on the RTL pass. The check
is left as it is.

Unknown data in word 26
-----------------------

Each tap masks its two history entries ahead of the multiplier
(``tap_product``), so an entry that has not been written since power-up adds
0. The tile was synthesized in one flat ABC run, which merged the mask ANDs
into the partial products. In tap 26, the third level-2 tap, whose
``entry_1`` is ``row_word[249:244]``, the mask was applied only after part of
the partial-product sum. The unmasked products of ``row_word[244]`` to
``row_word[247]`` with ``current2_1`` then reach the carry logic of product
bit 4, where an unknown and its complement meet. Silicon gives 0 there,
because the two terms cancel, but any four-state simulation of this netlist
shows the unknown. The cause is the order of mask and sum in the netlist,
not the cell models.

A scratch tile bench, not kept in the repository, drives unknown history
words with known current values and random frames, and checks the product of
every masked tap over 2,000 rows. On the synthesized and on the final tile
netlist it fails in tap 26 only (14 s)::

    cycle 5 tap 26 masked, product 00000000x0000
    tap 26: 464 unknown or nonzero masked products

On the netlist synthesized with the fix it finds no masked product other
than 0.

The chain from the unknown entry to the readout has the same instances in
both netlists (names of the final tile netlist, with the mask low):

.. list-table::
   :header-rows: 1

   * - instance
     - cell
     - role
   * - ``row_word[244]$_DFF_P_`` to ``row_word[247]$_DFF_P_``
     - SDFHx1
     - ``entry_1`` bits 0 to 3 of tap 26, unknown from the SRAM (QN nets
       ``_02625_``, ``_02624_``, ``_02623_``, ``_02622_``)
   * - ``_21452_``, ``_21454_``
     - OR2x2
     - unmasked partial products, the complements of ``row_word[246]`` and
       ``current2_1[1]`` (``_19099_``) and of ``row_word[245]`` and
       ``current2_1[2]`` (``_19101_``)
   * - ``_21488_``, ``_21489_``
     - NOR2x1, AND3x1
     - carry terms, both from ``_19099_``
   * - ``_21490_``
     - AO221x1
     - ``_19137_`` is ``_19101_`` or not (``_19099_`` or ``_19101_``) or
       ``_19099_``, which is 1 in two-state logic and unknown here
   * - ``_21481_``, ``_21482_`` to ``_21485_``
     - NOR2x1, XOR2x2, XNOR2x2
     - unmasked sum of ``row_word[244]`` to ``row_word[247]`` (``_19132_``)
   * - ``_21491_``, ``_21492_``, ``_21724_``
     - OAI21x1, OR3x1, NAND2x1
     - the mask (``tap[26].genblk1.level2.u_product.mask``) enters here,
       through ``_21492_`` only, and ``_05373_`` stays unknown
   * - ``_21726_``, ``_21805_``
     - XNOR2x2
     - product bit 4 (``_00033_``)
   * - ``increment[342]$_DFF_P_``
     - SDFHx1
     - tap 26 product bit 4
   * - ``word[26].u_accumulator.accumulator[4]`` to ``[7]``,
       ``shadow[1148]`` to ``shadow[1151]``
     - SDFHx1
     - accumulator and shadow of word 26, read out as ``readout_data`` bits
       7 to 4

The fix is in ``flow/synth/synth.tcl``. The masked operands
(``tap*.u_product.masked_*``) are kept as nets, and their 256 AND gates are
mapped in an ABC run of their own before the main run. The main run then
takes every masked bit as an input and cannot move a mask behind the sums.
The RTL is not changed, and the top's synthesized netlist comes out byte for
byte as before.

Four-state runs on the synthesized netlists, with the top's netlist copied
from the frozen build (RTL of commit 529f6a5)::

    make four-state FOUR_STATE_NETLIST="build/correlator/synth/synth.v build/correlator_tile/synth/synth.v"

.. list-table::
   :header-rows: 1

   * - tile netlist
     - result
     - simulation (s)
   * - synthesized before the fix
     - FAIL, 10 unknown samples, all ``readout_data`` bits 7 to 4 of word
       26 of tiles 0, 1, 2, 5 and 6
     - 441
   * - synthesized with the fix
     - PASS, 852 words with 4 headers, as on the RTL
     - 370
   * - synthesized with the fix, beside the top's final netlist of
       ``clean-signoff-first`` (``6_final.v``)
     - PASS, 852 words with 4 headers
     - 610

The tile's synthesized netlist and its timing (``flow/synth/sta_synth.tcl``,
SS, ideal clocks):

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - with the fix
   * - standard cells
     - 21,603
     - 22,413
   * - area (um2)
     - 2,827.2
     - 2,877.6
   * - LVT, RVT, SLVT cells
     - 4,214, 14,851, 2,538
     - 4,137, 15,830, 2,446
   * - worst setup slack (ps), at ``current2_0[4]``
     - +93.5
     - +93.5
   * - worst setup slack to the product flops (ps)
     - +187.8
     - +158.7
   * - worst hold slack (ps)
     - -14.1
     - -14.1

The worst product path now starts at the mask flop of tap 25 and crosses its
AND2x4 mask gate. The floorplan derives the tile's outline from the
synthesized area, so the outline grows with the 1.8% of area.

A scratch two-state comparison of the old and new tile netlists over 20,000
random rows (5,008 column words) showed no difference on any output. The
same bench flagged a copy in which one mask gate was an OR2.

Not run
~~~~~~~

The tile was not implemented again, so its final netlist, abstract and GDS,
the top's final netlists and the sign-off runs still hold the old structure,
and ``four_state_netlists`` stays a listed miss until the tile is rebuilt.
``signoff run --only gatesim`` was not run on the new netlist. A formal
equivalence check of the two tile netlists (Yosys ``equiv_make`` and
``equiv_induct``) did not finish in 20 minutes.
