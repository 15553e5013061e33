Top: route ECO stage without detours
====================================

Runs 031 and 032 repeat the top's route ECO stage on run 030's detailed
route (``drt.odb`` and ``drt.spef`` unchanged), at 12 threads. The tile
and every earlier stage of the top are unchanged.

Diagnosis on run 030
--------------------

Run 030's ECO stage added 219 cells and took the wires of 587 nets apart
for the router. After it, 15 nets had 1.5 to 2.8 times the capacitance of
the detailed route (``repeater_source_232_net`` 63.7 to 151.3 fF, 989 ps
of wire delay), and setup fell from -45.7 to -954.3 ps at SS.

What the databases show, read with scripts over the wires and guides of
``grt.odb``, ``drt.odb`` and ``final.odb``:

- The grown nets' wires left their pins' box: ``repeater_source_808_net``
  (pins from x 148 to 373 um) had 44 um of M2 and its wire within y 100
  to 114 um after the detailed route, and 294 um of M2 with its wire
  reaching x 2 um and y 0 um after the stage. Its guides in
  ``final.odb`` (which the router saves, ``-save_guide_updates``) span x
  1 to 374 um; those of ``drt.odb`` span 148 to 374 um.
- ``repeater_source_808_net`` and ``repeater_source_232_net`` were not
  among the nets whose wires the stage took apart (their pins did not
  change); ``repeater_415_net`` and others were, since repair resized a
  repeater on them.
- The stage's router log: the total wire length went from 736,180 um
  (detailed route) to 743,189 um after its first pass (9,064
  violations), and stayed there. The incremental global route warned
  ``GRT-0273`` (non-default rule dropped "to reduce congestion") on a
  clock net, so it met overflow that the full global route (0 overflow)
  had not had.

Experiments on run 030's database, each replaying the stage's repair
(the same 219 cells and 587 nets) up to the end of its incremental
global route, at 6 threads (3 for C):

.. list-table::
   :header-rows: 1

   * - Case
     - Incremental global route
     - Changed nets whose guides reach over 10 um past their pins' box
   * - A, the stage as in run 030
     - ``GRT-0273`` again; stopped unfinished, over 4 minutes after C's
       had ended
     - not reached
   * - B, ``-infinite_cap``
     - 494 nets, 21,654 um, under 1 s
     - 15 of 498 (738 um past their boxes in all)
   * - C, the 14 grown nets' wires removed before the global router
       reads the design
     - 554 nets, 45,080 um, 124 s
     - 113 of 498 (4,495 um)

In B and C the guides of ``repeater_source_808_net`` and
``repeater_source_232_net`` stayed as in ``drt.odb``. One pass of the
detailed router on B's database (D, 14 threads, 14 minutes) left 9,835
violations and 735,590 um of wire, with the wires of
``repeater_source_808_net``, ``_232_net`` and ``_1113_net`` identical to
``drt.odb``'s. So the detours came with the incremental global route's
congestion; whether the global router moved the untouched nets' guides
or the detailed router rerouted them off their guides was not traced,
since case A was not run to its end.

