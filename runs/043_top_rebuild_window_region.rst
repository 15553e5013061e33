Run 043: both levels rebuilt with the window region and 57 ps between the clocks
==================================================================================

Run 043 is ``make signoff`` at 12 threads from an empty ``build/``, on
the flow of commit 7ca44a6. It is the first build with three changes:

- paths between ``clk`` and ``aclk`` carry 57 ps of setup uncertainty,
  the specification's 27 ps plus the 30 ps of pin skew that the interface
  allows (40 ps before), in both modes;
- the window's cells, with every cell on the SRAMs' pins, are bounded to
  a region between the SRAM column and tile 4, the side that the mirrored
  SRAMs' pins face;
- the top's first route ECO round routes every signal net again from its
  guide, not only the nets that it changed.

The tile's flow is unchanged, and its route needed no repair (``eco:
nothing to repair``).

SRAM side
---------

The floorplan check, run in CI on the top's stitched database for the
first time, failed the SRAM orientation on this build's first floorplan
(without the window region). Share of the cells on each SRAM's signal
pins that lie on the pin side of the column, SRAMs 0 to 3:

.. list-table::
   :header-rows: 1

   * - Database
     - Without the window region
     - With it
   * - ``stitch.odb``
     - 36%, 52%, 58%, 79%
     - 100%, 100%, 100%, 100%
   * - ``place.odb``
     - 42%, 57%, 64%, 85%
     - 100%, 100%, 100%, 100%

.. code-block:: text

   FAIL sram_orientation 42%,57%,64%,85% one orientation, pins facing their logic
     u_window.g_sram[0].u_sram.u_macro: pins east, 69 of 165 connected cells on that side

The column stands at the die's center line, 11 um from tile 3 and 15 um
from tile 4, and the window's registers had spread over both sides. The
region takes the window's registers and every gate in their input cones
or in the cones that end at the SRAMs' inputs: 3,986 cells in 12.5 um
between the column's halo and tile 4.

.. code-block:: text

   regions: window x 296.600..309.096 um,  3986 cells from x 4.6..328.3 um, registers 0.21 um from their spread places on average
   regions: window  3986 cells,  2040 pulled in, 33.8 um on average

Clock tree
----------

The clock-tree stage first stopped in its last legalization:

.. code-block:: text

   [WARNING DPL-0005] Overlap check failed (1).
    repeater_source_957 (BUFx6f_ASAP7_75t_SL) overlaps PHY_EDGE_ROW_323_2_Right_1139 (TAPCELL_ASAP7_75t_L)
   [ERROR DPL-0033] detailed placement checks failed.

Repair had sized a chain-start repeater from BUFx4 to BUFx6f. Those
repeaters stand FIRM on a BUFx4's site, not in a BUFx6f slot like the
channel repeaters, and this one had a row's end cap beside it. A
chain-start repeater sized past a BUFx4 is now released for the
legalization and held again after it (commit 7ca44a6).

Global and detailed route
-------------------------

.. code-block:: text

   M6             1810137        700209           38.68%             0 /  0 /  0
   M7             1809144        162354            8.97%             0 /  0 /  0
   Total          4852401       1295084           26.69%             0 /  0 /  0
   worst slack max -9.7
   worst slack min -52.0
   tns max -19.6

The detailed route took 4,045 s (16 iterations) and ended with 17
violations. Its extraction, as the first route ECO round reads it:

.. code-block:: text

   eco: before ss setup wns -64.9 tns -438.2
   eco: before ss hold wns -26.4 tns -46.1
   eco: before ff setup wns 122.5 tns 0.0
   eco: before ff hold wns -27.2 tns -791.5
   eco: before ss shift hold wns 6.3 tns 0.0
   eco: before ff shift hold wns -6.7 tns -6.7
   eco: before max slew violations 295
   eco: before router violations 17 on 6 nets

First route ECO round
---------------------

.. code-block:: text

   clock balance: median branch 504.8 ps, latest 565.9 ps, 12 delay buffers removed
   eco: repair basis ss setup wns -52.3 ff hold wns -27.2
   eco: 317 cells added, 73 resized, 12 removed, 1 moved
   eco: 859 nets to route again
   eco: wires of 27970 more nets removed, every signal net routed again from its guide

