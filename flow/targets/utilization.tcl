# Starting utilization of a level's floorplan database
source [file join [file dirname [info script]] common.tcl]

set level $::env(LEVEL)
set target [dict get {lane_tile 58 rxdsp 52} $level]
set block [read_block utilization_$level $::env(DB)]
set core [$block getCoreArea]

# Cells are every standard-cell instance of the floorplan: the scan-swapped
# netlist and the tap and end-cap cells, which hold row sites that no logic
# cell can use. Macros and their halo blockages are taken out of the core.
set cell_area 0.0
set tap_area 0.0
set covered {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend covered [$inst getBBox]
    continue
  }
  set area [expr {[um $block [$master getWidth]] * [um $block [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] eq "CORE_WELLTAP" || [string match ENDCAP* [$master getType]]} {
    set tap_area [expr {$tap_area + $area}]
  }
}
foreach blockage [$block getBlockages] {
  lappend covered [$blockage getBBox]
}
if {$cell_area == 0} {
  unmeasured utilization_$level "no standard cells in $::env(DB)"
}

# Union of macros and halos inside the core, on the grid of their edges
set xs [list [$core xMin] [$core xMax]]
set ys [list [$core yMin] [$core yMax]]
foreach box $covered {
  lappend xs [expr {max([$core xMin], min([$core xMax], [$box xMin]))}] [expr {max([$core xMin], min([$core xMax], [$box xMax]))}]
  lappend ys [expr {max([$core yMin], min([$core yMax], [$box yMin]))}] [expr {max([$core yMin], min([$core yMax], [$box yMax]))}]
}
set xs [lsort -integer -unique $xs]
set ys [lsort -integer -unique $ys]
set covered_area 0.0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  set x [lindex $xs $i]
  set next_x [lindex $xs $i+1]
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set y [lindex $ys $j]
    set next_y [lindex $ys $j+1]
    foreach box $covered {
      if {$x >= [$box xMin] && $next_x <= [$box xMax] && $y >= [$box yMin] && $next_y <= [$box yMax]} {
        set covered_area [expr {$covered_area + [um $block [expr {$next_x - $x}]] * [um $block [expr {$next_y - $y}]]}]
        break
      }
    }
  }
}
set free_area [expr {[um $block [$core dx]] * [um $block [$core dy]] - $covered_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
set logic_only [expr {100.0 * ($cell_area - $tap_area) / $free_area}]

# The outline moves in 0.432 um steps, which move the figure by 0.3 to 0.4
# points, so one point either way is allowed
verdict [expr {abs($utilization - $target) <= 1.0}] utilization_$level [format "%.1f%%" $utilization] "$target+-1%" \
  [list [format "cells %.1f um2 (taps and end caps %.1f um2) over %.1f um2 of core without macros and halos" \
    $cell_area $tap_area $free_area] [format "without taps and end caps %.1f%%" $logic_only]]
finish
