# Power of the final netlists at TT with the workload's own activity (OpenSTA)
set out $::env(OUT)
set saif $::env(SAIF)
set scope $::env(SAIF_SCOPE)
file mkdir $out
set summary [open $out/power.txt w]
set failures 0

proc figure {name value} {
  puts $::summary "$name $value"
  puts "figure $name $value"
}

proc fail {reason} {
  puts $::summary "fail $reason"
  puts "FAIL $reason"
  incr ::failures
}

proc finish {} {
  puts $::summary [expr {$::failures ? "result FAIL" : "result PASS"}]
  close $::summary
  exit [expr {$::failures ? 1 : 0}]
}

# Inputs
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set libraries {}
foreach flavour {LVT SLVT} {
  lappend libraries {*}[lsort [glob -nocomplain $lib_dir/asap7sc7p5t_*_${flavour}_TT_nldm_2*.lib*]]
}
lappend libraries $lib_dir/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
lappend libraries {*}$::env(MACRO_LIBS)
set netlists [list $::env(TILE_NETLIST) $::env(TOP_NETLIST)]
set top_spef $::env(TOP_SPEF)
set tile_spef $::env(TILE_SPEF)
foreach file [concat $libraries $netlists [list $top_spef $tile_spef $saif $::env(SDC)]] {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}
if {$failures} {
  finish
}

# Design and parasitics
suppress_msg 1212
foreach lib $libraries {
  read_liberty $lib
}
foreach netlist $netlists {
  read_verilog $netlist
}
link_design rxdsp

# A cell without a Liberty view would add no power
foreach instance [get_cells -hierarchical *] {
  if {[$instance is_leaf] && [$instance liberty_cell] eq "NULL"
      && ![regexp {^(TAPCELL|FILLER|DECAP)} [get_name [$instance cell]]]} {
    fail "no Liberty view for [get_full_name $instance] ([get_name [$instance cell]])"
  }
}

if {![read_spef $top_spef]} {
  fail "SPEF not read: $top_spef"
}
set tiles [get_cells -filter "ref_name == lane_tile" *]
foreach tile $tiles {
  if {![read_spef -path [get_full_name $tile] $tile_spef]} {
    fail "SPEF not read: $tile_spef for [get_full_name $tile]"
  }
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Activity
# The scope is the design instance inside the bench
read_saif -scope $scope $saif
with_output_to_variable annotation { report_activity_annotation -report_unannotated }
set listing [open $out/annotation.txt w]
puts $listing $annotation
close $listing
set counts {}
foreach line [split $annotation \n] {
  if {[regexp {^(\w+)\s+(\d+)$} $line -> origin count]} {
    dict set counts $origin $count
  }
}
if {![dict exists $counts unannotated]} {
  fail "report_activity_annotation not parsed"
} else {
  if {![dict exists $counts saif]} {
    dict set counts saif 0
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  dict for {origin count} $counts {
    figure pins_$origin $count
  }
  set share [expr {100.0 * [dict get $counts saif] / $total}]
  figure annotated_pct [format %.1f $share]
  if {$share < $::env(MIN_ANNOTATED_PCT)} {
    fail "the SAIF annotates [format %.1f $share]% of the pins, fewer than $::env(MIN_ANNOTATED_PCT)%"
  }
}

# Power
with_output_to_variable report { report_power -digits 6 }
set listing [open $out/report_power.txt w]
puts $listing $report
close $listing
set groups {}
foreach line [split $report \n] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total_watts]} {
    dict set groups $group $total_watts
    figure [string tolower $group]_mw [format %.3f [expr {1000.0 * $total_watts}]]
  }
}
if {![dict exists $groups Total]} {
  fail "report_power not parsed"
}

# Tiles and SRAMs on their own
# The top is flat, so a leaf instance with a hierarchical name lies in a tile.
set tile_watts 0.0
set sram_watts 0.0
foreach instance [sta::network_leaf_instances] {
  set watts [lindex [sta::instance_power $instance [sta::cmd_scene]] 3]
  if {[string first / [get_full_name $instance]] >= 0} {
    set tile_watts [expr {$tile_watts + $watts}]
  } elseif {[get_property $instance ref_name] eq "fakeregfile_32x46"} {
    set sram_watts [expr {$sram_watts + $watts}]
  }
}
figure tiles_mw [format %.3f [expr {1000.0 * $tile_watts}]]
figure srams_mw [format %.3f [expr {1000.0 * $sram_watts}]]
finish
