# Timing, slew and router repair on the detailed-routed database
set start [clock seconds]
set corners {ss ff}
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/repair.tcl

# Setup repair on the routed database keeps the buffers that are there. Its
# first move, buffer removal, joins two nets, and the incremental global
# route then stops on the joined net, whose guides miss the moved pin: run
# 042's first round stopped so on its first setup move (GRT-0703).
rename repair_timing eco_repair_timing
proc repair_timing {args} {
  eco_repair_timing -skip_buffer_removal {*}$args
}
# A failed run must leave no route.odb behind for the finish stage
file delete $out/route.odb
read_db $out/drt.odb
apply_dont_use
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)
set_propagated_clock [all_clocks]
load_rc
set top_layer $::env(TOP_LAYER)
set reports $out/reports
set block [ord::get_db_block]

# Extracted parasitics
# The routed wires' parasitics come from the extraction stage (drt.spef),
# since extracting here would rewrite the wires that the detailed route below
# reads (see flow/extract.tcl). One extraction rule set covers every corner
# of the kit, so both timing corners read the same SPEF.
define_process_corner -ext_model_index 0 X
set spef $out/eco.spef
proc read_routed_parasitics {spef} {
  if {![file exists $spef]} {
    error "eco: no extracted parasitics $spef"
  }
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
}
# Extraction after the route, for the figures after repair only
proc extract_for_timing {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
}

# Slack at each corner, in both scan modes for hold, and electrical misses
proc timing_summary {label} {
  set figures {}
  foreach corner {ss ff} {
    foreach min_max {max min} {
      set worst [sta::worst_slack -$min_max -corner $corner]
      set total [sta::total_negative_slack -$min_max -corner $corner]
      puts [format "eco: %s %s %s wns %.1f tns %.1f" $label $corner [dict get {max setup min hold} $min_max] $worst $total]
      dict set figures $corner $min_max $worst
    }
  }
  set_case_analysis 1 [get_ports scan_en]
  foreach corner {ss ff} {
    set worst [sta::worst_slack -min -corner $corner]
    puts [format "eco: %s %s shift hold wns %.1f tns %.1f" $label $corner $worst [sta::total_negative_slack -min -corner $corner]]
    dict set figures $corner shift $worst
  }
  set_case_analysis 0 [get_ports scan_en]
  foreach check {slew capacitance} {
    set count [sta::max_${check}_violation_count]
    puts "eco: $label max $check violations $count"
    dict set figures $check $count
  }
  return $figures
}

# Nets named in a router violation report, as they stand in the database
proc violating_nets {report} {
  if {![file exists $report]} {
    error "eco: no router report $report"
  }
  set channel [open $report]
  set names {}
  set count 0
  foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" $line]} {
      incr count
    }
    if {[regexp {^\s*srcs:} $line]} {
      foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
        dict set names $name 1
      }
    }
  }
  close $channel
  set nets {}
  foreach name [dict keys $names] {
    # The report escapes bus brackets
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      set net [$::block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "eco: $report names net $name, which is not in the design"
    }
    lappend nets $net
  }
  return [list $count $nets]
}

