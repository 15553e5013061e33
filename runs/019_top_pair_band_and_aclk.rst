Top: pair sums under the metric pins, aclk taps by region, tie cells
====================================================================

Run 017's route missed setup by 188 ps on pair sum 1 and 113 ps on pair
sum 0. The worst path at SS::

    g_tile[2].u_tile/metric[56] (lane_tile)     0.3679    0.6403 ^
    _19649_/Y (AND2x2_ASAP7_75t_L)    28.98 fF  0.1157    0.7560 ^
    _19650_/Y (MAJx2_ASAP7_75t_L)     26.46 fF  0.1333    0.8893 ^
    ...
    _19657_/Y (XNOR2x2_ASAP7_75t_L)             0.1252    1.5119 v
    g_pair[1].u_pair_sum.pair_sum[70]_reg/D               1.5178 v
                                               -0.1878   slack (VIOLATED)

Every stage of the adder chain drives 25 to 40 fF, that is tens of um of
wire. The pair region filled its whole 2.592 um channel from the south
edge to the north edge, while both operands come from the metric pins on
the north edges of the two tiles beside it. The same partial sign-off
showed three more classes with one cause each:

* 317 ps of clock slew under ``aclk``. The tree builder cloned the aclk
  tap (``clone_1_clock_tap_aclk``), which it does for the driver of any
  root net whose sinks lie far apart unless the driver is fixed, and built
  no tree below the clone: 128 register-file flops hung on one BUFx8.
* 2.2 ns of slew on ``_30212_`` to ``_30215_``. Synthesis leaves one tie
  cell of each kind for the whole die, and the low one fed 60 tile pins
  and four output buffers.
* Hold misses of 40 ps at FF in the register file, behind the same clone.

What changed
------------

* Pair channels of 3.888 um, and each pair region kept to a band under
  the north edge, as tall as its cells need at 60% density (40.5 um). After
  global placement every cell of a pair region settles at the mean of the
  pins that it connects to and is put on the nearest free site in the
  band. The west and east regions give up 1.728 um each, so the outline
  stays at 52% within the floorplan's 3 points.
* ``repair_tie_fanout`` in the floorplan stage: 114 low and 188 high tie
  cells.
* The tree builder's root drivers (taps, gates) are held FIRM while it
  runs, and ``aclk`` gets a register tap and a gate tap in each of its
  regions. With one tap at the pin the tree had 332 um of wire to the
  average sink and 200 ps of skew (``report_clock_skew`` after the tree);
  with a tap in the west and one in the center the averages are 48 and 67
  um.
* The hold cap of the clock tree stage goes from 15% to 25%. At 15% hold
  repair stopped at RSZ-0060 with 5,208 buffers and -47 ps.
* The views of both levels are written without the constraints' port
  driving cells (``flow/abstract.tcl``).
* Via keep-outs on V2 to V4 beside the tiles' west and east edges, for the
  spacing violations of run 017 (``flow/rxdsp.route_blockages.tcl``).

A 25% slew margin on the top's global-route repair was tried and taken
out again: it put 685 buffers over the tiles, legalization moved cells up
to 80 um, and tile 3's clock pin arrived 300 ps late (setup -141.8 ps,
hold -208.6 ps at global route).

Figures
-------

Outline 583.2 x 114.48 um (5.09:1, 66,765 um2), 50.9% over all top cells
at the floorplan, 1,835 planned repeaters. Density after placement
(``flow/rxdsp.region_report.tcl``):

.. list-table::
   :header-rows: 1

   * - Span
     - Width (um)
     - Density
     - Repeaters
   * - west
     - 16.85
     - 64.3%
     - 0
   * - pair 0
     - 3.89
     - 42.8%
     - 0
   * - plain 1
     - 2.59
     - 39.6%
     - 829
   * - pair 1
     - 3.89
     - 47.1%
     - 97
   * - center
     - 33.26
     - 60.9%
     - 0
   * - pair 2
     - 3.89
     - 39.8%
     - 319
   * - plain 5
     - 2.59
     - 30.5%
     - 574
   * - pair 3
     - 3.89
     - 30.9%
     - 0
   * - east
     - 13.82
     - 64.0%
     - 0

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold WNS
     - Overflow
   * - placement (ideal clocks)
     - -2.5 ps
     - -6.0 ps
     -
   * - clock tree (estimates; 8,624 hold buffers)
     - +6.2 ps
     - +10.0 ps
     -
   * - global route (estimates)
     - -24.3 ps
     - -51.5 ps at FF
     - 0