The round routed the whole design again in 16 iterations (4,738 s for
the round, 23.1 GB at peak). Its router went from 19,532 violations after
the first iteration to 114 after the last, where the detailed-route stage
had gone from 15,518 to 17. Runs 040 to 042, routing only the changed nets
between the wires that stood, stalled at 9,000 to 12,000. After the round,
on its own extraction:

.. code-block:: text

   eco: after ss setup wns -26.2 tns -89.8
   eco: after ss hold wns 5.8 tns 0.0
   eco: after ff setup wns 148.6 tns 0.0
   eco: after ff hold wns 3.9 tns 0.0
   eco: after ss shift hold wns 26.8 tns 0.0
   eco: after ff shift hold wns 7.7 tns 0.0
   eco: after max slew violations 55
   eco: after router violations 114

Paths between the clocks
------------------------

The worst path between ``clk`` and ``aclk`` in each direction, timed in
OpenSTA on the first round's route with the extraction that the second
round reads (``eco2/drt.spef``), the tile's final views, and the SDC of
each mode, with 57 ps of setup and 40 ps of hold uncertainty between the
clocks. This was a session of its own, not a sign-off run.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - ``aclk`` to ``clk`` setup / hold
     - ``clk`` to ``aclk`` setup / hold
   * - func, SS
     - +53.0 / +30.0 ps
     - +109.2 / +70.2 ps
   * - func, FF
     - +243.2 / +10.1 ps
     - +182.9 / +11.5 ps
   * - shift, SS
     - +9,144.0 / +42.0 ps
     - +9,368.9 / +155.7 ps
   * - shift, FF
     - +9,508.9 / +17.2 ps
     - +9,615.4 / +64.2 ps

The worst setup path at SS in func mode runs from W in the register file
(``u_regs.u_reg_file.window_length[2]_reg``) into
``u_phase.pick[0][2]_reg``. The worst one the other way starts at the input
``scan_in[15]``, which is timed against ``clk``, and ends at the scan input
of ``u_regs.u_axi_port.write_value[8]_reg``. The flat timing run now
writes these figures too (``crossing_*`` in its summary), so the sign-off
of this run will give them on the final layout.

Second route ECO round
----------------------

.. code-block:: text

   eco: before ss setup wns -29.8 tns -111.1
   eco: before ff hold wns -8.5 tns -452.6
   eco: before max slew violations 55
   eco: before router violations 114 on 50 nets
   clock balance: median branch 502.1 ps, latest 572.0 ps, 2 delay buffers removed
   eco: repair basis ss setup wns -50.1 ff hold wns 4.8
   eco: 106 cells added, 133 resized, 2 removed, 0 moved
   eco: 556 nets to route again

Its detailed route stopped after its second iteration with DRT-1231 on
``u_ingress`` register pins that the round had not touched, as runs 040
to 042 had. The retry then gave those nets new guides by an incremental
global route, and one of them (``net3331``) came out in two groups that
copies one layer up did not join, so the round failed on its guide check.
The retry now routes such a net again from the guides it has (commit
36edac6). With that, the round stopped once more with DRT-1231 on
``u_ingress.entry[2][253]_reg/D``, removed that net's wire and went on
routing, but its incremental route did not converge: 4,444 violations
after the retry's first iteration, 1,181 after the fourth, 896 after the
14th and 895 at the end (5,394 s for the round). Timing after the round:

.. code-block:: text

   eco: after ss setup wns -1.5 tns -1.5
   eco: after ss hold wns 9.7 tns 0.0
   eco: after ff hold wns 9.3 tns 0.0
   eco: after ff shift hold wns 10.3 tns 0.0
   eco: after max slew violations 25
   eco: after router violations 895

By layer, 339 of the 895 lie on M3, 207 on M2, 94 on M4 and 48 on M6
(metal spacing 333, shorts 225, end-of-line keep-out 183). By x, 340 lie
between 200 and 250 um (tile 2's east edge, pair channel 1 and tile 3's
west part) and 374
between 250 and 400 um, over the center region and tiles 3 and 4. So the
second round, routing 556 changed nets between fixed wires, stalls as the
first rounds of runs 040 to 042 did, though on M2 to M4 rather than on
M6. The run was stopped after this round, and ``make rxdsp-final`` took
it up again from the third round, with the same flow and 12 threads.

Third route ECO round
---------------------

