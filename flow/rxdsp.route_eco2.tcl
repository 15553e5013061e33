# Second route ECO round of the top: the shared stage (flow/route_eco.tcl)
# once more, on the first round's route (eco2/drt.odb), its extraction
# (eco2/drt.spef) and its router report (eco2/reports/drt_drc.rpt).
#
# The first round repairs the nets that it changes on placement estimates
# and routes them afterwards, so its route keeps small misses (run 031 at
# sign-off: setup -4.5 ps, hold -1.8 ps at FF, 37 slew misses). Here every
# routed net has its extracted parasitics, so repair works on the wires that
# sign-off reads, and only the few nets that it changes are estimated.
#
# Changes that only this round makes, by wrapping the commands that the
# shared stage calls:
#
# 1. The incremental global route ignores capacity (-infinite_cap), as in
#    the first round (flow/rxdsp.route_eco.tcl says why). Such a route can
#    leave a net's guides on two layers in neighbouring gcells, which the
#    detailed router refuses (DRT-0218, run 032). Before the detailed route,
#    each net that it will route has its guides checked for connection, and
#    a net whose guides fall apart gets a copy of each guide one layer up,
#    which joins guides that touch across two layers.
#
# 2. The first round's 23 nm V2 keep-outs beside the tiles are removed. At
#    the east edges the router flagged 24 legal cuts, 45 nm from the edge,
#    for their spacing to them, and at the west edges it put 11 cuts across
#    them all the same. In their place, an M3 keep-out covers the last M3
#    track west of each tile's west edge. That track's centre lies 27 nm
#    from the edge: an M3 wire there keeps its spacing to the tile's M3,
#    but a V2 cut on it puts its M2 enclosure 13 nm from the tile's M2, where
#    the wide obstruction needs 18 nm (a cut needs its centre 32 nm from the
#    edge). Each net with a wire or via on that track loses its wire and is
#    routed again from its guide.
#
# 3. The clock is left as the tree and the first round built it. Run 034
#    removed delay buffers at the root end of the chains that feed the
#    tiles' clock pins, to bring the pins closer in arrival (they lie 80 ps
#    apart at SS). That changed the pins of the spine nets clock_spine_pair1
#    and pair2, and their new route took 8.6 and 10.5 um of M2 and 14.6 and
#    29.8 um of M3 (before: under 1.5 um of each); the pins of tiles 2, 4
#    and 5 came out 16.5 to 42.0 ps later instead of earlier, and hold at
#    FF fell to -42.0 ps into tile 4.
#
# 4. Repair keeps margins for what this round's timing cannot see: hold to
#    10 ps (the shared stage asks for 5; on run 031 the stage read +2.8 ps
#    where sign-off read -1.8 ps on three stokes_data inputs) and setup to
#    5 ps. Slew and capacitance keep their bare limits: with 10% margins
#    (run 033) repair buffered 165 nets; 187 of the 303 nets around the
#    new buffers span more than 50 um over the tiles, with 87% of their
#    guides on M6 and M7, the only free layers there, and the detailed
#    router stalled at 3,408 violations after 11 passes.

rename global_route shared_global_route
proc global_route {args} {
  if {"-start_incremental" in $args || "-end_incremental" in $args} {
    lappend args -infinite_cap
  }
  shared_global_route {*}$args
}

rename repair_timing shared_repair_timing
proc repair_timing {args} {
  set index [lsearch -exact $args -hold_margin]
  if {$index >= 0} {
    lset args [expr {$index + 1}] [expr {[lindex $args [expr {$index + 1}]] + 5}]
  }
  if {"-setup" in $args && "-setup_margin" ni $args} {
    lappend args -setup_margin 5
  }
  shared_repair_timing {*}$args
}

proc eco2_tiles {} {
  set tiles {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "lane_tile"} {
      lappend tiles $inst
    }
  }
  if {![llength $tiles]} {
    error "eco2: no lane_tile instance"
  }
  return $tiles
}

# The first round's V2 keep-outs: 23 nm wide, against a tile's edge
proc remove_round_one_keepouts {} {
  set block [ord::get_db_block]
  set width [ord::microns_to_dbu 0.023]
  set edges {}
  foreach inst [eco2_tiles] {
    set box [$inst getBBox]
    lappend edges [list [$box xMin] [$box yMin] [$box yMax]] [list [$box xMax] [$box yMin] [$box yMax]]
  }
  set removed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "V2" || [$box getDX] != $width} continue
    foreach edge $edges {
      lassign $edge x y0 y1
      if {([$box xMax] == $x || [$box xMin] == $x) && [$box yMin] == $y0 && [$box yMax] == $y1} {
        odb::dbObstruction_destroy $obstruction
        incr removed
        break
      }
    }
  }
  set expected [llength $edges]
  if {$removed != $expected} {
    error "eco2: removed $removed of the first round's $expected V2 keep-outs"
  }
  puts "eco2: removed the first round's $removed V2 keep-outs"
}

