# Seventh route ECO round of the top: the sixth round's script
# (flow/rxdsp.route_eco6.tcl) read unchanged but for its last line, on the
# sixth round's route (eco7/drt.odb), its extraction and its router report.
# Its reading of the extraction ahead of the SDC and the fifth round's
# steps stay; its own edits, which acted on run 044's database already and
# would act again (another delay buffer on the same clock gate, another
# tile clock buffer out), are replaced by three changes. Run 044's sign-off of
# the sixth round's layout failed on three slew pins and on 31 router
# violations around the sixth round's M3 keep-out in pair channel 1, and
# its flat timing on the stall path into tile 7 (-24.9 ps at SS).
#
# 1. The stall broadcast's east half. The stall register u_flow.run_next_reg
#    stands at the center (x 297 um), and its inverted output reaches the
#    tiles through one inverter (_17011_) beside pair 0 at x 84.6 um, 213 um
#    to the west, from which one chain of repeaters runs east to tile 7 at
#    x 534 um: the path into tile 7 crosses 663 um of the top, 213 um of it
#    twice. The buffer that drives the run_next pin of the first tile east
#    of the register (wire5876 on run 044, which also drives tiles 5 to 7
#    through repeater_1499 and repeater_1500) gets its input from a new
#    inverter of the same cell beside the register's first repeater
#    (repeater_source_6), instead of from the chain behind the west
#    inverter. Tiles 0 to 3 keep the west chain. On run 044's flat timing
#    the path into tile 7 spent 78.4 ps in the west inverter and 235.9 ps in
#    repeater_8 and the four repeaters from repeater_source_957 to
#    repeater_1498 before wire5876; a new inverter and the wire to it take
#    their place. The loads move to a faster path, so that hold repair may
#    act on them: the capture registers in the tiles are clocked earlier
#    than the stall register (488 ps against 541.6 ps at SS in that run),
#    which leaves them hold margin.
#
# 2. Pair channel 1. The sixth round's M3 keep-out over the VDD via stacks
#    of the channel's M5 strap (214.242 to 214.362 um by 97.09 to 101.09 um)
#    pushed the nets it covered against the VSS stacks beside it, and the
#    detailed route ended with 31 violations there. The keep-out is taken
#    out, and each signal net but the clock's with an M3 wire or a via to
#    M3 within 0.2 um of the channel's strap column (both supplies), from
#    1.2 um below the keep-out to 1.2 um above it (the span of the
#    violations), is routed again from its guide, besides the nets of the
#    router report, which the shared stage routes again anyway.
#
# A first attempt of this round also ran the detailed route a second time
# where the first left violations (13, all at the strap column of pair
# channel 1), with the wires of each net within 1 um of a violation on any
# layer removed: 401 nets, 3,316 violations at its start and 218 after 12
# iterations. That attempt was not used.
#
# The slew step of the earlier rounds acts on the extracted sixth round's
# route, which has three pins over the limit (_19465_/A at 323.1 ps and
# _19127_/A at 323.0 ps in run 044's sign-off).

set handle [open $::env(FLOW_DIR)/rxdsp.route_eco6.tcl]
set eco6_text [read $handle]
close $handle
set eco6_end [string last "source \$::env(FLOW_DIR)/route_eco.tcl" $eco6_text]
if {$eco6_end < 0 || [string trim [string range $eco6_text $eco6_end end]] ne "source \$::env(FLOW_DIR)/route_eco.tcl"} {
  error "eco7: rxdsp.route_eco6.tcl does not end by sourcing the shared stage"
}
eval [string range $eco6_text 0 [expr {$eco6_end - 1}]]

# The net's loads, in the order of the database
proc eco7_loads {net} {
  return [lsearch -all -inline -not -exact [$net getITerms] [eco6_driver $net]]
}

