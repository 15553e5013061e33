# Density of each region and channel of a placed top, and where its
# planned repeaters stand
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/rxdsp.regions.tcl
read_db $::env(DB)
set block [ord::get_db_block]

# Spans west to east: regions and the plain channels
set spans [region_spans]
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lane_tile"} {
    lappend tiles [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set tiles [lsort -integer -index 0 $tiles]
dict set spans plain1 [list [lindex $tiles 1 1] [lindex $tiles 2 0]]
dict set spans plain5 [list [lindex $tiles 5 1] [lindex $tiles 6 0]]

# Row area of each span, less the SRAMs and their halos
set core [$block getCoreArea]
set height [ord::dbu_to_microns [expr {[$core yMax] - [$core yMin]}]]
set keepout 0.0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set keepout [expr {$keepout + [ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
}

proc span_of {spans x} {
  dict for {name span} $spans {
    if {$x >= [lindex $span 0] && $x < [lindex $span 1]} {
      return $name
    }
  }
  return ""
}

set area [dict create]
set cells [dict create]
set repeaters [dict create]
set repeater_sizes [dict create]
set stray 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [span_of $spans [expr {([$box xMin] + [$box xMax]) / 2}]]
  if {$name eq ""} {
    incr stray
    continue
  }
  dict incr cells $name
  set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  dict set area $name [expr {([dict exists $area $name] ? [dict get $area $name] : 0.0) + $cell_area}]
  if {[string match repeater_* [$inst getName]]} {
    dict incr repeaters $name
    dict incr repeater_sizes [$master getName]
    if {[$inst getPlacementStatus] ne "FIRM"} {
      puts "region_report: [$inst getName] is [$inst getPlacementStatus], not FIRM"
    }
  }
}

puts [format "%-7s %8s %6s %9s %9s %8s %9s" span x_um width cells area_um2 density repeaters]
foreach name {west pair0 plain1 pair1 center pair2 plain5 pair3 east} {
  lassign [dict get $spans $name] low high
  set width [ord::dbu_to_microns [expr {$high - $low}]]
  set free [expr {$width * $height - ($name eq "center" ? $keepout : 0.0)}]
  set used [expr {[dict exists $area $name] ? [dict get $area $name] : 0.0}]
  puts [format "%-7s %8.1f %6.2f %9d %9.1f %7.1f%% %9d" $name [ord::dbu_to_microns $low] $width \
    [expr {[dict exists $cells $name] ? [dict get $cells $name] : 0}] $used [expr {100.0 * $used / $free}] \
    [expr {[dict exists $repeaters $name] ? [dict get $repeaters $name] : 0}]]
}
puts "region_report: $stray cells over no region or channel"
puts "region_report: repeater sizes [lsort -stride 2 [dict get $repeater_sizes]]"
