Top: a fifth route ECO round that splits a net over the slew limit
==================================================================

Run 039 adds a fifth round of the route ECO stage to the top (``eco5``,
``flow/rxdsp.route_eco5.tcl``) on run 037's route, the fourth round's.
Every earlier stage of both levels is unchanged. It uses 12 threads.

What run 037 left
-----------------

Run 037's whole ``signoff run`` gave SIGNOFF OPEN with two checks open:
the IR drop and one pin over the slew limit at SS, ``repeater_1459/A`` at
0.3258 ns against 0.32 ns. The pin is the far end of broadcast bit 88's
net, ``repeater_source_545_net``, in run 037's final database:

.. list-table::
   :header-rows: 1

   * - Pin
     - x, um
     - y, um
   * - ``repeater_source_545/Y`` (BUFx6f, the driver, at the center)
     - 286.6
     - 109.8
   * - ``g_tile[2].u_tile/bcast[88]``
     - 197.4
     - 112.3
   * - ``g_tile[3].u_tile/bcast[88]``
     - 263.1
     - 112.3
   * - ``g_tile[4].u_tile/bcast[88]``
     - 357.3
     - 112.3
   * - ``repeater_1459/A`` (BUFx4, between tiles 1 and 2)
     - 148.1
     - 97.6
   * - ``repeater_1460/A`` (BUFx4, between tiles 4 and 5)
     - 373.5
     - 101.1

The tiles' broadcast pins lie on their north edge, so the net runs along
the strip north of the tiles; run 037's route has pieces of M2, M3 and M4
there (8 um of M2 alone between x 198.4 and 206.1 um). Run 038 had
stepped the driver from BUFx6f to BUFx12f on the same wire, and the pin
came out at 338.4 ps: the far end's slew is set by the wire and by the
loads in the east, not by the driver.

The change
----------

