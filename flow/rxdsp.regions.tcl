# Placement regions of the top

# Registers keep their module's name through synthesis, the logic between
# them does not. A register goes to the region of its module, and each
# unnamed gate to the region of the first register (or output) whose input
# cone holds it. A clock gate goes with the registers that it clocks.
set region_patterns {
  {^u_ingress\.}            west
  {^u_lane_relay_west\.}    west
  {^u_regs\.u_axi_port\.}   west
  {^u_reset\.u_west\.}      west
  {^u_egress\.}             east
  {^u_soft_relay_east\.}    east
  {^u_reset\.u_east\.}      east
  {^g_pair\\\[0\\\]\.}      pair0
  {^g_pair\\\[1\\\]\.}      pair1
  {^g_pair\\\[2\\\]\.}      pair2
  {^g_pair\\\[3\\\]\.}      pair3
  {^u_window\.}             window
}
set port_regions {
  stokes_* west
  s_axi_*  west
  soft_*   east
}

proc region_of_name {name} {
  foreach {pattern region} $::region_patterns {
    if {[regexp $pattern $name]} {
      return $region
    }
  }
  return center
}

proc is_register {master} {
  return [regexp {^(SDF|DFF)} [$master getName]]
}

proc is_clock_gate {master} {
  return [string match ICG* [$master getName]]
}

# Driving instance of a net, or "" for a port or an undriven net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Region of every standard cell but taps, as a dict from instance to region
proc assign_regions {} {
  set block [ord::get_db_block]
  set regions [dict create]
  set seeds {}

  # Registers by name, in name order so that the result repeats
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set master [$inst getMaster]
    if {[$inst getPlacementStatus] eq "FIRM"} {
      continue
    }
    if {[is_register $master]} {
      set region [region_of_name [$inst getName]]
      dict set regions $inst $region
      lappend seeds $inst $region
    }
  }

  # Clock gates with their registers
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_clock_gate $master]} {
      continue
    }
    set votes [dict create]
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        set sink [$iterm getInst]
        if {[dict exists $regions $sink] && [is_register [$sink getMaster]]} {
          dict incr votes [dict get $regions $sink]
        }
      }
    }
    if {![dict size $votes]} {
      error "regions: clock gate [$inst getName] clocks no register"
    }
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    dict set regions $inst $best
    lappend seeds $inst $best
  }

  # The SRAMs' inputs seed the window's cones, so that the cells on the
  # SRAMs' pins sit on the pin side of the column with the rest of the window
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::sram_master} {
      lappend seeds $inst window
    }
  }

  # Output ports seed their drivers' cones
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    foreach {pattern region} $::port_regions {
      if {[string match $pattern [$bterm getName]]} {
        set driver [net_driver [$bterm getNet]]
        if {$driver ne "" && ![dict exists $regions $driver]} {
          dict set regions $driver $region
          lappend seeds $driver $region
        }
        break
      }
    }
  }

  # Input cones, breadth first from every seed
  set queue $seeds
  while {[llength $queue]} {
    set next {}
    foreach {inst region} $queue {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        set driver [net_driver $net]
        if {$driver eq "" || [dict exists $regions $driver]} {
          continue
        }
        set master [$driver getMaster]
        if {[$master isBlock] || [is_register $master] || [is_clock_gate $master] ||
            [$driver getPlacementStatus] eq "FIRM"} {
          continue
        }
        dict set regions $driver $region
        lappend next $driver $region
      }
    }
    set queue $next
  }

  # Whatever is left (gates that feed only tiles) belongs to the center.
  # Planned repeaters are FIRM and belong to their channels.
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAP* [$master getName]] || [dict exists $regions $inst] ||
        [$inst getPlacementStatus] eq "FIRM"} {
      continue
    }
    dict set regions $inst center
  }
  return $regions
}

