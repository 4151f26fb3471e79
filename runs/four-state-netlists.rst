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
cells from history bits that are masked by design; all 1,024 settings of
those bits give 0 in a two-state evaluation, so this is pessimism of the
cell models, not a design fault. It is not masked in the check.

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
above, whose unknown comes from the cell models' pessimism on reconverging
XOR and XNOR cells. ``make reset-race`` and the four-state run on the RTL
pass. The check is left as it is and stays a listed miss.
