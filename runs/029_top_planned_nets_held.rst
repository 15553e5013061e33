Top: planned chains held from the early repairs, and buffers at their starts
============================================================================

Runs 029 and 030 rebuild the top from its floorplan to find out why pair
channel 1 was full in run 028, where 169 of the 170 router violations and
the route ECO stage's detours (setup -206.0 ps) were. The tile is
unchanged.

Diagnosis on run 028
--------------------

Density of pair channels 0 and 1 in 5.4 um bins of height, by kind of cell,
read from run 028's databases with a script over the instances' boxes:

- After global placement both channels look alike: the pair sum's cells
  fill the band under the north edge (81 to 113 um) at 85% to 91%, and
  the rest of the channel is below 15%.
- After the placement stage's repair, pair channel 1 held about 45 um2 of
  repair buffers between 81 and 100 um, and the pair sum's gates had moved
  down to 64 to 81 um (bins at 89% to 97%). 166 of those buffers were
  BUFx12 and BUFx12f ("wire" buffers) on the broadcast's chains from the
  center to tiles 0 to 2. For example ``wire6124`` at (214.5, 81.7) drives
  ``g_tile[2].u_tile/bcast[54]`` and the planned repeater ``repeater_1348``
  in the plain channel at x 148.3; the chain's first stretch was driven by
  an INVx2 at the center, 160 um from that repeater.
- Over the whole top, the placement stage's repair put 1,799 buffers on
  761 nets (``RSZ-0038``), most of them in front of planned repeaters
  (115 in pair channel 0, 255 on the broadcast in the center).

The placement and clock-tree stages estimate every wire with the kit's
mean signal RC (``set_wire_rc -signal``: 0.0323 ohm and 0.173 fF per um),
whose resistance is 2.7 times M6's (0.0119 ohm per um), while the span of
the planned chains (150 um) was derived on M6.

Run 029: the chains' nets held until global route
-------------------------------------------------

Every net at a planned repeater's input or output is held (dont-touch)
from the floorplan through the clock-tree stage; the stitch stage lets
go of them while it connects the scan chains (the database refuses new
pins on a held net, ``ODB-0373``, which stopped the first attempt), and
the global-route stage lets go of them before its repair. The stitch
stage also gives every ``scan_in`` port a BUFx2 (six ports reached a
tile's pin with no buffer in run 028). Floorplan to global route at 12
threads.

.. list-table::
   :header-rows: 1

   * - Item
     - Run 028
     - Run 029
   * - placement-stage repair
     - 1,799 buffers on 761 nets
     - 547 buffers on 105 nets
   * - global-route repair
     - 66 buffers on 40 nets
     - 1,007 buffers on 623 nets (627 slew violations)
   * - repair buffers after global route
     - 1,865
     - 1,564
   * - pair channel 1, row area used after global route
     - not measured
     - 46.7%
   * - global route overflow
     - 0
     - 0
   * - setup WNS / TNS, global route (SS)
     - -14.6 / -18.0 ps
     - -11.2 / -35.7 ps
   * - hold WNS, global route (FF)
     - -55.5 ps
     - -40.6 ps

So the buffers were needed after all, and the global-route repair put
them back part way along the same wires, again in pair channel 1 (124
on the broadcast). A script read the slew at every held net's loads on
run 029's clock-tree database after a global route (``estimate_parasitics
-global_routing``, SS): 603 planned nets were over 320 ps, and 600 of them
were first stretches driven by logic, 388 by an SDFHx1's QN and 212 by an
INVx1 to INVx3. The planned repeaters' own stretches were within the
limit but for two (321 ps). Run 029's detailed route was stopped after 4
iterations (14,507, 3,502, 3,140 and 829 violations) to route run 030
instead.

Run 030: a buffer at the start of each chain
--------------------------------------------

Each chain whose driver is not a tile pin now starts at a planned BUFx4 on
the free site nearest its driver, inside the driver's region, held FIRM
like the channel repeaters. It takes the chain's tile pins and repeaters
and leaves the driver its local loads. 1,148 chains got one, which brings
the start to 52.8% (51.4% in run 028, inside 52% +-1%). Floorplan to
global route at 3 threads, beside run 029's detailed route.

