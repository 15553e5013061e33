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

Setup is within 5% of the period, so the detailed route was started. The
rest of the run, from the detailed route on, had not finished when this
record was written.
