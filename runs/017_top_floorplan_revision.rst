Top floorplan revision: regions, planned repeaters and a clock spine
===================================================================

Run 014 showed that each of the top's clock gates clocked registers spread
over the die, and that repair buffers found no rows near their wires. This
run builds the revised floorplan of the plan (``doc/plan.rst``, Regions and
channels) into the flow and judges it at placement and global route. The
tile and its views are those of run 010 and are unchanged.

What changed in the flow
------------------------

* ``flow/rxdsp.regions.tcl`` assigns every top cell to a region by the
  name of its registers (the gates between registers have no module name
  after synthesis) and moves the cells that global placement leaves outside
  their region to the nearest free site inside it.
* ``flow/rxdsp.repeaters.tcl`` plans the repeaters of every long net in the
  floorplan stage, after a first placement without timing, and holds them
  FIRM in BUFx6f-wide slots. ``flow/repair.tcl`` lets a repeater that
  repair sizes past its slot move in the legalization that follows.
* ``flow/rxdsp.clock.tcl`` builds a clock spine from the ``clk`` pin: a
  root, a node for each half of the die and one in each pair channel, and
  taps for each region's registers, each region's clock gates and ``aclk``.
  The tree builder grows the trees below the taps and the gates
  (``-clk_nets``), and the branch balance of ``flow/cts.tcl`` follows.
* The power grid of ``doc/plan.rst`` (Power grid) replaces the run-013
  grid.

Placement bounds
----------------

Global placement with every register held in its region diverged at every
density tried (0.6 to 0.85, with and without timing)::

    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

OpenROAD's own placement groups charge each group with the fixed area of
the whole die, which leaves a pair channel a negative free area::

    [INFO GPL-0015] Region area:                   380.713 um^2
    [INFO GPL-0017] Fixed instances area:          889.205 um^2
    [INFO GPL-0019] Utilization:                   -18.225 %

So global placement runs free with only the repeaters held, and the cells
that land outside their region are pulled in afterwards. With the final
plan, 292 to 392 of the 451 cells of each pair channel and 2,096 of 9,913
center cells were pulled in, by 0.6 to 17.7 um on average per region.

Repeaters in every channel (first plan)
---------------------------------------

The first plan put one repeater in every channel that a net crosses, 65
um apart: 4,608 repeaters (726, 891, 1,006, 736, 664 and 585 from west to
east) in a 586.224 x 114.48 um outline at 52.0%. Placement reached +6.9 ps
of setup after repair (ideal clocks), against -108.7 ps in run 012, and
legalized every cell. After the clock tree and global route, however:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS
     - Overflow
   * - placement (ideal clocks)
     - +6.9 ps
     - -5.7 ps
     -
   * - clock tree (estimates)
     - -14.7 ps
     - -68.8 ps (hold buffers capped)
     -
   * - global route (30 rounds to clear overflow)
     - -298.1 ps (TNS -5,245 ns)
     - -181.6 ps
     - 0

58 of the 62 failing endpoints were pair sum 1 registers, fed from the
metric pins of tiles 2 and 3. Their channel held 1,006 repeaters beside the
pair sum, 64% dense, and the global router's congestion probe found its
overflow there (87 of 98 gcells over capacity at x = 200 to 273 um). The
plan was changed to repeaters at most 150 um apart in plain channels.

Repeaters at most 150 um apart (final plan)
-------------------------------------------

1,800 repeaters (0, 825, 98, 311, 566 and 0 from west to east), outline
581.472 x 114.48 um (5.08:1, 66,567 um2) at 51.8%. Density after
placement, from ``flow/rxdsp.region_report.tcl``:

.. list-table::
   :header-rows: 1

   * - Span
     - Width (um)
     - Density
     - Repeaters
   * - west
     - 18.58
     - 58.9%
     - 0
   * - pair 0
     - 2.59
     - 61.8%
     - 0
   * - plain 1
     - 2.59
     - 38.5%
     - 825
   * - pair 1
     - 2.59
     - 55.1%
     - 98
   * - center
     - 33.26
     - 63.4%
     - 0
   * - pair 2
     - 2.59
     - 56.9%
     - 311
   * - plain 5
     - 2.59
     - 29.4%
     - 566
   * - pair 3
     - 2.59
     - 46.5%
     - 0
   * - east
     - 15.55
     - 57.2%
     - 0

No repeater moved: all 1,800 are FIRM where the floorplan put them, none
resized past its slot. Setup after placement repair is +16.7 ps at SS with
ideal clocks, TNS 0.

Clock spine
-----------

The first spine had one tap for each region, with the region's clock gates
below the same tap as its registers. The branch balance then delayed a tap
to bring its registers up, which moved the gated branches below it as
well, and the latest branch grew from 569 to 869 ps over four rounds. The
same happened under ``aclk``, whose 128 registers also sat below a clone
of the tap that the balance did not recognize. With separate taps for
registers and gates (and for ``aclk``), and about half of each gap closed
in a round, every branch lies within 20 ps of the latest after eight
rounds::

    cts: round 7, target 537.2 ps, latest branch 541.1 ps, 0 branches delayed

