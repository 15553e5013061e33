Run 041: the top again, with run 039's grid
============================================

Run 041 is ``make signoff`` at 12 threads on the flow of run 040 with the
top's grid back to run 039's: two-row stacks over the tiles under seven M8
straps of each supply (``runs/040_top_rebuild.rst``). The tile and the
top's floorplan are run 040's, byte for byte. So the flow differs from
run 039's only in the two fixes that make it repeat: chain source buffers
made in the order of their nets' names, and the clock delay buffers held
through ``optimize_mirroring``.

Global route
------------

.. code-block:: text

   M6             1811193        692184           38.22%             0 /  0 /  0
   M7             1809236        152214            8.41%             0 /  0 /  0
   Total          4853580       1269552           26.16%             0 /  0 /  0
   worst slack max -28.6
   worst slack min -42.1
   tns max -35.7

.. list-table::
   :header-rows: 1

   * - At global route
     - Run 039
     - Run 040
     - Run 041
   * - overflow
     - 0
     - 0
     - 0
   * - setup WNS / TNS at SS
     - -18.6 / -35.4 ps
     - -8.3 / -15.8 ps
     - -28.6 / -35.7 ps
   * - hold WNS
     - -33.6 ps
     - -17.3 ps
     - -42.1 ps
   * - cells without taps
     - 27,293
     - 27,138
     - 27,152

Setup is within 5% of the period, so the detailed route was started.

Detailed route
--------------

The detailed route (16 iterations, 51 minutes)
ended with 20 violations on 5 nets. Its extraction, as the first route
ECO round reads it:

.. code-block:: text

   eco: before ss setup wns -82.8 tns -622.6
   eco: before ss hold wns -8.7 tns -91.2
   eco: before ff setup wns 105.6 tns 0.0
   eco: before ff hold wns -36.2 tns -7333.5
   eco: before ss shift hold wns -0.1 tns -0.1
   eco: before ff shift hold wns -7.5 tns -14.7
   eco: before max slew violations 332
   eco: before router violations 20 on 5 nets

