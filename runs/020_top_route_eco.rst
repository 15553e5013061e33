Top route ECO on the run-017 route
==================================

The cleanup stage is replaced by a route ECO stage (``flow/route_eco.tcl``)
that reads ``drt.odb``, times it on extracted parasitics at SS and FF, and
repairs slack, slew and router violations before writing ``route.odb``.
This run tried it on the top's run-017 route (16 router iterations, 17
violations left) and on the tile's signed-off route, with 6 threads.

Tile
----

The tile has nothing to repair, so ``route.odb`` is a byte copy of
``drt.odb`` (``cmp`` finds no difference) and its later stamps hold. The
stage took 30 s and 1.0 GB::

    eco: before ss setup wns 46.2 tns 0.0
    eco: before ff hold wns 4.3 tns 0.0
    eco: before max slew violations 0
    eco: before router violations 0 on 0 nets
    eco: nothing to repair, route.odb is drt.odb

Top
---

The flow's figures on the extracted route equal those of the partial
sign-off of run 017 (setup -187.8 ps at SS, hold -40.3 ps at FF)::

    eco: before ss setup wns -187.8 tns -2311.7
    eco: before ss hold wns -37.8 tns -1951.1
    eco: before ff hold wns -40.3 tns -3302.9
    eco: before ff shift hold wns -17.8 tns -17.8
    eco: before max slew violations 539
    eco: before router violations 17 on 13 nets

Repair closed setup with little change, mostly by Vt swaps on pair sum 1
(+0.3 ps), and hold with 64 buffers (+5.0 ps), in its own estimate
(extracted wires, placement estimates on the changed nets)::

    [INFO RSZ-0038] Inserted 291 buffers in 230 nets.
    [INFO RSZ-0051] Resized 18 instances: 2 up, 0 up match, 0 down, 16 VT
    [INFO RSZ-0032] Inserted 64 hold buffers.
    eco: 875 cells added, 63 resized, 0 removed, 1 moved

Three faults were met on the way and fixed in the script.
``estimate_parasitics -global_routing`` on the guides that the router saved
misses pins (620 EST-0026 warnings), and ``repair_design`` then stopped with
RSZ-0074, so the changed nets get placement estimates. With the unchanged
cells locked, 45 slew buffers over the tiles found no site within the
top's 35 um (DPL-0036), and freeing the neighbours still left 42. The
buffers may now go to any free site while the other cells stay locked,
which placed all 941 with a largest move of 95.5 um.
``sta::max_fanout_violation_count`` crashes the tool (signal 11), so the
stage counts slew and capacitance only.

The incremental global route of the 1,799 nets then took about 15 minutes
on one thread. The detailed router's first pass had reached 20% after
4 minutes 50 s and 19.6 GB (20.5 GB a moment later), against a budget of
about 18 GB on this machine, so the run was stopped there::

    [INFO DRT-0195] Start 0th optimization iteration.
        elapsed time = 00:04:50, memory = 19623.36 (MB).

No ``route.odb`` was written, and setup, hold, slew and router figures
after the ECO are not measured. A trial with no global-route layer
reserve during the ECO was stopped inside the incremental global route
after 7 minutes, so that setting is not judged either.

Next
----

The router's first pass over a routed top costs about as much memory as
the original route (22.6 GB at 12 threads in run 017). It needs a machine
slot with more memory, or far fewer rerouted nets: most of the 875 cells
are slew buffers on the long M6 and M7 wires, which the floorplan's
planned repeaters were meant to make unnecessary.
