# Planned repeaters of the top's long buses

# A net that reaches more than max_span past its driver gets repeaters in
# the channels between the tiles that it crosses, at the height of its
# wires, at most max_span apart. The plan derives the span from the M6 wire
# delay and slew at SS, and repair estimates no longer stage as 151 um or
# more. Plain channels are taken before pair channels, which hold their pair
# sums. Each repeater sits in a slot as wide as the largest buffer that
# repair may size it to, so sizing keeps it legal, and it is held FIRM so
# that placement and legalization leave it where it is.
set repeater_master BUFx4_ASAP7_75t_L
set slot_master BUFx6f_ASAP7_75t_L
set repeater_max_fanout 64
set repeater_max_span 150.0

# Channels between neighbouring tiles, west to east, as {xMin xMax}. The
# center region between tiles 3 and 4 is wider than any channel.
set channel_max_width 12.0

proc tile_channels {} {
  set tiles {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "lane_tile"} {
      lappend tiles [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
  }
  set tiles [lsort -integer -index 0 $tiles]
  set channels {}
  for {set i 0} {$i < [llength $tiles] - 1} {incr i} {
    set low [lindex $tiles $i 1]
    set high [lindex $tiles [expr {$i + 1}] 0]
    if {$high > $low && $high - $low <= [ord::microns_to_dbu $::channel_max_width]} {
      # Pair sums lie between tiles 0 and 1, 2 and 3, 4 and 5, 6 and 7
      lappend channels [list $low $high [expr {$i % 2 == 0 ? "pair" : "plain"}]]
    }
  }
  return $channels
}

# Centre of a pin: an instance's pin shape, or the port's
proc iterm_xy {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    return [$iterm getAvgXY]
  }
  set box [$inst getBBox]
  return [list 1 [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_clock_net {net} {
  if {[$net getSigType] eq "CLOCK"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock] && $pin eq "clk"} {
      return 1
    }
    if {[string match ICG* [$master getName]] && $pin in {CLK GCLK}} {
      return 1
    }
    if {[regexp {^(SDF|DFF)} [$master getName]] && $pin eq "CLK"} {
      return 1
    }
  }
  return 0
}

# Fixed cells (taps and end caps) by row, as a dict from row y to {xMin xMax}
proc fixed_by_row {} {
  set rows [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  return $rows
}

# Rows of a channel with their free slots, as a dict from row y to its
# orientation and a list of slot x, each slot wide enough for the slot master
proc channel_slots {channel slot_width fixed} {
  lassign $channel low high
  set slots [dict create]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $low || [$box xMin] >= $high} {
      continue
    }
    set y [$box yMin]
    set site [[$row getSite] getWidth]
    set start [expr {max([$box xMin], $low)}]
    set end [expr {min([$box xMax], $high)}]
    set taken {}
    if {[dict exists $fixed $y]} {
      foreach item [dict get $fixed $y] {
        if {[lindex $item 1] > $start && [lindex $item 0] < $end} {
          lappend taken $item
        }
      }
    }
    set x $start
    set row_slots {}
    foreach item [lsort -integer -index 0 $taken] {
      lassign $item taken_low taken_high
      while {$x + $slot_width <= $taken_low} {
        lappend row_slots $x
        incr x $slot_width
      }
      set x [expr {max($x, $taken_high)}]
      set x [expr {int(ceil(double($x - [$box xMin]) / $site)) * $site + [$box xMin]}]
    }
    while {$x + $slot_width <= $end} {
      lappend row_slots $x
      incr x $slot_width
    }
    if {[llength $row_slots]} {
      dict set slots $y [list [$row getOrient] $row_slots]
    }
  }
  return $slots
}

