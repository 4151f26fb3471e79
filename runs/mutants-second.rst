Mutant survivors answered
=========================

Each survivor of the first mutant runs was read against the RTL and the
interface page. Two had a port-level test that shows them. Commit 8f82af2 adds
a phase to the ``r4`` run that holds a core reset across two window-length
writes, so the second write arrives while the first transfer still waits for
the core's acknowledge. The core must end with the second length. Both
``send_pending`` mutants of ``config_sync`` drop the second write::

    r4, seed 8, clk 15397: header expected 8000000000000002, got c000000000000003

The mutants check now lists both as caught by ``test=r4,seed=8``.

.. list-table::
   :header-rows: 1

   * - level
     - survivor
     - why no short port-level test shows it
   * - top
     - shadow bit 29 stuck at 0
     - needs about 1.19 million cycles of saturated counts in one window
   * - top
     - header frame count bit 14 stuck at 0
     - needs a window of 16,384 frames (8.4 million cycles)
   * - top
     - config request term stuck at 1, and the load condition inverted
     - the core takes a new length two clk cycles early, and the interface
       lets any window that starts within 16 ring_clk cycles of the write take
       either length
   * - top
     - bit 3 of the status hold-off count inverted
     - status arrives 8 clk cycles earlier, inside the status register's
       stated age, and the hold-off still outlasts the ring's capture window
   * - top
     - reset of a tile's level-2 enable register lost
     - the register follows ``control_frame``, which is 0 by the third reset
       edge, and increments and SRAM writes are off in reset
   * - tile
     - valid stuck at 1 in the level-2 normalization increment
     - every invalid row with a level-2 frame code is followed by a restart
       before the next copy
   * - tile
     - level-1 gate enable stuck open
     - power only: whenever the gate would be closed the increment is zero
   * - tile
     - accumulator restart value bit 33 stuck at 0
     - needs about 19 million cycles
   * - tile
     - reset of the level-1 and level-2 gate enables changed
     - the clear in reset is lost, but every window's restart row clears the
       accumulators again before any copy

.. list-table::
   :header-rows: 1

   * - level
     - commit
     - caught, all modules
     - caught, control logic
   * - top
     - 8b5f3da
     - 27 of 30
     - 15 of 20
   * - top
     - 8f82af2
     - 27 of 30
     - 17 of 20
   * - tile
     - 8f82af2
     - 27 of 30
     - 18 of 20

The three reset survivors show that the reset clears of the accumulators and
of the gate enables are covered by the restart at each window start. The
reset clears stay, because the interface promises that a core reset clears
the shadows and sums, and the restart alone would leave them until the next
acquisition.