.. code-block:: text

   eco: before ss setup wns -19.6 tns -33.4
   eco: before ss hold wns -6.9 tns -6.9
   eco: before ff hold wns -2.7 tns -3.6
   eco: before max slew violations 25
   eco: before router violations 895 on 431 nets
   eco3: clock delay buffers removed: {clock_delay_2053722 (g_tile\[3\].u_tile)} {clock_delay_2063723 (g_tile\[4\].u_tile)} {clock_delay_2073724 (g_tile\[5\].u_tile)}
   eco3: clock delay buffers made BUFx12f:
   eco: 64 cells added, 31 resized, 3 removed, 0 moved
   eco: 638 nets to route again

The second round's own timing after its route (setup -1.5 ps) and this
round's timing before repair (-19.6 ps) were read on the same database,
the first in the second round's session after its own extraction, the
second from the extraction stage's SPEF in a new session. The gap was not
traced; each round repairs on the extraction stage's SPEF. The slew step
raised 22 drivers and put two BUFx12f halfway along tile nets. The
round's detailed route, with 32 iterations, went from 6,596 violations
after the first iteration to 556 after the eighth, 157 after the 17th and
1 after the last (6,277 s for the round, 22.8 GB at peak). So the
incremental route that stalled at 16 iterations in the second round
converged here with twice as many. After the round:

.. code-block:: text

   eco: after ss setup wns -13.5 tns -18.6
   eco: after ss hold wns 16.0 tns 0.0
   eco: after ff setup wns 144.4 tns 0.0
   eco: after ff hold wns 9.7 tns 0.0
   eco: after ss shift hold wns 31.8 tns 0.0
   eco: after ff shift hold wns 10.3 tns 0.0
   eco: after max slew violations 5
   eco: after router violations 1

Fourth route ECO round
----------------------

.. code-block:: text

   clock balance: clock_tap_pair1/A 20.6 ps late, 1 of its 12 delay buffers removed
   eco: repair basis ss setup wns -36.2 ff hold wns 9.8
   eco4: tile clock chains:
   eco: 8 cells added, 43 resized, 1 removed, 1 moved
   eco: 124 nets to route again

The fourth round's own change, the cross-tile chain buffer of tile 3,
found no chain to change on this layout (an empty list above), and so did
the third round's BUFx12f step. The rest of the round (clock balance,
slew steps, setup and hold repair, 32 iterations) ran. Its route went from
1,316 violations to 5 after 32 iterations (4,907 s):

.. code-block:: text

   eco: after ss setup wns 9.6 tns 0.0
   eco: after ss hold wns 10.3 tns 0.0
   eco: after ff setup wns 161.3 tns 0.0
   eco: after ff hold wns 10.0 tns 0.0
   eco: after ss shift hold wns 31.8 tns 0.0
   eco: after ff shift hold wns 10.2 tns 0.0
   eco: after max slew violations 7
   eco: after router violations 5

The five are M3 spacing to the VSS strap at x 214.16 um, in pair channel
1, on two nets.

Fifth route ECO round
---------------------

.. code-block:: text

   eco: before ss setup wns -5.1 tns -5.1
   eco: before ff hold wns -1.7 tns -1.7
   eco: before max slew violations 7
   eco: before router violations 5 on 3 nets
   eco5: 7 pins over the slew limit
   eco: 5 cells added, 5 resized, 0 removed, 0 moved
   eco: 27 nets to route again

The fifth round's own change, splitting a net over the slew limit whose
loads lie on both sides of its driver, split no net on this layout.

Its route went from 883 violations after the first iteration to 291
after the 11th, 31 after the 16th and 1 after the last (4,542 s):

.. code-block:: text

   eco: after ss setup wns -3.6 tns -4.9
   eco: after ss hold wns 15.7 tns 0.0
   eco: after ff setup wns 154.5 tns 0.0
   eco: after ff hold wns 9.3 tns 0.0
   eco: after ss shift hold wns 31.8 tns 0.0
   eco: after ff shift hold wns 10.2 tns 0.0
   eco: after max slew violations 4
   eco: after max capacitance violations 0
   eco: after router violations 1

The one left is an M3 short between ``net5871`` and VDD at x 214.34 um,
y 99.1 um, in pair channel 1, where the fourth round had left the same
net at its spacing to the VSS strap. The finish stage (35 s), GDS,
views and early views then ran on this route.

Sign-off of the top
-------------------

