# Floorplan and scan targets of a placed or stitched database
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "unset"}]
set failures 0

# Every item prints one line. An item whose script raises an error could not
# be measured, and counts as a failure.
proc item {name limit script} {
  if {[catch {uplevel #0 $script} result]} {
    puts "FAIL $name unmeasured $limit ([string map {\n { }} $result])"
    incr ::failures
    return
  }
  lassign $result ok figure details
  if {$ok} {
    puts "PASS $name $figure"
  } else {
    puts "FAIL $name $figure $limit"
    foreach line [lrange $details 0 4] {
      puts "  $line"
    }
    if {[llength $details] > 5} {
      puts "  ... [expr {[llength $details] - 5}] more"
    }
    incr ::failures
  }
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

if {[catch {read_db $::env(DB)} message]} {
  puts "FAIL database unmeasured $::env(DB) ($message)"
  exit 1
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]

# Level targets
set targets {
  lane_tile {utilization 58 top_layer M5 chains 4}
  rxdsp {utilization 52 top_layer M7 chains 16}
}
if {![dict exists $targets $level]} {
  puts "FAIL level unmeasured lane_tile|rxdsp (no targets for $level)"
  exit 1
}
set spec [dict get $targets $level]

# Starting utilization
#
# Measured on the floorplan database, after the scan flop swap and the tap
# cells and before any repair buffer. The cells are every standard cell
# instance, taps and end caps included. At the top the area they may use is
# the core less the tiles, the SRAMs and the SRAM halo blockages, so the
# macros count in neither figure. The outline moves in 0.432 um steps, and
# one step moves the tile's figure by 0.4 points and the top's by 0.3, so we
# allow one point either way.
set utilization_limit [format "%d+-1%%" [dict get $spec utilization]]
item utilization $utilization_limit {
  if {[info exists ::env(FLOORPLAN_DB)]} {
    set floorplan_path $::env(FLOORPLAN_DB)
  } else {
    set floorplan_path [file join [file dirname $::env(DB)] floorplan.odb]
  }
  set floorplan_db [odb::dbDatabase_create]
  if {![file readable $floorplan_path] || [catch {odb::read_db $floorplan_db $floorplan_path}]} {
    error "cannot read $floorplan_path"
  }
  set floorplan_block [[$floorplan_db getChip] getBlock]
  set floorplan_core [$floorplan_block getCoreArea]
  set cell_area 0.0
  set covered {}
  foreach inst [$floorplan_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend covered [$inst getBBox]
    } else {
      set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  foreach blockage [$floorplan_block getBlockages] {
    lappend covered [$blockage getBBox]
  }
  if {$cell_area == 0} {
    error "no standard cells in $floorplan_path"
  }

  # Union of macros and halos inside the core, on a grid of their edges
  set xs [list [$floorplan_core xMin] [$floorplan_core xMax]]
  set ys [list [$floorplan_core yMin] [$floorplan_core yMax]]
  foreach box $covered {
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set covered_area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x [lindex $xs $i]
    set next_x [lindex $xs $i+1]
    if {$x < [$floorplan_core xMin] || $next_x > [$floorplan_core xMax]} continue
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set y [lindex $ys $j]
      set next_y [lindex $ys $j+1]
      if {$y < [$floorplan_core yMin] || $next_y > [$floorplan_core yMax]} continue
      foreach box $covered {
        if {$x >= [$box xMin] && $next_x <= [$box xMax] && $y >= [$box yMin] && $next_y <= [$box yMax]} {
          set covered_area [expr {$covered_area + [um [expr {$next_x - $x}]] * [um [expr {$next_y - $y}]]}]
          break
        }
      }
    }
  }
  set free_area [expr {[um [$floorplan_core dx]] * [um [$floorplan_core dy]] - $covered_area}]
  set utilization [expr {100.0 * $cell_area / $free_area}]
  list [expr {abs($utilization - [dict get $spec utilization]) <= 1.0}] [format "%.1f%%" $utilization] \
    [list [format "cells %.1f um2 over %.1f um2" $cell_area $free_area]]
}

# Outline
#
# The height is the tile's and the width follows from the region and channel
# sizes with the planned repeaters, so the ratio is held to 5.0 within 0.25,
# as in the targets script (about 29 um of width at the top).
if {$level eq "rxdsp"} {
  item outline "5.00+-0.25" {
    set aspect [expr {double([$die dx]) / [$die dy]}]
    list [expr {abs($aspect - 5.0) <= 0.25}] [format "%.3f" $aspect] \
      [list [format "die %.3f x %.3f um" [um [$die dx]] [um [$die dy]]]]
  }
}

# Macro rows at the top
if {$level eq "rxdsp"} {
  set tiles {}
  set srams {}
  foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
      lane_tile {
        if {[regexp {^g_tile\[(\d+)\]\.u_tile$} [plain_name $inst] -> lane]} {
          lappend tiles [list $lane $inst]
        } else {
          lappend tiles [list -1 $inst]
        }
      }
      fakeregfile_32x46 {
        lappend srams $inst
      }
    }
  }
  set tiles [lsort -integer -index 0 $tiles]

  item tile_row "8 tiles from core bottom to core top" {
    set details {}
    foreach tile $tiles {
      set box [[lindex $tile 1] getBBox]
      if {[$box yMin] != [$core yMin] || [$box yMax] != [$core yMax]} {
        lappend details "[plain_name [lindex $tile 1]] spans [um [$box yMin]] to [um [$box yMax]] um"
      }
    }
    set lanes [lmap tile $tiles {lindex $tile 0}]
    if {$lanes ne {0 1 2 3 4 5 6 7}} {
      lappend details "tile lanes are {$lanes}"
    }
    list [expr {![llength $details]}] [llength $tiles] $details
  }

  item tile_orientation "R0" {
    set details {}
    foreach tile $tiles {
      if {[[lindex $tile 1] getOrient] ne "R0"} {
        lappend details "[plain_name [lindex $tile 1]] is [[lindex $tile 1] getOrient]"
      }
    }
    list [expr {[llength $tiles] == 8 && ![llength $details]}] "[expr {[llength $tiles] - [llength $details]}]/8_R0" $details
  }

  item tile_order "lane 0 to 7 west to east" {
    set details {}
    for {set lane 1} {$lane < [llength $tiles]} {incr lane} {
      set west [lindex $tiles $lane-1 1]
      set east [lindex $tiles $lane 1]
      if {[[$east getBBox] xMin] < [[$west getBBox] xMax]} {
        lappend details "[plain_name $east] is not east of [plain_name $west]"
      }
    }
    list [expr {[llength $tiles] == 8 && ![llength $details]}] \
      [expr {[llength $details] ? "out_of_order" : "in_order"}] $details
  }

  # Tiles 3 and 4 enclose the center region, which is not a plain channel
  item channels "<=12um" {
    set widest 0
    set details {}
    foreach lane {1 2 3 5 6 7} {
      set gap [expr {[[[lindex $tiles $lane 1] getBBox] xMin] - [[[lindex $tiles $lane-1 1] getBBox] xMax]}]
      set widest [expr {max($widest, $gap)}]
      if {$gap > [ord::microns_to_dbu 12] || $gap < 0} {
        lappend details "tiles [expr {$lane - 1}] and $lane: [um $gap] um"
      }
    }
    list [expr {[llength $tiles] == 8 && ![llength $details]}] "[um $widest]um" $details
  }

  # Center region, between tiles 3 and 4
  set center_west NULL
  set center_east NULL
  if {[llength $tiles] == 8} {
    set center_west [[[lindex $tiles 3 1] getBBox] xMax]
    set center_east [[[lindex $tiles 4 1] getBBox] xMin]
  }
  set srams [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $srams]

  item sram_column "4 in one column between tiles 3 and 4, on the center line" {
    set details {}
    set die_center [expr {([$die xMin] + [$die xMax]) / 2}]
    foreach sram $srams {
      set box [$sram getBBox]
      if {[$box xMin] != [[[lindex $srams 0] getBBox] xMin]} {
        lappend details "[plain_name $sram] is out of the column"
      }
      if {[$box xMin] < $center_west || [$box xMax] > $center_east} {
        lappend details "[plain_name $sram] leaves the center region"
      }
      if {[$box xMin] > $die_center || [$box xMax] < $die_center} {
        lappend details "[plain_name $sram] is off the center line"
      }
    }
    list [expr {[llength $srams] == 4 && ![llength $details]}] [llength $srams] $details
  }

  # The SRAM pins lie on one vertical edge (west in R0, east in MY), and all
  # four SRAMs share one orientation. The cells on their signal nets (clock
  # and tie nets left out) must lie mostly on the pin side.
  item sram_orientation "one orientation, pins facing their logic" {
    set details {}
    set fractions {}
    set orientations [lsort -unique [lmap sram $srams {$sram getOrient}]]
    if {[llength $orientations] > 1} {
      lappend details "orientations [join $orientations {, }]"
    }
    foreach sram $srams {
      if {[$sram getOrient] ni {R0 MY}} {
        lappend details "[plain_name $sram] is [$sram getOrient], with its pins off a vertical edge"
      }
      set box [$sram getBBox]
      set middle [expr {([$box xMin] + [$box xMax]) / 2}]
      set pin_x 0
      set pin_count 0
      set cells [dict create]
      foreach iterm [$sram getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
        set pin_box [$iterm getBBox]
        set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2}]
        incr pin_count
        set tied 0
        foreach other [[$iterm getNet] getITerms] {
          if {[string match TIE* [[[$other getInst] getMaster] getName]]} {
            set tied 1
          }
        }
        if {$tied} continue
        foreach other [[$iterm getNet] getITerms] {
          set inst [$other getInst]
          if {![[$inst getMaster] isBlock]} {
            set cell_box [$inst getBBox]
            dict set cells $inst [expr {([$cell_box xMin] + [$cell_box xMax]) / 2}]
          }
        }
      }
      if {!$pin_count || ![dict size $cells]} {
        error "[plain_name $sram] has no connected signal pins"
      }
      set pins_west [expr {$pin_x / $pin_count < $middle}]
      set facing 0
      dict for {inst x} $cells {
        if {($x < $middle) == $pins_west} {
          incr facing
        }
      }
      lappend fractions [format "%.0f%%" [expr {100.0 * $facing / [dict size $cells]}]]
      if {2 * $facing <= [dict size $cells]} {
        lappend details [format "%s: pins %s, %d of %d connected cells on that side" [plain_name $sram] \
          [expr {$pins_west ? "west" : "east"}] $facing [dict size $cells]]
      }
    }
    list [expr {[llength $srams] == 4 && ![llength $details]}] [join $fractions ,] $details
  }

  item macros_in_core "inside the core" {
    set details {}
    set count 0
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      incr count
      set box [$inst getBBox]
      if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
          [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend details "[plain_name $inst] leaves the core"
      }
    }
    list [expr {$count == 12 && ![llength $details]}] "[expr {$count - [llength $details]}]/$count" $details
  }

  item macro_overlap "0" {
    set macros [concat [lmap tile $tiles {lindex $tile 1}] $srams]
    set details {}
    for {set i 0} {$i < [llength $macros]} {incr i} {
      for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
          lappend details "[plain_name [lindex $macros $i]] overlaps [plain_name [lindex $macros $j]]"
        }
      }
    }
    list [expr {![llength $details]}] [llength $details] $details
  }

  # The flow rings each SRAM with a soft placement blockage of 2.16 um
  item sram_halo "soft blockage 2.16um around each SRAM" {
    set halo [ord::microns_to_dbu 2.16]
    set details {}
    set held 0
    foreach sram $srams {
      set box [$sram getBBox]
      set found 0
      foreach blockage [$block getBlockages] {
        set ring [$blockage getBBox]
        if {[$blockage isSoft] && [$ring xMin] <= [$box xMin] - $halo && [$ring yMin] <= [$box yMin] - $halo &&
            [$ring xMax] >= [$box xMax] + $halo && [$ring yMax] >= [$box yMax] + $halo} {
          set found 1
        }
      }
      if {$found} {
        incr held
      } else {
        lappend details "[plain_name $sram] has no halo blockage"
      }
    }
    list [expr {$held == 4 && [llength $srams] == 4}] "$held/4" $details
  }
}