# M3 keep-outs over the track whose centre lies 27 to 32 nm west of a tile's
# west edge, and the signal nets whose wires or vias reach into them
proc west_edge_track_keepouts {} {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set layer [$tech findLayer M3]
  set tracks [[$block findTrackGrid $layer] getGridX]
  set lo [ord::microns_to_dbu 0.027]
  set hi [ord::microns_to_dbu 0.032]
  # The keep-out starts 4 nm west of the track's centre, so that a wire on
  # the track overlaps it and one on the next track (36 nm on) keeps clear
  set reach [ord::microns_to_dbu 0.004]
  set boxes {}
  foreach inst [eco2_tiles] {
    set box [$inst getBBox]
    set edge [$box xMin]
    set found 0
    foreach x $tracks {
      set distance [expr {$edge - $x}]
      if {$distance >= $lo && $distance < $hi} {
        set keepout [list [expr {$x - $reach}] [$box yMin] $edge [$box yMax]]
        odb::dbObstruction_create $block $layer {*}$keepout
        lappend boxes $keepout
        incr found
      }
    }
    if {$found != 1} {
      error "eco2: $found M3 tracks 27 to 32 nm west of [$inst getName]"
    }
  }
  set crossing {}
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $itr begin $wire
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL" || "M3" ni [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]} continue
        } elseif {[[$shape getTechLayer] getName] ne "M3"} {
          continue
        }
        foreach keepout $boxes {
          lassign $keepout x0 y0 x1 y1
          if {[$shape xMax] > $x0 && [$shape xMin] < $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1} {
            dict set crossing [$net getName] $net
          }
        }
      }
    }
  }
  dict for {name net} $crossing {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco2: [llength $boxes] M3 keep-outs at the tiles' west edges, [dict size $crossing] nets on them routed again: [lsort [dict keys $crossing]]"
}

# Groups of a net's guides that join: on one layer where they meet or touch
# along an edge, and across two adjacent layers where they overlap
proc guide_groups {guides} {
  set count [llength $guides]
  set parent {}
  for {set i 0} {$i < $count} {incr i} {
    lappend parent $i
  }
  set records {}
  foreach guide $guides {
    set box [$guide getBox]
    lappend records [list [[$guide getLayer] getRoutingLevel] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $records $i] li ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $records $j] lj bx0 by0 bx1 by1
      set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
      set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
      if {$li == $lj} {
        set joined [expr {$dx >= 0 && $dy >= 0 && ($dx > 0 || $dy > 0)}]
      } elseif {abs($li - $lj) == 1} {
        set joined [expr {$dx > 0 && $dy > 0}]
      } else {
        set joined 0
      }
      if {!$joined} continue
      set a $i
      while {[lindex $parent $a] != $a} {set a [lindex $parent $a]}
      set b $j
      while {[lindex $parent $b] != $b} {set b [lindex $parent $b]}
      if {$a != $b} {
        lset parent $b $a
      }
    }
  }
  set roots {}
  for {set i 0} {$i < $count} {incr i} {
    set a $i
    while {[lindex $parent $a] != $a} {set a [lindex $parent $a]}
    dict set roots $a 1
  }
  return [dict size $roots]
}

proc join_split_guides {} {
  set tech [ord::get_db_tech]
  set top [[$tech findLayer $::env(TOP_LAYER)] getRoutingLevel]
  set checked 0
  set mended {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    set guides [$net getGuides]
    if {[llength $guides] < 2} continue
    incr checked
    if {[guide_groups $guides] == 1} continue
    foreach guide $guides {
      set level [[$guide getLayer] getRoutingLevel]
      if {$level >= $top} continue
      set layer [$tech findRoutingLayer [expr {$level + 1}]]
      odb::dbGuide_create $net $layer $layer [$guide getBox] 0
    }
    set groups [guide_groups [$net getGuides]]
    if {$groups != 1} {
      error "eco2: the guides of [$net getName] stay in $groups groups after copying them one layer up"
    }
    lappend mended [$net getName]
  }
  puts "eco2: guides of $checked nets to route checked, [llength $mended] joined by copies one layer up: $mended"
}

rename detailed_route shared_detailed_route
set ::eco2_prepared 0
proc detailed_route {args} {
  if {!$::eco2_prepared} {
    remove_round_one_keepouts
    west_edge_track_keepouts
    set ::eco2_prepared 1
  }
  join_split_guides
  shared_detailed_route {*}$args
}

source $::env(FLOW_DIR)/route_eco.tcl
