# Route ECO stage of the top: the shared stage (flow/route_eco.tcl) with two
# changes that only the top needs, made by wrapping two commands.
#
# 1. The incremental global route ignores capacity (-infinite_cap).
#    The stage takes the wires of the nets it changed apart after the global
#    router has read the design, so the router still counts those old wires
#    as used tracks when it routes the same nets again. Over the tiles only
#    M6 and M7 are free, and there the nets' own old tracks are the only
#    room, so in run 030 the changed nets and those that the global router
#    moved to make room came back round the tiles' ends: 15 nets grew to 1.5
#    to 2.8 times their extracted capacitance. With capacity ignored, the
#    changed nets take their shortest guides (the macros' blockages still
#    hold), and the detailed router settles the few tracks they share.
#
# 2. A V2 keep-out wide enough that a V2 cut on the last M3 track beside a
#    tile overlaps it. The global-route stage's V2 keep-out
#    (flow/rxdsp.route_blockages.tcl) is 5 nm wide and relies on the router
#    keeping the cut spacing from it. In run 030 the router left such cuts
#    on the M3 track 27 nm from the west edges of tiles 3 and 7 (6 V2 cut
#    spacing and 6 M2 spacing violations at sign-off), with each cut's M2
#    enclosure 13 nm from the tile's M2, where 18 nm are needed. A cut needs
#    its centre 32 nm from the edge: the keep-out here reaches 23 nm, one
#    cut half width less, so that any closer cut overlaps it. The nets in the
#    router's report are routed again in this stage, so the new keep-out
#    applies to them.

rename global_route shared_global_route
proc global_route {args} {
  if {"-start_incremental" in $args || "-end_incremental" in $args} {
    lappend args -infinite_cap
  }
  shared_global_route {*}$args
}

proc tile_edge_via_keepouts {} {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set layer [$tech findLayer V2]
  # Closest cut centre less the cut's half width, in um
  set width [ord::microns_to_dbu [expr {0.032 - 0.009}]]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "lane_tile"} continue
    set box [$inst getBBox]
    odb::dbObstruction_create $block $layer [expr {[$box xMin] - $width}] [$box yMin] [$box xMin] [$box yMax]
    odb::dbObstruction_create $block $layer [$box xMax] [$box yMin] [expr {[$box xMax] + $width}] [$box yMax]
    incr count 2
  }
  if {$count == 0} {
    error "eco: no lane_tile instance for the V2 keep-outs"
  }
  puts "eco: $count V2 keep-outs of [ord::dbu_to_microns $width] um beside the tiles"
}

rename detailed_route shared_detailed_route
set ::tile_edge_keepouts_made 0
proc detailed_route {args} {
  if {!$::tile_edge_keepouts_made} {
    tile_edge_via_keepouts
    set ::tile_edge_keepouts_made 1
  }
  shared_detailed_route {*}$args
}

source $::env(FLOW_DIR)/route_eco.tcl
