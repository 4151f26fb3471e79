Second routed top, with the ECO
===============================

The top was built again from the power grid by ``make top-final`` with the
fixes of records ``top-signoff-first`` and ``top-route-chains`` (grid and
stream at commit 515e154, the name fix of the final stage at 98f1aed). The
stages up to global route ran at four threads in a scratch folder and were
taken over with their content stamps.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - cells
     - notes
   * - ``4_cts`` (placement)
     - +5.8
     - +4.0
     - 23,364
     - 68 tie cells, 6 registers moved off inner tree nets, tile pins aimed
       29.5 to 45.1 ps late against a 38 ps aim
   * - ``5_groute``
     - +3.8 (placement)
     - +9.8 (placement)
     - 25,127
     - overflow 0; 444 slew buffers and 1,307 hold buffers
   * - ``5_route``
     - not timed
     - not timed
     - 25,127
     - 2,450 s, 19.5 GB, 0 router markers, 0 antenna nets
   * - ``5_eco``, extracted, before
     - +2.7
     - -35.3
     - 25,127
     -
   * - ``5_eco``, after the full route
     - +14.1
     - -8.2
     - 28,716
     - 2,571 s, 21.9 GB, 0 router markers, 0 antenna nets

The ECO retuned 17 of the 24 chains on the extracted wires. The tiles'
errors were now late at SS and early at FF (``u_tile_5`` +47.5 and
+18.8 ps), since a chain's long wires scale between corners less than the
tree's buffers do, and each took one or two buffers fewer. Eight SRAMs took
one or two more. The repairs then added 37 slew buffers, fixed 2 setup
endpoints and added 3,553 hold buffers for 1,454 endpoints, and every net
was routed again from its guides.

The remaining hold miss of -8.2 ps in the flow's own timing lies at an SRAM
input (``u_bank_even_2.write_back[23]`` to the macro), whose clock pin was
moved later by the retune.

The first sign-off run on this database stopped in every netlist check::

    ERROR: Cannot add cell `\u_bank_even_0_u_sram_u_macro_clock_trim_0' because a signal with the same name was already created

The ECO had given its trim buffers and their nets one name each. The final
stage now renames such nets (10 of them), and the sign-off run was started
again on the new ``6_final`` (record ``top-signoff-second``).

Own checks on the final database (``make check-final-top``, ``make
check-loop``):

.. list-table::
   :header-rows: 1

   * - check
     - first routed top
     - this top
   * - SLVT share
     - 4.6%
     - 4.0% (1,154 of 28,692 cells)
   * - tile registers from the top's register mean, SS
     - up to 104.9 ps (fail, bar 47 ps)
     - up to 41.4 ps (pass)
   * - same, FF
     - up to 64.0 ps (fail)
     - up to 33.9 ps (pass)
   * - port registers on clk from the mean, SS
     - 36.1 ps (placement)
     - 58.0 ps
   * - channels, keep-out, pins, aspect
     - pass
     - pass (9.86 um, clear, 1.510:1)
   * - history loop latency
     - 5 cycles
     - 5 cycles at all 16 banks
