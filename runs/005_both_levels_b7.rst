Both levels placed at B = 7
===========================

This run carries the fixes of runs 003 and 004 (clock gates on single-bit
flops, stall replicas kept, soft SRAM halo) and the package's B = 7. The
smaller tile left the floorplan at 53.2% and stopped the run::

    floorplan: core 6987.2 um2 ... cells 3719.1 um2, utilization 53.2% (target 58%)
    Error: floorplan.tcl, 48 floorplan: utilization 53.2% is more than 3 points from 58%

so the outline was derived again (``doc/flow.rst``): the tile is 61.776 x
110.16 um and the top 576.288 x 114.48 um (5.03:1).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lane_tile``
     - ``rxdsp``
   * - synthesized cells
     - 27,958
     - 20,036 (36 clock gates, 7 stall replicas)
   * - floorplan utilization
     - 57.7%
     - 51.9%
   * - placed cells (taps left out)
     - 28,386
     - 23,589
   * - placed area (um2)
     - 3,720
     - 4,129
   * - SLVT share
     - 17.5%
     - 13.6%
   * - WNS at SS (ps)
     - +45.9
     - -159.1
   * - TNS at SS (ps)
     - 0
     - -4,867
   * - hold WNS, ideal clock (ps)
     - -10.2
     - -5.8
   * - global route overflow
     - 0
     - see below

The tile meets timing. Its worst path runs from the broadcast input
register into the MIMO products (``broadcast[54]_reg`` to
``u_mimo.im_i[0][23]_reg``, +45.9 ps).

The top misses on 99 endpoints in four groups, all inside the top's own
logic and all of them RTL structure rather than placement:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Endpoints
     - Worst (ps)
     - Plan position
   * - ``u_window.g_sram[*].u_sram.u_macro`` (read data, 240 ps clock to
       output with the 10% derate)
     - ``u_window.window_sum[*]_reg``
     - 30
     - -159.1
     - 19, window accumulators: 18 cells after the SRAM
   * - ``u_egress.transferred_reg``
     - ``u_egress.out_count[*]_reg``
     - 10
     - -109.3
     - output count: four buffers to reach the counter, then a 14-cell
       carry chain of the 32-bit increment
   * - ``g_pair[*].u_pair_sum.pair_sum[*]_reg``
     - ``u_lane_sum.lane_sum[*]_reg``
     - 11
     - -89.0
     - 17 to 18, lane sums: 17 cells of a four-operand add after the wire
       from the channel
   * - ``u_window.full_reg``
     - ``u_window.window_sum[*]_reg``
     - 47
     - -85.4
     - 19, the fill flag fanning out to every accumulator

``check_setup`` still lists the 15 endpoints on field bit 5 that run 004
found.

Not checked: hold and clock skew (no tree yet), shift mode, routing, DRC.
The top's figures rest on the tile's Liberty model at an ideal clock and on
the SRAM's typical-only view, so they are estimates.
