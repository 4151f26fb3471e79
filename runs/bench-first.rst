First testbench runs
====================

The top-level testbench was built with Verilator against the whole RTL and the
project's SRAM model and run in its twelve runs. Two faults showed up, one in
the RTL and one in the bench.

Acquisition start one frame late
--------------------------------

At commit 8ca2032, five runs (``r4``, ``r5``, ``windows``, ``resets`` and
``r6``) failed on the first window of any acquisition after the first::

    window seq 1 header: expected c000000100000003, got c000000101000002
    tile 0 word 28 (level-0 normalization): expected 0x59fb, got 0x3c60

The window that ended the previous acquisition stayed marked as closed, so the
next acquisition restarted its window again at its second frame and frame 0
fell into no window. Commit ef783cc clears the mark when an acquisition
begins. All twelve runs then passed in the bench's own build.

Random generators under the sign-off build
------------------------------------------

``signoff run --only lock,design,bench`` then failed six runs with ``readout
not finished`` although the same sources passed in a plain Verilator build.
The sign-off build splits its output (``--output-groups 4
--output-split-cfuncs 1000``), and bisecting the build options showed that the
split alone made the difference. In that build the bench's ``readout_ready``
stayed low, because its xorshift generator took its state as an ``inout``
function argument whose copy-out was lost, so the generator returned one
value for ever. Commit 8b5f3da advances each generator in place.

.. list-table::
   :header-rows: 1

   * - commit
     - level
     - bench runs passed
     - bench_frame_rate_khz
   * - 8ca2032
     - top, bench's own build
     - 7 of 12
     - 2075
   * - ef783cc
     - top, sign-off build
     - 6 of 12
     - 2075
   * - 8b5f3da
     - top, sign-off build
     - 12 of 12 (16 of 16 items)
     - 2075
   * - 8b5f3da
     - tile, through the top's bench
     - 12 of 12 (15 of 15 items)
     - 2075

Coverage at 8b5f3da was 99.3% of lines and 98.8% of branches at the top and
100% of both in the tile. The runs took 33 s together in the sign-off build.
Gate-level runs were not made.
