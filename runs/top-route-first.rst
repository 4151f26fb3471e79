First detailed route of the top
===============================

The top was routed from its global route on the clock trees (record
``top-cts-routed-abstract``) by ``make top-final THREADS=8`` at commit
8295ddb plus the filler fix below. Detailed routing ran on eight threads.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - router markers after the first pass and the first two rounds
     - 12,227, 980, 513
   * - router markers at the end
     - 0, after 45 rounds, most of them on the last 4 markers
   * - antenna nets
     - 0
   * - wall time and peak memory of the detailed route
     - 2,901 s, 19.7 GB
   * - wall time and peak memory of the final stage
     - 193 s, 6.0 GB

The first final stage stopped on the fill::

    [ERROR DPL-0050] No fillers found for LVTN.

The top had asked only for the RVT fillers, while its rows hold LVT and SLVT
cells too, each on its own implant. The stage now places the fillers of every
flavour, as the tile's does, and wrote ``6_final.odb``, the DEF, the netlist
and ``6_final.gds``::

    stream: wrote build/correlator/6_final.gds, 197 cells, 2964669 instances in correlator

The GDS takes the tile from its own routed GDS. The kit has no GDS of
``fakeram7_256x256``, so the banks are streamed from their LEF pins and
obstructions.

A timing-only sign-off run (``signoff run signoff/correlator.toml --only
timing``, out folder ``top_timing``) extracted the routed top and timed the
``func`` corners before the session ended::

    func/SS/setup.rpt  worst of 15 paths   +0.0370 ns  readout_ready to fifo_occupancy[4]
    func/FF/hold.rpt   scan_in[0] to u_bank_even_0.sram_write      -0.0109 ns
    func/FF/hold.rpt   u_bank_even_7.sram_enable to the SRAM       -0.0036 ns
    func/FF/hold.rpt   sensor_count[47] to its port register       -0.0016 ns

The hold misses are at ports and SRAM inputs, where the tree's leads missed
their targets (record ``top-cts-routed-abstract``), and need an ECO round on
the routed database. The run had not reached the ``shift`` corners or its
verdict when it was stopped.

Not run: the whole sign-off run of the top, flat timing across the hierarchy,
and the own checks on the final database.
