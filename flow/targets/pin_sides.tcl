# Edge of every signal port of a level
source [file join [file dirname [info script]] common.tcl]

set level $::env(LEVEL)
set name pins_$level
set block [read_block $name $::env(DB)]
set die [$block getDieArea]

# On the top, the west end is the west region and tile 0, and the center is
# the region between tiles 3 and 4
if {$level eq "rxdsp"} {
  set tiles [tiles_west_to_east $block]
  if {[llength $tiles] != 8} {
    unmeasured $name "[llength $tiles] lane tiles, not 8"
  }
  set west_end [list [$die xMin] [[[lindex $tiles 0] getBBox] xMax]]
  set center [list [[[lindex $tiles 3] getBBox] xMax] [[[lindex $tiles 4] getBBox] xMin]]
  set groups [list \
    stokes [list west {} {stokes_*}] \
    soft [list east {} {soft_*}] \
    axi [list north $west_end {aclk aresetn s_axi_*}] \
    clock [list north $center {clk rst_n}] \
    scan [list south $center {scan_*}]]
} else {
  set groups {
    west {west {} {lane_in* field_west* field_to_west*}}
    east {east {} {soft_out* field_east* field_to_east* field_early*}}
    north {north {} {clk run_next metric* bcast*}}
    scan {south {} {scan_*}}
  }
}

proc edge_of {bterm} {
  global die
  set boxes {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      set boxes [concat $boxes [$bpin getBoxes]]
    }
  }
  if {![llength $boxes]} {
    return {unplaced 0}
  }
  set box [lindex $boxes 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[$box xMin] <= [$die xMin]} {
    return [list west $x]
  } elseif {[$box xMax] >= [$die xMax]} {
    return [list east $x]
  } elseif {[$box yMax] >= [$die yMax]} {
    return [list north $x]
  } elseif {[$box yMin] <= [$die yMin]} {
    return [list south $x]
  }
  return [list inside $x]
}

set details {}
set figures {}
set grouped {}
dict for {group setting} $groups {
  lassign $setting edge span patterns
  set count 0
  set held 0
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        set matched 1
      }
    }
    if {!$matched} continue
    lappend grouped $port
    incr count
    lassign [edge_of $bterm] side x
    if {$side ne $edge} {
      lappend details "$port is on the $side edge, not $edge"
    } elseif {[llength $span] && ($x < [lindex $span 0] || $x > [lindex $span 1])} {
      lappend details [format "%s at x %.3f um, outside %.3f to %.3f um" $port [um $block $x] \
        [um $block [lindex $span 0]] [um $block [lindex $span 1]]]
    } else {
      incr held
    }
  }
  if {!$count} {
    lappend details "no port matches $patterns"
  }
  set where $edge
  if {[llength $span]} {
    set where [format "%s %.1f-%.1fum" $edge [um $block [lindex $span 0]] [um $block [lindex $span 1]]]
  }
  lappend figures "$group $held/$count $where"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $grouped} {
    lappend details "[$bterm getName] belongs to no group"
  }
}
verdict [expr {![llength $details]}] $name [join $figures ", "] "each group on its edge" $details
finish
