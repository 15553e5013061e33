Run 042: the top with two via stacks on the mid-height VSS strap
================================================================

Run 042 is ``make signoff`` at 14 threads, started on commit e25cdf3 and
continued on 4e0da18 and 469ccfb, which change only the route ECO stage
(below), so the stages before it are e25cdf3's. The flow is
run 041's with one change in the top's grid (``flow/rxdsp.pdn.tcl``): the
VSS strap of the mid-height M8 pair has two filled stacks over each tile
strap, one above the other, instead of one (``doc/plan.rst``, Via
stacks). The tile and the top's floorplan are run 041's, byte for byte,
so the run starts at the top's grid stage. The tile's sign-off
configuration reads the new grid's 88 VSS sites.

Grid
----

.. code-block:: text

   pdn: 264 M6 pads over the filled stacks
   pdn: 6688 stack vias and pads removed over the tiles, 792 filled at mid-height

Global route
------------

.. code-block:: text

   M6             1810137        692151           38.24%             0 /  0 /  0
   M7             1809144        153775            8.50%             0 /  0 /  0
   Total          4852432       1269644           26.17%             0 /  0 /  0
   worst slack max -5.7
   worst slack min -32.1
   tns max -6.4

.. list-table::
   :header-rows: 1

   * - At global route
     - Run 039
     - Run 041
     - Run 042
   * - overflow
     - 0
     - 0
     - 0
   * - setup WNS / TNS at SS
     - -18.6 / -35.4 ps
     - -28.6 / -35.7 ps
     - -5.7 / -6.4 ps
   * - hold WNS
     - -33.6 ps
     - -42.1 ps
     - -32.1 ps
   * - cells without taps
     - 27,293
     - 27,152
     - 27,130

The clock spine's west nets keep their band this time. Global-route guides
by layer (``clock_spine_*``):

.. list-table::
   :header-rows: 1

   * - Net
     - Run 041
     - Run 042
   * - ``clock_spine_west_arm_net``
     - M6 137, M7 68 um
     - M6 134, M5 18, M7 6 um
   * - ``clock_spine_pair0_net``
     - M4 72, M5 56, M7 40, M6 15 um
     - M6 78, M5 46, M7 41, M4 10 um

Run 039's were M6 138 um and M6 79, M7 44, M5 47, M4 10 um. So in this
run the spine's route is run 039's again, by the order in which the
global router settled the nets rather than by anything that holds it
there. Setup is within 5% of the period, and the detailed route started.

Detailed route
--------------

The detailed route (16 iterations, 2,731 s) ended with 26 violations on 6
nets. Its extraction, as the first route ECO round reads it:

.. code-block:: text

   eco: before ss setup wns -94.0 tns -532.7
   eco: before ss hold wns -9.1 tns -22.5
   eco: before ff setup wns 105.2 tns 0.0
   eco: before ff hold wns -32.0 tns -5421.9
   eco: before ss shift hold wns 7.7 tns 0.0
   eco: before ff shift hold wns -2.9 tns -2.9
   eco: before max slew violations 351
   eco: before router violations 26 on 6 nets

Hold at FF misses on 293 endpoints, 256 of them the input ports
``stokes_data`` into ``u_ingress.port_data`` (-5,253.9 ps). The spine's
wires took the same layers as in run 039, but its west nets came out
slower after extraction: ``clock_spine_west`` switches in 62.6 ps (run
039: 52.4 ps) into 40.6 fF (31.2 fF), and the first delay buffer after
``clock_spine_pair0``, at the end of that net's 72 um wire, in 57.6 ps
(39.6 ps). The west tap's registers stand at 332.9 ps at FF against a mean
of 311.8 ps (run 039: 298.5 and 298.3 ps). So the branch balance of the
tree stage, made on placement estimates, does not hold on the routed
wires even when the global route keeps the spine's band.

First route ECO round
---------------------

On commit e25cdf3 the round stopped three times (once for each make target
that needs it) at setup repair's first move:

.. code-block:: text

          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -92.723 |   -12803.0 |     -480.4 |     17 | u_half_sum_west.half_sum\[109\]_reg/D
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The move sequence starts with ``UnbufferMove``. Taking out a buffer joins
two nets, and the incremental global route then finds no segment of the
joined net at the moved pin. Commit 4e0da18 gives the stage's setup repair
``-skip_buffer_removal``. With that, the round added 520 cells, 412 of them
hold buffers, and had 1,203 nets to route again, about the size of run
041's round that did not converge. It was stopped before its detailed
route finished, and commit 469ccfb balances the clock branches again on
the extracted wires before repair (``doc/flow.rst``). A scratch session on
this route's extraction read:

