Tile to GDS and its first whole sign-off run
============================================

The tile went from its run-009 placement through the new back-end stages:
clock tree (``flow/cts.tcl``), global route with repair
(``flow/route_global.tcl``), detailed route (``flow/route_detail.tcl``),
fill, extraction and the netlist (``flow/finish.tcl``), GDS
(``flow/gds.sh``) and the views for the top (``flow/abstract.tcl`` on the
final database). Everything behind the one clock gate of the tile is a
single tree::

    [INFO CTS-0098] Clock net "_27538_"
    [INFO CTS-0099]  Sinks 2672
    [INFO CTS-0102]  Path depth 4 - 5

Global routing needs only M2 to M5 at 35%, 49%, 4% and 7% and has no
overflow. Detailed routing ended clean in 12.5 minutes on 8 threads::

    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 115483 um.

The views put 221 ps of clock tree behind the tile's clock pin at SS and
135 ps at FF (``max_clock_tree_path``), which the top's tree now balances
against.

The whole ``signoff run signoff/lane_tile.toml`` on that layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack SS / TT / FF, func
     - +50.7 / +120.6 / +156.3 ps
   * - hold slack SS / TT / FF, func
     - -0.4 / -0.1 / -4.2 ps
   * - clock latency, skew, slew (SS)
     - 217 ps, 29 ps, 16 ps
   * - port register skew
     - 21 ps
   * - DRC, router violations
     - 0, 0
   * - cell area, utilization
     - 3,961 um2, 62.1%

It passed DRC, LVS (metal and vias traced to the cell pins, since the kit
has no LVS deck), routing, equivalence, crossings, the grid, clocks and the
constraint checks. It failed on these, each fixed before the next run:

* The bench, coverage, mutants, gate simulation, power and IR did not run,
  because the tile's configuration had no model for the SRAM that the
  whole-macro bench needs. ``signoff/lane_tile.toml`` now names it.
* ``port_buffers``: ``scan_out[3:0]`` were driven by the last flop of each
  chain. The stitch now puts a BUFx2 at each ``scan_out`` port.
* Hold: 14 endpoints at FF, by 4.2 ps at most, nearly all on scan inputs,
  because the flow repaired hold only at SS. The clock tree and global
  route stages now load SS and FF together, so hold repair sees both.
* The placement stages read the SDC with ``scan_en`` free, and the setup
  repair then chased ``scan_en`` to every SE pin (-287 ps after the tree,
  -1,228 ps at the top). They now read it as sign-off does, and only
  ``repair_design`` runs with the case analysis lifted, to buffer
  ``scan_en``.
* ``record``: the run was made without ``--record``. ``make signoff`` now
  records.
