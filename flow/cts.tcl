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

# Tree, below the level's own spine where it has one
set tree_args {}
set spine $::env(FLOW_DIR)/$level.clock.tcl
if {[file exists $spine]} {
  source $::env(FLOW_DIR)/$level.regions.tcl
  source $spine
  set tree_nets [build_clock_spine]
  set tree_args [list -clk_nets $tree_nets]
}

# Roots held while the tree is built
# The tree builder clones the driver of a root net whose sinks lie far
# apart, unless it is fixed, and builds no tree below the clone. In run 017
# that left 128 register-file flops on one aclk buffer with 317 ps of slew.
set held {}
foreach name [lindex $tree_args 1] {
  set driver [net_driver [$block findNet $name]]
  if {$driver ne "" && [$driver getPlacementStatus] eq "PLACED"} {
    $driver setPlacementStatus FIRM
    lappend held $driver
  }
}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable {*}$tree_args
foreach driver $held {
  $driver setPlacementStatus PLACED
}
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

# Each SRAM's two clock pins load 25 fF each in its view, about 25 register
# clock pins. On a register's leaf net they gave that leaf 98.6 ps of slew
# at TT (run 022). So each SRAM gets a leaf buffer of its own, of the kind
# that drives the register leaf, on the net that feeds that leaf, next to
# the SRAM's clock pins: the same depth of tree as the registers beside it.
set sram_leaves [dict create]
foreach item $sram_clocks {
  lassign $item iterm root
  set net [nearest_register_clock $iterm $root]
  if {$net eq ""} {
    error "cts: no register clock net near [[$iterm getInst] getName]"
  }
  set sram [[$iterm getInst] getName]
  set leaf_driver ""
  foreach leaf_iterm [$net getITerms] {
    if {[$leaf_iterm isOutputSignal]} {
      set leaf_driver [$leaf_iterm getInst]
    }
  }
  if {$leaf_driver eq "" || ![string match BUF* [[$leaf_driver getMaster] getName]]} {
    $iterm connect $net
    puts "cts: $sram/[[$iterm getMTerm] getName] on [$net getName]"
    continue
  }
  if {![dict exists $sram_leaves $sram]} {
    set index [dict size $sram_leaves]
    set buffer [odb::dbInst_create $block [$leaf_driver getMaster] sram_clock_leaf_$index]
    set leaf [odb::dbNet_create $block sram_clock_leaf_net_$index]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf_driver findITerm A] getNet]
    [$buffer findITerm Y] connect $leaf
    set pin [$iterm getBBox]
    $buffer setLocation [$pin xMin] [$pin yMin]
    $buffer setPlacementStatus PLACED
    dict set sram_leaves $sram $leaf
    puts "cts: $sram gets [$buffer getName] ([[$leaf_driver getMaster] getName]) beside [$leaf_driver getName]"
  }
  $iterm connect [dict get $sram_leaves $sram]
  puts "cts: $sram/[[$iterm getMTerm] getName] on [[dict get $sram_leaves $sram] getName]"
}

# The SRAM pins changed nets, which leaves the estimates stale (EST-0104)
estimate_parasitics -placement
repair_clock_nets
detailed_placement -max_displacement $::env(DPL_DISPLACEMENT)

# Port budgets follow the built tree, so the SDC is read again
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Branch balance at the top
# The tree builder balances the branches behind the clock gates, the
# ungated branch of each clock and the tiles only coarsely (270 ps apart),
# and aclk, which is divided from clk outside the macro with coincident
# rising edges, gets a tree of its own. Each branch's mean
# register arrival at SS is brought within 20 ps of the latest one with
# buffers at the branch's root: a gate's clock pin, the input of the buffer
# that drives a clock's register tree (CTS names its net CLOCK_regs, the
# top's spine names its region taps clock_tap_REGION_net, and repair may
# clone one), or a
# tile's clock pin, where the tile's own tree counts on top of the arrival.
# The tree builder names every net below a tap after the tap's net
# (clknet_leaf_4_clock_tap_west_net), so the tap's net is matched by its
# whole name. Matched by its end, every leaf buffer became a root of its
# own, and run 022 put chains of 8 to 16 BUFx4 in front of each leaf.
proc branch_root {net} {
  for {set depth 0} {$depth < 60} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {![string match BUF* [[$driver getMaster] getName]]} {
      return [$driver findITerm CLK]
    }
    if {[regexp {^[a-z]+_regs$|^clock_tap_[a-z0-9]+_net$} [$net getName]]} {
      return [$driver findITerm A]
    }
    set net [[$driver findITerm A] getNet]
  }
  error "cts: no root for clock net [$net getName]"
}

