# Flat timing across the hierarchy, one corner and mode per session (OpenSTA)
set corner $::env(CORNER)
set mode $::env(MODE)
set design $::env(DESIGN)
set out $::env(OUT)
set dev [expr {[info exists ::env(DEV)] && $::env(DEV) eq "1"}]
file mkdir $out
set summary [open $out/summary.txt w]
set failures {}

proc figure {name value} {
  puts $::summary "$name $value"
  puts "figure $name $value"
}

proc fail {reason} {
  lappend ::failures $reason
  puts $::summary "fail $reason"
  puts "FAIL $reason"
}

proc finish {} {
  if {[llength $::failures]} {
    puts $::summary "result FAIL"
  } else {
    puts $::summary "result PASS"
  }
  close $::summary
  exit [expr {[llength $::failures] ? 1 : 0}]
}

proc ps {value} {
  format %.1f $value
}

figure corner $corner
figure mode $mode
figure design $design
figure development_netlists $dev

# Inputs, all checked before any is read
set corner_tag [dict get {ss SS ff FF} $corner]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set libraries {}
foreach flavour {LVT SLVT} {
  set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_*_${flavour}_${corner_tag}_nldm_2*.lib*]]
  if {![llength $found]} {
    fail "no $flavour Liberty for corner $corner in $lib_dir"
  }
  lappend libraries {*}$found
}
lappend libraries $lib_dir/asap7sc7p5t_SEQ_RVT_${corner_tag}_nldm_220123.lib
lappend libraries {*}$::env(MACRO_LIBS)

set netlists $::env(NETLISTS)
set sdc $::env(SDC)
set top_spef $::env(TOP_SPEF)
set tile_spef $::env(TILE_SPEF)

foreach file [concat $libraries $netlists [list $sdc]] {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}
set spefs {}
foreach file [lsort -unique [list $top_spef $tile_spef]] {
  if {$file eq ""} continue
  if {[file readable $file]} {
    lappend spefs $file
  } elseif {$dev} {
    figure missing_spef $file
  } else {
    fail "missing SPEF $file"
  }
}
if {[llength $failures]} {
  finish
}

# Libraries and netlists
suppress_msg 1212
foreach lib $libraries {
  read_liberty $lib
}
foreach netlist $netlists {
  read_verilog $netlist
}
link_design $design

# Tap cells have no timing view and link as black boxes, which is harmless.
# Any other cell without a view would hide its paths, so it fails the run.
set physical_only {^(TAPCELL|FILLER|DECAP)}
set black_boxes {}
foreach instance [get_cells -hierarchical *] {
  if {[$instance is_leaf] && [$instance liberty_cell] eq "NULL"} {
    set cell [get_name [$instance cell]]
    if {![regexp $physical_only $cell]} {
      lappend black_boxes $cell
    }
  }
}
if {[llength $black_boxes]} {
  fail "cells without a timing view: [lsort -unique $black_boxes]"
}

# Tile instances
set tiles [get_cells -quiet -filter "ref_name == lane_tile" *]
figure tile_instances [llength $tiles]
if {$design eq "rxdsp" && [llength $tiles] != $::env(TILE_COUNT)} {
  fail "expected $::env(TILE_COUNT) lane_tile instances, found [llength $tiles]"
}

# Parasitics
# The top's SPEF goes first. A tile's SPEF, read with -path, then joins its
# port nets to the top's networks at the tile pins.
if {[file readable $top_spef]} {
  if {![read_spef $top_spef]} {
    fail "SPEF not read: $top_spef"
  }
}
if {$design eq "rxdsp" && [file readable $tile_spef]} {
  foreach tile $tiles {
    if {![read_spef -path [get_full_name $tile] $tile_spef]} {
      fail "SPEF not read: $tile_spef for [get_full_name $tile]"
    }
  }
}

# Drivers without parasitics
# A driver whose net has no load needs no parasitics (dummy clock tree loads,
# unused SRAM outputs and unused inputs), so only the others are counted.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set listing [open $out/unannotated.txt w]
puts $listing $annotation
close $listing
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "report_parasitic_annotation not parsed"
} elseif {$dev && ![llength $spefs]} {
  figure parasitics "none (development run)"
} else {
  figure unannotated_drivers $unannotated
  figure partially_unannotated_drivers $partial
  set loaded 0
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      set pin [sta::find_pin [string map {\\ ""} $name]]
    }
    if {$pin eq "NULL"} {
      fail "unannotated driver $name not found"
      continue
    }
    set loads 0
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {$other ne $pin && [$other is_load] && ![$other is_hierarchical]} {
        incr loads
      }
    }
    $connected finish
    if {$loads} {
      incr loaded
    }
  }
  figure unannotated_loaded_drivers $loaded
  if {$loaded > $::env(MAX_UNANNOTATED)} {
    fail "$loaded drivers with loads lack parasitics, limit $::env(MAX_UNANNOTATED)"
  }
}