# Pin sides
#
# Each group gives its edge and, on the north and south edges, its span
# from the die's west end. The center is the center region.
proc pin_edge {bterm} {
  global die
  set bpins [$bterm getBPins]
  if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    return {unplaced 0}
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [$die xMin]}]
  if {[$box xMin] == [$die xMin]} {
    return [list west $x]
  } elseif {[$box xMax] == [$die xMax]} {
    return [list east $x]
  } elseif {[$box yMax] == [$die yMax]} {
    return [list north $x]
  } elseif {[$box yMin] == [$die yMin]} {
    return [list south $x]
  }
  return [list inside $x]
}

if {$level eq "rxdsp"} {
  set center_span none
  if {$center_west ne "NULL"} {
    set center_span [list [expr {$center_west - [$die xMin]}] [expr {$center_east - [$die xMin]}]]
  }
  set pin_groups [dict create \
    stokes {west {} {stokes_*}} \
    soft {east {} {soft_*}} \
    axi [list north [list 0 [ord::microns_to_dbu 70]] {aclk aresetn s_axi_*}] \
    clock [list north $center_span {clk rst_n}] \
    scan [list south $center_span {scan_*}]]
} else {
  set pin_groups {
    lane_in {west {} {lane_in*}}
    field_west {west {} {field_west* field_to_west*}}
    field_east {east {} {field_east* field_to_east* field_early*}}
    soft_out {east {} {soft_out*}}
    north {north {} {clk run_next metric* bcast*}}
    scan {south {} {scan_*}}
  }
}

