Top: a second route ECO round, and the tiles' clock pins
=========================================================

Runs 033 and 034 add a second round of the route ECO stage to the top
(``eco2``, ``flow/rxdsp.route_eco2.tcl``), on run 031's route. Every
earlier stage of both levels is unchanged: the first round reproduces run
031's ``route.odb``, and the tile's final views, written again by its
finish stage, are the same files byte for byte. Both runs use 12 threads.

Inputs of the round
-------------------

- ``eco2/drt.odb``: a copy of run 031's ``route.odb``.
- ``eco2/drt.spef``: its extraction, in a session of its own (24 s).
- ``eco2/reports/drt_drc.rpt``: run 031's router report, 60 violations on
  22 nets.

On these inputs the stage reads setup -7.2 ps at SS (TNS -15.7 ps), hold
+2.8 ps at FF (+6.2 ps in shift) and 37 slew violations: run 031's own
figures after its route, since they come from the same extraction.

The tiles' clock pins
---------------------

Run 031's flat run misses the skew across the hierarchy (136.3 ps at SS
against 100 ps). ``flow/flat_timing.tcl`` now writes each register's
latency (the mean of its early and late clock arrival) to
``latency.tsv``. Run again on run 031's final layout at SS in func mode,
it gives by group:

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Latency at SS, ps (min, median, max)
   * - tile 0
     - 2,438
     - 508.6, 514.2, 534.6
   * - tile 1
     - 2,438
     - 504.7, 510.3, 530.5
   * - tile 2
     - 2,438
     - 537.3, 542.9, 563.1
   * - tile 3
     - 2,438
     - 580.9, 586.5, 606.8
   * - tile 4
     - 2,438
     - 554.4, 560.1, 580.4
   * - tile 5
     - 2,438
     - 537.0, 542.6, 562.9
   * - tile 6
     - 2,438
     - 512.0, 517.6, 537.9
   * - tile 7
     - 2,438
     - 514.2, 519.9, 539.9
   * - top: ingress, egress
     - 3,965
     - 470.5 to 530.6
   * - top: pair sums
     - 508
     - 510.3 to 558.0
   * - top: the rest
     - 1,810
     - 484.3 to 553.5

Each tile spreads 26 ps inside; the tiles differ by their pins. Read from
``route.odb``, each tile's ``clk`` is fed from its pair node by a chain of
single-fanout BUFx4 delay buffers that the clock-tree stage inserted:
three for tiles 0, 1, 6 and 7, four for tiles 2 to 5. The chains of tiles
0, 3, 4 and 6 cross their tile to reach the pin, and tile 3's chain
starts in the channel west of the tile, where three of its buffers sit,
and ends with one east of it.

The round's first step times each tile's pin at SS on the extracted
route and removes, from the root end of each chain, one buffer for each
buffer delay by which the pin is later than the earliest, rounded to the
nearest. Its log:

.. list-table::
   :header-rows: 1

   * - Tile
     - ``clk`` arrival at SS, ps
     - Behind the earliest, ps
     - Delay buffers
     - Removed
   * - 0
     - 324.8
     - +6.7
     - 3
     - 0
   * - 1
     - 318.1
     - 0
     - 3
     - 0
   * - 2
     - 352.9
     - +34.8
     - 4
     - 1
   * - 3
     - 398.6
     - +80.5
     - 4
     - 2
   * - 4
     - 371.0
     - +52.9
     - 4
     - 1
   * - 5
     - 353.2
     - +35.1
     - 4
     - 1
   * - 6
     - 326.3
     - +8.2
     - 3
     - 0
   * - 7
     - 327.9
     - +9.8
     - 3
     - 0

The delay buffers take 36.8 ps each at SS on average. The repair that
follows sees the new arrivals: the repair basis reads setup -7.2 ps (as
before) and hold at FF +4.0 ps (was +2.8 ps).

A first start of this round without that step was stopped in its detailed
route to add it; it decided nothing.

Run 033: repair with slew and capacitance margins
-------------------------------------------------

