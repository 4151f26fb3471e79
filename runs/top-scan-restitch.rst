Top scan chains stitched again by clock leaf
============================================

Trial of ``flow/correlator/scan_restitch.tcl`` (sourced by ``4_cts`` after
the ``clk`` tree is legalized), made from a copy of the build of aba28fc
(record ``clean-signoff-sixth``): stages ``2_floorplan`` to ``4_place`` are
that build's (``2_floorplan`` and ``3_pdn`` rebuilt byte for byte equal),
and ``4_cts`` to ``6_final`` ran again at 4 threads with the restitch. The
tile, the ECO'd tile and their sign-off folders are that build's. This is
not a clean ``make signoff``.

Restitch (``4_cts`` log)::

    restitch: 10135 clk flops in 7 chains
    restitch: chain 3, 1448 flops on 126 leaves, 125 links between leaves, 2 of them over 3 ps to a later leaf, 5321 um between flops
    restitch: removed 85 buffers left without a load
    restitch: buffered 112 links longer than 30 um
    restitch: chain lengths 1447 1448 1448 1448 1448 1448 1448

Seven of 605 links between leaves run over 3 ps to a later leaf.

.. list-table::
   :header-rows: 1

   * - figure
     - aba28fc
     - restitched
   * - hold buffers at ``4_cts`` (other registers)
     - 592 (394)
     - 370 (172)
   * - hold buffers at ``5_groute`` (other registers)
     - 1,426 (951)
     - 718 (234)
   * - hold buffers final, ``scripts/hold_buffer_table.tcl`` on ``5_eco4``
       (SRAM inputs, write-back, other registers, other logic)
     - 2,240 (350, 433, 1,139, 326)
     - 1,487 (456, 398, 266, 367)
   * - cells at ``5_eco4`` (flow's count)
     - 19,669
     - 18,981
   * - ``5_eco4`` setup at SS alone, hold at FF alone
     - +20.4, +6.6 ps
     - +29.9, +6.2 ps
   * - register mean of ``clk`` at SS and FF (check-final-top)
     - 402.2, 261.2 ps
     - 417.9, 272.6 ps
   * - tile registers from the mean, SS and FF (limit 47 ps)
     - 26.7, 13.6 ps
     - 33.3, 20.5 ps

The register mean moved later because ``5_eco`` retuned 16 macro clock
chains on the new routed wires (11 on aba28fc); the tree of ``4_cts`` is
the same in both builds. Global route had no overflow; the detailed route
ended with 0 violations.

Checks on the restitched top
----------------------------

Whole run ``signoff run signoff/correlator.toml -j 8`` (no ``--record``)::

    SIGNOFF PASS correlator: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

setup +29.89 ps at SS, hold +5.59 ps at FF, ``power_mw`` 257.51
(clock 4.93, sequential 13.57, combinational 3.05, macro 235.97), against
257.67 mW on aba28fc.

Own checks, all passed: ``make check-final-top``, ``make check-loop``,
``make scan-shift-top``, ``make four-state`` on the final netlists,
``make check-gate-activity-netlist``, and flat timing on the closed levels
(func SS setup +29.9 ps, func FF hold +4.0 ps, shift the same hold).
``make eco-top`` found no register under its hold floor (empty swap table),
``eco-top-unchanged`` passed (the top on the ECO'd tile equals the closed
top's database) and its negative rejected the closed top's ``5_eco4``.

Not run: the whole run of ``correlator_eco`` and flat timing on the ECO'd
levels (``make flat-timing-eco`` needs that run's folder and stopped on the
missing files), the hand-off, and a clean ``make signoff``.