set listed {}
dict for {group setting} $pin_groups {
  lassign $setting edge span patterns
  set limit $edge
  if {$span eq "none"} {
    set limit "$edge center"
  } elseif {[llength $span]} {
    set limit [format "%s %.1f-%.1fum" $edge [um [lindex $span 0]] [um [lindex $span 1]]]
  }
  item pins_$group $limit {
    if {$span eq "none"} {
      error "no center region without the tiles"
    }
    set details {}
    set count 0
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      set matched 0
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set matched 1
        }
      }
      if {!$matched} continue
      lappend listed $name
      incr count
      lassign [pin_edge $bterm] side x
      if {$side ne $edge} {
        lappend details "$name is on the $side edge"
      } elseif {[llength $span] && ($x < [lindex $span 0] || $x > [lindex $span 1])} {
        lappend details [format "%s at %.3f um" $name [um $x]]
      }
    }
    if {!$count} {
      error "no port matches $patterns"
    }
    list [expr {![llength $details]}] "[expr {$count - [llength $details]}]/$count" $details
  }
}

item pins_listed "every signal port in a group" {
  set details {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $listed} {
      lappend details "[$bterm getName] is in no group"
    }
  }
  list [expr {![llength $details]}] [llength $details] $details
}

# Field ports face their neighbour's across a channel
if {$level eq "lane_tile"} {
  item field_heights "equal heights across the channel" {
    set details {}
    set pairs 0
    set bits 0
    while {[$block findBTerm "field_west\[$bits\]"] ne "NULL"} {
      incr bits
    }
    if {!$bits} {
      error "no field_west port"
    }
    foreach {west east} {field_west field_to_east field_to_west field_east} {
      for {set bit 0} {$bit < $bits} {incr bit} {
        set west_pin [$block findBTerm "$west\[$bit\]"]
        set east_pin [$block findBTerm "$east\[$bit\]"]
        if {$west_pin eq "NULL" || $east_pin eq "NULL"} {
          error "no $west\[$bit\] or $east\[$bit\]"
        }
        set west_box [lindex [[lindex [$west_pin getBPins] 0] getBoxes] 0]
        set east_box [lindex [[lindex [$east_pin getBPins] 0] getBoxes] 0]
        incr pairs
        set west_y [expr {([$west_box yMin] + [$west_box yMax]) / 2}]
        set east_y [expr {([$east_box yMin] + [$east_box yMax]) / 2}]
        if {$west_y != $east_y} {
          lappend details "$west\[$bit\] at [um $west_y] um, $east\[$bit\] at [um $east_y] um"
        }
      }
    }
    list [expr {![llength $details]}] "[expr {$pairs - [llength $details]}]/$pairs" $details
  }
}

