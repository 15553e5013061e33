Top: a third and a fourth route ECO round
==========================================

Runs 036 and 037 add a third and a fourth round of the route ECO stage to
the top (``eco3`` and ``eco4``, ``flow/rxdsp.route_eco3.tcl`` and
``flow/rxdsp.route_eco4.tcl``), each on the route of the round before.
Every earlier stage of both levels is unchanged, so run 035's second round
is their starting point. Both use 12 threads.

What run 035 left
-----------------

- 72 router violations, 67 of them in pair channel 2, with 9 LVS shorts
  and 12 DRC markers there. The second round's detailed route was still
  converging when its 16 iterations ran out (111 violations after the
  15th, 72 after the 16th).
- 25 pins over the slew limit at SS. 20 of them are the far ends of
  130 um nets over two tiles, driven by planned repeaters (14, BUFx4) or
  lane relay inverters (6, INVx1_SL); 4 lie on one 68 um net driven by a
  pair sum register (SDFHx1), and one on a 196 um net driven by a tile
  pin. ``repair_design``, run on run 035's final
  database with its extraction, found 22 violations, inserted 3 buffers
  and left 19 pins over: it neither sizes those drivers up nor finds
  sites for buffers over the tiles. Sizing each driver one step up in the
  same session (BUFx4 to BUFx6f, INVx1 to INVx3, SDFHx1 to SDFHx2) left
  3 of the 25 over: two BUFx6f drivers and ``soft_lanes[51]``, a 196 um
  net driven by tile 1's ``soft_out[19]`` pin.
- Output setup -0.2 ps from tile 1's ``scan_out[0]`` to ``scan_out[2]``,
  where the flow's own extraction reads +7.4 ps.
- Skew across the hierarchy 136.2 ps at SS. The clock pins of the tiles,
  timed on run 035's final database with its extraction at SS:

  .. list-table::
     :header-rows: 1

     * - Tile
       - 0
       - 1
       - 2
       - 3
       - 4
       - 5
       - 6
       - 7
     * - ``clk`` at SS, ps
       - 324.8
       - 318.1
       - 352.9
       - 398.5
       - 370.6
       - 353.0
       - 326.3
       - 327.9
     * - delay buffers
       - 3
       - 3
       - 4
       - 4
       - 4
       - 4
       - 3
       - 3

  In each chain the buffers sit within 5 um of each other next to the
  pin, except tile 3's: three in the channel west of the tile, beside its
  spine node, and the last one east of it, by the pin, 64 um away. That
  buffer switches in 62 ps against about 40 ps at the other pins, since
  its input comes over the long wire. Removing the buffer nearest the root
  end that lies between two short nets (never the first, whose input is a
  spine net, as run 034 showed) and making tile 3's cross-tile buffer a
  BUFx12f gave, in the same session, pins at 318.1 to 343.7 ps at SS
  (tile 3 340.9 ps) with setup and hold unchanged at both corners. The
  registers' latencies in run 035's flat run then put the spread at
  about 87 ps, the top's own registers setting both ends.

Run 036: the third round
------------------------

The round (``doc/flow.rst``) removes the four delay buffers, sizes tile
3's cross-tile buffer up, steps up slew drivers for up to three passes
(21 drivers and a BUFx12f halfway along ``soft_lanes[51]`` in the first,
2 of those drivers from BUFx6f to BUFx12f in the second; none over after
the second pass on its estimates), repairs setup to 12 ps and hold to 10 ps, and lets the
detailed route run 32 iterations. A first start stopped in legalization
(``DPL-0033``): five planned repeaters made BUFx6f where they stood, held,
overlapped their neighbours. The round now releases the held cells that
it sizes up and holds them again after legalization; the second start is
run 036.

Repair resized 44 cells for setup (39 of them to another Vt) and added 12
HB4xp67 for hold: with the slew step, 13 cells added, 66 resized, 4
removed, the largest legalization move 24.9 um. 224 nets lost their
wires; the guide check found none split. The detailed router went from
2,567 violations after its first pass to 1 after the 32nd (781, 593, 354,
276, 237, 220, 214, 213, 203, 157, 100, 89, 89, 26, 26, 10, 10, 7, 7, 7,
then 2 for nine passes), in 94 minutes; the stage took 5,838 s (peak
22.6 GB). Pair channel 2 has no violation left; the last one is an M3
short between ``_01062_`` and ``_01064_`` in pair channel 1 at
(213.9, 95.2) um.

