# Plain channels between neighbouring tiles of the top
source [file join [file dirname [info script]] common.tcl]

set block [read_block channels $::env(DB)]
set tiles [tiles_west_to_east $block]
if {[llength $tiles] != 8} {
  unmeasured channels "[llength $tiles] lane tiles in $::env(DB), not 8"
}
set others {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "lane_tile"} {
    lappend others $inst
  }
}

# A gap that holds another macro (an SRAM) is the center region, not a channel
set widest 0.0
set figures {}
set details {}
for {set i 1} {$i < 8} {incr i} {
  set west [[lindex $tiles $i-1] getBBox]
  set east [[lindex $tiles $i] getBBox]
  set gap [um $block [expr {[$east xMin] - [$west xMax]}]]
  set plain 1
  foreach other $others {
    set box [$other getBBox]
    if {[$box xMin] < [$east xMin] && [$box xMax] > [$west xMax]} {
      set plain 0
    }
  }
  set pair "[plain_name [lindex $tiles $i-1]] | [plain_name [lindex $tiles $i]]"
  if {$gap < 0} {
    lappend details "$pair overlap by [expr {-$gap}] um"
  }
  if {$plain} {
    lappend figures [format "%.3f" $gap]
    set widest [expr {max($widest, $gap)}]
    if {$gap > 12.0} {
      lappend details [format "%s: %.3f um" $pair $gap]
    }
  } else {
    lappend figures [format "(center %.3f)" $gap]
  }
}
verdict [expr {![llength $details] && [llength $figures] == 7}] channels [format "%.3fum" $widest] "<=12um" \
  [concat [list "gaps west to east: [join $figures { }] um"] $details]
finish