# Constraints
# With clock_tree_built set, the SDC's port delays count from the mean arrival
# of the propagated tree, as in sign-off.
set ::clock_tree_built 1
read_sdc $sdc

# In shift mode the SDC holds scan_en at 1 on its port. OpenSTA then drops
# the rising CLK to GCLK arc of every clock gate, whose SE is constant too,
# and leaves the gated registers unclocked. The value moves to the scan
# flops' SE pins, so the clock gates keep their arc.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set scan_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "name == SE"]
  set_case_analysis 1 $scan_enables
  figure shift_scan_enable_pins [llength $scan_enables]
}
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $out/constraints.sdc

# Overall slack
figure setup_wns_ps [ps [worst_slack -max]]
figure setup_tns_ps [ps [total_negative_slack -max]]
figure hold_wns_ps [ps [worst_slack -min]]
figure hold_tns_ps [ps [total_negative_slack -min]]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out/hold.rpt

# Paths between clk and aclk, both ways
if {$design eq "rxdsp"} {
  file delete $out/crossing.rpt
  foreach {from to} {clk aclk aclk clk} {
    foreach {delay check} {max setup min hold} {
      set path_ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
        -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
      if {![llength $path_ends]} {
        fail "no $check path from $from to $to"
        continue
      }
      set worst [lindex $path_ends 0]
      figure crossing_${from}_to_${to}_${check}_ps [ps [get_property $worst slack]]
      figure crossing_${from}_to_${to}_${check}_endpoint [get_full_name [[$worst path] pin]]
      report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
        -format full_clock_expanded >> $out/crossing.rpt
    }
  }
}

# Stall and broadcast registers
# The stall is the decision register in the flow controller and the replica in
# every region, channel and tile. The broadcast is every register of the top's
# broadcast unit and the broadcast input register of every tile.
if {$design eq "rxdsp"} {
  set patterns {
    stall {^(u_flow\.run_next_reg|u_flow\.run_reg|u_(ingress|egress)\.run_reg|u_half_sum_(west|east)\.run_reg|g_pair\[\d+\]\.u_pair_sum\.run_reg|g_tile\[\d+\]\.u_tile/run_reg)$}
    broadcast {^(u_broadcast\.[^/]+_reg|g_tile\[\d+\]\.u_tile/broadcast\[\d+\]_reg)$}
  }
} else {
  set patterns {
    stall {^run_reg$}
    broadcast {^broadcast\[\d+\]_reg$}
  }
}
set registers [all_registers -edge_triggered -cells]
foreach group {stall broadcast} {
  set members($group) {}
}
foreach register $registers {
  set name [get_full_name $register]
  foreach group {stall broadcast} {
    if {[regexp [dict get $patterns $group] $name]} {
      lappend members($group) $register
    }
  }
}

