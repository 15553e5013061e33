Top: why the route ECO stage's detailed route crashed
=====================================================

Runs 020, 022, 024 and 026 all saw the route ECO stage's detailed router
find hundreds of thousands of violations in its first pass on the top's
routed database, and run 022's crashed with a segmentation fault. A plain
detailed route of the same database read back stayed near 200 (run 025),
so the cause lay in what the stage did in its own session before the
route.

Diagnosis
---------

The stage extracted the routed database with OpenRCX at its start, for
the timing figures that decide the repair. OpenRCX builds its resistance
segments from the routed wires and reorders them in memory as it does so,
and the detailed router reads the routed nets from that same memory. How
the reordered wires differ was not examined. The test below shows that
the extraction alone is enough: run 022's unchanged ``drt.odb`` was read,
extracted and routed in one session (no repair, no new cells, no wire
removed):

.. list-table::
   :header-rows: 1

   * - Session
     - Violations at 30% of the first pass
   * - read, detailed route (run 025)
     - 212
   * - read, extract, detailed route (this run)
     - 847,158
   * - route ECO stage of run 022 (repair, then route)
     - 805,172

Fix
---

Extraction of the detailed route is now a stage of its own
(``flow/extract.tcl``, writing ``drt.spef``), and the route ECO stage
reads that SPEF instead of extracting. It still extracts once more after
it has written ``route.odb``, for its figures after repair.

With that, the route ECO stage on run 022's route repaired as before (641
cells added, 1,412 nets to route again) and its detailed route ran as a
normal one:

.. list-table::
   :header-rows: 1

   * - First passes
     - Run 022's detailed route
     - Route ECO stage on it
   * - violations at 30% of the first pass
     - 4,564
     - 4,404
   * - after the first pass
     - 16,553
     - 16,570
   * - after the second pass
     - 4,964
     - 3,795

The ECO run was stopped in its third pass, to give its threads to run
028, whose own route ECO stage is the first to run to the end. The first
pass counts every marker in the windows that it visits, the routed wires'
too, which is why it comes close to a full route's count although only
the 1,412 nets are routed again.
