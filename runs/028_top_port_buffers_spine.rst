Top: port buffers, grid repairs and the clock spine at mid-height
=================================================================

Run 028 rebuilds the top from its floorplan with five changes that run
022's sign-off called for. The tile is unchanged, and its stages came out
byte for byte as before.

- Every input but the two clocks gets a BUFx2 at the floorplan (309
  buffers). Run 022 had 100 AXI inputs straight into gates.
- The mid-height via stacks over the tiles have 8 rows of cuts under one
  600 nm M6 pad each, where run 022 had 14 rows and 1,068 nm of notched
  M6 (88 M6.AUX.3 and 22 M6.W.2 markers).
- The VSS rail on each SRAM's south edge is cut at the macro's edges. Run
  022 had one short into each SRAM's M2 obstruction.
- Each SRAM's clock pins hang on a leaf buffer of their own, instead of a
  register's leaf, which had 98.6 ps of slew at TT in run 022.
- The clock spine runs at 60% of the core height, with an arm driver for
  each half in the center region, and the branch balance delays each
  register tap once. In run 022 it took every leaf below a tap for a
  branch and put 1,423 BUFx4 in chains in front of the leaves, and the
  spine's west arm under the north edge detoured in global route.

The route ECO stage runs on this route with the extraction in a stage of
its own (run 027).

Floorplan to detailed route
---------------------------

Figures from the stage logs, timing on global-route estimates at SS
(setup) and FF (hold), 12 threads.

.. list-table::
   :header-rows: 1

   * - Item
     - Run 022
     - Run 028
   * - start (cells over free core)
     - 51.1%
     - 51.4%
   * - clock tree cells after the tree
     - 2,958
     - 1,856
   * - hold buffers after global route
     - 1,469
     - 1,241
   * - placed cells without taps after global route
     - 28,291
     - 27,210
   * - west, center, east regions after global route
     - 71.7%, 70.8%, 67.8%
     - 70.2%, 67.7%, 67.4%
   * - global route overflow
     - 0
     - 0
   * - setup WNS, global route
     - -7.5 ps
     - -14.6 ps (4 paths from tile scan outputs to ``scan_out``)
   * - hold WNS, global route
     - -34.4 ps
     - -55.5 ps (4 paths from ``scan_in`` to the tiles' ``scan_in``)
   * - detailed route, violations after each of the 16 passes
     - 16,553, 4,964, 4,804, 1,361 ... 92
     - 14,648, 3,552, 2,967, 760 ... 170

The route converged faster than run 022's but ended higher, and 169 of
its 170 violations are in pair channel 1 (x 210 to 220 um, around 66 um
of height: 75 EOL keep-out, 30 cut spacing, 20 shorts and 20 metal
spacing). The channel's 5.4 um bins from 65 to 92 um of height are 91% to
96% full, with the pair sum's gates at 14 to 15 um2 in each bin, where
pair channel 0 holds them in two bins near 81 um at 88% to 90%. The pair
sum of channel 1 sits lower and denser than its band calls for, which is
the next thing to look at.

Extracted timing of the detailed route (``drt.spef``), before repair:

.. list-table::
   :header-rows: 1

   * - Paths
     - Worst slack
   * - tile scan outputs to ``scan_out``, setup at SS
     - -67.8 ps (8 paths)
   * - ``scan_in`` into the tiles' ``scan_in``, hold at SS
     - -109.8 ps (5 paths)
   * - converter inputs into ``u_ingress.port_data``, hold at SS
     - -25.0 ps (253 paths)
   * - broadcast into the tiles, hold at SS
     - -6.0 ps (18 paths)
   * - hold at FF, all paths
     - -92.1 ps
   * - pins over the slew limit at SS
     - 384

Both scan misses are on paths from a port through a tile to a port or
from a port into a tile. In run 022 the scan outputs missed setup by 23.1
ps at most. Why they moved this far with the new spine was
not yet traced.
