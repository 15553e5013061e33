Both levels on the revised RTL, with the first placement fixes
==============================================================

This run takes the revised RTL (half sums at position 18, registered SRAM
read, pipelined counts, 17-bit field) through placement at both levels and
the top through global route. It carries the flow fixes that runs 005 and
006 called for.

* The SRAMs are mirrored (MY), so their pins face east. In run 005, 289 of
  the 411 cells on the read data nets (70%) sat east of the column, and the
  east side is the wider one. The floorplan check now counts 97, 83, 52 and
  79% of the connected cells on the pin side, against 25 to 56% before.
* The SRAMs stand on a 2.16 um grid (pitch 21.6 um). Run 006's DPL-0011 came
  from the placer's padding check, which rounds a macro to the nearest row.
  SRAM 3 started 0.67 rows above a row boundary, so the check took it to
  cover row 353, where a repair buffer had been legally placed. SRAMs 0 to 2
  rounded down and never showed it. With the macros on row boundaries,
  ``repair_timing -setup`` is back in ``place.tcl`` and detailed placement
  passes its check at both levels.
* The scan pins are constrained to the center region, 1 um clear of tiles
  3 and 4.
* The tile's field pins are placed bit by bit on equal M4 tracks on both
  edges (``field_heights`` 34/34, against a 3.6 um and 1.584 um offset).
* Global route is a stage of its own, stopped after ten extra iterations.
* The M5 to M8 via stacks have two rows of cuts instead of a full array
  under each 1.6 um M8 strap (see below).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lane_tile`` 005
     - ``lane_tile`` 007
     - ``rxdsp`` 005
     - ``rxdsp`` 007
   * - floorplan utilization (check)
     - 57.7%
     - 58.3%
     - 51.9%
     - 53.3% (fails 52 +- 1)
   * - placed cells
     - 28,386
     - 28,610
     - 23,589
     - 22,649
   * - placed area (um2)
     - 3,720
     - 3,749
     - 4,129
     - 4,165
   * - WNS at SS (ps)
     - +45.9
     - +70.7
     - -159.1
     - -147.4
   * - TNS at SS (ps)
     - 0
     - 0
     - -4,867
     - -324
   * - global route overflow
     - 0
     - 0
     - not finished
     - 84,723 (M6 78,444)

The tile meets timing with margin. Its worst path ends at a scan output
port (``u_metric...q_sin[13]_reg`` to ``scan_out[1]``, +70.7 ps).

The top's old RTL paths are gone, but two new problems showed.

Global placement of the top did not converge. Timing-driven placement
inflated the cells by 12.7% at an overflow of 0.19, and the placer then
reverted::

    [WARNING GPL-0998] Divergence detected, reverting to snapshot with min hpwl.
    [WARNING GPL-0999] Revert to iter:  332 overflow: 0.193 HPWL: 506626614

``repair_timing`` then found no setup violation on the global placement,
but legalization moved cells up to 49.6 um, and the report afterwards shows
eight endpoints failing, all but one in the pick and window::

    u_window.window_sum[34]_reg -> u_phase.pick[0][2]_reg   -147.4  (SDFHx1 QN at 217 ps slew, AOI22x1 at 165 ps)
    u_lane_sum.lane_sum[18]_reg -> u_window.window_sum[28]_reg  -12.9
    u_egress.transferred_reg -> u_egress.u_out_count.high[15]_reg  -0.5

Global route no longer runs for an hour, but M6 is full over every tile::

    Layer   Resource   Demand   Usage (%)   Total Overflow
    M6        706932   612864     86.69%          78444
    M7       1206915   167621     13.89%           1089

The overflow lies over the tiles, worst over tiles 4 to 6 and in the
northern 20 um, where the metric and broadcast pins are. The demand, about
350 mm of M6, is what the buses over the tiles need. The full via arrays of
run 005 cost M6 a stripe under every M8 strap, and the two-row stacks raise
its original resource from 945,306 to 972,068. The rest of the shortfall is
in the router's own count: it gives M6 about 4.8 tracks a 0.57 um gcell,
where the track grid has 8.9, and M7 its full 8.9. The cause of that is not
found yet.

The outline is derived again for the revised top (4,094 um2 of cells):
the west and east regions grow by 0.864 um each, to 18.144 and 17.280 um,
and the die becomes 578.016 x 114.48 um (5.05:1).

Not checked: hold and skew (no clock tree), shift mode, detailed routing,
DRC, IR drop of the two-row via stacks. The top's figures rest on the
tile's Liberty model at an ideal clock and on the SRAM's typical-only view,
so they are estimates.