# Region spans in x from the tiles' places. Pair k lies in the channel
# between tiles 2k and 2k+1.
proc region_spans {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lane_tile"} {
      lappend tiles [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
  }
  set tiles [lsort -integer -index 0 $tiles]
  if {[llength $tiles] != 8} {
    error "regions: [llength $tiles] tiles"
  }
  dict set spans west [list [$core xMin] [lindex $tiles 0 0]]
  dict set spans center [list [lindex $tiles 3 1] [lindex $tiles 4 0]]
  dict set spans east [list [lindex $tiles 7 1] [$core xMax]]
  for {set pair 0} {$pair < 4} {incr pair} {
    dict set spans pair$pair [list [lindex $tiles [expr {2 * $pair}] 1] [lindex $tiles [expr {2 * $pair + 1}] 0]]
  }
  dict set spans window [list [sram_column_east] [lindex $tiles 4 0]]
  return $spans
}

# East edge of the SRAM column's halo. The SRAMs are mirrored, so their pins
# face east, and the window's logic lies between the column and tile 4.
set ::sram_master fakeregfile_32x46
proc sram_column_east {} {
  set block [ord::get_db_block]
  set east ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::sram_master} continue
    set box [$inst getBBox]
    set edge [$box xMax]
    foreach blockage [$block getBlockages] {
      set halo [$blockage getBBox]
      if {[$halo xMin] <= [$box xMin] && [$halo xMax] >= [$box xMax] &&
          [$halo yMin] <= [$box yMin] && [$halo yMax] >= [$box yMax]} {
        set edge [expr {max($edge, [$halo xMax])}]
      }
    }
    if {$east eq "" || $edge > $east} {
      set east $edge
    }
  }
  if {$east eq ""} {
    error "regions: no $::sram_master instance"
  }
  return $east
}

# Nearest region of a placed instance, since legalization can leave a
# register just outside its span
proc nearest_region {inst spans} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set found ""
  set best 0
  dict for {region span} $spans {
    lassign $span low high
    set distance [expr {$x < $low ? $low - $x : ($x > $high ? $x - $high : 0)}]
    if {$found eq "" || $distance < $best} {
      set found $region
      set best $distance
    }
  }
  return $found
}

# Rows of each region as {yMin yMax}
# A pair sum takes its inputs from the metric pins on the north edges of the
# two tiles beside it. Spread over the whole height of its channel, its adder
# chains strung cells 50 um apart and missed setup by 188 ps after routing,
# so each pair region keeps to a band under the north edge, as tall as its
# cells need at pair_density.
set pair_density 0.6

proc region_rows {members spans} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set rows [dict create]
  dict for {region span} $spans {
    dict set rows $region [list [$core yMin] [$core yMax]]
    if {![string match pair* $region] || ![dict exists $members $region]} {
      continue
    }
    set area 0
    foreach inst [dict get $members $region] {
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    lassign $span low high
    set band [expr {int(ceil($area / $::pair_density / ($high - $low) / $row_height)) * $row_height}]
    set band [expr {min([$core dy], max(10 * $row_height, $band))}]
    dict set rows $region [list [expr {[$core yMax] - $band}] [$core yMax]]
    puts [format "regions: %-6s rows %.3f..%.3f um" $region \
      [ord::dbu_to_microns [expr {[$core yMax] - $band}]] [ord::dbu_to_microns [$core yMax]]]
  }
  return $rows
}