# The clock tree inside a hardened block, from its SS view
proc block_insertion {master} {
  foreach lib $::env(MACRO_LIBS_SS) {
    if {[file rootname [file tail $lib]] ne "${master}_ss"} continue
    set handle [open $lib]
    set text [read $handle]
    close $handle
    if {[regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)} $text -> value]} {
      return $value
    }
  }
  error "cts: no clock insertion delay for $master"
}

proc branch_means {} {
  set arrivals {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      set root [branch_root [[sta::sta_to_db_pin $pin] getNet]]
      if {$root eq ""} {
        # A sink straight under the clock port has no branch to delay
        dict incr ::unrooted [sta::get_full_name $pin]
        continue
      }
      dict lappend arrivals $root [sta::time_sta_ui [dict get $corners ss]]
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$inst findITerm clk] eq "NULL"} continue
    set pin [sta::get_port_pin_error pin [$inst getName]/clk]
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict for {clock corners} $arrival {
      set time [expr {[sta::time_sta_ui [dict get $corners ss]] + [block_insertion [$master getName]]}]
      dict lappend arrivals [$inst findITerm clk] $time
    }
  }
  set means {}
  dict for {root times} $arrivals {
    dict set means $root [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $means
}

# The tile's single tree is within 30 ps of itself and needs none of this
set delays 0
set unrooted [dict create]
set rounds [expr {[llength [::clock_arrival::macros]] ? 12 : 0}]
if {$rounds} {
  set target [tcl::mathfunc::max {*}[dict values [branch_means]]]
}
for {set round 0} {$round < $rounds} {incr round} {
  set means [branch_means]
  set early 0
  dict for {root mean} $means {
    if {$mean > $target - 20} continue
    set inst [$root getInst]
    set box [$root getBBox]
    puts [format "cts: %s/%s %.1f ps early" [$inst getName] [[$root getMTerm] getName] [expr {$target - $mean}]]
    # A BUFx4 adds 24 to 45 ps here, depending on the load behind it, so
    # each round closes about half of the gap and the balance comes up on
    # the target from below. Its net takes a name of its own, since an
    # instance and a net of one name lost their pins in the SPEF reader.
    set count [expr {max(1, int(($target - $mean) / 60))}]
    for {set buffer 0} {$buffer < $count} {incr buffer} {
      insert_buffer -net [[$root getNet] getName] -load_pins [list [$inst getName]/[[$root getMTerm] getName]] \
        -buffer_cell BUFx4_ASAP7_75t_L -buffer_name clock_delay_$delays -net_name clock_delay_net_$delays \
        -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
      incr delays
    }
    incr early
  }
  estimate_parasitics -placement
  puts [format "cts: round %d, target %.1f ps, latest branch %.1f ps, %d branches delayed" $round $target [tcl::mathfunc::max {*}[dict values $means]] $early]
  if {!$early} {
    break
  }
}
if {[dict size $unrooted]} {
  puts "cts: [dict size $unrooted] clock pins under no branch root, left out of the balance: [lrange [dict keys $unrooted] 0 9]"
}
report_clock_skew -digits 1

# Port budgets again, against the balanced tree
# Read before the balance, they left the outside launch early by the delay
# that the balance adds, and hold repair ran out of buffers on the inputs.
if {$delays} {
  read_sdc_strict $::env(SDC)
  set_propagated_clock [all_clocks]
}

# Hold margin for the difference between these estimates and extracted wires
repair_all_timing 10

set_placement_padding -global -left 0 -right 0
set released [release_oversized_repeaters]
detailed_placement -max_displacement $::env(DPL_DISPLACEMENT)
hold_repeaters $released
# A delay buffer stacked on the one it drives has two mirrorings of equal
# wire length, and optimize_mirroring took either from one run to the
# next, so the delay buffers keep the placer's orientation
set delay_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clock_delay_* [$inst getName]]} {
    lappend delay_buffers $inst
    $inst setPlacementStatus FIRM
  }
}
optimize_mirroring
foreach inst $delay_buffers {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

write_db $out/cts.odb
