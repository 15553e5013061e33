Top on its new outline; M6 over the tiles is the limit
======================================================

Run 007 left the top 1.3 points over its starting utilization, so the
west and east regions grew by 0.864 um each (578.016 x 114.48 um, 5.05:1)::

    floorplan: core 63198.4 um2, macros 54850.5 um2, free 7877.8 um2, cells 4093.9 um2, utilization 52.0% (target 52%)

Global placement still does not converge. We tried a target density of
0.72 first, to leave room for the 13% that timing-driven placement adds on
top of the 61% utilization that the placer sees with its padding. That
ended in a numerical failure, so the density went back to 0.60 (the placer
raises it to 0.61 itself) and the run reverted to its best snapshot again::

    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).
    [WARNING GPL-0999] Revert to iter:  334 overflow: 0.227 HPWL: 522675696

Repair and legalization then came out close to the target. Seven endpoints
fail, by 10.8 ps at most, all in the window and the pick::

    level=rxdsp stage=place wns_ps=-10.8 tns_ps=-40.2 hold_wns_ps=-6.4 cells=23106 area_um2=4207.1 slvt_pct=13.8
    u_window.window_sum[1]_reg -> u_phase.pick[0][0]_reg        -10.8
    u_window.oldest[0][40]_reg -> u_window.window_sum[58]_reg   -9.1

For global route we gave M6 and M7 a layer adjustment of 0.10 instead of
0.25, to see whether the buses over the tiles fit with the margin that long
straight wires usually need. They do not. Demand on M6 grew with the
capacity and the overflow rose::

    Layer   Resource   Demand   Usage (%)   Total Overflow
    M6        775217   646650     83.42%          93520
    M7       1593154   245918     15.44%           1488

The adjustment is back at 0.25, which on the same placement gives 106,548
(M6 99,375 at 90.2%). In the sampled overflow, tiles 4 to 6 carry
about four times as much as tiles 1 to 3, and the northern half a little
more than the southern.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rxdsp`` 007
     - ``rxdsp`` 008
   * - floorplan utilization
     - 53.3%
     - 52.0%
   * - global placement
     - reverted at overflow 0.193
     - reverted at overflow 0.227
   * - WNS / TNS at SS (ps)
     - -147.4 / -324
     - -10.8 / -40
   * - failing endpoints
     - 8
     - 7
   * - M6 adjustment
     - 0.25
     - 0.10
   * - global route overflow (M6)
     - 84,723 (78,444)
     - 106,548 (99,375), and 97,440 (93,520) at 0.10
   * - floorplan check
     - fails utilization
     - passes

The floorplan check passes at both levels (SRAM pin side 83, 69, 56 and
62%), and so do its bad cases.

.. image:: 008_rxdsp_groute_m6.png

What is open: the M6 capacity over the tiles, which the router counts at
about half the track grid, and the placer's divergence, which no longer
costs much slack after repair but leaves its cause unknown. Not checked:
hold and skew (no clock tree), shift mode, detailed routing, DRC, IR drop.
The top's figures rest on the tile's Liberty model at an ideal clock and on
the SRAM's typical-only view, so they are estimates.
