# Port timing of rxdsp at one corner, from the flat netlists or from the hand-off Liberty
set corner $::env(CORNER)
set view $::env(VIEW)
set out $::env(OUT)
set ports $::env(PORTS)
file mkdir $out
set table [open $out/${view}_$corner.tsv w]
set errors 0

proc error_line {text} {
  puts $::table "error\t$text"
  puts "ERROR $text"
  incr ::errors
}

proc finish {} {
  close $::table
  exit [expr {$::errors ? 1 : 0}]
}

# Inputs, all checked before any is read
set corner_tag [dict get {ss SS ff FF} $corner]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set top_netlist $::env(TOP_NETLIST)
if {$view eq "flat"} {
  set libraries {}
  foreach flavour {LVT SLVT} {
    lappend libraries {*}[lsort [glob -nocomplain $lib_dir/asap7sc7p5t_*_${flavour}_${corner_tag}_nldm_2*.lib*]]
  }
  lappend libraries $lib_dir/asap7sc7p5t_SEQ_RVT_${corner_tag}_nldm_220123.lib
  lappend libraries {*}$::env(MACRO_LIBS)
  set netlists [list $::env(TILE_NETLIST) $top_netlist]
  set top_spef [string map [list CORNER $corner] $::env(TOP_SPEF)]
  set tile_spef [string map [list CORNER $corner] $::env(TILE_SPEF)]
  set inputs [concat $libraries $netlists [list $top_spef $tile_spef]]
} else {
  set liberty [string map [list CORNER $corner] $::env(LIBERTY)]
  set early_liberty [string map [list CORNER $corner] $::env(EARLY_LIBERTY)]
  set inputs [list $liberty $early_liberty $top_netlist]
}
foreach file $inputs {
  if {![file readable $file]} {
    error_line "missing input $file"
  }
}
if {$errors} {
  finish
}

# Design
suppress_msg 1212
if {$view eq "flat"} {
  foreach lib $libraries {
    read_liberty $lib
  }
  foreach netlist $netlists {
    read_verilog $netlist
  }
  link_design rxdsp

  # A cell without a timing view would hide its paths
  foreach instance [get_cells -hierarchical *] {
    if {[$instance is_leaf] && [$instance liberty_cell] eq "NULL"
        && ![regexp {^(TAPCELL|FILLER|DECAP)} [get_name [$instance cell]]]} {
      error_line "no timing view for [get_full_name $instance] ([get_name [$instance cell]])"
    }
  }

  # The top's SPEF goes first, then each tile's joins its port nets
  if {![read_spef $top_spef]} {
    error_line "SPEF not read: $top_spef"
  }
  foreach tile [get_cells -filter "ref_name == lane_tile" *] {
    if {![read_spef -path [get_full_name $tile] $tile_spef]} {
      error_line "SPEF not read: $tile_spef for [get_full_name $tile]"
    }
  }
} else {
  # The view is placed in a shell with the top's own ports, which are taken
  # from the port declarations of its netlist. The view times max paths,
  # its early copy (flow/early_view.tcl) min paths.
  read_liberty -max $liberty
  read_liberty -min $early_liberty
  set handle [open $top_netlist]
  set declarations {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
      lappend declarations "$direction $range$name;"
      lappend connections ".$name\($name\)"
    } elseif {[regexp {^\s*(wire|[A-Za-z]\w*\s+[\\\w])} $line] && [llength $declarations]} {
      break
    }
  }
  close $handle
  if {![llength $declarations]} {
    error_line "no port declarations found in $top_netlist"
    finish
  }
  set shell [open $out/shell_$corner.v w]
  puts $shell "module rxdsp_shell ([join [lmap connection $connections {string range [lindex [split $connection (] 0] 1 end}] {, }]);"
  puts $shell "  [join $declarations "\n  "]"
  puts $shell "  rxdsp u_rxdsp ([join $connections {, }]);"
  puts $shell "endmodule"
  close $shell
  read_verilog $out/shell_$corner.v
  link_design rxdsp_shell
  if {[get_property [get_cells u_rxdsp] ref_name] ne "rxdsp"} {
    error_line "the shell does not hold the rxdsp view"
  }
}

# Constraints, without derates, so that both views are compared bare
read_sdc $::env(SDC)
unset_timing_derate
set_propagated_clock [all_clocks]

# Port figures in the terms of a Liberty view, each from the worst path and
# counted from the clock edge at the port. Setup is the data delay plus the
# register's setup time less the clock latency, hold the clock latency plus
# the hold time less the data delay, and an output its arrival.
proc worst_path {direction port delay} {
  set path_ends [find_timing_paths $direction [get_ports $port] -path_delay $delay \
    -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $path_ends]} {
    return ""
  }
  set worst [lindex $path_ends 0]
  foreach path_end $path_ends {
    if {[$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  set found {}
  foreach value [list [$worst data_arrival_time] [$worst margin] [$worst target_clk_delay] [$worst slack]] {
    lappend found [sta::time_sta_ui $value]
  }
  lappend found [get_full_name [[$worst path] pin]]
  return $found
}

set report $out/${view}_$corner.rpt
file delete $report
foreach port $ports {
  if {![llength [get_ports -quiet $port]]} {
    error_line "port $port not found"
    continue
  }
  set direction [get_property [get_ports $port] direction]
  if {$direction eq "input"} {
    set checks {setup -from max hold -from min}
  } else {
    set checks {output_max -to max output_min -to min}
  }
  foreach {check from_or_to delay} $checks {
    set found [worst_path $from_or_to $port $delay]
    if {$found eq ""} {
      error_line "no $delay path $from_or_to $port"
      continue
    }
    lassign $found arrival margin latency slack endpoint
    switch $check {
      setup { set value [expr {$arrival + $margin - $latency}] }
      hold { set value [expr {$latency + $margin - $arrival}] }
      default { set value $arrival }
    }
    puts $table [format "%s\t%s\t%.1f\t%.1f\t%s" $port $check $value $slack $endpoint]
    set handle [open $report a]
    puts $handle "== $port $check"
    close $handle
    report_checks $from_or_to [get_ports $port] -path_delay $delay -format full_clock_expanded >> $report
  }
}
finish