A net over the limit whose loads lie on both sides of its driver is split
(``split_far_branch``): the loads on the side of the pin over the limit
that lie more than 40 um from the driver go behind a new BUFx6f, placed in
the channel between two tiles nearest to halfway from the driver to the
farthest of them, at the driver's height. Both nets get new names, so that
the extraction of the old net, read again after the edits, names no net
(OpenSTA's STA-1650 warnings, one for each line of that net) and both are
repaired on placement estimates until they are routed. Nets that are not
split keep the third round's drive steps.

The stage's log:

.. code-block:: text

   eco5: 1 pins over the slew limit
   eco5: repeater_1459/A: eco5_branch_buffer_0 (BUFx6f) at x 213.2 um on repeater_source_545_net from repeater_source_545, driving g_tile\[2\].u_tile/bcast[88], repeater_1459/A; the net's driving side is eco5_branch_buffer_0_in
   eco3: slew pass 1: 0 pins over the limit
   eco: 2 cells added, 0 resized, 0 removed, 0 moved
   eco: added 1 BUFx6f_ASAP7_75t_L
   eco: added 1 HB4xp67_ASAP7_75t_L
   eco: 4 nets to route again
   eco: after ss setup wns 14.0 tns 0.0
   eco: after ss hold wns 12.5 tns 0.0
   eco: after ff setup wns 136.3 tns 0.0
   eco: after ff hold wns 9.7 tns 0.0
   eco: after max slew violations 0
   eco: after router violations 0
   eco: runtime 2887 s, peak memory 24.4 GB

Before the run, the split was tried on run 037's final database with its
extraction and placement estimates for the two new nets (a session outside
the flow): no pin over the limit, setup and hold unchanged at both
corners. No free site was left at the driver's height in the channel
between tiles 2 and 3, and legalization put the buffer at (212.5,
83.7) um, 26 um south. The detailed router went from 162 violations after
its first pass to none after its sixth.

Results
-------

On the final database with its extraction at SS (a session outside the
flow), the net's loads switch in 155.5 to 157.0 ps at the new buffer's
input and in 98.4 to 99.1 ps at ``repeater_1459/A`` (was 325.8 ps); the
bit reaches tiles 0 to 4 with 311.6 to 504.0 ps of setup slack in the
top's own timing.

The whole ``signoff run`` on run 039 gave SIGNOFF FAIL at first: the
electrical check found nothing over its limits (worst slew
``_18198_/A`` 0.3193 ns at SS, against 0.32 ns), and failed only because
its pending row now covered nothing. The row was removed and the whole
run repeated on the same layout; its figures are in ``runs/signoff.csv``.
Of the 36 slack items, the worst:

- setup +6.1 ps at SS (tile 7's ``scan_out[1]`` to the output
  ``scan_out[12]``), +14.0 ps on register paths;
- hold +0.9 ps at SS (``s_axi_rready`` to
  ``u_regs.u_axi_port.read_held_reg``; run 037: +0.7 ps), +2.7 ps at FF.

Clocks pass (port registers 35.8 ps from their mean at SS against
45.5 ps, clock slew 28.9 ps against 60 ps), routing, LVS and DRC are clean
(no router violation, no short, no marker beyond a stock block's classes),
and power is 104.2 mW. The IR drop stays open at 1.8703% and 1.8756%.

The project's checks on run 039:

- ``make flat-timing`` passes at SS and FF in both modes. Skew across the
  hierarchy is 87.0 ps at SS and 69.6 ps at FF. The stall has +75.6 ps of
  setup at SS and +4.6 ps of hold at FF; the broadcast +63.5 ps and
  +10.1 ps. Of all paths, which the check does not judge: setup -26.8,
  -18.8 and -3.0 ps at SS in func mode from ``scan_in[13]``,
  ``scan_in[3]`` and ``scan_in[6]`` into tiles 7, 1 and 3, and hold
  -0.8, -0.7 and -0.5 ps at SS in shift mode from ``s_axi_rready`` and
  ``s_axi_awaddr[4]`` to ``u_regs.u_axi_port``. Hold at SS in func mode
  is now +0.9 ps: run 037's miss of 0.6 ps from tile 3 to the center's
  soft relay is gone.
- ``make scan-flush`` passes.
- ``make workload-gates`` passes: 8.000 symbols per cycle over 4,141
  cycles, 767 s to build and 119 s to run beside the sign-off.
- ``make check-targets``: 21 of 22; the IR sum fails as before.
- ``make liberty-check`` fails as before: the early clock-to-output is
  8.4 to 18.3 ps later than flat timing at SS on nine outputs and 8.1 to
  8.3 ps at FF on three, against 8 ps; every input agrees within 2 ps.

The top placed 27,660 cells without taps (19,839 logic, 2,951 planned
repeaters, 735 repair buffers, 333 port buffers, 1,636 hold buffers,
1,912 clock tree cells, 254 ties), with 7,933 taps and 12 macros
(``flow/cell_census.tcl`` on its final database; the census now counts
the cells that the ECO rounds add by name, ``eco3_slew_buffer_*`` and
``eco5_branch_buffer_*``, as repair buffers, where run 037's census
counted them with the port buffers).

Early views for min analysis
----------------------------

``make liberty-check`` on run 039's views failed as on every layout
before: every input agreed with flat timing within 2 ps, but the early
clock-to-output of nine outputs was 8.4 to 18.3 ps later in the view than
in flat timing at SS, and of three 8.1 to 8.3 ps at FF. OpenSTA's
``write_timing_model`` keeps only the latest arrival at each output for
its clock-to-output arcs (its ``MakeTimingModel`` takes the max value for
them), so no setting of the views stage gives the early one.

``flow/early_view.tcl`` (stage ``early_views``) times the views' own
session again and writes a copy of each view with every clock-to-output
delay table moved earlier by the difference between the output's latest
and earliest arrival from its clock, for each edge: 622 tables of 311
outputs, by at most 29.3 ps at SS, 19.1 ps at TT and 14.4 ps at FF (all on
``scan_out[7]``); 48 s for the three corners. The check now reads each view
with ``read_liberty -max`` and its early copy with ``read_liberty -min``:

.. code-block:: text

   ss ok soft_data[0] output_min liberty 587.5 flat 591.0 difference -3.5 (soft_data[0])
   ss ok s_axi_rdata[31] output_min liberty 637.4 flat 643.8 difference -6.4 (s_axi_rdata[31])
   ff ok stokes_ready output_min liberty 392.3 flat 395.5 difference -3.2 (stokes_ready)
   liberty_check: PASS

Every output's early clock-to-output now lies 2.6 to 6.4 ps before flat
timing's (before: 0.4 to 18.3 ps after it), on the safe side for a hold
check at the chip top. ``make liberty-check-bad`` passes: the baseline of
two inputs and ``soft_data[0]`` passes, and the check fails a view and
early view with a setup arc moved and a hold arc removed, the late view
read for min paths (``soft_data[0]`` 18.0 ps late at SS), a missing view
and a missing early view.

IR drop with each SRAM at its view's power
------------------------------------------

Sign-off's ir check adds the locked ``macro_mw`` (3 mW) to the 6.05 mW of
the SRAM's typical-only view, so each SRAM counts 9.05 mW, where the
specification assumes 3 mW; run 039 gives 1.8703% on VDD and 1.8756% on
VSS, 13.1 mV at the SRAMs, against 1.3%. To see how much of that the
assumption carries, the ir check alone was run on run 039's layout from a
scratch copy of the configuration outside the repository, with
``macro_mw`` at 0.001 mW (the check refuses 0: "must be a macro of the
layout, with a power above zero"), so that each SRAM counts its view's
6.05 mW, still twice the specification's figure:

.. code-block:: text

   drop/VDD pass 1.293 % (at most 1.3), 9.05 mV at u_window.g_sram[3].u_sram.u_macro (291.184, 88.464)
   drop/VSS fail 1.3599 % (at most 1.3), 9.52 mV at clkbuf_0__17001_ (292.41, 58.32)

The check only adds ``macro_mw`` to the view's power, so for the
specification's 3 mW per SRAM the ir check alone was run once more from a
scratch configuration whose SRAM entry names a copy of the kit's SRAM view
with its internal and leakage power tables set to zero. The copy and the
configuration stay outside the repository, and each SRAM then counts the
locked 3 mW alone:

.. code-block:: text

   drop/VDD pass 1.2253 % (at most 1.3), 8.58 mV at g_tile[2].u_tile (180.444, 57.24)
   drop/VSS fail 1.3461 % (at most 1.3), 9.42 mV at g_tile[0].u_tile (50.22, 57.24)

At this power the SRAMs drop 3.9 to 5.0 mV, and the tiles hold the worst
point: all eight tiles drop 8.6 to 9.4 mV on VSS and 8.1 to 8.6 mV on VDD
at the point in their middle where the check loads them. The figure is
nearly the same for every tile, wherever it lies against the bumps, which
points to the stacks and straps that feed the tiles rather than the
mesh. Over each tile the grid keeps stacks under only seven M8 straps of each
supply (to leave M6 tracks to the buses), and it misses 1.3% on VSS by
0.3 mV even at the specification's figure. The 1.15% at 3 mW per SRAM in
the grid's first analysis (doc/plan.rst) came from run 013's layout and
power, and no longer holds.

A bump column over the SRAMs
----------------------------

The SRAM column lies on the die's vertical axis (x = 288.1 to 294.2 um),
halfway between two bump columns. We moved the whole array 21.6 um east,
three M9 pitches, so every bump still lands on straps of its own supply
and a column sits over the SRAMs (``signoff/bumps.py`` with the first
columns at 32.36 and 29.16 um, in a scratch configuration):

.. list-table::
   :header-rows: 1

   * - SRAM power
     - Array as in doc/integration.rst
     - Array moved 21.6 um
   * - 9.05 mW (locked)
     - 1.870% / 1.876%, SRAMs
     - 1.757% / 1.880%, SRAMs 2 (VDD) and 0 (VSS)
   * - 6.05 mW (the view's)
     - 1.293% / 1.360%
     - 1.284% / 1.416%, tile 3 on VSS

Along one column each supply has a bump only in every other row, 76.3 um
apart, so at any phase one of the four SRAMs stays about 25 um from the
nearest bump of each supply. The move only trades one SRAM for another,
and makes tile 3 worse, so the array stays as it was. The ``rxdsp:ir`` and
``check_targets`` rows stay pending with these figures.