Repair worked to hold 10 ps, setup 5 ps, and slew and capacitance 10%
inside their limits. ``repair_design`` found 173 slew violations under
the margin and inserted 160 buffers on 165 nets (69 BUFx16f, 81 BUFx6f),
and hold repair inserted 106 HB4xp67: 266 cells added, 24 resized, the 5
clock buffers removed, the largest legalization move 65.5 um. 600 nets
lost their wires. The guide check joined ``_02520_`` (run 032's net)
with copies one layer up, and the detailed router started without
``DRT-0218``.

The router then fell from 16,939 violations after its first pass to
8,839, 6,003, 4,252, 4,033, 3,989, 3,878, 3,748, 3,717, 3,659 and 3,408
after the 11th, with passes of 5 to 13 minutes, and the run was stopped
there. Run 031's first round, on about as many nets (587), had reached
9,986 after its first pass and 280 after its tenth.

The same repair, replayed up to the detailed route at 3 threads (the same
266 cells and 600 nets) and written out, shows what the slew margin
changed: the new slew buffers touch 303 nets, 187 of them span more than
50 um and more than 20 um of tile, and 87% of those nets' guide length is
on M6 and M7, the only free layers over the tiles. That such long nets,
routed again with guides laid without capacity, stalled the router is
the likely cause; it was not shown by a route.

Run 034: repair to the bare slew and capacitance limits
--------------------------------------------------------

The same round with ``repair_design`` at its defaults, hold to 10 ps and
setup to 5 ps, and the same clock step. Repair added 125 cells (107
HB4xp67 for hold, 15 BUFx6f, 2 BUFx16f, 1 BUFx12f), resized 16 and
removed the 5 clock buffers; 309 nets lost their wires. The detailed
router went from 2,467 violations after its first pass to 32 after the
16th (976, 818, 517, 480, 449, 432, 383, 380, 343, 270, 180, 148, 113,
67, 38), and the stage took 3,947 s (peak 22.4 GB).

The stage's figures after its route, on its own extraction:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 031 (first round only)
     - Run 034
   * - setup at SS
     - -7.2 ps (TNS -15.7)
     - -29.6 ps (TNS -58.5)
   * - hold at FF, func
     - +2.8 ps
     - -42.0 ps (TNS -1,227.9)
   * - hold at FF, shift
     - +6.2 ps
     - +10.1 ps
   * - hold at SS
     - +13.3 ps
     - +12.9 ps
   * - slew violations at SS
     - 37
     - 24
   * - router violations
     - 60
     - 32

The clock step did the opposite of its aim. Timed again on run 034's
final layout (SS, extracted), the pins of tiles 2, 4 and 5 arrive at
369.4, 413.0 and 370.7 ps (before the round: 352.9, 371.0, 353.2) and
tile 3's at 375.4 ps (398.6); tiles 0, 1, 6 and 7 are unchanged. The
worst hold path at FF ends at ``g_tile[4].u_tile/lane_in[13]``
(-42.0 ps): tile 4 is now clocked later still. The wires show why: the
removed buffers hung on the spine nets ``clock_spine_pair1_net`` and
``clock_spine_pair2_net``, which therefore lost their wires, and their new
route took 8.6 and 10.5 um of M2 and 14.6 and 29.8 um of M3, where each
had under 1.5 um of either before (``clock_spine_pair0_net`` and
``pair3``, untouched, kept theirs). The repair basis could not see this:
those nets were timed on the extraction of their old wire.

Of the 32 router violations, 31 sit in pair channels 1 and 2 (x near 214
and 373 um) and one in pair channel 0: 22 are M3 or M6 spacing or shorts
between signal nets and the M3 and M6 shapes of VDD and VSS, 5 are V3 and
V4 cuts against the global-route stage's V3 and V4 keep-outs beside the
tiles, 3 are M4 spacing to a tile's edge, and 2 are between signal nets.
None is at the 27 nm M3 track or against a V2 keep-out.

``make flat-timing`` on run 034's final layout fails as it should: skew
across the hierarchy 149.8 ps at SS and 126.9 ps at FF (run 031: 136.3
and 91.0 ps), and the broadcast misses hold at FF by 27.5 ps at
``g_tile[4].u_tile/broadcast[67]_reg/D`` (run 031: +2.9 ps); the stall
still meets setup (+73.0 ps) and hold (+5.6 ps at FF).

Run 034 was not signed off: its sign-off was stopped after a few minutes,
once the stage's figures had shown the hold miss, and the next run went
on instead.

Run 035: the round without the clock step
------------------------------------------

The round as it now stands in the flow: the guide check, the first
round's V2 keep-outs removed and the M3 keep-outs added, repair to hold
10 ps and setup 5 ps at the bare slew and capacitance limits, and the
clock left alone. Repair found 31 slew violations and put 18 buffers on
31 nets, repaired 8 setup endpoints by sizing (13 of the 15 resized cells
changed Vt), and inserted 119 HB4xp67 for 123 hold endpoints: 137 cells
added, 16 resized, the largest legalization move 49.9 um. 331 nets lost
their wires; the guide check joined ``_02520_`` again. The detailed
router went from 2,376 violations after its first pass to 72 after the
16th (918, 697, 439, 388, 319, 304, 285, 281, 262, 238, 187, 170, 170,
129, 111), and the stage took 4,459 s (peak 22.5 GB).

The stage's figures after its route, on its own extraction: setup +3.6 ps
at SS (run 031: -7.2 ps), hold +9.8 ps at FF (+2.8 ps) and +10.1 ps in
shift, +12.9 ps at SS, 25 slew violations (37) and no capacitance
violation, 72 router violations (60).

67 of the 72 router violations sit in pair channel 2 between x 371.3 and
375.5 um and y 76.5 and 95.6 um, where the metric buses of tiles 4 and 5
enter the pair sum (``metric_east[78]``, ``metric_west[70]``,
``metric_west[11]`` and others): shorts, spacing and end-of-line rules
from M3 to M6 and cut spacing from V3 to V6 between signal nets, and 9
M3 spacing or shorts to VSS and VDD. Of the other 5, in pair channel 1,
3 are M3 spacing or shorts to VSS and VDD, and one net (``_02879_``)
has an M4 spacing to tile 3 and its V4 cut across the global-route
stage's V4 keep-out. None is at the 27 nm M3 track
or against a V2 keep-out.

Run 035's whole ``signoff run`` (``runs/signoff.csv``) gives SIGNOFF FAIL
with 23 checks passing:

- slack: 35 of 36 items pass. Setup and hold pass at SS, TT and FF in
  both modes on every register path and input; output setup misses by
  0.2 ps on one path, tile 1's ``scan_out[0]`` to ``scan_out[2]`` (run
  031: setup -4.5 ps on 4 pair sum endpoints, hold -1.8 ps at FF).
