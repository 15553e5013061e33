Top, first placement
====================

The first top netlist was placed with the tile views of run 002 on an
outline of 605.232 x 122.04 um (54.6% at the floorplan). Detailed placement
stopped::

    [WARNING DPL-0004] Placed in rows check failed (504).
    PHY_EDGE_ROW_99_5_Right_4450 ...
    [ERROR DPL-0033] detailed placement checks failed.

The 504 cells were the end caps of the rows cut at the SRAM column. They
stood inside the 2.16 um hard placement blockage that served as the SRAMs'
halo. The blockage is now soft, so that only global placement keeps out of
it.

Synthesis had two faults that the netlist showed plainly:

* Only one clock gate for 6,378 flops. ``clockgate`` ran on multi-bit
  registers, where ``-min_net_size`` counts buses rather than bits, so a
  128-bit relay with its own enable was never gated. The 29,759 cells were
  mostly enable muxes.
* One stall register for the whole top. The replicas in the ingress, egress,
  flow controller and the four pair-sum channels hold equal values, and
  synthesis merged them into ``u_egress.run_reg``, whose output then spanned
  the die.

Fix: clock gates go in after the fine mapping, on single-bit flops, and the
registers named ``run`` are kept apart.

Timing on the stitched database before repair (SS, ideal clocks)::

    level=rxdsp stage=stitch wns_ps=-517.9 tns_ps=-53765.5 hold_wns_ps=-5.9 cells=33519

The worst paths run from the AXI register file into the window
accumulators in one ``clk`` cycle, through 22 cells (1,363 ps of arrival
against 845 ps required)::

    u_regs.u_reg_file.window_length[1]_reg (aclk) -> u_window.window_sum[104]_reg (clk)   -517.9
    u_regs.u_reg_file.restart_pulse_reg (aclk)    -> u_window.window_sum[117]_reg (clk)   -470.1

``check_setup`` also listed 15 unconstrained endpoints, all on bit 5 of a
field (``field_west[5]``, ``field_east[5]`` of the tiles and
``u_field_wrap.field_east[5]_reg/D``). The x rail never exceeds 31, so the
tile drives bit 5 from a tie cell and reads nothing from it, and the tile's
model has no arc on those pins.