.. list-table::
   :header-rows: 1

   * - After the detailed route
     - Run 030 (run 039's)
     - Run 040
     - Run 041
   * - router violations
     - 12
     - 24
     - 20
   * - setup WNS / TNS at SS
     - -45.7 / -226.5 ps
     - -93.0 / -523.0 ps
     - -82.8 / -622.6 ps
   * - hold WNS / TNS at FF
     - -28.4 / -608.9 ps
     - -28.0 / -4,442.9 ps
     - -36.2 / -7,333.5 ps
   * - pins over the slew limit
     - 296
     - 337
     - 332

Hold at FF is spread over far more endpoints than in run 030, with the
grid as in run 039, so it does not come from run 040's stacks.

First route ECO round
---------------------

The round added 671 cells, 550 of them HB4xp67 hold buffers, and routed
1,507 nets again (run 031's round on run 030's route: 219 cells, 123 hold
buffers, 587 nets). The detailed route of the round did not converge. It
was stopped after 11 iterations, at 12,240 violations, spread over every
layer from M2 to M7 (short, eolKeepOut and cut spacing):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 30378.
   [INFO DRT-0199]   Number of violations = 17013.
   [INFO DRT-0199]   Number of violations = 16460.
   [INFO DRT-0199]   Number of violations = 13350.
   ...
   [INFO DRT-0199]   Number of violations = 12297.
   [INFO DRT-0199]   Number of violations = 12240.

Run 031's round went from 9,986 to 60 in 17 iterations, and run 040's
stalled at 8,939. So run 040's round did not fail for its stacks over the
tiles either: both rounds fail when the round is large. The top's round
routes the changed nets on an incremental global route that ignores
capacity (``flow/rxdsp.route_eco.tcl``), which serves a few hundred nets
and leaves the detailed router far too much to settle at 1,500.

Where the hold misses come from
-------------------------------

Hold at FF on the detailed route's extraction, one corner loaded as
sign-off loads it, grouped by start and end (scratch STA session, not a
flow stage; run 039's detailed route read the same way for comparison):

.. list-table::
   :header-rows: 1

   * - Paths missing hold at FF
     - Run 039's route (run 030)
     - Run 041
   * - all endpoints
     - 74, -608.9 ps TNS
     - 375, -7,333.5 ps TNS
   * - ``stokes_data`` to ``u_ingress.port_data``
     - 22, -139.2 ps
     - 256, -6,479.9 ps
   * - ``u_broadcast.active``
     - 29, -287.4 ps
     - 68, -343.3 ps

The input ports are budgeted against the layout's mean clock arrival
(``/opt/signoff/sdc.tcl``), so a region whose registers are clocked later
than the mean misses hold on its inputs. The mean register arrival of each
region on the same extractions:

.. list-table::
   :header-rows: 1

   * - Mean clock arrival
     - Run 039's route, SS
     - Run 041, SS
     - Run 039's route, FF
     - Run 041, FF
   * - all 6,291 register clock pins
     - 494.3 ps
     - 525.1 ps
     - 298.3 ps
     - 321.9 ps
   * - ``u_ingress`` (2,120)
     - 487.1 ps
     - 548.5 ps
     - 298.5 ps
     - 348.6 ps
   * - ``u_lane_relay_west`` (128)
     - 490.4 ps
     - 541.2 ps
     - 298.6 ps
     - 343.9 ps

The west region's tree comes about 60 ps later at SS and 50 ps later at FF
than in run 039's route, from two nets of the spine. ``report_checks`` to
``u_ingress.port_data[5]_reg`` at FF:

.. code-block:: text

   run 039's route                       run 041
   clock_spine_west/Y    52.39  94.14    clock_spine_west/Y    77.15 119.92
   clock_delay_483561/Y  39.61 163.52    clock_delay_533529/Y  67.87 214.05
   u_ingress.port_data[5]_reg/CLK 337.24 u_ingress.port_data[5]_reg/CLK 389.45

The buffers stand where they stood in run 039 (to 0.3 um). Their wires
differ. Global route and detailed route by layer:

.. list-table::
   :header-rows: 1

   * - Net, routed length by layer
     - Run 039
     - Run 041
   * - ``clock_spine_west_arm_net`` (285 to 148 um)
     - M6 136.8 um
     - M6 137.2, M7 65.8 um
   * - ``clock_spine_pair0_net`` (83 to 11.5 um and the taps)
     - M6 78.8, M7 44.0, M5 44.4, M4 9.6 um
     - M4 67.9, M5 51.5, M7 39.2, M6 14.0 um

The global route already had these detours (guides of 68 um on M7 and
72 um on M4), and the detailed route followed them. The spine's band at
0.6 of the core height carries as much bus wiring in both runs (2,780 and
2,791 um of M6 guides between 150 and 285 um), so the band is no longer
free, and which nets keep it depends on the order in which the global
router settles them. The global route's own estimates did not show it:
with them, the west tap's branch stood at 528.8 ps at SS, the median of
the branches. So the cause is the spine's route, and the next change
belongs to the spine (its band, or its routing ahead of the buses), not
to the repair.

Rebalancing the routed tree (trials, not kept)
----------------------------------------------

On run 041's detailed route with its extraction, scratch sessions took
delay buffers out of the chains of the branches that stood later than the
median branch at SS (about 15 ps a buffer) and read timing again, with the
port budgets read again against the new tree:

.. list-table::
   :header-rows: 1

   * - Trial
     - buffers out
     - setup at SS
     - hold at SS
     - hold at FF
   * - none (the route as it is)
     - 0
     - -82.8 / -622.6 ps
     - -8.7 / -91.2 ps
     - -36.2 / -7,333.5 ps
   * - every branch over 20 ps late, tiles included (``remove_buffers``)
     - 68
     - -90.6 / -290.2 ps
     - -74.2 / -5,615.0 ps
     - -37.7 / -1,616.7 ps
   * - as above, tiles' clock pins kept
     - 39
     - -87.1 / -453.1 ps
     - -33.8 / -3,097.5 ps
     - -31.8 / -1,254.9 ps
   * - tiles kept, over 30 ps late
     - 34
     - -87.1 / -434.7 ps
     - -49.7 / -11,307.4 ps
     - -29.3 / -6,184.0 ps
   * - tiles kept, over 40 ps late
     - 23
     - -87.1 / -474.3 ps
     - -48.8 / -17,939.8 ps
     - -29.3 / -9,789.1 ps
   * - tiles kept, over 20 ps late, only buffers between nets under 5 um
     - 28
     - -58.9 / -374.9 ps
     - -58.9 / -22,667.7 ps
     - -30.1 / -11,903.9 ps

No trial brings hold back to run 030's, and a partial balance moves the
misses from FF to SS. Inside the route ECO round, ``remove_buffers``
inside the incremental global route stopped with GRT-0703 (no segment
reaches a pin) in the removal itself. Before the incremental route, with
the joined nets' wires and guides removed, and as a database edit inside
it, the round stopped with GRT-0703 at setup repair's first move. Run 042
showed that move to be a buffer removal by setup repair itself, with no
rebalance at all (``runs/042_top_vss_stack_pair.rst``). With setup repair
keeping its buffers, the database edit inside the incremental route went
into the flow, taking out every buffer that the window asks for except
the chain's first (``flow/clock_balance.tcl``).

Run 041 ends here. Its build stays as it is; run 042 starts again from the
grid.