.. list-table::
   :header-rows: 1

   * - Item
     - Run 029
     - Run 030
   * - planned buffers (channels + chain starts)
     - 1,835
     - 1,835 + 1,148
   * - placement-stage repair
     - 547 buffers on 105 nets
     - 509 buffers on 90 nets
   * - global-route repair
     - 1,007 buffers on 623 nets
     - 95 buffers on 59 nets (60 slew violations)
   * - repair buffers after global route
     - 1,564
     - 619
   * - hold buffers after global route
     - 1,176
     - 1,380
   * - clock tree cells
     - 1,886
     - 1,917
   * - placed cells without taps, global route
     - 26,879
     - 27,293
   * - west, center, east regions, global route
     - 71.9%, 69.3%, 69.3%
     - 71.3%, 68.9%, 69.5%
   * - pair channels 0 to 3, row area used, global route
     - 40.3%, 46.7%, 40.1%, 32.5%
     - 34.0%, 35.0%, 39.7%, 34.8%
   * - pair channel 1, 5.4 um bins from 59 to 86 um
     - 22%, 21%, 83%, 94%, 95%
     - 8%, 20%, 29%, 41%, 45%
   * - global route overflow
     - 0
     - 0
   * - setup WNS / TNS, global route (SS)
     - -11.2 / -35.7 ps
     - -18.6 / -35.4 ps
   * - hold WNS, global route (FF)
     - -40.6 ps
     - -33.6 ps

A timing report on run 030's global-route database, routed again in a
session of its own, names the setup misses: two tile ``scan_in`` pins fed
from their ports (-25.9 and -7.9 ps), and one half sum (-2.7 ps). At FF
the worst hold misses are on the broadcast's ``active`` registers (-42.1
ps in that session, -33.6 ps in the stage's own report) and on the AXI
port's registers (-8.8 ps); the clock-tree stage repairs hold on
placement estimates, and the route ECO stage repairs it again.

Run 030 goes on to the detailed route.

Run 030: detailed route and route ECO stage
-------------------------------------------

Detailed route at 12 threads (about 80 minutes): 14,090 violations after
the first pass, 45 after the eighth iteration and 12 at the end, on three
nets at the edges of tiles 7 and in pair channels 0 and 2, none in pair
channel 1 (run 028: 170, 169 of them in pair channel 1).

.. list-table::
   :header-rows: 1

   * - Item, extracted (OpenRCX), before and after the route ECO stage
     - Run 028
     - Run 030
   * - setup WNS at SS before the stage
     - -67.8 ps
     - -45.7 ps (TNS -226.5 ps)
   * - hold WNS at FF before the stage (func / shift)
     - -109.8 ps
     - -28.4 / -1.2 ps
   * - slew violations before the stage
     - 384
     - 296
   * - cells the stage added
     - 801 (665 HB4xp67)
     - 219 (123 HB4xp67, 63 BUFx6f, 32 BUFx16f, 1 BUFx12), 59 resized
   * - nets routed again
     - 1,813
     - 587
   * - router violations after the stage
     - 30
     - 19
   * - setup WNS / TNS at SS after the stage
     - -206.0 / -3,562.2 ps
     - -954.3 / -9,509.9 ps
   * - hold WNS at FF after the stage
     - +1.8 ps
     - +3.8 ps
   * - slew violations after the stage
     - 274
     - 81
   * - stage runtime and peak memory
     - 4,582 s, 23.5 GB
     - 4,771 s, 22.9 GB

The route ECO stage met hold, but setup fell from -45.7 to -954.3 ps. The
worst path runs from ``u_broadcast.bcast[131]_reg`` through its chain's
start buffer ``repeater_source_232`` to the channel repeater
``repeater_1118`` and tile 0: the start buffer's net carries 159 fF and
989 ps of wire delay, and ``repeater_1118/A`` sees 2.99 ns of slew. A
script compared every net's total capacitance in the detailed route's
SPEF with that of the final SPEF: 15 nets grew to more than 1.5 times
their capacitance and over 20 fF, all of them among the nets that the ECO
stage routed again, and the five largest are chain starts of the
broadcast (``repeater_source_232_net`` 63.7 to 151.3 fF,
``repeater_source_808_net`` 53.5 to 147.4 fF, ``repeater_source_1113_net``
62.5 to 139.3 fF, ``repeater_source_290_net`` 52.7 to 103.3 fF,
``repeater_source_224_net`` 61.4 to 93.7 fF). Their pins are the same
before and after the stage; why the stage took them apart (a changed pin
signature, or a load that repair sized and legalization put back) and why
their new routes are two to three times longer is not yet traced.

