First synthesis sets B
======================

The first full-size synthesis of the tile at B = 8 (``flow/synth.tcl``,
ASAP7 LVT with SLVT, slow corner, 909 ps) gave 30,427 cells, and its
placement 32,414 cells (4,213 um2) with 61.9 ps of setup slack at SS on
ideal clocks. The top synthesized to 21,430 cells with the tiles and SRAMs
as black boxes. Eight tiles and the top therefore land near 280,000 placed
cells, about 17% over the planned 240,000.

We synthesized the tile again with B = 6 and B = 7, everything else equal:

.. list-table::
   :header-rows: 1

   * - B
     - Tile cells (synthesis)
     - Tile area (um2)
     - SRAMs
     - Estimated placed total
   * - 6
     - 27,085
     - 3,398
     - 3
     - about 247,000
   * - 7
     - 28,045
     - 3,516
     - 4
     - about 260,000
   * - 8
     - 30,427
     - 3,991
     - 4
     - about 280,000

The placed total is estimated as eight times the tile's synthesized count
plus the 6.5% that placement added at B = 8, plus the top. B = 6 comes
nearest to 240,000, but it leaves 12 lane sums per word in three SRAMs,
and the requirements name four. B = 7 is the nearest value that keeps the
four SRAMs (14 sums, the last SRAM half used), so B is set to 7. The tile
then loses two of its sixteen metric units, and the phase step becomes
pi/14 (12.9 degrees).

Not checked here: the placed count at B = 7, which the next runs record.
