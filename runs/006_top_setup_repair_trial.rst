Top, setup repair at placement (not adopted)
============================================

Run 005 left the top at -159.1 ps. We tried ``repair_timing -setup``
between ``repair_design`` and detailed placement, on the same stitched
database::

    [INFO RSZ-0094] Found 97 endpoints with setup violations.
    final | 14 | 600 | 40 | 0 | 133 | +0.0% | -121.164 | -7309.3 | -2058.4 | 33 | u_window.window_sum\[29\]_reg/D
    [INFO RSZ-0051] Resized 600 instances: 139 up, 0 up match, 0 down, 461 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.

Repair took 38 ps off the worst path and left 33 endpoints failing, all in
the window accumulators, so sizing and flavour swaps cannot close what run
005 found in the RTL. Detailed placement then failed its own check on the
top SRAM::

    [WARNING DPL-0011] Padding check failed (1).
     u_window.g_sram\[3\].u_sram.u_macro
    [ERROR DPL-0033] detailed placement checks failed.

Setting the SRAM master's padding to zero did not change it, and the same
failure appeared once before at B = 8 with the padding of global placement
still set. The cause is not found yet. The flow stays without
``repair_timing`` until the padding failure is understood, and run 005 is
the top's result.

The same round brought ``make ci-place`` up for the first time, and its
supply check caught a real fault: 1,252 buffers that timing-driven global
placement keeps had no supply nets in ``stitch.odb`` (``place1357/VDD has no
supply net``). ``gplace.tcl`` now runs ``global_connect``, and the CI target
passes::

    level=lane_tile stage=stitch wns_ps=47.4 tns_ps=0.0 hold_wns_ps=-10.4 cells=28385 area_um2=3719.6 slvt_pct=17.5