# Every long net's repeaters, as a list of {channel y net sinks} requests in
# order from the driver outward. Sinks beyond each repeater move to it.
proc repeater_requests {channels} {
  set block [ord::get_db_block]
  set requests {}
  foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] < 2 || [llength $iterms] > $::repeater_max_fanout + 1 || [is_clock_net $net]} {
      continue
    }
    set driver ""
    set sinks {}
    foreach iterm $iterms {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend sinks $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [iterm_xy $driver] - driver_x driver_y

    # Sinks by side of the driver, nearest first
    set sides {west {} east {}}
    foreach sink $sinks {
      lassign [iterm_xy $sink] - x y
      if {$x < $driver_x} {
        dict lappend sides west [list [expr {$driver_x - $x}] $x $y $sink]
      } else {
        dict lappend sides east [list [expr {$x - $driver_x}] $x $y $sink]
      }
    }
    dict for {side side_sinks} $sides {
      if {![llength $side_sinks]} {
        continue
      }
      set side_sinks [lsort -integer -index 0 $side_sinks]
      set far_x [lindex $side_sinks end 1]

      # Channels strictly between the driver and the farthest sink
      set crossed {}
      foreach channel $channels {
        lassign $channel low high
        set middle [expr {($low + $high) / 2}]
        if {($side eq "east" && $middle > $driver_x && $high <= $far_x) ||
            ($side eq "west" && $middle < $driver_x && $low >= $far_x)} {
          lappend crossed $channel
        }
      }
      if {![llength $crossed]} {
        continue
      }
      if {$side eq "west"} {
        set crossed [lreverse $crossed]
      }

      # Stops no more than the span apart, a plain channel where one is in
      # reach, else the farthest channel in reach, else the next one
      set span [ord::microns_to_dbu $::repeater_max_span]
      set position $driver_x
      set stops {}
      while {abs($far_x - $position) > $span} {
        set plain ""
        set farthest ""
        set next ""
        foreach channel $crossed {
          set middle [expr {([lindex $channel 0] + [lindex $channel 1]) / 2}]
          set distance [expr {$side eq "east" ? $middle - $position : $position - $middle}]
          if {$distance <= 0} {
            continue
          }
          if {$next eq ""} {
            set next $channel
          }
          if {$distance <= $span} {
            set farthest $channel
            if {[lindex $channel 2] eq "plain"} {
              set plain $channel
            }
          }
        }
        set stop [expr {$plain ne "" ? $plain : ($farthest ne "" ? $farthest : $next)}]
        if {$stop eq ""} {
          break
        }
        lappend stops $stop
        set position [expr {([lindex $stop 0] + [lindex $stop 1]) / 2}]
      }
      set crossed $stops
      if {![llength $crossed]} {
        continue
      }

      # Height of the net's wires: its tile pins where it has them, else
      # the mean of its pins
      set tile_ys {}
      set all_ys [list $driver_y]
      foreach item $side_sinks {
        lappend all_ys [lindex $item 2]
        if {[[[[lindex $item 3] getInst] getMaster] isBlock]} {
          lappend tile_ys [lindex $item 2]
        }
      }
      if {[[[$driver getInst] getMaster] isBlock]} {
        lappend tile_ys $driver_y
      }
      set ys [expr {[llength $tile_ys] ? $tile_ys : $all_ys}]
      set band [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

      foreach channel $crossed {
        lassign $channel low high
        set beyond {}
        foreach item $side_sinks {
          set x [lindex $item 1]
          if {($side eq "east" && $x >= $high) || ($side eq "west" && $x <= $low)} {
            lappend beyond [lindex $item 3]
          }
        }
        lappend requests [list $channel $band $net $side $beyond]
      }
    }
  }
  return $requests
}