The stage's figures after its route, on its own extraction: setup -2.6 ps
at SS on ``u_ingress.port_lost_reg`` (an input path through one of the
new hold buffers), hold -3.7 ps at FF (TNS -15.5 ps), +13.0 ps at SS,
+10.1 ps in shift; 4 slew violations; 1 router violation.

The pins of tiles 2, 4 and 5 came out at 327.6, 344.5 and 328.4 ps at SS,
as planned, but tile 3's at 400.6 ps. Its cross-tile buffer, as a BUFx12f,
found no free site beside its driver in the channel and was legalized
24 um south, to (212.1, 83.7) um, and the net that it drives across the
tile was routed again with 33 ps of wire delay where it had 12.6 ps. At
FF the pin is 267.0 ps (run 035: 251.3 ps), and the broadcast inputs of
tile 3 miss hold by up to 3.7 ps.

``make flat-timing`` on run 036's final layout fails, as these figures
predict: skew across the hierarchy 138.1 ps at SS and 105.8 ps at FF, and
the broadcast misses hold at FF by 6.0 ps at
``g_tile[3].u_tile/broadcast[154]_reg/D``. By tile, the latest registers
at SS are now 539.2, 555.2 and 539.6 ps in tiles 2, 4 and 5 (run 035:
563.1, 579.9, 562.7) and 608.5 ps in tile 3 (606.7).

Run 036's whole ``signoff run`` gives SIGNOFF FAIL with 23 checks passing.
Setup passes at every corner in both modes, output setup included (the
0.2 ps miss of run 035 is gone); hold misses at FF by 3.7 ps on 6
endpoints, all broadcast inputs of tile 3. Slew: 4 pins over at SS, worst
0.357 ns at ``repeater_1444/A``. Routing and LVS: the one short in pair
channel 1. DRC: no marker beyond a stock block's classes in the deck's 142
windows, so the check fails only on its pending row, which has nothing
left to cover. IR: 1.8706% and 1.8757%, as before.

Run 037: the fourth round
-------------------------

The fourth round runs the third round's script with one change to its
clock step (``flow/rxdsp.route_eco4.tcl``): a chain buffer that drives
the next one more than 20 um away goes back to a BUFx4 placed on its
driver, and if the next one is the last, by the pin, that one is removed,
so that the chain buffer drives the tile's pin across the tile directly.
On run 036's final database with placement estimates for every net, that
moved tile 3's pin 81 ps earlier at SS and 59 ps at FF against the same
estimates of the other pins.

On run 036's route the round found tile 3's chain (its BUFx12f back to
BUFx4 beside ``clock_delay_1173630``, ``clock_delay_2953808`` removed),
stepped up four slew drivers (``_25623_`` INVx1 to INVx3,
``repeater_source_1109`` and ``repeater_source_22`` BUFx6f to BUFx12f,
``repeater_source_545`` BUFx4 to BUFx6f; none over on the second pass),
resized 5 cells for setup and added one HB4xp67 for hold: 1 cell added,
10 resized, 1 removed, the largest legalization move 2.7 um. 28 nets lost
their wires. The detailed router went from 419 violations after its
first pass to none after the sixth (108, 82, 18, 18), in 46 minutes; the
stage took 3,072 s (peak 23.4 GB).

The stage's figures after its route: setup +14.0 ps at SS, hold +10.1 ps
at FF in both modes and +5.1 ps at SS, one pin over the slew limit, no
router violation.

Timed on run 037's final database with its extraction at SS, the tiles'
clock pins arrive at 324.5, 318.1, 327.6, 301.9, 344.5, 328.3, 326.3 and
327.9 ps (tiles 0 to 7), 42.6 ps apart where run 035's were 80.4 ps apart.

``make flat-timing`` on run 037's final layout passes at SS and FF in both
modes:

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - Stall setup
     - Stall hold
     - Broadcast setup
     - Broadcast hold
     - Skew across the hierarchy
   * - SS, func
     - +75.8
     - +27.1
     - +63.5
     - +19.8
     - 87.5
   * - SS, shift
     - +9,166.8
     - +27.1
     - +9,154.5
     - +19.8
     - 87.5
   * - FF, func
     - +377.7
     - +4.6
     - +428.4
     - +10.1
     - 69.7
   * - FF, shift
     - +9,468.7
     - +4.6
     - +9,519.4
     - +10.1
     - 69.7