# Routing layers
#
# Signal pins, wires and route guides stay at or below the level's top
# layer. The tile also keeps its power grid below it, because the top
# routes over the tiles on M6 and M7.
set top_layer [dict get $spec top_layer]
item routing_layers "<=$top_layer" {
  set top_level [[$tech findLayer $top_layer] getRoutingLevel]
  set details {}
  if {![info exists ::env(TOP_LAYER)]} {
    error "TOP_LAYER is not set"
  }
  if {$::env(TOP_LAYER) ne $top_layer} {
    lappend details "flow setting TOP_LAYER is $::env(TOP_LAYER)"
  }
  set highest [$block getMaxRoutingLayer]
  if {$highest <= 0} {
    error "the database has no routing layer setting"
  }
  if {$highest != $top_level} {
    lappend details "database routing layers end at M$highest"
  }
  set layers {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} && $level ne "lane_tile"} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [list [$box getTechLayer] "port [$bterm getName]"]
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      if {$level ne "lane_tile"} continue
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia]} {
            set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
            lappend layers [list [$via getTopLayer] "[$net getName] grid"]
          } else {
            lappend layers [list [$box getTechLayer] "[$net getName] grid"]
          }
        }
      }
      continue
    }
    foreach guide [$net getGuides] {
      lappend layers [list [$guide getLayer] "[$net getName] guide"]
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set decoder [odb::dbWireDecoder]
      $decoder begin $wire
      while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL"} {
          lappend layers [list $layer "[$net getName] wire"]
        }
      }
    }
  }
  foreach entry $layers {
    lassign $entry layer owner
    set routing_level [$layer getRoutingLevel]
    set highest [expr {max($highest, $routing_level)}]
    if {$routing_level > $top_level} {
      lappend details "$owner on [$layer getName]"
    }
  }
  set details [lsort -unique $details]
  list [expr {![llength $details]}] M$highest $details
}