# From a net back through single buffers to the first other driver: the
# nets crossed, nearest first, and that driver's pin
proc eco7_back_chain {net} {
  set nets [list $net]
  while {1} {
    set driver [eco6_driver $net]
    if {$driver eq ""} {
      error "eco7: net [$net getName] has no driving cell"
    }
    set inst [$driver getInst]
    if {![string match BUF* [eco6_master $inst]]} {
      return [list $nets $driver]
    }
    set net [[$inst findITerm A] getNet]
    lappend nets $net
  }
}

# 1. The east half of the stall broadcast behind its own inverter
proc split_stall_broadcast {} {
  set block [ord::get_db_block]
  set register [$block findInst u_flow.run_next_reg]
  if {$register eq "NULL"} {
    error "eco7: no stall register u_flow.run_next_reg"
  }
  set register_x [lindex [pin_centre [$register findITerm QN]] 0]
  # Each tile's chain back from its run_next pin to the broadcast's inverter
  set chains {}
  set inverter ""
  foreach tile [eco3_tile_insts] {
    lassign [eco7_back_chain [[$tile findITerm run_next] getNet]] nets driver
    set cell [$driver getInst]
    if {![string match INV* [eco6_master $cell]]} {
      error "eco7: [$tile getName]/run_next is driven through buffers by [$cell getName] ([eco6_master $cell]), not an inverter"
    }
    if {$inverter ne "" && $cell ne $inverter} {
      error "eco7: the tiles' run_next pins reach two inverters, [$inverter getName] and [$cell getName]"
    }
    set inverter $cell
    dict set chains $tile $nets
  }
  # Back from the inverter to the register, through its repeaters
  lassign [eco7_back_chain [[$inverter findITerm A] getNet]] source_nets source
  if {[$source getInst] ne $register} {
    error "eco7: the broadcast's inverter [$inverter getName] is driven by [[$source getInst] getName], not the stall register"
  }
  # The net of the register's first repeater, or its own net
  set source_net [lindex $source_nets end]
  if {[llength $source_nets] > 1} {
    set source_net [lindex $source_nets end-1]
  }
  set inverter_x [lindex [pin_centre [$inverter findITerm Y]] 0]
  set side [expr {$register_x > $inverter_x ? 1 : -1}]
  if {abs($register_x - $inverter_x) < [ord::microns_to_dbu 100]} {
    puts "eco7: the broadcast's inverter [$inverter getName] stands within 100 um of the stall register, left as it is"
    return
  }
  # The tiles beyond the register, seen from the inverter
  set far {}
  set near {}
  foreach tile [dict keys $chains] {
    set x [lindex [pin_centre [$tile findITerm run_next]] 0]
    if {($x - $register_x) * $side > 0} {
      lappend far [list $x $tile]
    } else {
      lappend near $tile
    }
  }
  if {![llength $far]} {
    puts "eco7: no tile beyond the stall register, the broadcast left as it is"
    return
  }
  set far [lsort -integer -index 0 [expr {$side > 0 ? "-increasing" : "-decreasing"}] $far]
  set first [lindex $far 0 1]
  set head_net [[$first findITerm run_next] getNet]
  set head [[eco6_driver $head_net] getInst]
  if {![string match BUF* [eco6_master $head]]} {
    error "eco7: [$first getName]/run_next is driven by [$head getName] ([eco6_master $head]), not a buffer"
  }
  foreach entry $far {
    set tile [lindex $entry 1]
    if {[lsearch -exact [dict get $chains $tile] $head_net] < 0} {
      error "eco7: [$tile getName] is not behind [$head getName]"
    }
  }
  foreach tile $near {
    if {[lsearch -exact [dict get $chains $tile] $head_net] >= 0} {
      error "eco7: [$tile getName], on the inverter's side of the stall register, is behind [$head getName]"
    }
  }
  set head_pin [$head findITerm A]
  set old_net [$head_pin getNet]
  set master [$inverter getMaster]
  set cell [odb::dbInst_create $block $master eco7_stall_east]
  set out_net [odb::dbNet_create $block eco7_stall_east_out]
  [$cell findITerm A] connect $source_net
  [$cell findITerm Y] connect $out_net
  $head_pin disconnect
  $head_pin connect $out_net
  lassign [pin_centre [eco6_driver $source_net]] x0 y0
  lassign [pin_centre $head_pin] x1 y1
  $cell setLocation [expr {($x0 + $x1) / 2 - [$master getWidth] / 2}] [expr {($y0 + $y1) / 2 - [$master getHeight] / 2}]
  $cell setPlacementStatus PLACED
  set names [lmap entry $far {[lindex $entry 1] getName}]
  puts "eco7: [$head getName] (ahead of [join $names {, }]) taken off [$old_net getName] onto eco7_stall_east\
    ([$master getName]) on [$source_net getName] beside the stall register, in place of [$inverter getName]\
    at x [format %.1f [ord::dbu_to_microns $inverter_x]] um"
}

