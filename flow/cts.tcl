# Clock tree, then setup and hold repair against the built tree
# Hold is repaired at both corners, since the fast one is where it fails
set corners {ss ff}
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/repair.tcl
read_db $out/place.odb
apply_dont_use
read_sdc_strict $::env(SDC)
load_rc
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4
# and M5, which have about 20.
set_wire_rc -clock -layer M5

# SRAM clock pins
# The tree builder puts the SRAMs on the macro tree with the tiles and clocks
# them far ahead of the flops around them. They come off the tree here and
# join the leaf net of their nearest register afterwards.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![string match fakeregfile* [[$inst getMaster] getName]]} continue
  foreach pin_name {wclk rclk} {
    set iterm [$inst findITerm $pin_name]
    lappend sram_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}

# Tree
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable
set_propagated_clock [all_clocks]

# The net that a leaf net is buffered from
proc clock_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc nearest_register_clock {iterm root} {
  set box [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [clock_root $net] ne $root} continue
    set other [$inst getBBox]
    set distance [expr {abs(([$other xMin] + [$other xMax]) / 2 - $x) + abs(([$other yMin] + [$other yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

foreach item $sram_clocks {
  lassign $item iterm root
  set net [nearest_register_clock $iterm $root]
  if {$net eq ""} {
    error "cts: no register clock net near [[$iterm getInst] getName]"
  }
  $iterm connect $net
  puts "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$net getName]"
}

repair_clock_nets
detailed_placement -max_displacement {1200 100}

# Port budgets follow the built tree, so the SDC is read again
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Related clocks
# aclk is divided from clk outside the macro, with coincident rising edges,
# and data crosses both ways. The tree builder balances each clock on its
# own, so the earlier one gets buffers at its port until the mean register
# arrivals of the two agree within 15 ps at SS.
if {[llength [get_clocks -quiet aclk]]} {
  set core [$block getCoreArea]
  for {set step 0} {$step < 30} {incr step} {
    set gap [expr {[mean_clock_arrival clk ss] - [mean_clock_arrival aclk ss]}]
    puts [format "cts: clk arrives %.1f ps after aclk" $gap]
    if {abs($gap) <= 15} {
      break
    }
    set early [expr {$gap > 0 ? "aclk" : "clk"}]
    set port [$block findBTerm $early]
    set pin_box [$port getBBox]
    set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - 1000)}]
    set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - 1000)}]
    insert_buffer -net [[$port getNet] getName] -buffer_cell BUFx4_ASAP7_75t_L \
      -buffer_name ${early}_balance_$step -net_name ${early}_balance_$step \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    estimate_parasitics -placement
  }
}
report_clock_skew -digits 1

# Hold margin for the difference between these estimates and extracted wires
repair_all_timing 10

set_placement_padding -global -left 0 -right 0
detailed_placement -max_displacement {1200 100}
optimize_mirroring
check_placement -verbose
global_connect

write_db $out/cts.odb