The pair sums no longer lead the setup list. At global route the worst
setup path is the stall to tile 7 (``u_flow.run_next_reg`` through five
planned repeaters to ``g_tile[7].u_tile/run_next``, -24.3 ps), and the
worst hold path a broadcast bit into tile 3 at FF (-51.5 ps), where the
tile's view now asks 91.8 ps of hold at its pin without the port driver
that it used to count. 195 hold endpoints fail at global route, 131 of
them broadcast bits into tile 3.

Hold buffers and density
------------------------

Hold repair in the clock tree stage found 4,728 failing endpoints at FF
(-85.4 ps, TNS -47,492 ps) and its first pass inserted 8,624 buffers at a
25% cap. The global-route database holds 10,528 cells that hold repair
named, 4,712 of them in the west region, 3,043 in the center and 2,755 in
the east (``flow/cell_census.tcl`` and their positions). At the 15% cap,
255 of the endpoints still failing were converter inputs (``stokes_data``
into ``u_ingress``). The port budgets count from a reference register near
the mean arrival (``u_soft_relay_east.data_out[103]_reg``), and the branch
balance evens out the mean arrivals at SS only. With the clock tree stage's
estimates the converter's port registers arrived 54 ps after that reference
at FF; after global route the same registers arrive 11 ps after it at FF
and 10 ps before it at SS:

.. list-table::
   :header-rows: 1

   * - Clock pin (global route estimates)
     - SS
     - FF
   * - reference, ``u_soft_relay_east.data_out[103]_reg``
     - 550.8 ps
     - 332.1 ps
   * - ``u_ingress.port_data[139]_reg``
     - 540.6 ps
     - 342.9 ps

With the hold buffers, 167 bins of 5.4 um square stand over 85% density
and 96 over 95%: the middle of the west region (x 10.8 to 16.2 um) over
its whole height, the east region (x 567 to 572 um), the west edge of the
center region and the pair bands.

Detailed route
--------------

The router converges far more slowly than in run 017:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Run 017
     - Run 019
   * - 0
     - 11,900
     - 20,229
   * - 1
     - 3,621
     - 9,615
   * - 2
     - 3,317
     - 8,644
   * - 3
     - 495
     - 3,455
   * - 4
     - 341
     - 2,730
   * - 8
     - 120
     - 2,024
   * - 12
     - 60
     - 1,190

The route was stopped in its 14th iteration (13), since it could not be
clean in the iterations left and the flow had changed under it (run 021).
Its route ECO stage did not run.

Where the hold misses come from
-------------------------------

A trial in a separate build folder built the same tree without hold repair
(``cts.odb`` at FF on the clock tree stage's estimates) and counted the
failing hold endpoints by the module of their endpoint and startpoint.
Most of them lie inside one region, not at the ports:

.. list-table::
   :header-rows: 1

   * - Endpoint <- startpoint
     - Failing at FF
   * - ``u_egress`` <- ``u_egress``
     - 1,200
   * - ``u_ingress`` <- ``u_ingress``
     - 770
   * - ``u_ingress`` <- ``stokes_data``
     - 257
   * - ``u_window`` <- ``u_lane_sum``
     - 198
   * - ``u_soft_relay_east`` <- ``u_egress``
     - 92
   * - ``u_regs`` <- ``u_regs``
     - 88

The 40 largest groups of that count hold 3,153 endpoints. A second trial
balanced the branches more finely (to 6 ps, with BUFx2 for the last steps)
and did not help: 3,684 endpoints failed, 1,354 of them in the egress
against 1,200. In that trial 3,091 of the 3,684 are scan inputs (SI). The
chains ran in serpentine order over the whole die, so a scan hop went from
a register under one clock gate or region tap to one under another, and
the branches are balanced by their mean arrival at SS only. At FF two
neighbouring branches lay up to 65 ps apart, as in this hop of the second
trial::

    u_egress.entry[3][152]_reg/CLK      295.5 (clock network delay, FF)
    u_egress.entry[3][152]_reg/QN        30.9   326.4
    u_egress.u_out_count.high[10]_reg/SI         326.5
    u_egress.u_out_count.high[10]_reg/CLK       360.4
                                                -34.4   slack (VIOLATED)

The global route of the first trial, with hold repair moved there, found
5,048 failing endpoints (-78.5 ps, TNS -47,682 ps), so the misses are not
an artefact of the clock tree stage's estimates.

The fix is in the scan order. ``flow/rxdsp.scan.tcl`` names a clock
branch for each scan element (the clock gate of a register, its region's
tap, or a tile), and ``flow/scan.tcl`` then stitches one branch after
another, each in serpentine order and the branches in that of their
centres. On the same placement, rebuilt from the stitch stage with the
original balance, the tree without hold repair fails hold at FF at 661
endpoints, 179 of them scan inputs. The chain lengths stay as they were,
and the tile keeps its order.
