# Fifth route ECO round of the top: the fourth round's script
# (flow/rxdsp.route_eco4.tcl) read unchanged but for its last line, on the
# fourth round's route (eco5/drt.odb), its extraction and its router report,
# with one change to its slew step.
#
# Run 037's fourth round left one pin over the 320 ps slew limit at SS:
# repeater_1459/A at 325.8 ps, the far end of broadcast bit 88's net. Its
# driver, a planned repeater at the center (x 286.6 um), drives tiles 2, 3
# and 4 on their north edge and two planned repeaters, repeater_1459 in the
# channel between tiles 1 and 2 (x 148.1 um) and repeater_1460 in the
# channel between tiles 4 and 5 (x 373.5 um): 225 um of wire. Run 038 gave
# the driver one more drive step (BUFx6f to BUFx12f), and the pin came out
# at 338.4 ps: the far end's slew is set by the wire, not by the driver.
#
# Here a net over the limit whose loads lie on both sides of its driver is
# split instead: the loads on the side of the pin over the limit that lie
# more than 40 um from the driver go behind a new BUFx6f in the channel
# between two tiles nearest to halfway from the driver to the farthest of
# them, at the driver's height. For bit 88 that is the channel between
# tiles 2 and 3 (x 211.2 to 215.1 um), 73 um from the driver, with tile 2's
# pin and repeater_1459 behind it. Both nets get new names, so that the
# extraction of the old net, read again after the edits, names no net and
# both are timed and repaired on placement estimates until they are routed.
# Nets that are not split keep the third round's drive steps.

set handle [open $::env(FLOW_DIR)/rxdsp.route_eco4.tcl]
set eco4_text [read $handle]
close $handle
set eco4_end [string last "source \$::env(FLOW_DIR)/route_eco.tcl" $eco4_text]
if {$eco4_end < 0 || [string trim [string range $eco4_text $eco4_end end]] ne "source \$::env(FLOW_DIR)/route_eco.tcl"} {
  error "eco5: rxdsp.route_eco4.tcl does not end by sourcing the shared stage"
}
eval [string range $eco4_text 0 [expr {$eco4_end - 1}]]

# Centre x of each channel between two adjacent tiles, in database units
proc tile_channels {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "lane_tile"} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box xMax]]
    }
  }
  if {[llength $boxes] != 8} {
    error "eco5: [llength $boxes] lane_tile instances, expected 8"
  }
  set boxes [lsort -integer -index 0 $boxes]
  set centres {}
  for {set index 1} {$index < 8} {incr index} {
    set west [lindex $boxes [expr {$index - 1}] 1]
    set east [lindex $boxes $index 0]
    if {$east <= $west} {
      error "eco5: tiles $index and [expr {$index - 1}] overlap"
    }
    lappend centres [expr {($west + $east) / 2}]
  }
  return $centres
}

# Splits a net's far branch on the side of pin_name behind a new BUFx6f.
# Returns a line for the log, or "" when the net has no such branch.
proc split_far_branch {net pin_name} {
  set block [ord::get_db_block]
  if {[llength [$net getBTerms]]} {
    return ""
  }
  set driver [lindex [net_reach $net] 0]
  set loads [lsearch -all -inline -not -exact [$net getITerms] $driver]
  set pin [$block findITerm $pin_name]
  if {$pin eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
    return ""
  }
  lassign [pin_centre $driver] x0 y0
  set side [expr {[lindex [pin_centre $pin] 0] < $x0 ? -1 : 1}]
  set reach [ord::microns_to_dbu 40]
  set branch {}
  set stay {}
  set far $x0
  foreach iterm $loads {
    set x [lindex [pin_centre $iterm] 0]
    if {($x - $x0) * $side > $reach} {
      lappend branch $iterm
      if {($x - $far) * $side > 0} {
        set far $x
      }
    } else {
      lappend stay $iterm
    }
  }
  # A branch needs loads on the other side too, or it is the whole net
  set other 0
  foreach iterm $stay {
    if {([lindex [pin_centre $iterm] 0] - $x0) * $side < 0} {
      set other 1
    }
  }
  if {![llength $branch] || !$other} {
    return ""
  }
  set middle [expr {($x0 + $far) / 2}]
  set channel ""
  foreach centre [tile_channels] {
    if {($centre - $x0) * $side <= 0 || ($far - $centre) * $side <= 0} continue
    if {$channel eq "" || abs($centre - $middle) < abs($channel - $middle)} {
      set channel $centre
    }
  }
  if {$channel eq ""} {
    return ""
  }
  set index [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] eco5_branch_buffer_*]]
  set name eco5_branch_buffer_$index
  set master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $master $name]
  set in_net [odb::dbNet_create $block ${name}_in]
  set out_net [odb::dbNet_create $block ${name}_out]
  set old_name [$net getName]
  foreach iterm [concat [list $driver] $stay] {
    $iterm disconnect
    $iterm connect $in_net
  }
  foreach iterm $branch {
    $iterm disconnect
    $iterm connect $out_net
  }
  odb::dbNet_destroy $net
  [$buffer findITerm A] connect $in_net
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation [expr {$channel - [$master getWidth] / 2}] [expr {$y0 - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  set names [lmap iterm $branch {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  return "$name (BUFx6f) at x [format %.1f [ord::dbu_to_microns $channel]] um on $old_name from\
    [[$driver getInst] getName], driving [join $names {, }]; the net's driving side is ${name}_in"
}

rename repair_slew_drivers step_slew_drivers
proc repair_slew_drivers {} {
  set pins [slew_violators $::reports/eco5_slew.rpt]
  puts "eco5: [llength $pins] pins over the slew limit"
  set done {}
  foreach name $pins {
    set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $name]]]
    if {[dict exists $done [$net getName]]} continue
    dict set done [$net getName] 1
    set line [split_far_branch $net $name]
    if {$line ne ""} {
      puts "eco5: $name: $line"
    }
  }
  # The new nets carry no wire until they are estimated, so that only the
  # pins of nets left as they were can still count here
  step_slew_drivers
}

source $::env(FLOW_DIR)/route_eco.tcl