``signoff run signoff/rxdsp.toml --record -j 8`` on the final layout
(commit f08d925 of the flow; the record goes to ``runs/signoff.csv``):

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 4 pins over; worst _19556_/A 0.3488 ns (at most 0.32), _19568_/A 0.3488 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.026118 ns (at least 0), stokes_data[134] to u_ingress.port_lost_reg/D; 1 of 15482 endpoints miss, by 0.02612 ns in all
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 1.8693 % (at most 1.3), 13.1 mV at u_window.g_sram[3].u_sram.u_macro (291.184, 88.464)
           fail drop/VSS: 1.8724 % (at most 1.3), 13.1 mV at u_window.g_sram[2].u_sram.u_macro (291.184, 66.096)
   FAIL  routing      3 of 5 items passed
           fail shorts: 1 shorts: VDD to net5871 on M3 at 214.345 99.090 um
   FAIL  lvs          6 of 7 items passed
           fail shorts: 1 shorts: VDD to net5871
   PASS  drc          3 of 3 items passed, 1225 s
   SIGNOFF FAIL rxdsp (not signed off): 24 passed; failed: routing, lvs, slack, electrical; open: ir

Worst slack of each mode and corner from the sign-off timing reports:

.. list-table::
   :header-rows: 1

   * - Mode
     - SS setup / hold
     - TT setup / hold
     - FF setup / hold
   * - func
     - -26.1 / +11.0 ps
     - +118.0 / +13.5 ps
     - +168.5 / +10.0 ps
   * - shift
     - +6,081.8 / +11.0 ps
     - +6,289.8 / +13.5 ps
     - +6,404.5 / +10.0 ps

The setup miss is an input path: the input delay (380 ps after the
reference register's clock, 527.6 ps at SS) and two HB4xp67 hold buffers
(184 ps) ahead of the OR tree into ``u_ingress.port_lost_reg``. The fifth
round's own timing read that design at -3.6 ps.

Project checks
--------------

- ``make scan-flush``: passes, 4 tile chains and 16 top chains (184 s).
- ``make reset-sim``: passes, and its bad input fails as it should.
- ``make liberty-check``: passes; every difference between the hand-off
  Liberty and flat timing within 7.3 ps.
- ``make check-targets``: 22 items, 1 failed, the IR drop sum
  (0.539% + 1.869% = 2.408% on VDD, 0.382% + 1.872% = 2.254% on VSS).
  SLVT share at the top 13.6%.
- ``make flat-timing``: fails at SS, passes at FF.

.. code-block:: text

   ss func setup_wns_ps -48.6
   ss func crossing_clk_to_aclk_setup_ps 62.7
   ss func crossing_clk_to_aclk_setup_endpoint u_regs.u_axi_port.write_value[8]_reg/SI
   ss func crossing_aclk_to_clk_setup_ps 55.0
   ss func crossing_aclk_to_clk_setup_endpoint u_phase.pick[0][2]_reg/D
   ss func fail stall setup slack -7.4 ps at g_tile[7].u_tile/run_reg/D
   ss func fail clk skew 106.3 ps across the design, limit 100 ps
   ff func crossing_clk_to_aclk_hold_ps 11.8
   ff func crossing_aclk_to_clk_hold_ps 11.2
   ff func clk_skew_all_ps 80.7
   ff func result PASS

The flat setup miss is the same input path as sign-off's (-48.6 ps
flat). The skew runs from the top's pair 0 registers (451.5 ps at SS) to
tile 3's registers (up to 557.9 ps). The tiles' registers lie between
496.3 ps (tile 7) and 557.9 ps (tile 3). The paths between the clocks
meet setup with 57 ps of uncertainty and hold with 40 ps at both corners
in both modes.

What this leaves
----------------

The tile is signed off. The top misses setup by 26.1 ps on one input
path, the slew limit on four pins and has one short, besides the IR drop
that the lock's SRAM power keeps open; the flat run adds the stall path
and the skew. All are the work of one more route ECO round on this
route, which the flow does not have yet (it has five). The third round's
removal of a delay buffer from each of the clock chains of tiles 3, 4 and
5 acted on this layout; the fourth and fifth rounds' own changes found
nothing to change. The first round's eco stage stamp was carried over to
commit 36edac6 by hand: that commit changes only the stage's DRT-1231
retry, which the first round never took (its log has no DRT-1231).