- electrical: 25 pins over the slew limit at SS, worst 0.355 ns against
  0.32 ns at ``_27207_/A``, which is also over at TT and FF (run 031: 37,
  worst 0.44 ns); capacitance passes.
- routing: the 72 router violations; lvs: 9 shorts on those wires (run
  031: 1).
- drc: 12 markers beyond a stock block's classes, all in pair channel 2
  at x 371.3 to 375.5 um (M4, M5 and M6 spacing, V4 to V6 cut spacing);
  run 031 had none. It fails, since it had no pending row when it ran.
- ir: 1.8706% and 1.8757%, as in run 031.
- clocks pass (port registers 35.6 ps from their mean, clock slew
  30.0 ps), and so do lock, design, bench, equivalence, the RTL and
  gate-level runs, coverage, mutants, crossings and power (104.2 mW).

The project's checks on run 035:

- ``make flat-timing``: the stall and the broadcast meet setup and hold
  at SS and FF in both modes (broadcast hold at FF +9.8 ps, run 031
  +2.9 ps); the run passes at FF (skew 91.1 ps, all paths' hold +5.3 ps)
  and fails at SS on skew, 136.2 ps, with setup -37.2 ps from
  ``scan_in[13]`` into tile 7 and hold -0.7 ps in shift from
  ``s_axi_rready``.
- ``make scan-flush`` and ``make workload-gates`` pass (8.000 symbols per
  cycle over 4,141 cycles, 606 s to build and 130 s to run beside other
  jobs).
- ``make check-targets``: 21 of 22; the IR sum is 2.410% on VDD and
  2.268% on VSS, as in run 031.
- ``make liberty-check`` fails as in run 031: the early clock-to-output is
  8.4 to 18.3 ps late at SS; every input agrees within 1.8 ps.

Run 035 is the flow's layout now. Against run 031 it closes timing but
for 0.2 ps and a third of the slew misses, and it takes every router
violation off the tiles' edges, but its second detailed route left one
snarl in pair channel 2, with the 9 shorts and the 12 DRC markers.
