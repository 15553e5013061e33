# Early Liberty view of a level at one corner, for min (hold) analysis
#
# write_timing_model writes one clock-to-output arc for each output edge,
# and takes it from the latest arrival at the output (OpenSTA's
# MakeTimingModel keeps the late value only). Where the earliest arrival
# from the same clock edge is earlier, as on outputs that several registers
# can drive, a hold check at the level above reads the output too late.
# This script times the session of flow/abstract.tcl again, takes each
# output's latest and earliest arrival from its clock for each edge, and
# writes a copy of the view (${level}_${corner}_early.lib) in which every
# clock-to-output delay table is moved earlier by their difference. A timer
# reads it for min analysis beside the view for max analysis (OpenSTA:
# read_liberty -max VIEW, read_liberty -min EARLY_VIEW).

# The session of abstract.tcl, read from its script up to its view
set handle [open $::env(FLOW_DIR)/abstract.tcl]
set abstract_text [read $handle]
close $handle
set abstract_end [string first "\nwrite_timing_model" $abstract_text]
if {$abstract_end < 0} {
  error "early_view: abstract.tcl has no write_timing_model line"
}
eval [string range $abstract_text 0 $abstract_end]
if {$stage ne "final"} {
  error "early_view: written from the final database only, not $stage"
}
set late_view $views/${level}_$corner.lib
set early_view $views/${level}_${corner}_early.lib
if {![file readable $late_view]} {
  error "early_view: no view $late_view"
}

# Latest and earliest arrival at a port from a clock's edges, for one edge
# of the output, or "" where no path exists
proc arrival {clock port edge min_max} {
  set path_ends [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports $port] \
    -path_delay $min_max -group_path_count 1 -endpoint_path_count 1]
  if {![llength $path_ends]} {
    return ""
  }
  return [sta::time_sta_ui [[lindex $path_ends 0] data_arrival_time]]
}

# The view, line by line: every clock-to-output delay table of an output
# pin is moved by that output's difference for its edge
set handle [open $late_view]
set lines [split [read $handle] \n]
close $handle
set output {}
set pin ""
set direction ""
set clock ""
set table ""
set shifted 0
set largest 0.0
set largest_at ""
foreach line $lines {
  if {$table ne "" && [regexp {^\s*(rise_transition|fall_transition|cell_rise|cell_fall|timing|pin)\(} $line]} {
    error "early_view: the $table table of $pin has no values line that this script reads"
  }
  if {[regexp {^\s*library \(([^)]+)\) \{$} $line -> name]} {
    set line [string map [list "($name)" "(${name}_early)"] $line]
  } elseif {[regexp {^\s*pin\("([^"]+)"\) \{$} $line -> pin]} {
    set direction ""
    set clock ""
  } elseif {[regexp {^\s*direction : (\w+);$} $line -> direction]} {
  } elseif {[regexp {^\s*related_pin : "([^"]+)";$} $line -> clock]} {
  } elseif {[regexp {^\s*timing_type : (\w+);$} $line -> type]} {
    if {$direction eq "output" && $type ne "rising_edge"} {
      error "early_view: output $pin has a $type arc from $clock, which this script does not move"
    }
  } elseif {$direction eq "output" && [regexp {^\s*(cell_rise|cell_fall)\(} $line -> table]} {
  } elseif {$direction eq "output" && $table ne "" && [regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head values tail]} {
    set edge [dict get {cell_rise rise cell_fall fall} $table]
    set late [arrival $clock $pin $edge max]
    set early [arrival $clock $pin $edge min]
    if {$late eq "" || $early eq ""} {
      error "early_view: no $edge path from $clock to $pin"
    }
    set difference [expr {$late - $early}]
    if {$difference < 0} {
      error "early_view: $pin $edge arrives earliest at $early ps, after its latest $late ps"
    }
    if {$difference > $largest} {
      set largest $difference
      set largest_at "$pin $edge"
    }
    set moved [lmap value [split $values ,] {format %.5f [expr {$value - $difference}]}]
    set line "$head[join $moved ,]$tail"
    set table ""
    incr shifted
  }
  lappend output $line
}
if {!$shifted} {
  error "early_view: no clock-to-output table found in $late_view"
}
set handle [open $early_view w]
puts -nonewline $handle [join $output \n]
close $handle
puts [format "early_view: %d delay tables of %s moved, by at most %.1f ps (%s), into %s" \
  $shifted $late_view $largest $largest_at $early_view]