# Repeaters in the channels, nearest free slot to each net's height
proc plan_repeaters {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set master [$db findMaster $::repeater_master]
  set slot_width [[$db findMaster $::slot_master] getWidth]
  set channels [tile_channels]
  set requests [repeater_requests $channels]

  # Free slots of each channel
  set fixed [fixed_by_row]
  set free [dict create]
  foreach channel $channels {
    dict set free $channel [channel_slots $channel $slot_width $fixed]
  }

  # Repeaters chain outward, so each request follows the one before it on
  # the same net and side
  set count [dict create]
  set current [dict create]
  set first {}
  set index 0
  foreach request $requests {
    lassign $request channel band net side beyond
    set key "[$net getName] $side"
    if {![dict exists $current $key]} {
      dict set current $key $net
      lappend first $key $net
    }
    set from_net [dict get $current $key]

    # Nearest row with a free slot
    set rows [dict get $free $channel]
    set best ""
    set best_distance 0
    dict for {y row} $rows {
      if {![llength [lindex $row 1]]} {
        continue
      }
      set distance [expr {abs($y - $band)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $y
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "repeaters: channel [lmap v [lrange $channel 0 1] {ord::dbu_to_microns $v}] is full"
    }
    lassign [dict get $rows $best] orient row_slots
    set x [lindex $row_slots 0]
    dict set rows $best [list $orient [lrange $row_slots 1 end]]
    dict set free $channel $rows

    # Buffer, its output net, and the sinks beyond it
    set name "repeater_$index"
    set buffer [odb::dbInst_create $block $master $name]
    set to_net [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm A] connect $from_net
    [$buffer findITerm Y] connect $to_net
    foreach sink $beyond {
      $sink disconnect
      $sink connect $to_net
    }
    $buffer setOrient $orient
    $buffer setLocation $x $best
    $buffer setPlacementStatus FIRM
    dict set current $key $to_net
    dict incr count [lindex $channel 0]
    incr index
  }

  set number 0
  foreach channel $channels {
    lassign $channel low high
    set placed [expr {[dict exists $count $low] ? [dict get $count $low] : 0}]
    puts [format "repeaters: channel %d x %.3f..%.3f um, %d repeaters" $number \
      [ord::dbu_to_microns $low] [ord::dbu_to_microns $high] $placed]
    incr number
  }
  puts "repeaters: $index in all"
  # By name, since the order of the handles follows memory addresses and
  # would change the buffers' sites from one run to the next
  source_repeaters [lsort -unique -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [lmap {key net} $first {set net}]]
  hold_planned_nets 1
  return $index
}

# A buffer at the start of each planned chain
# A chain's first stretch, up to the span above, was driven by the logic
# that drives the net: in run 029, 600 of the 603 planned nets over the
# slew limit at global route were first stretches driven by an SDFHx1's QN
# (388) or an INVx1 to INVx3 (212). Repair then buffered them part way
# along, and the broadcast's buffers filled pair channel 1's band. Each
# chain whose driver is not a tile pin now starts at a BUFx4 on the free
# site nearest its driver, inside the driver's region and held FIRM like
# the channel repeaters, which takes the chain's tile pins and repeaters
# and leaves the driver its local loads.
proc source_repeaters {nets} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::repeater_master]
  set spans [region_spans]
  set sites [site_map]
  set count 0
  foreach net $nets {
    set driver ""
    set far {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[[$inst getMaster] isBlock] || [string match repeater_* [$inst getName]]} {
        lappend far $iterm
      }
    }
    if {$driver eq "" || [[[$driver getInst] getMaster] isBlock] || ![llength $far]} {
      continue
    }
    set name "repeater_source_$count"
    set buffer [odb::dbInst_create $block $master $name]
    set far_net [odb::dbNet_create $block "${name}_net"]
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $far_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $far_net
    set inst [$driver getInst]
    lassign [dict get $spans [nearest_region $inst $spans]] low high
    set box [$inst getBBox]
    legal_site sites $buffer [$box xMin] [$box yMin] $low $high
    $buffer setPlacementStatus FIRM
    incr count
  }
  puts "repeaters: $count chains start at a buffer beside their driver"
}

# Nets of the planned chains, held from repair until the global route
# The placement and clock-tree stages estimate every wire with the kit's
# mean signal RC (0.0323 ohm and 0.173 fF per um), whose resistance is 2.7
# times M6's (0.0119 ohm per um), while the span above was derived on M6.
# In run 028 their repair put 1,799 buffers on 761 nets, most of them BUFx12
# and BUFx12f "wire" buffers in front of planned repeaters (115 in pair
# channel 0, and 166 on the broadcast in pair channel 1, where they filled
# the pair sum's band and pushed its logic 10 to 15 um down). Every net at
# a planned repeater's input or output is therefore held (dont-touch) from
# the floorplan through the clock-tree stage, and the global-route stage
# lets go of them before its repair, which reads the routed layers
# (flow/rxdsp.route_blockages.tcl).
proc planned_nets {} {
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match repeater_* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets $net 1
      }
    }
  }
  return [dict keys $nets]
}

proc hold_planned_nets {hold} {
  set nets [planned_nets]
  foreach net $nets {
    $net setDoNotTouch $hold
  }
  puts "repeaters: [llength $nets] planned nets [expr {$hold ? "held from" : "released to"}] repair"
}
