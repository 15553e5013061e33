Run 040: both levels from an empty build
=========================================

Run 040 is ``make signoff`` in a fresh clone with an empty ``build/``, at
12 threads. Its first aim was to show that the flow rebuilds run 039. The
tile did, the top did not, and two faults in the top's scripts came out.
Run 040 builds the top again with both fixed and with every via stack over
the tiles kept, which the IR drop of run 039 called for.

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
two-row stack and fills only the mid-height pair as before. At the 9.05 mW
per SRAM that sign-off counts, the SRAM column stays worst whatever the
tiles get. Wider SRAM straps (0.408 um, a pair every 1.08 um) with 12-row
stacks, on top of every tile stack, gave 1.6664% on VDD and 1.7076% on VSS
there (11.7 and 12.0 mV at SRAMs 3 and 1). The rest lies in the mesh
between the SRAM column and the bump columns 21.6 um to either side, so
1.3% at 9.05 mW per SRAM would need the SRAMs spread apart or a denser
bump array. The wider straps take M6 tracks across the SRAM column and do
not close the check, so run 040 leaves the SRAM grid as it was. Over tile 3
this blocks 172 of 1,721 M6 tracks against 82 (``flow/grid_tracks.tcl``).
The tile's own drop, measured again from the new 176 VDD and 187 VSS stack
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
