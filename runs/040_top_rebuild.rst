Run 040: both levels from an empty build
=========================================

Run 040 is ``make signoff`` in a fresh clone with an empty ``build/``, at
12 threads. Its first aim was to show that the flow rebuilds run 039. The
tile did, the top did not, and two faults in the top's scripts came out.
Run 040 built the top again with both fixed and with every via stack over
the tiles kept, which the IR drop of run 039 called for. Its full detailed
route was as clean as run 030's, but its first route ECO round ended with
8,939 router violations over the center tiles, so the grid went back to
run 039's and the top is built again as run 041.

The tile
--------

Every stage of the tile came out byte for byte as in run 039's build,
although its detailed route ran at 12 threads there and at 7 before: the
synthesized netlist, the floorplan, placement, clock-tree, routed and
final databases, and the Liberty and LEF views. The GDS and the SPEF
differ only in their date stamps (1,016 bytes of GDS timestamps, the SPEF's
``*DATE`` line).

The top's floorplan
-------------------

The top's floorplan database differed from run 039's. A DEF of each shows
the 1,148 chain source buffers (``repeater_source_N``) on other sites and
under other numbers. ``source_repeaters`` took their nets in the order of
``lsort -unique`` on the nets' handles, whose text is a memory address, and
each buffer takes the free site nearest its driver, so the order decides
the sites. The nets are now sorted by name. Two builds of the floorplan
then gave the same database (sha256 0244917e...).

The top's clock tree
--------------------

Three builds of the same placement at 12, 4 and 12 threads gave three
different clock-tree databases. Each differed from the others only in the
orientation of four ``clock_delay_*`` buffers, two pairs stacked one row
apart near the tiles' clock pins (x 148.986 and 438.858 um, y 111.51 and
111.78 um), N against FN and FS against S. A buffer stacked on the one that
it drives has two mirrorings of equal wire length, and
``optimize_mirroring`` took either. The delay buffers are now held FIRM
through it. Two builds, at 12 and 3 threads, then gave the same
clock-tree and global-route databases (sha256 be620c2d... and 8c53e433...).

The grid
--------

On run 039's layout the ir check alone, with each SRAM at the
specification's 3 mW, left the tiles' load points worst (8.6 to 9.4 mV on
VSS, 1.35%; ``runs/039_top_eco_fifth_round.rst``). Run 039's grid kept the
two-row stacks over the tiles under only seven M8 straps of each supply.
We rebuilt the supply nets of run 039's final and clock-tree databases
with variants of ``flow/rxdsp.pdn.tcl`` (a scratch script outside the
repository that removes the supply wires, runs the grid script and
``pdngen`` again, and writes the database) and ran the ir check alone and
the flow's global-route stage on them. The rebuilt base grid gave the
same figures as run 039 to the last digit.

.. list-table::
   :header-rows: 1

   * - Grid over the tiles
     - VDD at 3 mW per SRAM
     - VSS at 3 mW per SRAM
     - VDD / VSS at 9.05 mW
     - Global route
   * - seven straps (run 039)
     - 1.2254%
     - 1.3461%
     - 1.8703% / 1.8756%
     - no overflow, -18.6 ps
   * - seven straps, all filled to 8 rows
     - 1.211%
     - 1.3297%
     -
     -
   * - every strap (run 040)
     - 1.0647%
     - 1.1494%
     - 1.8653% / 1.8713%
     - no overflow, -20.1 ps
   * - every strap, all filled to 8 rows
     - 1.0461%
     - 1.1271%
     -
     -

The number of stacks decides it, not their rows, so run 040 keeps every
two-row stack and fills only the mid-height pair as before. Over tile 3
this blocks 172 of 1,721 M6 tracks against 82 (``flow/grid_tracks.tcl``).
At the 9.05 mW
per SRAM that sign-off counts, the SRAM column stays worst whatever the
tiles get. Wider SRAM straps (0.408 um, a pair every 1.08 um) with 12-row
stacks, on top of every tile stack, gave 1.6664% on VDD and 1.7076% on VSS
there (11.7 and 12.0 mV at SRAMs 3 and 1). The rest lies in the mesh
between the SRAM column and the bump columns 21.6 um to either side, so
1.3% at 9.05 mW per SRAM would need the SRAMs spread apart or a denser
bump array. The wider straps take M6 tracks across the SRAM column and do
not close the check, so run 040 leaves the SRAM grid as it was. The
tile's own drop, measured again from the new 176 VDD and 187 VSS stack
sites, is 0.539% on VDD (unchanged, at a delay buffer by the top edge,
where VDD has no stacks under the topmost strap) and 0.278% on VSS (was
0.392%).

Global route
------------

.. code-block:: text

   M6             1806123        692946           38.37%             0 /  0 /  0
   M7             1807479        157822            8.73%             0 /  0 /  0
   Total          4846753       1275027           26.31%             0 /  0 /  0
   worst slack max -8.3
   worst slack min -17.3
   tns max -15.8

.. list-table::
   :header-rows: 1

   * - At global route
     - Run 039
     - Run 040
   * - overflow
     - 0
     - 0
   * - setup WNS / TNS at SS
     - -18.6 / -35.4 ps
     - -8.3 / -15.8 ps
   * - hold WNS
     - -33.6 ps
     - -17.3 ps
   * - cells without taps
     - 27,293
     - 27,138
   * - hold buffers
     - 1,380
     - 1,239

Detailed route and the first route ECO round
--------------------------------------------

The detailed route (16 iterations, 71 minutes) ended with 24 violations on
5 nets (run 030: 12 on 3 nets). On its extraction, setup was -93.0 ps at
SS (run 030: -45.7 ps), hold -28.0 ps at FF with 317 endpoints (run 030:
-28.4 ps), and 337 pins were over the slew limit (296).

The first route ECO round added 428 cells (322 of them HB4xp67 hold
buffers, against 123 in run 031's round) and routed 1,012 nets again
(587). Its detailed route did not converge:

.. code-block:: text

   Number of violations = 26518.
   Number of violations = 13471.
   Number of violations = 12934.
   Number of violations = 9843.
   ...
   Number of violations = 8939.
   eco: after ss setup wns -74.6 tns -189.0
   eco: after ff hold wns 1.0 tns 0.0
   eco: after max slew violations 57
   eco: after router violations 8939

.. list-table::
   :header-rows: 1

   * - Last pass, by layer
     - M2
     - M3
     - M5
     - M6
     - V6
     - M7
   * - shorts
     - 462
     - 670
     - 266
     - 2,663
     - 86
     - 305
   * - all kinds
     - 1,368
     - 1,179
     - 686
     - 3,372
     - 741
     - 805

Of the 8,939 markers in the report, 8,468 name no supply net, and 2,573,
1,469 and 1,243 lie over tiles 3, 2 and 4 (1,563, 864 and 612 of them on
M6), against 160 to 272 over each other tile and 2,909 outside the tiles. Those tiles sit beside the center, where the
broadcast, the pair sums and the soft relays cross them on M6, and where
the grid now blocks 90 more M6 tracks a tile. Run 031's first round, with
the same script on the seven-strap grid, went from 9,986 to 60. The
full route could still place every wire, but a round that routes a
thousand nets again between fixed neighbours could not.

The make went on to the second round, which stopped in its repair on
the unfinished route:

.. code-block:: text

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
   Error: rxdsp.route_eco2.tcl, 259 GRT-0703

The grid therefore went back to seven straps, and run 040 was stopped
during the tile's sign-off. The top is built again from the same
floorplan with run 039's grid as run 041.
