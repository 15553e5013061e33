Run 041: the top again, with run 039's grid
============================================

Run 041 is ``make signoff`` at 12 threads on the flow of run 040 with the
top's grid back to run 039's: two-row stacks over the tiles under seven M8
straps of each supply (``runs/040_top_rebuild.rst``). The tile and the
top's floorplan are run 040's, byte for byte. So the flow differs from
run 039's only in the two fixes that make it repeat: chain source buffers
made in the order of their nets' names, and the clock delay buffers held
through ``optimize_mirroring``.

Global route
------------

.. code-block:: text

   M6             1811193        692184           38.22%             0 /  0 /  0
   M7             1809236        152214            8.41%             0 /  0 /  0
   Total          4853580       1269552           26.16%             0 /  0 /  0
   worst slack max -28.6
   worst slack min -42.1
   tns max -35.7

.. list-table::
   :header-rows: 1

   * - At global route
     - Run 039
     - Run 040
     - Run 041
   * - overflow
     - 0
     - 0
     - 0
   * - setup WNS / TNS at SS
     - -18.6 / -35.4 ps
     - -8.3 / -15.8 ps
     - -28.6 / -35.7 ps
   * - hold WNS
     - -33.6 ps
     - -17.3 ps
     - -42.1 ps
   * - cells without taps
     - 27,293
     - 27,138
     - 27,152

Setup is within 5% of the period, so the detailed route was started.

Detailed route
--------------

The detailed route (16 iterations, 51 minutes)
ended with 20 violations on 5 nets. Its extraction, as the first route
ECO round reads it:

.. code-block:: text

   eco: before ss setup wns -82.8 tns -622.6
   eco: before ss hold wns -8.7 tns -91.2
   eco: before ff setup wns 105.6 tns 0.0
   eco: before ff hold wns -36.2 tns -7333.5
   eco: before ss shift hold wns -0.1 tns -0.1
   eco: before ff shift hold wns -7.5 tns -14.7
   eco: before max slew violations 332
   eco: before router violations 20 on 5 nets

.. list-table::
   :header-rows: 1

   * - After the detailed route
     - Run 030 (run 039's)
     - Run 040
     - Run 041
   * - router violations
     - 12
     - 24
     - 20
   * - setup WNS / TNS at SS
     - -45.7 / -226.5 ps
     - -93.0 / -523.0 ps
     - -82.8 / -622.6 ps
   * - hold WNS / TNS at FF
     - -28.4 / -608.9 ps
     - -28.0 / -4,442.9 ps
     - -36.2 / -7,333.5 ps
   * - pins over the slew limit
     - 296
     - 337
     - 332

Hold at FF is spread over far more endpoints than in run 030, with the
grid as in run 039, so it does not come from run 040's stacks. The
first route ECO round will add hold buffers in proportion, which in run
040 meant 322 buffers and 1,012 nets routed again. Where the extra hold
misses lie, and why the floorplan and clock-tree fixes moved them, has
not been traced yet. Whether run 040's round failed for its stacks over
the tiles or for its many hold buffers will show in this run's first
round, which was running when this record was written.
