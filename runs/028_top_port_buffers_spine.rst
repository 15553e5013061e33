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

Route ECO stage
---------------

The stage ran to the end for the first time on the top (4,582 s at 12
threads, 23.5 GB at peak). It added 801 cells (665 HB4xp67 hold cells and
136 buffers from BUFx6f to BUFx16f), resized 71 and routed 1,813 nets
again. Its detailed route went from 10,147 violations after the first
pass to 30 after the sixteenth. Figures from its log, on extracted wires
before and after:

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - setup WNS at SS
     - -67.8 ps
     - -206.0 ps (TNS -3,562 ps)
   * - hold WNS at SS / FF
     - -109.8 / -92.1 ps
     - +1.8 / +2.7 ps
   * - hold WNS in shift mode at SS / FF
     - +15.4 / -7.4 ps
     - +30.8 / +7.8 ps
   * - pins over the slew / capacitance limit at SS
     - 384 / 0
     - 274 / 15
   * - router violations
     - 170
     - 30

Hold is closed, but setup at SS fell apart on the pair sums of pair
channel 1. The worst path runs from ``g_pair[1].u_pair_sum.pair_sum[117]``
to ``u_half_sum_west.half_sum[139]`` (36 such endpoints, -206.0 ps). On
the final route the register's clock pin sees 271 ps of slew and 90.6 ps
of wire delay on its leaf, and its QN net carries 80.7 fF with 420 ps of
slew, so the OR2 behind it takes 353 ps. Both nets were among those that
the stage routed again in the congested channel, and the router took them
far around it. Other paths also lost slack in the stage, ending at the
tiles' ``bcast`` (-77.0 ps), ``run_next`` (-68.4 ps) and ``lane_in``
(-55.8 ps) pins. Whether they run through the same detours was not
traced. The stage cannot repair what its own route does afterwards, so the
fix has to come before it: room in pair channel 1.

Sign-off
--------

``signoff run signoff/rxdsp.toml --record -j 8`` on run 028's final
layout (the tile's views and GDS unchanged). Figures at SS unless stated:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 022 (no repair after the route)
     - Run 028 (after the route ECO stage)
   * - setup
     - -12.6 ps on 2 endpoints, -23.1 ps on ``scan_out[2]``
     - -206.0 ps on 43 endpoints (pair channel 1's pair sums into the
       half sums), -28.9 ps on ``scan_out[12]``
   * - hold at SS, TT and FF, both modes
     - -60.6 ps at FF on 340 endpoints
     - met
   * - port register skew (limit 45.5 ps)
     - 67.5 ps SS, 65.4 ps TT, 62.5 ps FF
     - 48.7 ps SS, 48.9 ps TT, 47.1 ps FF
   * - clock slew at TT (limit 60 ps)
     - 98.6 ps on 22 SRAM-leaf pins
     - 262.8 ps on 13 pins, all behind the pair-1 leaf that the ECO
       stage routed again
   * - slew and capacitance
     - 310 pins over the slew limit, worst 479 ps
     - 274 pins over the slew limit (worst 1.40 ns) and 14 over the
       capacitance limit, in pair channel 1
   * - routing
     - 92 router violations, 13 shorts (4 of them VSS into the SRAMs)
     - 30 router violations: 24 M2 spacing and V2 cut spacing at the
       west edges of tiles 1 and 3, the rest in pair channel 1; 1 short
       (VDD on M3), none at the SRAMs
   * - LVS
     - 7 shorts
     - 1 short (VDD to ``g_pair[1].u_pair_sum.metric_west[99]`` on M3)
   * - static IR drop (limit 1.3%)
     - 1.90%
     - 1.84% (12.9 mV at the SRAMs)
   * - DRC beyond a stock block's classes (142 of 708 windows)
     - 118 markers (88 M6.AUX.3, 22 M6.W.2)
     - none
   * - port buffers
     - 100 AXI ports straight into logic
     - 6 ``scan_in`` ports straight into their tile's pin: timing repair
       removed the buffers that the floorplan gave them
   * - power at TT with the workload
     - 107.1 mW
     - 104.6 mW

The first run on this layout ended in SIGNOFF FAIL for two reasons that
were ours: ``signoff/pending`` still held the DRC row, under which nothing
failed any more, and the build folder held no sign-off report of the tile,
which ``levels`` needs for the tile's GDS (the tile's power was then left
out too, and the first run gave 51.7 mW). The tile's report of run 018,
on the same GDS byte for byte, was copied in, the row removed, and the
whole run repeated with ``--record``. The table gives the second run.

Placed cells of the top without fill, from ``flow/cell_census.tcl`` on
``final.odb``:

.. list-table::
   :header-rows: 1

   * - Kind
     - Run 022
     - Run 028
   * - logic
     - 19,839
     - 19,839
   * - planned repeaters
     - 1,814
     - 1,819
   * - repair buffers
     - 1,941 (global route)
     - 2,012
   * - port buffers
     - 16
     - 325
   * - hold buffers
     - 1,469 (global route)
     - 1,906
   * - clock tree
     - 2,958
     - 1,856
   * - ties
     - 254
     - 254
   * - all but taps and fill
     - 28,291
     - 28,011

The project's checks on the same layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 022
     - Run 028
   * - ``make scan-flush``
     - PASS
     - PASS, the top's 16 chains and the tile's 4
   * - ``make flat-timing``, stall setup / hold at SS
     - +5.9 / -39.3 ps
     - -101.3 ps (``g_tile[7].u_tile/run_reg``) / +31.2 ps
   * - ``make flat-timing``, broadcast setup at SS / hold at FF
     - +63.5 / -66.2 ps
     - -106.7 ps (tile 0) / +4.7 ps
   * - ``make flat-timing``, hold WNS of all paths at SS / FF
     - not in run 022's record
     - +5.6 / -11.2 ps
   * - ``make flat-timing``, clk skew across the hierarchy at SS / FF
     - 269.0 / 162.8 ps
     - 156.5 / 116.3 ps
   * - ``make liberty-check``
     - FAIL, early clock-to-output up to 19.2 ps late
     - FAIL, the same, up to 18.4 ps
   * - ``make workload-gates``
     - PASS
     - PASS, on run 028's final netlists, 8.000 symbols per cycle over
       4,141 cycles (623 s compile)