# Each group must be found in the top and in every tile
if {$design eq "rxdsp"} {
  foreach name {u_flow.run_next_reg u_flow.run_reg} {
    if {![llength [get_cells -quiet $name]]} {
      fail "stall register $name not found"
    }
  }
}
foreach group {stall broadcast} {
  figure ${group}_registers [llength $members($group)]
  set names [lmap register $members($group) {get_full_name $register}]
  if {$design eq "rxdsp"} {
    if {![llength [lsearch -all -inline -not $names */*]]} {
      fail "no $group register found in the top"
    }
    foreach tile $tiles {
      set prefix "[get_full_name $tile]/"
      if {![llength [lsearch -all -inline -glob $names [string map {[ \\[ ] \\]} $prefix]*]]} {
        fail "no $group register found in [get_full_name $tile]"
      }
    }
  } elseif {![llength $names]} {
    fail "no $group register found"
  }
}

# Exceptions on the groups
# Every false path, multicycle path, path delay and clock group as read is
# taken from the written SDC. It covers a group when it names no object but
# clocks, or when one of its objects is a group register or lies in the
# fan-in or fan-out of one.
set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups}
set written [open $out/constraints.sdc]
set text [read $written]
close $written
set commands {}
set command ""
foreach line [split $text \n] {
  append command $line
  if {[string index $command end] eq "\\"} {
    set command [string range $command 0 end-1]
    continue
  }
  lappend commands $command
  set command ""
}
proc in_groups {name} {
  foreach group {stall broadcast} {
    if {[regexp [dict get $::patterns $group] $name]} {
      return 1
    }
  }
  return 0
}

set exceptions 0
foreach command $commands {
  if {![regexp {^\s*(\S+)} $command -> word] || $word ni $exception_commands} continue
  incr exceptions
  set objects {}
  foreach {-> kind pattern} [regexp -all -inline {\[get_(cells|pins|ports|nets) (\{[^\}]*\}|\S+?)\]} $command] {
    lappend objects {*}[get_$kind -quiet [lindex $pattern 0]]
  }
  set covered {}
  set clocks [regexp -all -inline {\[get_clocks (?:\{[^\}]*\}|\S+?)\]} $command]
  if {![llength $objects] && (![llength $clocks] || [regexp {\mclk\M} $clocks])} {
    set covered "clocks only"
  }
  foreach object $objects {
    switch [sta::object_type $object] {
      Instance {
        set pins [get_pins -quiet -of_objects $object]
      }
      Net {
        set pins [list {*}[sta::net_driver_pins $object] {*}[sta::net_load_pins $object]]
      }
      default {
        set pins [list $object]
      }
    }
    foreach pin $pins {
      if {[sta::object_type $pin] eq "Pin"} {
        if {[in_groups [get_full_name [$pin instance]]]} {
          set covered [get_full_name $pin]
        }
        if {[$pin is_hierarchical]} {
          set net [$pin net]
          if {$net eq "NULL"} continue
          set pin [list {*}[sta::net_driver_pins $net] {*}[sta::net_load_pins $net]]
        }
      }
      if {![llength $pin]} continue
      set near [concat [get_fanin -to $pin -flat -startpoints_only -only_cells] \
        [get_fanout -from $pin -flat -endpoints_only -only_cells]]
      foreach instance $near {
        if {[in_groups [get_full_name $instance]]} {
          set covered [get_full_name $instance]
        }
      }
    }
  }
  if {$covered ne ""} {
    fail "exception covers the stall or broadcast ($covered): $command"
  }
}
figure exceptions $exceptions

# Slack of paths from and to each group
proc group_slack {group delay direction cells} {
  set path_ends [find_timing_paths $direction $cells -path_delay $delay \
    -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $path_ends]} {
    return ""
  }
  # The path ends are freed by the next search, so they are read first.
  set worst [lindex $path_ends 0]
  set found [list [get_property $worst slack] [get_full_name [[$worst path] pin]]]
  set report [open $::out/${group}.rpt a]
  puts $report "== $group, [dict get {max setup min hold} $delay], paths $direction the group"
  close $report
  report_checks $direction $cells -path_delay $delay -format full_clock_expanded >> $::out/${group}.rpt
  return $found
}

foreach group {stall broadcast} {
  file delete $out/${group}.rpt
  if {![llength $members($group)]} continue
  foreach {delay check} {max setup min hold} {
    set worst ""
    foreach direction {-from -to} {
      set found [group_slack $group $delay $direction $members($group)]
      if {$found eq ""} {
        fail "no $check path $direction the $group registers"
        continue
      }
      lassign $found slack endpoint
      figure ${group}_${check}_[string range $direction 1 end]_ps [ps $slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_end $endpoint
      }
    }
    if {$worst eq ""} continue
    figure ${group}_${check}_ps [ps $worst]
    figure ${group}_${check}_endpoint $worst_end
    if {$worst < 0} {
      fail "$group $check slack [ps $worst] ps at $worst_end"
    }
  }
}

# Clock arrival at every register
# The latency of a register is the mean of its early and late arrival of the
# rising clock edge, so that the OCV derates do not count as skew. A register
# that sees no rising clock edge is not timed at all, which fails the run.
set latency [dict create]
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  set clock ""
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL" || ![regexp {^\S+ \S+ \S+ (\S+) \^} [$path tag] -> clock]} {
      set clock ""
      break
    }
    lappend times [expr {[sta::time_sta_ui [$path arrival]] - [sta::time_sta_ui [[sta::find_clock $clock] time rise]]}]
  }
  if {$clock eq ""} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set instance [get_full_name [$pin instance]]
  dict set latency $clock $instance [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}
figure unclocked_registers [llength $unclocked]
# Every register's latency, for the skew's diagnosis
set listing [open $out/latency.tsv w]
foreach clock [lsort [dict keys $latency]] {
  dict for {instance value} [dict get $latency $clock] {
    puts $listing [format "%s\t%s\t%.1f" $clock $instance $value]
  }
}
close $listing
if {[llength $unclocked]} {
  set listing [open $out/unclocked.txt w]
  puts $listing [join [lsort $unclocked] \n]
  close $listing
  fail "[llength $unclocked] registers see no rising clock edge, such as [lindex [lsort $unclocked] 0]"
}

# Port registers
# A tile's port registers are those reached from its input pins and those
# that drive its output pins. The top's port registers are those on the
# other side of the same nets. Clock and scan pins are left out. The fan-in
# and fan-out are traced one net at a time from its leaf pins, because
# OpenSTA crashes on a net without loads.
set starts {}
set ends {}
if {$design eq "rxdsp"} {
  set nets {}
  foreach tile $tiles {
    foreach pin [get_pins -of_objects $tile] {
      if {[regexp {/(clk|scan_en|scan_in|scan_out)[^/]*$} [get_full_name $pin]]} continue
      set net [$pin net]
      if {$net ne "NULL"} {
        lappend nets $net
      }
    }
  }
  foreach net [lsort -unique $nets] {
    set loads [sta::net_load_pins $net]
    set drivers [sta::net_driver_pins $net]
    if {[llength $loads]} {
      lappend starts $loads
    }
    if {[llength $drivers]} {
      lappend ends $drivers
    }
  }
} else {
  foreach port [all_inputs] {
    if {![regexp {^(clk|scan_en|scan_in)} [get_name $port]]} {
      lappend starts [list $port]
    }
  }
  foreach port [all_outputs] {
    if {![regexp {^scan_out} [get_name $port]]} {
      lappend ends [list $port]
    }
  }
}
set port_registers {}
foreach pins $starts {
  lappend port_registers {*}[get_fanout -from $pins -flat -endpoints_only -only_cells]
}
foreach pins $ends {
  lappend port_registers {*}[get_fanin -to $pins -flat -startpoints_only -only_cells]
}
set port_names [dict create]
foreach register $port_registers {
  dict set port_names [get_full_name $register] 1
}

# Skew
proc spread {values} {
  if {![llength $values]} {
    return [list "" "" ""]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list $low $high $mean]
}

set skew_limit $::env(SKEW_LIMIT_PS)
foreach clock [lsort [dict keys $latency]] {
  set groups [dict create all {} top {} tiles {} top_ports {} tile_ports {}]
  dict for {instance value} [dict get $latency $clock] {
    set level [expr {[string first / $instance] >= 0 ? "tiles" : "top"}]
    dict lappend groups all $value
    dict lappend groups $level $value
    if {[dict exists $port_names $instance]} {
      dict lappend groups [dict get {tiles tile_ports top top_ports} $level] $value
    }
  }
  if {$design ne "rxdsp"} {
    set groups [dict create all [dict get $groups all] tile_ports [dict get $groups top_ports]]
  }
  dict for {name values} $groups {
    lassign [spread $values] low high mean
    if {$low eq ""} continue
    figure ${clock}_registers_$name [llength $values]
    figure ${clock}_latency_${name}_min_ps [ps $low]
    figure ${clock}_latency_${name}_max_ps [ps $high]
    figure ${clock}_skew_${name}_ps [ps [expr {$high - $low}]]
  }
  lassign [spread [dict get $groups all]] low high
  if {$high - $low > $skew_limit} {
    fail "$clock skew [ps [expr {$high - $low}]] ps across the design, limit $skew_limit ps"
  }
  if {$design eq "rxdsp" && $clock eq "clk"} {
    if {![llength [dict get $groups top_ports]] || ![llength [dict get $groups tile_ports]]} {
      fail "no port registers found on one side of the tile pins"
      continue
    }
    lassign [spread [concat [dict get $groups top_ports] [dict get $groups tile_ports]]] low high
    figure ${clock}_skew_ports_ps [ps [expr {$high - $low}]]
    set top_mean [lindex [spread [dict get $groups top_ports]] 2]
    set tile_mean [lindex [spread [dict get $groups tile_ports]] 2]
    figure ${clock}_port_offset_ps [ps [expr {$top_mean - $tile_mean}]]
  }
}
if {![dict exists $latency clk]} {
  fail "no register clocked by clk"
}

finish