Cells after the route ECO stage (``flow/cell_census.tcl`` on final.odb):
19,839 logic, 2,951 planned buffers, 715 repair buffers, 333 port
buffers, 1,503 hold buffers, 1,917 clock tree, 254 ties: 27,512 without
7,933 taps and end caps. With the eight tiles (30,419 each) that makes
270,864.

Run 030: sign-off
-----------------

``signoff run signoff/rxdsp.toml --record -j 8`` on run 030's final
layout, with the tile's sign-off report in the same build folder. The
first run failed the clocks check only because its pending row had
nothing left to cover; the row was removed and the run repeated, and the
second run is the one in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 028
     - Run 030
   * - slack
     - setup -206.0 ps (43 endpoints, pair channel 1's pair sums),
       -28.9 ps on ``scan_out[12]``; hold met
     - setup -954.3 ps (50 endpoints, the broadcast chains that the ECO
       stage routed again), -5.5 ps on ``scan_out[2]``; hold -1.8 ps at
       FF on 2 ``stokes_data`` inputs, met elsewhere
   * - clocks
     - port register skew 48.7 ps, clock slew 262.8 ps (open)
     - port register skew 35.7 ps (SS), 34.9 ps (TT), 32.9 ps (FF)
       against 45.5 ps; clock slew 26.8 ps against 60 ps (pass)
   * - electrical
     - 274 slew, 14 capacitance; 6 ports without a buffer
     - 81 slew (worst 2.99 ns at ``repeater_1118/A``), 1 capacitance
       (48.8 fF against 46.1 fF); every port buffered (pass)
   * - routing
     - 30 violations, 1 short
     - 18 violations: 6 V2 cut spacing and 6 M2 spacing at the west
       edges of tiles 3 and 7, 4 M3 spacing to VSS and 2 signal shorts in
       pair channel 1 near (214, 95) um
   * - lvs
     - 1 short (VDD to a signal)
     - 2 shorts between signals, the same two
   * - ir
     - 1.84%
     - 1.87% (VDD), 1.88% (VSS), at the SRAMs
   * - drc
     - pass, 142 of 708 windows
     - pass, 142 of 708 windows (79,160 markers in the 18 rules that
       stock blocks break too)
   * - power
     - 104.6 mW
     - 104.2 mW
   * - the rest (lock, design, bench, size, placement, structure,
       coverage, grid, crossings, equiv, parasitics, corners, macros,
       exceptions, constrained, sdc, gatesim, rtl, mutants, levels, goals)
     - pass
     - pass

Project checks on run 030
-------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make flat-timing``
     - FAIL. Stall: setup +75.9 ps at SS, hold +27.1 ps at SS and +5.6 ps
       at FF (run 028: setup -101.3 ps). Broadcast: setup -996.2 ps at SS
       and -628.0 ps at FF at ``g_tile[0].u_tile/broadcast[131]_reg/D``,
       hold +29.4 and +3.8 ps. Hold of all paths +1.3 ps (SS, func), -0.5
       ps (SS, shift), -2.5 ps (FF). Skew across the hierarchy 132.6 ps at
       SS against 100 ps, 89.3 ps at FF (run 028: 156.5 and 116.3 ps).
   * - ``make scan-flush``
     - PASS, 4 tile chains and 16 top chains
   * - ``make liberty-check``
     - FAIL. Inputs agree within 2 ps; the early clock-to-output is 8.5 to
       18.3 ps later than flat timing at SS on nine outputs and 8.4 ps at
       FF on two, against 8 ps (run 028: up to 18.4 ps)
   * - ``make workload-gates``
     - PASS, 8.000 symbols per cycle over 4,141 cycles (582 s to build,
       118 s to run)
   * - ``make check-targets``
     - FAIL on the IR sum only: 0.539% + 1.871% = 2.410% on VDD, 2.268%
       on VSS; utilization 52.8%, SLVT share 13.2% at the top, the other
       20 items pass
