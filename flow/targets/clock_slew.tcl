# Slew at every pin of the clock tree, where the mode's SDC limits it
source [file join [file dirname [info script]] common.tcl]

set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set name clock_slew_${level}_${mode}_$corner
foreach path [list $::env(DB) $::env(SDC)] {
  if {![file isfile $path]} {
    unmeasured $name "missing $path"
  }
}
source $::env(FLOW_DIR)/platform.tcl
if {[catch {read_db $::env(DB)} message]} {
  unmeasured $name "cannot read $::env(DB): $message"
}

# Clock slew limits, recorded as the SDC sets them. A limit on a clock
# without -data_path also binds its clock paths.
set limits {}
rename ::set_max_transition ::sdc_set_max_transition
proc ::set_max_transition {args} {
  set flags [lsearch -all -inline -glob $args -*]
  set values [lsearch -all -inline -not -glob $args -*]
  if {"-data_path" ni $flags || "-clock_path" in $flags} {
    sta::parse_clk_cell_port_args [lindex $values 1] clocks cells ports
    foreach clock $clocks {
      set clock_name [get_property $clock name]
      set limit [lindex $values 0]
      if {![dict exists $::limits $clock_name] || $limit < [dict get $::limits $clock_name]} {
        dict set ::limits $clock_name $limit
      }
    }
  }
  uplevel 1 [list ::sdc_set_max_transition {*}$args]
}
# Port delays count from the built tree's mean arrival, as at sign-off
set ::clock_tree_built 1
if {[catch {read_sdc $::env(SDC)} message]} {
  unmeasured $name "cannot read $::env(SDC): $message"
}
rename ::set_max_transition {}
rename ::sdc_set_max_transition ::set_max_transition

if {![dict size $limits]} {
  verdict 1 $name none "none set" [list "[file tail $::env(SDC)] sets no clock slew limit, so there is nothing to measure"]
  finish
}

if {![file isfile $::env(SPEF)]} {
  unmeasured $name "missing parasitics $::env(SPEF)"
}
if {[catch {read_spef $::env(SPEF)} message]} {
  unmeasured $name "cannot read $::env(SPEF): $message"
}
set_propagated_clock [all_clocks]

# The tree of each limited clock, from its sources through buffers, inverters,
# gates and muxes to the clock pins of registers, SRAMs and tiles
set figures {}
set details {}
dict for {clock_name limit} $limits {
  set pending [get_property [get_clocks $clock_name] sources]
  set seen [dict create]
  set tree {}
  while {[llength $pending]} {
    set pin [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set load [$connected next]
      set load_name [get_full_name $load]
      if {[dict exists $seen $load_name]} continue
      dict set seen $load_name 1
      lappend tree $load
      if {[get_property $load direction] ne "input" || [$load is_top_level_port]} continue
      set cell [get_cells -of_objects $load]
      set ref [get_property $cell ref_name]
      if {[regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $ref] || [[sta::sta_to_db_master [get_lib_cells -of_objects $cell]] isBlock]} continue
      if {[string match ICG* $ref] && [get_property $load lib_pin_name] ne "CLK"} continue
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {![dict exists $seen [get_full_name $output]]} {
          dict set seen [get_full_name $output] 1
          lappend tree $output
          lappend pending $output
        }
      }
    }
    $connected finish
  }
  if {![llength $tree]} {
    unmeasured $name "no clock tree found for $clock_name"
  }
  set worst 0.0
  set over 0
  set over_pins {}
  foreach pin $tree {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
      unmeasured $name "no slew at [get_full_name $pin]"
    }
    set worst [expr {max($worst, $slew)}]
    if {$slew > $limit} {
      incr over
      lappend over_pins [list $slew [format "%s %s: %.1f ps" $clock_name [get_full_name $pin] $slew]]
    }
  }
  foreach entry [lsort -real -decreasing -index 0 $over_pins] {
    lappend details [lindex $entry 1]
  }
  lappend figures [format "%s %.1fps over %d pins, %d over %s" $clock_name $worst [llength $tree] $over $limit]
}
verdict [expr {![llength $details]}] $name [join $figures ", "] "SDC clock slew limits" $details
finish