# Cells into their regions
# Every cell of a region moves into the region's span in x, keeping the
# order in x and the height that a first placement gave it. Ranks, not
# distances, spread them over the span, so that a few far-flung cells do
# not squeeze the rest. Registers and clock gates are then put on legal
# sites nearest those places and held FIRM while the logic is placed again
# around them. OpenROAD's placement groups would serve, but global placement
# charges every group with the fixed area of the whole die (GPL-0017 gives
# 889 um2 in each region), which leaves the pair channels a negative free
# area, and the detailed placer cannot legalize the registers alone.
proc bound_registers {} {
  set block [ord::get_db_block]
  set spans [region_spans]
  set members [dict create]
  dict for {inst region} [assign_regions] {
    dict lappend members $region $inst
  }
  set rows [region_rows $members $spans]
  set clearance [ord::microns_to_dbu 0.216]
  set sites [site_map]
  set bound {}
  dict for {region insts} $members {
    lassign [dict get $spans $region] low high
    lassign [dict get $rows $region] bottom top
    set low [expr {$low + $clearance}]
    set high [expr {$high - $clearance}]
    set ordered {}
    foreach inst $insts {
      lappend ordered [list [lindex [$inst getLocation] 0] [$inst getName] $inst]
    }
    set ordered [lsort -integer -index 0 [lsort -index 1 $ordered]]
    set count [llength $ordered]
    set rank 0
    set displacement 0.0
    set legalized 0
    foreach item $ordered {
      set inst [lindex $item 2]
      set master [$inst getMaster]
      set x [expr {$low + int(($high - $low - [$master getWidth]) * ($rank + 0.5) / $count)}]
      set y [expr {max($bottom, min($top - [$master getHeight], [lindex [$inst getLocation] 1]))}]
      if {[is_register $master] || [is_clock_gate $master]} {
        set displacement [expr {$displacement + [legal_site sites $inst $x $y $low $high $bottom $top]}]
        $inst setPlacementStatus FIRM
        lappend bound $inst
        incr legalized
      } else {
        $inst setLocation $x $y
      }
      incr rank
    }
    puts [format "regions: %-6s x %7.3f..%7.3f um, %5d cells from x %.1f..%.1f um, registers %.2f um from their spread places on average" \
      $region [ord::dbu_to_microns $low] [ord::dbu_to_microns $high] $count \
      [ord::dbu_to_microns [lindex $ordered 0 0]] [ord::dbu_to_microns [lindex $ordered end 0]] \
      [expr {$displacement / max(1, $legalized)}]]
  }
  return $bound
}

