First whole sign-off run of the top
===================================

``signoff run signoff/correlator.toml`` ran on the first routed top (record
``top-route-first``, commit 8c0b7b1). The process was killed by the kernel
for memory (22 GB resident) while the DRC windows were merged, with the
detailed route of an ECO running beside it::

    Out of memory: Killed process 20898 (python3) total-vm:26764948kB, anon-rss:22136940kB

Its checks up to that point, and the checks that were then run alone on a
saved copy of the same database (``--only`` with ``-D
top_build=build/snapshot/route_first``), gave these results.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause and fix
   * - lock, size, design, equiv, bench, coverage, gatesim, rtl, mutants
     - pass
     -
   * - grid, power, placement, macros, corners, parasitics, constrained,
       exceptions, sdc
     - pass
     -
   * - structure
     - fail: 4 constant outputs
     - ``readout_data[59:56]`` are zero by both word formats; listed under
       ``[[allow]]``, then 7 of 7 passed
   * - crossings
     - fail: 46 unlisted crossings
     - the handshake synchronizers, the held configuration and status words
       and the two reset inputs; listed under ``[[crossing]]``, then 7 of 7
       passed
   * - slack
     - fail: hold -10.9 ps at FF in func and shift, 4 of 29,484 endpoints
     - record ``top-eco-first``
   * - electrical
     - fail: 157 pins over the slew limit at SS, 3.03 ns worst
     - one TIELO drove every constant input (net ``_06760_``), and the scan
       links between bank registers reached 0.44 ns. The tree stage now runs
       ``repair_tie_fanout``, and ``5_groute`` repairs slew with a 20%
       margin on the global routes.
   * - clocks
     - fail: clock-pin slew 106.7 ps at TT, limit 60, at
       ``u_readout_fifo.entry[15][0]``
     - the register hung on an inner net of the tree, which also drives
       buffers. The tree stage moves such registers to the nearest leaf net
       (6 on the next top).
   * - drc
     - not reported
     - see below

DRC
---

The deck had run on 205 of the die's 1,855 windows of about 10 um. Read
from its reports, with the windows' edge markers left out as sign-off does,
four rules beyond those of stock blocks were broken:

.. list-table::
   :header-rows: 1

   * - rule
     - markers
     - place
     - fix
   * - M4.S.2
     - 2,990
     - every SRAM, between its LEF signal pins and supply rails (24 nm,
       rule 40 nm)
     - stream the SRAMs as outlines (``produce_lef_pins = False``), black
       boxes to the decks
   * - M6.W.2
     - 618
     - M6 pads of the M5 to M8 via stacks, 1.536 um wide (at most 0.64)
     - ``-max_rows 8`` on both M5 to M8 connections
   * - V7.M7.EN.1
     - 120
     - the same stacks
     - the same
   * - V7.S.1-2-3
     - 12
     - five M5 strap ends at tile 3's grid halo, 36 nm from the tile grid's
       V7 array
     - core M5 straps at an offset of 2.68 um

The fixes were tried on copies of the grid and the stream, and removed
their rules with no new rule beyond the stock ones. GCUT.AUX.1, M4.W.5,
V1.M2.EN.2, M2.A.1, M3.A.1, M3.W.1, M5.W.5 and M1.A.1 markers lay only
outside their windows, where sign-off does not count them.

Not run on this database: ir, drc and lvs to their verdicts, levels, goals,
record.
