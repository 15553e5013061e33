# Via keep-outs beside the lane tiles
# The tile's view obstructs M1 to M4 over its whole area, and the kit sets
# USEMINSPACING OBS OFF, so the M4 obstruction counts as wide metal and needs
# 72 nm of spacing. A V3 or V4 cut then needs its centre at least 136 or
# 133 nm from a tile edge, or the 84 nm minimum-area M4 landing of its stack
# can reach into that spacing. A V2 cut needs 32 nm, or its M2 enclosure sits
# within 18 nm of the tile's M2. The router reached all three from the
# channels' edge rows and did not clear them in 16 iterations, so we take
# those cuts away on both vertical edges of every tile.
set tech [ord::get_db_tech]
set block [ord::get_db_block]

# Layer, closest cut centre, cut half width, cut spacing to an obstruction
# The router keeps the cut spacing from the keep-out as well, so the
# keep-out is narrower than the distance by the last two.
set keepouts {
  V2 0.032 0.009 0.018
  V3 0.136 0.009 0.034
  V4 0.133 0.012 0.034
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lane_tile"} continue
  set box [$inst getBBox]
  foreach {name centre half spacing} $keepouts {
    set layer [$tech findLayer $name]
    set width [ord::microns_to_dbu [expr {$centre - $half - $spacing}]]
    odb::dbObstruction_create $block $layer [expr {[$box xMin] - $width}] [$box yMin] [$box xMin] [$box yMax]
    odb::dbObstruction_create $block $layer [$box xMax] [$box yMin] [expr {[$box xMax] + $width}] [$box yMax]
  }
}

# The planned chains' nets, held from repair since the floorplan, go back to
# repair here, whose estimates read the routed layers
source $::env(FLOW_DIR)/rxdsp.repeaters.tcl
hold_planned_nets 0
