Tile, register arrays behind the clock gate
===========================================

With ``memory_map`` and ``opt -full`` ahead of ``clockgate``, every tile
flop went behind the one clock gate on ``run``, and the feedback muxes
left the netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - 002
     - 003
   * - synthesized cells
     - 32,098
     - 30,427
   * - synthesized area (um2)
     - 3,990
     - 3,801
   * - flops on ``clk`` without a gate
     - 1,075
     - 0 (the stall register aside)
   * - placed WNS at SS (ps)
     - +61.9
     - +61.7
   * - placed cells
     - 32,414
     - 30,845
   * - SLVT share
     - 17.2%
     - 18.5%

The worst path moved inside the tile, from the hold line to the rotation
products (``u_hold.stage[3][72]_reg`` to
``u_rotate.g_polarization[0].q_cos[15]_reg``, +61.7 ps).

The smaller netlist left the floorplan at 56.0% against the 58% target, so
the outline was derived again. Run 005 derives it once more for B = 7.