# Each signal net's pins with their cells' masters and positions
proc net_signatures {} {
  set signatures {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

proc peak_memory {} {
  set channel [open /proc/self/status]
  set status [read $channel]
  close $channel
  regexp {VmHWM:\s*(\d+)} $status -> kilobytes
  return [format "%.1f GB" [expr {$kilobytes / 1048576.0}]]
}

# Figures before repair
read_routed_parasitics $out/drt.spef
set before [timing_summary before]
lassign [violating_nets $reports/drt_drc.rpt] router_before report_nets
puts "eco: before router violations $router_before on [llength $report_nets] nets"

# A route with nothing to fix passes through unchanged, byte for byte
set failing [expr {$router_before > 0}]
foreach corner {ss ff} {
  foreach check {max min shift} {
    if {[dict get $before $corner $check] < 0} {
      set failing 1
    }
  }
}
foreach check {slew capacitance} {
  if {[dict get $before $check] > 0} {
    set failing 1
  }
}
if {!$failing} {
  puts "eco: nothing to repair, route.odb is drt.odb"
  file copy -force $out/drt.odb $out/route.odb
  exit
}

# Cells and nets before the edits
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set signatures [net_signatures]

# Repair
# The routed wires keep their extracted parasitics, and nets that repair
# creates or changes get placement estimates. Global-route estimates don't
# serve here: the guides that the router saved miss pins, and repair_design
# stops with RSZ-0074.
remove_fillers
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
if {$top_layer eq "M7"} {
  set_global_routing_layer_adjustment M6-M7 0
}
global_route -start_incremental -allow_congestion
# Clock branches balanced again on the extracted wires, where the level has
# hardened blocks (flow/clock_balance.tcl), with the port budgets read again
# against the balanced tree
if {[llength [::clock_arrival::macros]]} {
  source $::env(FLOW_DIR)/clock_balance.tcl
  if {[rebalance_routed_tree 20]} {
    estimate_parasitics -placement
    read_routed_parasitics $out/drt.spef
    read_sdc_strict $::env(SDC)
    set_propagated_clock [all_clocks]
  }
}
estimate_parasitics -placement
read_routed_parasitics $out/drt.spef
puts [format "eco: repair basis ss setup wns %.1f ff hold wns %.1f" \
  [sta::worst_slack -max -corner ss] [sta::worst_slack -min -corner ff]]

# A hold margin of 5 ps covers the gap between the flow's timing and sign-off's
repair_all_timing 5

# Legalization of new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells $name]} continue
  if {[dict get $cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set released [release_oversized_repeaters]
# Slew buffers on the long wires over the tiles can find every site within
# the usual displacement taken (DPL-0036 on 45 of them in run 017), even
# with neighbours free to move. They may then go as far as a free site in
# any channel, while the unchanged cells stay locked in their regions.
if {[catch {detailed_placement -max_displacement $::env(DPL_DISPLACEMENT)} message]} {
  set core [$block getCoreArea]
  set reach [list [expr {int(ceil([ord::dbu_to_microns [$core dx]]))}] [expr {int(ceil([ord::dbu_to_microns [$core dy]]))}]]
  puts "eco: legalization within $::env(DPL_DISPLACEMENT) um failed ($message), retried within $reach um"
  detailed_placement -max_displacement $reach
}
hold_repeaters $released
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Cells added, resized and removed
set added {}
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $cells $name]} {
    dict incr added $master
  } elseif {[lindex [dict get $cells $name] 0] ne $master} {
    incr resized
  }
}
set removed 0
set moved 0
dict for {name record} $cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr removed
  } elseif {[lindex $record 0] eq [[$inst getMaster] getName] && [lrange $record 1 end] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
puts "eco: [tcl::mathop::+ 0 {*}[dict values $added]] cells added, $resized resized, $removed removed, $moved moved"
foreach master [lsort [dict keys $added]] {
  puts "eco: added [dict get $added $master] $master"
}

# Wires to route again
# Every signal net whose pins changed, moved or were resized, and every net
# in the router's report, loses its wire and keeps its guide
set rerouted {}
dict for {name signature} [net_signatures] {
  if {![dict exists $signatures $name] || [dict get $signatures $name] ne $signature} {
    dict set rerouted $name 1
  }
}
foreach net $report_nets {
  if {![$net isSpecial]} {
    dict set rerouted [$net getName] 1
  }
}
proc destroy_wires {names} {
  foreach name $names {
    set wire [[$::block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
destroy_wires [dict keys $rerouted]
puts "eco: [dict size $rerouted] nets to route again"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# Every other signal net routed again from its saved guide too, where the
# round asks for it. The routes around the changed nets then give way to
# them, as in the detailed-route stage, instead of holding them off.
set reroute [expr {[info exists ::env(ECO_REROUTE)] ? $::env(ECO_REROUTE) : "changed"}]
if {$reroute eq "all"} {
  set names {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      lappend names [$net getName]
    }
  }
  destroy_wires $names
  puts "eco: wires of [llength $names] more nets removed, every signal net routed again from its guide"
} elseif {$reroute ne "changed"} {
  error "eco: ECO_REROUTE is $reroute, not all or changed"
}

# Detailed route
# A routed block can stop the router with DRT-1231 on a pin that the ECO
# never touched, whose old wire leaves it no access point. That pin's net
# loses its wire too and the route runs again from the guides that it has.
# New guides from another incremental global route left one such net of
# run 043's second round with guides in two groups, which the router
# refuses (DRT-0218).
set drt_report $reports/eco_drc.rpt
for {set attempt 1} {1} {incr attempt} {
  set failed [catch {
    tee -file $reports/eco_drt.log [list detailed_route -output_drc $drt_report -save_guide_updates \
      -verbose 1 -droute_end_iter 16]
  } message]
  if {!$failed} break
  set channel [open $reports/eco_drt.log]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $channel]]
  close $channel
  if {$attempt == 3 || ![llength $pins]} {
    error "eco: detailed route failed: $message"
  }
  set names {}
  foreach {- pin} $pins {
    set iterm [$block findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend names [[$iterm getNet] getName]
    }
  }
  if {![llength $names]} {
    error "eco: detailed route failed on pins that no net reaches: $pins"
  }
  puts "eco: DRT-1231 on [llength $pins] pins, wires of [llength [lsort -unique $names]] nets removed"
  destroy_wires [lsort -unique $names]
}
global_connect
write_db $out/route.odb

# Figures after repair
extract_for_timing $spef
timing_summary after
lassign [violating_nets $drt_report] router_after
puts "eco: after router violations $router_after"
file delete $spef
puts "eco: runtime [expr {[clock seconds] - $start}] s, peak memory [peak_memory]"
