RTL freeze and the outline it gives
===================================

The RTL is frozen at commit fbca7e2 (``rtl/``, and the tables that
``model/gen_tables.py`` writes into ``rtl/rxdsp_tables_pkg.sv``). The runs
since then (009 and 010, and the top's first pass to GDS) changed scripts,
constraints and sign-off settings, and called for no RTL change. The tile's
whole sign-off run passes on this RTL. From here an RTL change needs a
reason from a report, a review or a failing test.

Synthesized area at freeze
--------------------------

Figures from ``build/LEVEL/synth_stat.txt`` (Yosys, SS libraries) and the
floorplan stage, which swaps every flop for its scan twin and adds taps and
end caps before it sizes the outline.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lane_tile``
     - ``rxdsp`` (own logic)
   * - synthesized cells
     - 28,270
     - 19,869
   * - synthesized cell area
     - 3,542.2 um2
     - 3,709.8 um2
   * - cells after scan swap, with taps
     - 3,755.0 um2
     - 4,093.9 um2
   * - starting utilization target
     - 58%
     - 52%
   * - free core area that the target gives
     - 6,474 um2
     - 7,873 um2
   * - core area of the floorplan
     - 6,438.5 um2 (58.3%)
     - 7,877.8 um2 free of 63,198.4 (52.0%)
   * - outline
     - 61.776 x 110.16 um
     - 578.016 x 114.48 um (5.05:1)
   * - die area
     - 6,805.2 um2
     - 66,171.3 um2

The top's free core is its core less the eight tiles and the four SRAMs
with their 2.16 um halos. The outline follows from the derivation in
``doc/flow.rst`` with these areas, rounded to the 0.432 um grid that the
tile's sites and M4 and M5 tracks share with the top's. The die areas
above are the values for the ``die_area_um2`` goal of each level.