# Scan chains
#
# Chains are read from the database. Each chain is followed from scan_in[k]
# through SI and QN of the scan flops, and at the top through each tile's
# scan_in[j] and scan_out[j], to scan_out[k]. Buffers and inverters on a
# link are looked through.
proc net_source {net through_clock_gates} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return {none {}}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {$through_clock_gates && [string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list pin $driver]
    }
  }
  return {none {}}
}

# The inversions between a pin and the port that drives it, or -1
proc enable_inversions {iterm port} {
  set net [$iterm getNet]
  set inversions 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return $inversions
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return -1
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match INV* $master]} {
      incr inversions
    } elseif {![regexp {^(BUF|HB)} $master]} {
      return -1
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return -1
}

set flops {}
set other_sequentials {}
set clock_gates {}
set scan_tiles {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match SDFH* $name]} {
    lappend flops $inst
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
    lappend other_sequentials $inst
  } elseif {[string match ICG* $name]} {
    lappend clock_gates $inst
  } elseif {[$master isBlock] && [$inst findITerm "scan_in\[0\]"] ne "NULL"} {
    lappend scan_tiles $inst
  }
}

# Links: every scan input and the element that drives it
set sinks {}
foreach flop $flops {
  lappend sinks [list flop $flop [$flop findITerm SI]]
}
foreach tile $scan_tiles {
  foreach iterm [$tile getITerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> index]} {
      lappend sinks [list tile $tile $iterm $index]
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend sinks [list port $bterm $index]
  }
}
set successors [dict create]
set bad_links {}
foreach sink $sinks {
  lassign $sink kind object
  if {$kind eq "port"} {
    set net [$object getNet]
  } else {
    set net [[lindex $sink 2] getNet]
  }
  lassign [net_source $net 0] source_kind source
  if {$source_kind eq "port"} {
    dict lappend successors $source $sink
  } elseif {$source_kind eq "pin"} {
    set pin [[$source getMTerm] getName]
    set master [$source getInst]
    if {($pin eq "QN" && [string match SDFH* [[$master getMaster] getName]]) ||
        ([[$master getMaster] isBlock] && [string match scan_out* $pin])} {
      dict lappend successors $source $sink
    } elseif {$kind eq "flop"} {
      lappend bad_links "SI of [plain_name $object] comes from [plain_name $master]/$pin"
    } elseif {$kind eq "port"} {
      lappend bad_links "[$object getName] comes from [plain_name $master]/$pin"
    }
  } elseif {$kind eq "port"} {
    lappend bad_links "[$object getName] is undriven"
  }
}