# Free sites of every row as strings of 0 (free) and 1 (taken), with the
# row heights and orientations
proc site_map {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set first_row [lindex [$block getRows] 0]
  set site [[$first_row getSite] getWidth]
  set height [[$first_row getSite] getHeight]
  set columns [expr {[$core dx] / $site}]
  set map [dict create site $site height $height x0 [$core xMin] y0 [$core yMin] columns $columns]
  set lines [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set index [expr {([$box yMin] - [$core yMin]) / $height}]
    if {![dict exists $lines $index]} {
      dict set lines $index [string repeat 1 $columns]
      dict set map orient,$index [$row getOrient]
    }
    set from [expr {([$box xMin] - [$core xMin]) / $site}]
    set to [expr {([$box xMax] - [$core xMin]) / $site - 1}]
    dict set lines $index [string replace [dict get $lines $index] $from $to [string repeat 0 [expr {$to - $from + 1}]]]
  }
  dict set map lines $lines

  # Fixed cells, macros and halos
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
      lappend boxes [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    lappend boxes [$blockage getBBox]
  }
  foreach box $boxes {
    take_sites map [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  return $map
}

proc take_sites {map_name x0 y0 x1 y1} {
  upvar 1 $map_name map
  set site [dict get $map site]
  set height [dict get $map height]
  set lines [dict get $map lines]
  set first [expr {max(0, ($y0 - [dict get $map y0]) / $height)}]
  set last [expr {(($y1 - [dict get $map y0]) + $height - 1) / $height - 1}]
  set from [expr {max(0, ($x0 - [dict get $map x0]) / $site)}]
  set to [expr {min([dict get $map columns] - 1, (($x1 - [dict get $map x0]) + $site - 1) / $site - 1)}]
  if {$to < $from} {
    return
  }
  for {set index $first} {$index <= $last} {incr index} {
    if {[dict exists $lines $index]} {
      dict set lines $index [string replace [dict get $lines $index] $from $to [string repeat 1 [expr {$to - $from + 1}]]]
    }
  }
  dict set map lines $lines
}

# Place an instance on the free sites nearest (x, y) within [low, high] in x,
# take them, and return the distance moved in um
proc legal_site {map_name inst x y low high {bottom ""} {top ""}} {
  upvar 1 $map_name map
  set site [dict get $map site]
  set height [dict get $map height]
  set x0 [dict get $map x0]
  set y0 [dict get $map y0]
  set width [expr {([[$inst getMaster] getWidth] + $site - 1) / $site}]
  set needle [string repeat 0 $width]
  set want_column [expr {($x - $x0) / $site}]
  set want_row [expr {int(round(double($y - $y0) / $height))}]
  set min_column [expr {($low - $x0 + $site - 1) / $site}]
  set max_column [expr {($high - $x0) / $site - $width}]
  set want_column [expr {max($min_column, min($max_column, $want_column))}]
  set min_row 0
  set max_row 1000000
  if {$bottom ne ""} {
    set min_row [expr {($bottom - $y0 + $height - 1) / $height}]
    set max_row [expr {($top - $y0) / $height - 1}]
    set want_row [expr {max($min_row, min($max_row, $want_row))}]
  }
  set lines [dict get $map lines]
  set best ""
  set best_cost 0
  for {set step 0} {$step < 400} {incr step} {
    if {$best ne "" && $step * $height >= $best_cost} {
      break
    }
    foreach row [list [expr {$want_row + $step}] [expr {$want_row - $step}]] {
      if {![dict exists $lines $row] || $row < $min_row || $row > $max_row} {
        continue
      }
      set line [dict get $lines $row]
      foreach column [list [string first $needle $line $want_column] [string last $needle $line [expr {$want_column + $width - 1}]]] {
        if {$column < $min_column || $column > $max_column} {
          continue
        }
        set cost [expr {abs($column - $want_column) * $site + $step * $height}]
        if {$best eq "" || $cost < $best_cost} {
          set best [list $row $column]
          set best_cost $cost
        }
      }
    }
  }
  if {$best eq ""} {
    error "regions: no free site for [$inst getName] in x [ord::dbu_to_microns $low]..[ord::dbu_to_microns $high] um, rows $min_row..$max_row"
  }
  lassign $best row column
  set new_x [expr {$x0 + $column * $site}]
  set new_y [expr {$y0 + $row * $height}]
  $inst setOrient [dict get $map orient,$row]
  $inst setLocation $new_x $new_y
  take_sites map $new_x $new_y [expr {$new_x + $width * $site}] [expr {$new_y + $height}]
  return [ord::dbu_to_microns [expr {abs($new_x - $x) + abs($new_y - $y)}]]
}

# After global placement, every cell whose center lies outside its region's
# span is pulled in. Those cells first settle where their neighbours pull
# them, with x held inside the span: a few rounds put each at the mean of
# the pins it connects to. Kept at the height where the placer left them
# outside, the adders of a pair channel strung along the whole channel and
# missed setup by 508 ps at global route. Every cell of a region is then
# put on the nearest free site inside it.
set relax_rounds 10
set relax_max_fanout 32

proc pin_xy {iterm positions} {
  set inst [$iterm getInst]
  if {[dict exists $positions $inst]} {
    return [dict get $positions $inst]
  }
  if {[[$inst getMaster] isBlock]} {
    lassign [$iterm getAvgXY] - x y
    return [list $x $y]
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pull_into_regions {} {
  set block [ord::get_db_block]
  set spans [region_spans]
  set clearance [ord::microns_to_dbu 0.216]
  set assignment [assign_regions]
  set members [dict create]
  dict for {inst region} $assignment {
    dict lappend members $region $inst
  }
  set rows [region_rows $members $spans]

  # Every cell of a pair region moves, so that its chains gather under
  # the pins that feed them
  set total [dict create]
  set pulled [dict create]
  dict for {inst region} $assignment {
    dict incr total $region
    lassign [dict get $spans $region] low high
    lassign [dict get $rows $region] bottom top
    set box [$inst getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    set height [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$middle < $low || $middle > $high || $height < $bottom || $height > $top || [string match pair* $region]} {
      dict set pulled $inst $region
    }
  }

  # Neighbour pins of each pulled cell, over nets of modest fanout
  set neighbours [dict create]
  dict for {inst region} $pulled {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $::relax_max_fanout} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lappend pins $other
        }
      }
    }
    dict set neighbours $inst $pins
  }

  # Rounds of moving each cell to the mean of its neighbours
  set positions [dict create]
  dict for {inst region} $pulled {
    lassign [dict get $spans $region] low high
    lassign [dict get $rows $region] bottom top
    set box [$inst getBBox]
    set x [expr {max($low + $clearance, min($high - $clearance, ([$box xMin] + [$box xMax]) / 2))}]
    set y [expr {max($bottom, min($top, ([$box yMin] + [$box yMax]) / 2))}]
    dict set positions $inst [list $x $y]
  }
  for {set round 0} {$round < $::relax_rounds} {incr round} {
    set next [dict create]
    dict for {inst region} $pulled {
      set pins [dict get $neighbours $inst]
      if {![llength $pins]} {
        dict set next $inst [dict get $positions $inst]
        continue
      }
      set sum_x 0
      set sum_y 0
      foreach pin $pins {
        lassign [pin_xy $pin $positions] x y
        incr sum_x $x
        incr sum_y $y
      }
      lassign [dict get $spans $region] low high
      lassign [dict get $rows $region] bottom top
      set x [expr {max($low + $clearance, min($high - $clearance, $sum_x / [llength $pins]))}]
      set y [expr {max($bottom, min($top, $sum_y / [llength $pins]))}]
      dict set next $inst [list $x $y]
    }
    set positions $next
  }

  # Legal sites, nearest first: the cells that stayed in their regions
  # first, at their placed spots, then the pulled ones. Left to the
  # detailed placer, the overlaps between the two pushed 850 cells out of
  # their regions again, some of them 60 um across a tile.
  set sites [site_map]
  dict for {inst region} $assignment {
    if {[dict exists $pulled $inst]} {
      continue
    }
    lassign [dict get $spans $region] low high
    lassign [dict get $rows $region] bottom top
    set box [$inst getBBox]
    legal_site sites $inst [$box xMin] [$box yMin] [expr {$low + $clearance}] [expr {$high - $clearance}] $bottom $top
  }
  set moved [dict create]
  set distance [dict create]
  dict for {inst region} $pulled {
    lassign [dict get $spans $region] low high
    lassign [dict get $positions $inst] x y
    set box [$inst getBBox]
    set width [$box getDX]
    set height [$box getDY]
    set low [expr {$low + $clearance}]
    set high [expr {$high - $clearance}]
    set start_x [$box xMin]
    set start_y [$box yMin]
    lassign [dict get $rows $region] bottom top
    legal_site sites $inst [expr {$x - $width / 2}] [expr {$y - $height / 2}] $low $high $bottom $top
    set box [$inst getBBox]
    dict incr moved $region
    dict set distance $region [expr {([dict exists $distance $region] ? [dict get $distance $region] : 0.0) + \
      [ord::dbu_to_microns [expr {abs([$box xMin] - $start_x) + abs([$box yMin] - $start_y)}]]}]
  }
  dict for {region count} $total {
    set number [expr {[dict exists $moved $region] ? [dict get $moved $region] : 0}]
    puts [format "regions: %-6s %5d cells, %5d pulled in, %.1f um on average" $region $count $number \
      [expr {$number ? [dict get $distance $region] / $number : 0.0}]]
  }
}
