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
