First hold ECO on the routed top
================================

The routed top of record ``top-route-first`` missed hold at FF in a
timing-only sign-off run (-10.9 ps at ``scan_in[0]``, -3.6 ps at an SRAM
input, -1.6 ps at a sensor input). The new stage ``5_eco`` repairs hold on
the extracted wires of ``5_route.odb``, places the new cells with every
routed cell locked, and routes again. It ran by ``make top-eco`` from
commit 8c0b7b1 with the stage script as committed after it.

The flow's own timing of the routed database read less than sign-off's::

    report: 5_eco_before setup_wns_ps 25.1
    report: 5_eco_before hold_wns_ps -5.5

Both name the same path. The difference lies in the input delay's reference
register: with both corners loaded, the mean clock arrival picks
``tile_count[60]`` at 308.2 ps, and sign-off, with one corner, picks
``u_history_sequencer.write_row_2[2]`` at 302.7 ps. Only port paths see
this, so the ECO's hold margin is 10 ps.

First attempt
-------------

With a margin of 8 ps the repair added 724 buffers and touched 1,440 nets.
Only those nets lost their wires before ``detailed_route``. The router still
rerouted every net from its guides and took the old wires as obstacles::

    [INFO DRT-0184] Done with 122795 vertical wires in 19 frboxes and 109130 horizontal wires in 13 frboxes.
        Completing 40% with 792493 violations.

A full route of the same database had 4,378 markers at that point, so the
run was stopped after ten minutes. The stage now strips the wires of every
net and keeps the guides, so untouched nets follow their old paths and
only the detailed route is repeated.

Second attempt
--------------

With a margin of 10 ps the repair added 1,237 buffers and changed 2,452
nets; all 31,207 signal nets were stripped and routed again. The first
pass had 1,730 markers at 10%, in line with the first full route, and the
route ended with 0 markers after 48 minutes. The stage then stopped
before saving::

    Error: 5_eco.tcl, 138 Ambiguous command name "set_t": set_thread_count set_timing_derate.

The script had been edited while the run was reading it, since OpenROAD
reads its script as it goes. The database was lost. Every stage now runs
a copy of its script under ``build/BLOCK/logs``.

The routed top of record ``top-route-first`` was not repaired, and the next
top run starts from the new clock trees of record ``top-cts-chains``.