(ps.) At SS the registers of the tiles arrive between 491.4 ps (tile 3)
and 555.2 ps (tile 4) and those of the top between 470.4 and 557.9 ps, so
the top's own registers now set both ends of the spread. Of all paths,
three setup paths from ``scan_in`` inputs into tiles 7, 1 and 3 miss at
SS in func mode (-26.6, -18.6 and -2.8 ps), and hold misses by 0.6 ps at
SS from ``g_tile[3].u_tile/u_rotate.rail[1][12]_reg`` to
``u_soft_relay_center.data_out[124]_reg``: tile 3 now launches 98 ps
earlier. The check does not judge these paths; the top's sign-off, which
times the tile by its Liberty view, passes them.

Run 037's whole ``signoff run`` passes slack (setup and hold at SS, TT
and FF in both modes, output paths included), routing, LVS and DRC (no
marker beyond a stock block's classes in the deck's 142 windows); those
four checks failed only on their pending rows from run 035, which had
nothing left to cover. Still open: one pin over the slew limit at SS,
``repeater_1459/A`` at 0.3258 ns against 0.32 ns, and the IR drop, 1.8703%
and 1.8756%. The rows were removed and the sign-off run again on the same
layout (the finish stage rebuilt it from the fourth round's route after
run 038: the same netlist and views, byte for byte); its figures are in
``runs/signoff.csv``.

Run 038: a fifth round, not kept
--------------------------------

The fourth round's script once more on run 037's route, for the one slew
pin. Its slew step took ``repeater_source_545`` from BUFx6f to BUFx12f
(legalization moved the cell 1.5 um west and 1.6 um south), hold repair added one HB4xp67,
4 nets lost their wires, and the detailed router went from 200 violations
to none after the fourth pass (83, 60); the stage took 3,349 s at 8
threads beside run 037's sign-off. The pin came out at 338.4 ps, worse
than before. The net has six loads over a box of 224 by 110 um and about
300 um of wire, 50 um of it on M2 in run 037 and 56 um in run 038; the
far end's slew is set by that wire, not by the driver. A buffer on the
far branch, or that branch kept off M2, is the fix still to be tried. The
round was taken out of the flow, and the finish stage reads the fourth
round's route again.

The sign-off run again with those rows removed gives SIGNOFF OPEN with 27
checks passing and two open:

- slack passes all 36 items: setup +6.1 ps worst (tile 7's
  ``scan_out[1]`` to the output ``scan_out[12]``), +14.0 ps on register
  paths at SS, hold +0.7 ps worst (``s_axi_rready`` at SS).
- electrical: one pin over the slew limit at SS, ``repeater_1459/A`` at
  0.3258 ns against 0.32 ns (run 035: 25 pins).
- routing, LVS and DRC pass: no router violation, no short, no marker
  beyond a stock block's classes in the deck's 142 windows.
- ir: 1.8703% and 1.8756%, open as before.
- clocks pass (port registers 35.7 ps from their mean at SS against
  45.5 ps, clock slew 28.9 ps against 60 ps), and so do lock, design,
  bench, equivalence, the RTL and gate-level runs, coverage, mutants,
  crossings and power (104.2 mW).

The project's checks on run 037:

- ``make flat-timing`` passes at SS and FF in both modes, as above.
- ``make scan-flush`` and ``make workload-gates`` pass (8.000 symbols per
  cycle over 4,141 cycles, 641 s to build and 104 s to run beside other
  jobs).
- ``make check-targets``: 21 of 22; the IR sum is 2.409% on VDD and
  2.268% on VSS.
- ``make liberty-check`` fails as before: the early clock-to-output is
  8.5 to 18.3 ps late at SS and 8.1 to 8.4 ps at FF; every input agrees
  within 1.5 ps.

Run 037 is the flow's layout now. The top placed 27,658 cells without
taps (19,839 logic, 2,951 planned repeaters, 733 repair buffers, 334 port
buffers, 1,635 hold buffers, 1,912 clock tree cells, 254 ties), with
7,933 taps and 12 macros (``flow/cell_census.tcl`` on its final
database).