# Walk each chain from its scan input
set chains {}
set chain_errors {}
set in_chain [dict create]
set scan_ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend scan_ports $index
  }
}
foreach index [lsort -integer $scan_ports] {
  set source "scan_in\[$index\]"
  set elements {}
  set result ""
  while {$result eq ""} {
    set next [expr {[dict exists $successors $source] ? [dict get $successors $source] : {}}]
    if {[llength $next] == 0} {
      if {$source eq "scan_in\[$index\]"} {
        set result "scan_in\[$index\] reaches no scan element, so the chain is not stitched to its scan ports"
      } else {
        set result "chain $index ends after [llength $elements] elements, at [plain_name [$source getInst]]/[[$source getMTerm] getName]"
      }
      break
    }
    if {[llength $next] > 1} {
      set result "chain $index forks after [llength $elements] elements"
      break
    }
    lassign [lindex $next 0] kind object iterm tile_chain
    switch $kind {
      port {
        set out_index $iterm
        if {$out_index != $index} {
          set result "chain $index leaves on scan_out\[$out_index\]"
        } else {
          set result ok
        }
      }
      flop {
        set key $object
        set source [$object findITerm QN]
      }
      tile {
        set key "[plain_name $object]/$tile_chain"
        set source [$object findITerm "scan_out\[$tile_chain\]"]
      }
    }
    if {$kind ne "port"} {
      if {[dict exists $in_chain $key]} {
        set result "chain $index runs into chain [dict get $in_chain $key]"
        break
      }
      dict set in_chain $key $index
      lappend elements [list $kind $object $iterm]
    }
  }
  if {$result eq "ok"} {
    dict set chains $index $elements
  } else {
    lappend chain_errors $result
  }
}

set chain_target [dict get $spec chains]
item scan_chains $chain_target {
  list [expr {[dict size $chains] == $chain_target && [llength $scan_ports] == $chain_target && ![llength $chain_errors]}] \
    "[dict size $chains]_of_[llength $scan_ports]" [concat $chain_errors $bad_links]
}

item scan_coverage "every flop and tile chain in a chain" {
  set details {}
  set total [expr {[llength $flops] + [llength $other_sequentials]}]
  set covered 0
  foreach flop $flops {
    if {[dict exists $in_chain $flop] && [dict exists $chains [dict get $in_chain $flop]]} {
      incr covered
    } else {
      lappend details "[plain_name $flop] is in no chain"
    }
  }
  foreach inst $other_sequentials {
    lappend details "[plain_name $inst] is not a scan flop"
  }
  foreach tile $scan_tiles {
    foreach iterm [$tile getITerms] {
      if {[regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> index]} {
        incr total
        set key "[plain_name $tile]/$index"
        if {[dict exists $in_chain $key] && [dict exists $chains [dict get $in_chain $key]]} {
          incr covered
        } else {
          lappend details "$key is in no chain"
        }
      }
    }
  }
  if {!$total} {
    error "no flops"
  }
  list [expr {$covered == $total}] "$covered/$total" $details
}

item scan_domains "one clock per chain" {
  set details {}
  set counts [dict create]
  set clock_of [dict create]
  dict for {index elements} $chains {
    set clocks {}
    foreach element $elements {
      lassign $element kind inst
      set pin [$inst findITerm [expr {$kind eq "flop" ? "CLK" : "clk"}]]
      set net [$pin getNet]
      if {![dict exists $clock_of $net]} {
        lassign [net_source $net 1] source_kind source
        dict set clock_of $net [expr {$source_kind eq "port" ? $source : "none"}]
      }
      lappend clocks [dict get $clock_of $net]
    }
    set clocks [lsort -unique $clocks]
    if {[llength $clocks] != 1 || $clocks eq "none"} {
      lappend details "chain $index is clocked from [join $clocks {, }]"
    } else {
      dict incr counts $clocks
    }
  }
  if {![dict size $chains]} {
    error "no complete chain"
  }
  set figure [join [lmap {clock count} $counts {string cat $clock : $count}] ,]
  list [expr {![llength $details]}] [expr {$figure eq "" ? "none" : $figure}] $details
}

item scan_enable "SE of every scan flop and clock gate on scan_en" {
  set details {}
  set pins {}
  foreach inst [concat $flops $clock_gates] {
    lappend pins [$inst findITerm SE]
  }
  foreach tile $scan_tiles {
    lappend pins [$tile findITerm scan_en]
  }
  set held 0
  foreach pin $pins {
    set inversions [enable_inversions $pin scan_en]
    if {$inversions >= 0 && $inversions % 2 == 0} {
      incr held
    } else {
      lappend details "[plain_name [$pin getInst]]/[[$pin getMTerm] getName] is not on scan_en"
    }
  }
  if {![llength $pins]} {
    error "no scan flops"
  }
  list [expr {$held == [llength $pins]}] "$held/[llength $pins]" $details
}

if {$failures} {
  puts "check_floorplan: $level fails $failures items"
  exit 1
}
puts "check_floorplan: $level passes"
