M6 over the tiles: the global router's capacity, not the buses
==============================================================

Run 008 left the top's global route with 106,548 overflow, 99,375 of it on
M6, and the map was saturated even over tiles 0 and 7, where fewer buses
pass than at the center. We counted the nets that cross each tile from
their pin boxes in the placed database, and the M6 guides that cross the
same cuts in the routed one. The busiest cut (tile 5) has about 1,000 of
each, and the guides spread evenly over the height, about 80 in every
10 um band (156 M6 tracks). The buses fit, so the capacity was wrong.

The router's resource table showed it. M6 and M7 have the same pitch
(0.064 um) and should have the same resources, but M6 had about half::

    Layer     Direction    Original     Derated
    M6        Horizontal     977495      710588
    M7        Vertical      1794940     1210693

and the congestion report gave 3 horizontal tracks per routing cell over
the tiles, where 0.57 um of height holds 8 M6 tracks. Deleting the whole
power grid moved M6 by less than 1%. We then built a small database with
one tile instance on an empty die and swapped its LEF:

.. list-table::
   :header-rows: 1

   * - Tile view
     - M5 resources
     - M6 resources
   * - full-area M1 to M5 obstruction (as written by ``write_abstract_lef``)
     - 98,094
     - 157,511
   * - the same without the M5 obstruction
     - 209,076
     - 260,625
   * - without the M5 obstruction, and a routing blockage on M5 over the tile
     - 98,866
     - 260,625

So the global router takes a large share of the layer above an
instance's topmost obstruction. A routing blockage of the parent on the
same area blocks M5 just as well and leaves M6 alone.

Fix
---

* The tile's view keeps its M5 obstruction only in the 0.54 um strip of
  its north pins (``flow/abstract.tcl``). The top adds a routing blockage
  on M5 over the rest of each tile once its grid is built
  (``flow/rxdsp.pdn.tcl``), so the top still cannot route M5 over a tile.
* The tile's nine scan pins moved from M5 to M3 on the same south edge, so
  that no M5 pin lies under the blockage.
* ``scan_en`` had 6,698 loads at the top and no buffer, because the
  functional SDC holds it at 0 and repair skips constant nets. The flow now
  reads the SDC with ``scan_en`` free for placement, and runs hold repair a
  second time with ``scan_en`` at 1 after the tree (``flow/repair.tcl``).

Result
------

The same top netlist, placed again on the new tile view (still with the
placement settings of run 008), routed globally with the 0.25 adjustment
and 10 extra iterations:

.. list-table::
   :header-rows: 1

   * - Figure
     - run 008
     - run 009
   * - M6 resources (original)
     - 977,495
     - 1,795,430
   * - M6 usage
     - 90.2%
     - 56.2%
   * - overflow, total (M6)
     - 106,548 (99,375)
     - 2,550 (1,748)

What remains sits in the northern third of the tiles, where every tile pin
is. That placement also came out at -161.5 ps, because global placement
still reverted to a snapshot with 0.229 overflow and legalization then
moved cells up to 52 um (window sums in the channel next to tile 5). The
placement fix is run 010.