.. code-block:: text

   clock balance: _30191_/CLK 63.1 ps late, 4 of its 8 delay buffers removed
   clock balance: clock_tap_pair0/A 32.1 ps late, 2 of its 13 delay buffers removed
   clock balance: _30190_/CLK 49.9 ps late, 3 of its 7 delay buffers removed
   clock balance: clock_tap_pair1/A 43.2 ps late, 3 of its 13 delay buffers removed
   clock balance: _30189_/CLK 31.0 ps late, 2 of its 8 delay buffers removed
   clock balance: clock_tap_pair3/A 22.7 ps late, 2 of its 13 delay buffers removed
   clock balance: clock_tap_west/A 29.5 ps late, 2 of its 8 delay buffers removed
   clock balance: _30172_/CLK 23.2 ps late, 2 of its 14 delay buffers removed
   clock balance: median branch 519.6 ps, latest 582.7 ps, 20 delay buffers removed
   after ss max wns -57.5 tns -231.9
   after ss min wns -10.0 tns -59.0
   after ff max wns 114.5 tns 0.0
   after ff min wns -12.7 tns -90.3

The round on 469ccfb then repaired from setup -57.5 ps at SS and hold
-12.7 ps at FF, and added 231 cells (121 hold buffers, 69 BUFx6f and 37
BUFx16f slew and setup buffers) with 20 delay buffers removed, routing 582
nets again, the size of run 031's round (219 cells, 587 nets).

Its detailed route stopped once with DRT-1231 on two scan-enable pins of
``u_ingress.entry`` registers that the round had not touched, as runs 040
and 041 had on the same pins. The stage then removed those nets' wires and
routed again, and the second attempt started at 25,033 violations and had
12,244 after its second iteration, mostly M6 shorts (2,693), as run 041's
round had. Runs 040, 041 and 042 all stopped so once and all stalled;
run 031's round had no such stop and went from 9,986 to 60. One
explanation was that the failed attempt leaves its partial routes of the
nets to route again in the database for the second to start from. Commit 7f9f484
removed the wires of all the nets to route again as well as those of the
DRT-1231 nets before the second attempt, and the round was started again
on it. The second attempt then began at 25,033 violations again, the
same count, so the failed attempt's routes were not the cause, and the
change was reverted. The first attempt itself stood at 20,085 violations
at 90% of its first iteration, where run 031's ended its first iteration
at 9,986. Why the rounds of runs 040 to 042 start so much higher than
run 031's, with the same stage script and about the same number of nets
in run 042, has not been found.

The first iteration's violations by layer against run 031's round (same
script, 587 nets):

.. list-table::
   :header-rows: 1

   * - First iteration
     - Run 031
     - Run 042
   * - M2 shorts / eolKeepOut / recheck
     - 245 / 222 / 26
     - 1,198 / 2,346 / 1,189
   * - M3 shorts / metal spacing / recheck
     - 858 / 211 / 29
     - 1,450 / 1,222 / 963
   * - M6 shorts
     - 2,769
     - 3,740
   * - V6 cut spacing (table)
     - 925
     - 972

M6 shorts over the tiles stand at about the same count in both, and run
031's router cleared them in the following iterations, while run 041's
round kept 2,864 after its sixth and run 042's 2,693 after its second. The
extra violations on M1 to M3 point at the cells that the round placed or
moved, since the round's new nets reach their pins there; where they lie
has not been mapped, because the router's report is written only when the
route ends.

To map them, the same round was run again in a scratch folder with the
detailed route stopped after three iterations (the stage's script with
``-droute_end_iter 2``), which writes the router's report: 12,027
violations. By place (centre of each marker):

.. list-table::
   :header-rows: 1

   * - Where
     - Violations
   * - over tiles 2, 3 and 4
     - 1,262, 2,419 and 1,002
   * - channels and regions between 200 and 380 um (centre)
     - about 4,500
   * - over tiles 0, 1, 5, 6 and 7
     - 23, 86, 230, 122 and 11
   * - y from 80 um to the north edge (114 um)
     - 8,580
   * - y below 80 um
     - 3,447

Most lie over the centre tiles' upper half and in the north channel, where
the broadcast, metric and pair-sum buses cross, on M6 (2,661 shorts) and
on M2 to M5 next to them. That is where run 040's round failed too. The
round's 106 BUFx16f and BUFx6f buffers, most of them from slew repair,
split long nets, and their new nets take guides that ignore capacity.
Whether those nets are the ones that collide there has not been checked. Which nets
collide, and why run 031's round cleared the same kind of shorts, is the
next thing to find.