The stock tree of the first plan had put the latest branch at 672 ps.

Global route
------------

With 1,800 repeaters the global route needs 15 to 17 rounds to clear its
overflow (30 with 4,608), but setup still fails on the pair sums:

.. list-table::
   :header-rows: 1

   * - Variant
     - Setup WNS
     - TNS
     - Hold WNS
   * - pulled cells kept at their placed height
     - -508.1 ps
     - -4,437.6 ps
     - -141.5 ps
   * - pulled cells settled between their neighbours' pins
     - -496.7 ps
     - -5,250.4 ps
     - -163.7 ps

The worst path runs from ``g_tile[2].u_tile/metric[24]`` through a carry
chain of MAJx2 gates whose outputs each load 40 to 44 fF, to
``g_pair[1].u_pair_sum.pair_sum[35]_reg``. Two of its gates stood in the
center region, 64 um from their channel. All region cells were inside their
regions after global placement, but after the placement stage 52 cells of
pair 1 and 798 of the center stood outside again. The pulled cells had been
legalized without regard to the cells already in the region, and the
detailed placer moved the overlapping ones to the nearest free rows, which
for a full channel lie across a tile. The pull now legalizes every region
cell inside its region, the ones that stayed first.

Legalization kept inside the regions
------------------------------------

Legalizing every region cell inside its region after global placement was
not enough: the placement stage's legalization, allowed 100 um across but
only 40 um of height, still moved cells out when a band of a region filled
up. With at most 35 um across (enough for a repair buffer over the middle
of a tile to reach a channel, too little to reach the next region) and any
height, every pair cell stays in its channel but one, and what stands
outside the center is repair buffers on the long nets. The hold-buffer cap
of the top went from 5% to 15% of its cells, and the clock tree stage
repaired every hold miss (3,336 buffers, +10.0 ps at SS and FF with
``scan_en`` at 0 and at 1)::

    cts: round 7, target 485.4 ps, latest branch 489.2 ps, 0 branches delayed

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - TNS
     - Hold WNS
     - Overflow
   * - placement (ideal clocks)
     - +5.9 ps
     - 0
     - -5.9 ps
     -
   * - clock tree (estimates)
     - +1.5 ps
     - 0
     - +10.0 ps
     -
   * - global route (12 rounds to clear overflow)
     - -36.2 ps
     - -132.5 ps
     - -45.0 ps
     - 0

The seven failing endpoints at global route are pair sum 1 registers fed
from tile 2's metrics, the slowest being 4% of the period. The global
route has no overflow (M6 at 41%, M7 at 14% of capacity), so detailed
routing starts from this database.

Detailed route and a partial sign-off
-------------------------------------

Detailed routing of that global route (16 iterations, 12 threads, 76
minutes, 22.6 GB at its peak) went from 14,767 violations after the first
pass to 20, against 49 in run 013. The cleanup stage was still running when
this record was written. To see where the layout stands, a copy of the
build took the detailed route as it was, without cleanup, through
``finish``, ``gds`` and ``image_final`` and a ``signoff run`` of the timing,
clock, electrical, IR, routing, structure, placement, grid and power checks
(``--only``, so the bench did not run and the bench goal could not be
judged). That copy is not what ``make`` builds, so its figures stand here
only:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 013
     - Run 017, before cleanup
   * - setup at SS, TT, FF
     - -608.8, -151.2 ps, met
     - -187.8, +92.6, +145.1 ps
   * - hold at SS, FF
     - -142.7, -109.4 ps
     - -37.8, -40.3 ps
   * - clock skew (run 013 flat; run 017 sign-off figure)
     - 171.8 ps (flat)
     - 79.9 ps
   * - port register skew
     - 79.6 ps
     - 55.0 ps (passes)
   * - clock slew at TT
     - 180 ps
     - 317 ps on 174 pins, all under ``aclk`` in the register file
   * - slew over the limit at SS
     - 918 pins
     - 539 pins (worst 2.19 ns at ``_30214_/A``)
   * - router violations
     - 28
     - 17 (spacing at the tiles' west-edge pins, one M6 short, four VSS
       rails into the SRAMs' M2 obstruction)
   * - static IR drop from the bump array
     - 7.59%
     - 1.86%
   * - placed cells
     - 36,283
     - 34,933
   * - die area
     - 66,171 um2
     - 66,567 um2 (goal at most 68,000)

All 30 failing setup endpoints at SS but one are pair sum 1 registers fed
from tile 2's metric pins, which lie 40 to 55 um west of the channel. The
tile drives its ports straight from its output registers, sized for the
5 fF that the tile's constraints assume, and with 40 fF of wire and adder
inputs ``metric[56]`` arrives 451 ps after the tile's clock pin. The global
route's estimate had put this path at -36 ps. The next step is a buffer
at the metric pins of the west tile of each pair, or a load on the tile's
metric ports that sizes their drivers. The ``aclk`` tree and the slew on
``_30214_`` have not been traced yet.