The router's violations at the tiles' west edges (run 030: 6 V2 cut
spacing and 6 M2 spacing at sign-off, on ``_01034_`` and ``_09070_``):
``_09070_`` is a two-pin net between two XNOR2x2 in the channel west of
tile 7, and runs 5.5 um up the last M3 track (centre at 504.981 um, 27 nm
from the tile's edge at 505.008 um) with a V2 cut at each end. The M3
wire keeps its 18 nm spacing to the tile's M3; the cuts' M2 enclosure
ends 13 nm from the tile's M2, where 18 nm are needed. Every tile's west
edge lies 27 nm from an M3 track.

Run 031: capacity ignored, a wider V2 keep-out
----------------------------------------------

``flow/rxdsp.route_eco.tcl`` runs the shared stage with
``-infinite_cap`` on the incremental global route, and with a 23 nm V2
keep-out beside both vertical edges of every tile.

.. list-table::
   :header-rows: 1

   * - Item
     - Run 030
     - Run 031
   * - cells added by repair
     - 219
     - 219 (the same)
   * - router violations by pass
     - 9,064, 1,405, ... 19
     - 9,986, 2,735, 2,152, 1,149, ... 74, 74, 74, 60
   * - wire length after the stage
     - 742,749 um
     - 735,444 um
   * - nets over 1.5 times their capacitance before the stage (over
       20 fF)
     - 15, the largest 151.3 fF
     - 7, the largest 38.6 fF (``repeater_432_net``)
   * - setup WNS / TNS at SS, stage's extraction
     - -954.3 / -9,509.9 ps
     - -7.2 / -15.7 ps
   * - hold WNS at FF, stage's extraction
     - +3.8 ps
     - +2.8 ps
   * - pins over the slew limit, stage's count
     - 81
     - 37
   * - stage runtime, peak memory
     - 4,771 s, 22.9 GB
     - 3,399 s, 22.0 GB

Run 031: sign-off and project checks
------------------------------------

``signoff run signoff/rxdsp.toml --record -j 3`` on run 031's final
layout (SIGNOFF OPEN, 24 checks pass; figures in ``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - Check
     - Run 030
     - Run 031
   * - slack
     - setup -954.3 ps (50 endpoints), -5.5 ps on ``scan_out[2]``; hold
       -1.8 ps at FF
     - setup -4.5 ps at SS on 4 endpoints (``g_pair[0]`` pair sum to the
       west half sum, -8.5 ps in all), -0.8 ps on ``scan_out[2]``; hold
       -1.8 ps at FF on 3 ``stokes_data`` inputs, met at SS and TT
   * - electrical
     - 81 slew (worst 2.99 ns), 1 capacitance
     - 37 slew at SS (worst 0.44 ns at
       ``u_soft_relay_center.data_out[33]_reg/D``), 1 at TT and FF;
       capacitance passes
   * - routing
     - 18 violations, 2 shorts
     - 60 violations, 1 short (below)
   * - lvs
     - 2 shorts in pair channel 1
     - 1 short in pair channel 2 (``metric_east[83]`` to
       ``metric_west[83]`` on M3)
   * - ir
     - 1.87% / 1.88%
     - 1.8706% / 1.8757% (the grid and the cells are run 030's)
   * - other checks
     - pass (power 104.2 mW)
     - pass: clocks, sdc, constrained, exceptions, corners, parasitics,
       placement, grid, macros, power (104.2 mW), DRC in the deck's 142
       windows, lock, design, size, structure, equiv, rtl, bench,
       coverage, gatesim, mutants, crossings, levels, goals

The cells are run 030's (``flow/cell_census.tcl``: 19,839 logic, 2,951
planned buffers, 715 repair buffers, 333 port buffers, 1,503 hold
buffers, 1,917 clock tree, 254 ties; 27,512 without 7,933 taps), and the
wire is 735,445 um (run 030: 742,750 um).

Project checks on run 031's final netlists, SPEF and views:

- ``make flat-timing``: FAIL. The stall meets setup (+72.2 ps at SS) and
  hold (+27.1 ps at SS, +5.6 ps at FF), and so does the broadcast (+63.5
  ps at SS, +2.9 ps hold at FF; run 030: -996.2 ps setup), in func and
  shift. Skew across the hierarchy is 136.3 ps at SS against 100 ps (91.0
  ps at FF); setup of all paths is -37.4 ps at SS from ``scan_in[13]``
  into tile 7, hold -0.6 ps at SS in shift and -4.2 ps at FF (the
  center's lane relay into tile 4).
- ``make scan-flush``: PASS (4 tile chains, 16 top chains).
- ``make workload-gates``: PASS, 8.000 symbols per cycle over 4,141 cycles
  (781 s to build, 147 s to run, beside other jobs).
- ``make check-targets``: 21 of 22; the IR sum fails as in run 030
  (2.410% on VDD, 2.268% on VSS).
- ``make liberty-check``: FAIL as in run 030 (early clock-to-output 8.4
  to 18.3 ps late at SS on nine outputs, 8.1 to 8.3 ps at FF on three).

Before the full run, ``signoff run --only timing`` on the same layout gave
the same slack and electrical figures.

Of the 60 router violations, 24 were new: legal V2 cuts at 45 nm from the
tiles' east edges, flagged for their spacing to the wider keep-out. 33
were at the west edges, on 6 nets whose cuts the router again left on the
track 27 nm from the edge, now across the keep-out (11 cut shorts), and
3 in pair channel 2 (one M3 short between ``metric_east[83]`` and
``metric_west[83]``, two M3 spacing to VDD).

Run 032: the last M3 track taken away, and repair margins
---------------------------------------------------------

The wider V2 keep-out was dropped. Instead an M3 keep-out covered the
track 27 nm west of every tile's west edge (reaching 4 nm west of its
centre, 23 nm from the next track's wire), and nets with an M3 wire or an
M3 via landing across it would lose their wires before the detailed
route (none did: the nets on that track were already among those routed
again). Repair worked to margins: hold 10 ps (was 5), setup 10 ps, slew
and capacitance 20% and 10% inside their limits.

Repair added 800 cells (493 buffers on 425 nets for slew, 238 hold
buffers) and resized 155, legalization moved cells by up to 81 um (2%
more wire length by half-perimeter), and 1,894 nets lost their wires.
The detailed router then stopped before its first pass with
``DRT-0218`` ("Guide is not connected to design") on net ``_02520_``;
the stage retries only on ``DRT-1231``, so it ended there. The same
repair replayed up to the detailed route (3 threads) and written out
shows the net's guides: ``_02520_`` joins an SDFHx1's QN at (9.65, 5.16)
um, a new hold buffer beside it and ``repeater_source_614`` at (15.62,
6.27) um. Its M1 guide covers the gcell of the first two pins (x 9.69 to
10.26 um), but its M2 guide starts in the next gcell (10.26 to 13.68 um),
so no gcell holds both layers and the router finds the guide open. The
global route that ignores capacity wrote that guide; run 031 met no such
net. The stage needs a way back for such a net (its guide made again with
capacity, or a guide in the pins' gcell on the next layer) before repair
with margins can be tried again. These changes are not in the flow; run
031's stage is.
