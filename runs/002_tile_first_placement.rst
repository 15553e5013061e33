Tile, first placement at full size
==================================

The first RTL of ``lane_tile`` went through synthesis, floorplan, power
grid, global placement, scan stitching, repair and detailed placement on an
outline of 64.368 x 117.72 um (58.7% at the floorplan).

The tile synthesized to 32,098 cells and 3,990 um2, with 2,636 flops and one
clock gate. Placed timing at SS with the functional SDC (ideal clock, OCV
derates, 27 ps uncertainty) was met::

    level=lane_tile stage=place wns_ps=61.9 tns_ps=0.0 hold_wns_ps=-8.1 cells=32414 area_um2=4213.3 slvt_pct=17.2
    Startpoint: u_field.field_8[3]_reg   Endpoint: field_to_west[3] (output port)   61.9 slack (MET)

The worst paths are the field outputs, which use 220 ps of the tile's
282 ps side of the port budget. Global routing found no overflow (M2 35%,
M3 47% used).

The netlist showed the problem that decided the next run. Of the 2,636
flops, 1,075 sat directly on ``clk`` instead of behind the clock gate::

    480 u_hold.stage[][]_reg
    72  u_mimo.x_re[][]_reg   (and five more MIMO product arrays)
    112 u_mimo.sum_*[][]_reg

All of them are register arrays with the ordinary ``if (run)`` enable.
Yosys turns arrays into memories and maps them to flops after the point
where ``clockgate`` ran, so their enables became feedback muxes.

Fix: map the arrays before the clock gates go in (run 003).

Not checked: hold (ideal clock), shift mode, routing.
