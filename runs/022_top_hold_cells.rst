Top: the library's hold buffers and region widths by their contents
===================================================================

Run 021 left two things in the way of the top's detailed route: 3,488
BUFx2 hold buffers after the tree, most of them in chains of ten on the
converter inputs in the west region, and a start at 50.9%, 0.1 point
outside the targets' 52% +-1%.

Diagnosis
---------

Timing run 021's global-route database one corner at a time, with the
clock wires at M5's resistance, gives the clock arrivals of the top's
registers by group (midway between early and late, as the port budgets
take them):

.. list-table::
   :header-rows: 1

   * - Registers
     - SS (ps)
     - FF (ps)
   * - mean of all registers (the port budgets' reference)
     - 560.4
     - 341.0
   * - converter input registers (259)
     - 564.6
     - 363.5
   * - center region (window, broadcast, half sums)
     - 534 to 546
     - 305 to 324
   * - east region (egress, soft relays)
     - 580 to 588
     - 356 to 364

An input counts from the mean arrival with a minimum delay of 0. The
input registers sit 22 ps after the mean at FF, and 5% OCV on both sides
of about 350 ps of tree adds about 35 ps more, so with the 8 ps of
uncertainty and the flop's hold time each input misses hold by about
87 ps before repair (-86.7 ps in run 021's clock tree log). A BUFx2
gives about 14 ps at FF, so hold repair built chains of up to ten
(``hold12754`` to ``hold11550`` on ``stokes_data[139]``). The library's
hold buffers give more delay for their area (rising output, 10 ps input
slew, 2.88 fF of load, from the kit's LVT Liberty):

.. list-table::
   :header-rows: 1

   * - Cell
     - Width (um)
     - Delay at FF (ps)
     - Delay at SS (ps)
   * - BUFx2
     - 0.270
     - 14
     - 25
   * - HB1xp67
     - 0.216
     - 20
     - 39
   * - HB4xp67
     - 0.378
     - 41
     - 77

The flow keeps every xp cell out of repair, as the platform does. The
top now frees HB1xp67 to HB4xp67 for the hold passes only
(``rxdsp_HOLD_CELLS`` in the Makefile, ``repair_all_timing`` in
``flow/repair.tcl``); the tile's setting is empty, and its stages gave
the same databases, byte for byte.

After global route, run 021's cells covered 78% of the west region's free
area, 71% of the center's (without the SRAMs and their halos) and 67% of
the east's. The west takes 0.432 um and the center gives 0.864 um, so the
outline is 582.768 x 114.48 um and the start 51.1%.

Results
-------

Same netlist and scan chains; floorplan, global placement and everything
after run again with 4 threads up to global route.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 021
     - Run 022
   * - starting utilization
     - 50.9%
     - 51.1%
   * - failing hold endpoints at FF after the tree, before repair
     - 1,045 (-86.7 ps)
     - 1,061 (-86.2 ps)
   * - hold cells inserted after the tree
     - 3,488 BUFx2
     - 1,498 HB4xp67
   * - hold cells in the global-route database
     - 3,987
     - 1,469
   * - placed cells without taps, global route
     - 30,827
     - 28,291
   * - cells over free area after global route: west, center, east
     - 78.3%, 70.6%, 67.4%
     - 71.7%, 70.8%, 67.8%
   * - 5.4 um bins over 85% (over 95%)
     - 117 (39)
     - 97 (31)
   * - of these in the west region
     - 32 (4)
     - 16 (1)
   * - overflow
     - 0
     - 0
   * - setup at global route (estimates)
     - -24.8 ps
     - -7.5 ps (``stokes_data`` to ``port_lost``)
   * - hold at global route (estimates)
     - -38.1 ps
     - -34.4 ps (converter inputs)

The bin counts here come from one script run on both databases (cells
over each bin's area outside macros and halos), so they differ from the
counts in run 021's record, which left the halos in.

The worst setup paths at SS on the global-route estimates are two inputs
and a scan output; the pair sums, the broadcast and the stall keep more
than 15 ps. The converter inputs are the worst hold paths again on the
global-route estimates (90 endpoints, -34.4 ps), which the route ECO stage
repairs on extracted wires.

Pair band trial (run 023)
-------------------------

The densest bins of the pair channels are in the bands: channel 1 has
eight over 95%, at 72 to 108 um, each with the pair sum's gates and about
12 um2 of repair buffers. Run 023 set the band's density to 45% (a 54 um
band) on run 022's flow. At global route it had the same eight bins in
channel 1 (99 over 85% in all, 38 over 95%), setup -10.0 ps and hold
-61.3 ps, so the band stays at 60% and run 022 goes on to detailed route.

Detailed route
--------------

The detailed route of run 022 (9 threads, 16 iterations, 90 minutes,
21.2 GB at its peak) converged much faster than run 021's:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Run 017
     - Run 021
     - Run 022
   * - 0
     - 11,900
     - 16,912
     - 13,744
   * - 1
     - 3,621
     - 7,065
     - 4,654
   * - 3
     - 495
     - 2,304
     - 1,357
   * - 7
     -
     -
     - 500
   * - 11
     -
     -
     - 213
   * - 15 (last)
     - 60 (after 16)
     -
     - 92

75 of the 92 violations lie in pair channel 1 (x 211 to 215 um, between
tiles 2 and 3), in the bins that stood over 95% density after the tree
(M4 and M5 end-of-line keep-outs, V4 cut spacing, shorts between the pair
sum's metric nets). Eleven V2 and M2 spacing violations sit at the west
edge of tile 1, where ``_08625_`` runs along the tile's M2 obstruction,
and the rest at tiles 5 and 7.

Route ECO: the stage crashed
----------------------------

The route ECO stage read the route and timed it on extracted wires::

    eco: before ss setup wns -34.3 tns -49.8
    eco: before ff hold wns -66.3 tns -7334.2
    eco: before max slew violations 310
    eco: before router violations 92 on 36 nets

and repaired it in its own estimate (151 slew violations, 119 buffers;
421 hold endpoints, 522 HB4xp67), 641 cells in all, with 1,412 nets to
route again. The detailed router then read 350,224 guides, nearly as many
as the first route's 406,333: the database keeps a guide for every one of
its 29,632 routed nets, which the first detailed route saved. Its first
pass ended at 2,178,085 violations, and the router crashed (``Error:
checkConnectivity break, net s_axi_araddr[3]``, ``Segmentation fault``)
after 23 minutes at 24.7 GB. Run 020's trial of the same stage had been
stopped at 20% of its first pass, at 19.6 GB.

A second trial (run 024) cleared the guides of every net but the 1,412 to
route again before the detailed route. The router then read 41,829
guides, but its first pass stood at 794,448 violations at 30% and 50%,
and the trial was stopped there. So the guides of the untouched nets are
not the cause, and the cause is not yet found; the guide clearing was not
kept. A plain detailed route of the unchanged ``drt.odb`` (run 025, one
iteration, 5 threads) stood at 212 violations at 30% and 40% of its first
pass and was stopped there, so reading the routed database back is not the
cause either: it lies in what the stage changes before its route. A
third trial (run 026) connected the new cells' supply pins
(``global_connect``) before the route instead of after it, and the first
pass stood at 805,172 violations at 30%, as in run 022, so that is not it
either; it was stopped there and the change was not kept. What is left
between the two databases is the repair itself, the legalization of the
641 new and 60 resized cells, the removal of the 1,412 nets' wires and the
incremental global route.

For this record ``route.odb`` is a copy of ``drt.odb``, made by hand, with
the ECO stage's stamp set so that ``make`` took the finish, GDS, views and
picture stages from it. The figures below are therefore those of the
detailed route without any repair after it.

Sign-off of the detailed route
------------------------------

``signoff run signoff/rxdsp.toml --record -j 8`` on that layout (the tile's
views and GDS unchanged from its signed-off run). Figures at SS unless
stated:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 013
     - Run 022
   * - setup
     - -608.8 ps
     - -12.6 ps (2 endpoints, ``u_egress.read_slot`` to ``soft_data``),
       -23.1 ps on the output ``scan_out[2]``
   * - hold, FF
     - -109.4 ps
     - -60.6 ps on 340 endpoints: 149 converter inputs, 143 broadcast
       bits and 31 center lane relays into the tiles, 9 others
   * - hold, SS
     - -142.7 ps
     - -42.2 ps on 35 endpoints (converter inputs)
   * - port register skew
     - 79.6 ps
     - 67.5 ps at SS against 45.5 ps (converter input registers late)
   * - clock slew at TT
     - 180 ps
     - 98.6 ps on 22 pins (``u_broadcast.active``) against 60 ps
   * - slew at SS
     - 918 pins
     - 310 pins, worst 479 ps against 320 ps
   * - port buffers
     - passed
     - 100 AXI ports meet logic without a buffer
   * - router violations
     - 28
     - 92 (``routing`` check)
   * - LVS
     - 2 shorts
     - 7 shorts; the five that the report names are on pair-sum metric
       nets in pair channel 1, one of them with VDD
   * - static IR drop
     - 7.59%
     - 1.90% (VDD and VSS), at the SRAMs, against 1.3%

Everything else passes: lock, design, bench, placement, size, coverage,
structure, grid, equiv, macros, crossings, parasitics, corners, power,
exceptions, constrained, sdc, gatesim, rtl and mutants.

The project's checks on the same layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-flush``
     - PASS, the top's 16 chains and the tile's 4
   * - ``make flat-timing``
     - FAIL: stall setup +5.9 ps and broadcast setup +63.5 ps at SS (run
       013: -328.9 ps); hold -39.3 ps on the stall (``g_pair[1]`` run
       register's scan input) at SS and -66.2 ps on the broadcast into
       tile 3 at FF; clock skew across the hierarchy 269.0 ps at SS and
       162.8 ps at FF against 100 ps: at SS the top's registers arrive from
       485.7 to 754.7 ps (the latest a port register), the tiles' from
       552.2 to 678.0 ps
   * - ``make liberty-check``
     - FAIL: every input within 0.4 ps of flat timing (run 013: up to 57
       ps), but the early clock-to-output of the Liberty view is 8 to 19 ps
       later than flat timing at SS and 9 ps at FF on ``stokes_ready`` and
       ``soft_data[128]``, against a tolerance of 8 ps
   * - ``make workload-gates``
     - PASS: the sustained workload on the final netlists of the top and
       all eight tiles, 8.000 symbols per cycle over 4,141 cycles, matching
       the model; compile 591 s and run 113 s on 4 threads
   * - ``make check-targets``
     - the IR drop sum fails (2.440% on VDD, 2.292% on VSS); the other 21
       items pass. In the first run the phase-loop count failed on tiles 0, 6 and 7: bit 0 of each cosine
       and sine is tied low, and repair had put a buffer between the tie
       cell and the tile pin, which the check took for a signal. The check
       now follows buffers and inverters back to a tie cell; its bad cases
       still fail (``make check-targets-bad``)