# The fifth round's steps, then the split; the slew step and the estimates
# read after them see it
proc balance_tile_clocks {} {
  eco5_balance_tile_clocks
  split_stall_broadcast
}

# Signal nets with a shape in any of the boxes (database units) on the
# given layers, or on any layer for "all" (a via counts on either of its
# layers), by name
proc eco7_nets_in_boxes {boxes layers} {
  set found {}
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $itr begin $wire
    set hit 0
    while {!$hit && [$itr getNextPath $path]} {
      while {!$hit && [$itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        set inside 0
        foreach box $boxes {
          lassign $box x0 y0 x1 y1
          if {[$shape xMax] > $x0 && [$shape xMin] < $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1} {
            set inside 1
            break
          }
        }
        if {!$inside} continue
        if {$layers eq "all"} {
          set hit 1
          break
        }
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set names [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
        } else {
          set names [list [[$shape getTechLayer] getName]]
        }
        foreach name $names {
          if {$name in $layers} {
            set hit 1
          }
        }
      }
    }
    if {$hit} {
      dict set found [$net getName] $net
    }
  }
  return $found
}

# 2. The sixth round's keep-outs out, and the nets around them routed again
proc clear_strap_keepouts {} {
  set block [ord::get_db_block]
  set straps {}
  foreach supply {VDD VSS} {
    foreach swire [[$block findNet $supply] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
          lappend straps [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  set windows {}
  set removed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M3"} continue
    # A keep-out spans one strap's width exactly; the tiles' edge
    # obstructions on M3 do not
    set x0 [$box xMin]
    set x1 [$box xMax]
    if {[lsearch -exact $straps [list $x0 $x1]] < 0} continue
    set y0 [$box yMin]
    set y1 [$box yMax]
    # The strap column: every strap within 0.5 um of this one
    set reach [ord::microns_to_dbu 0.5]
    set low $x0
    set high $x1
    foreach strap $straps {
      lassign $strap sx0 sx1
      if {$sx1 >= $x0 - $reach && $sx0 <= $x1 + $reach} {
        set low [expr {min($low, $sx0)}]
        set high [expr {max($high, $sx1)}]
      }
    }
    set span [ord::microns_to_dbu 1.2]
    set margin [ord::microns_to_dbu 0.2]
    set window [list [expr {$low - $margin}] [expr {$y0 - $span}] [expr {$high + $margin}] [expr {$y1 + $span}]]
    puts "eco7: M3 keep-out [lmap v [list $x0 $y0 $x1 $y1] {ord::dbu_to_microns $v}] um taken out; nets on M3 in\
      [lmap v $window {ord::dbu_to_microns $v}] um routed again"
    odb::dbObstruction_destroy $obstruction
    incr removed
    lappend windows $window
  }
  if {!$removed} {
    puts "eco7: no M3 keep-out over a strap"
    return
  }
  set nets [eco7_nets_in_boxes $windows {M3}]
  # Clock nets keep their wires: no violation lies on one
  dict for {name net} $nets {
    if {[$net getSigType] eq "CLOCK"} {
      dict unset nets $name
    }
  }
  dict for {name net} $nets {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco7: [dict size $nets] nets routed again around the keep-outs: [lsort [dict keys $nets]]"
}
proc strap_via_keepouts {} {
  clear_strap_keepouts
}

source $::env(FLOW_DIR)/route_eco.tcl
