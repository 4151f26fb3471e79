Slews at the tile's pins and the tile's timing views
====================================================

Flat timing of the third routed top (record ``top-signoff-third``) failed
setup at SS by 49.9 ps into ``u_tile_7``, while the top's sign-off run on the
tile's timing view read the same path at +54.0 ps. This record finds the cause
of the 104 ps between them and gives the fix made in
``flow/correlator_tile/abstract.tcl``.

Diagnosis
---------

``sta`` on the third routed top's final netlist and SS SPEF, with the tile's
slow view, reports the path to the tile's pin::

    62.45   16.36   24.36  621.09 ^ place3902/Y (BUFx16f_ASAP7_75t_SL)
           553.44  184.19  805.28 ^ u_tile_7/control_bank (correlator_tile)
                   ...
                  -339.69  859.28   library setup time
                            53.99   slack (MET)

The slew at the pin is 553 ps. In the view, the setup of ``control_bank`` is
one value, 339.7 ps rising and 343.0 ps falling, with no slew index, and no
input pin has a ``max_transition``. ``write_timing_model`` takes each arc at
the slew that the SDC sets at the port, and the views were written with no
driving cell and no input transition, so at a zero slew. Flat timing sees the
tile's first buffer (``u_tile_7/input1850``) take its input at 553 ps, and the
path inside the tile is then about 104 ps longer than the view's figure.

The same ``sta`` session read the slew at every signal input pin of the eight
tiles (4,872 pins):

.. list-table::
   :header-rows: 1

   * - pins
     - count
     - over 80 ps
     - worst (ps)
   * - ``history_even_rd``, ``history_odd_rd``
     - 4,096
     - 3,242
     - 343 (``u_tile_4/history_odd_rd[58]``)
   * - ``scan_in``
     - 32
     - 26
     - 576 (``u_tile_4/scan_in[1]``)
   * - ``count``
     - 64
     - 46
     - 251
   * - ``control_*``
     - 80
     - 16
     - 553 (``u_tile_7/control_bank``)
   * - ``rst_n``
     - 8
     - 2
     - 173
   * - ``column_in_*``, ``scan_en``
     - 592
     - 0
     - 77

The history inputs are driven straight by the SRAMs' outputs; the others by
top wires that the top's repairs did not see as too slow, since the view set
no limit.

Fix
---

``abstract.tcl`` now sets ``set_input_transition -max`` to 80 ps at every
signal input and 400 ps at the history inputs, and ``-min 0`` at all of
them, before it writes each view, and adds that figure as ``max_transition``
to each of those pins in the written Liberty (the stage stops if the count
of limited pins differs from the count of ports). ``write_timing_model``
takes setup at the ``-max`` slew and hold at the ``-min`` slew, so each view
holds for any slew up to its limit, and the top's ``repair_design`` and the
sign-off's electrical check keep the pins within it.

Views of the routed tile, before and after (``control_bank``):

.. list-table::
   :header-rows: 1

   * - view
     - setup rise, fall (ps)
     - hold rise, fall (ps)
   * - slow, zero slew
     - 339.7, 343.0
     - 107.7, 113.0
   * - slow, 80 ps
     - 351.2, 359.7
     - 107.7, 113.0
   * - fast, zero slew
     - 159.1, 172.3
     - 70.6, 73.0
   * - fast, 80 ps
     - 166.3, 185.7
     - 70.6, 73.0

On the third routed top, unchanged, the new slow view gives these worst
setup slacks at the tile pins at SS, before any repair for the new limits:
``control_*`` +37.5 ps (``u_tile_7/control_bank``), ``history_odd_rd``
+144.4 ps, ``history_even_rd`` +232.3 ps, ``column_in_*`` +133.8 ps,
``scan_in`` +181.5 ps, ``count`` +259.4 ps and ``rst_n`` +346.5 ps. The
history limit of 400 ps leaves the SRAM outputs unbuffered at a cost that
these slacks cover.

The rebuilt top with these views is in record ``clean-signoff-first``.
