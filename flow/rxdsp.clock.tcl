# Clock spine of the top

# clk enters at the north center. A balanced spine of our own buffers runs
# from there along the north edge, as a binary tree over the die: the root
# feeds an arm driver for each half, each arm a node at the center of its
# half, each of those a node in the channel between each pair of tiles, and
# those nodes drive the tiles' clk pins and one tap for each region. The
# tree builder then grows each region's tree below its tap and each clock
# gate's tree below the gate. The spine keeps the top's registers and the
# tiles within a few buffer levels of the pin, and the branch balance that
# follows evens out what is left.

set spine_root_master BUFx12f_ASAP7_75t_L
set spine_node_master BUFx12f_ASAP7_75t_L
set spine_tap_master BUFx8_ASAP7_75t_L

# Heights of the root, a few rows under the core's north edge at the pin,
# and of the rest of the spine, as a share of the core height.
# The M6 tracks under the north edge carry the broadcast and metric buses,
# and the lane and soft buses run at 33 to 40 um. In run 022 the spine ran
# under the north edge, and global routing took its west arm off those
# tracks and down to 57 to 76 um, where it was slower than the estimates on
# which the branches are balanced. The spine now runs in that free band.
set spine_inset 2.16
set spine_height 0.6

proc spine_center_x {box} {
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# One buffer at (x, y) that takes over the given sinks of a net
proc spine_buffer {name master net sinks x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set out [odb::dbNet_create $block "${name}_net"]
  $out setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  foreach sink $sinks {
    $sink disconnect
    $sink connect $out
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $out
}

# The spine for clk; returns the nets below which the tree builder works
proc build_clock_spine {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set clock_net [[$block findBTerm clk] getNet]
  set root_y [expr {[$core yMax] - [ord::microns_to_dbu $::spine_inset]}]
  set y [expr {[$core yMin] + round($::spine_height * ([$core yMax] - [$core yMin]))}]

  # Tiles west to east and the spans of regions and channels
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lane_tile"} {
      lappend tiles [list [[$inst getBBox] xMin] $inst]
    }
  }
  set tiles [lmap item [lsort -integer -index 0 $tiles] {lindex $item 1}]
  set spans [region_spans]

  # Sinks of clk by region or tile
  set groups [dict create]
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      if {[[$inst getMaster] getName] eq "lane_tile"} {
        dict lappend groups [$inst getName] $iterm
      }
      continue
    }
    dict lappend groups [nearest_region $inst $spans] $iterm
  }

  # Spine nodes: the root at the pin, one node for each half and one in
  # each pair channel
  set pin_x [spine_center_x [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]]
  set sinks {}
  foreach iterm [$clock_net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks $iterm
    }
  }
  set root_net [spine_buffer clock_spine_root $::spine_root_master $clock_net $sinks $pin_x $root_y]
  set tree_nets [list]
  set half_x [dict create]
  dict set half_x west [expr {([lindex [dict get $spans pair0] 1] + [lindex [dict get $spans pair1] 0]) / 2}]
  dict set half_x east [expr {([lindex [dict get $spans pair2] 1] + [lindex [dict get $spans pair3] 0]) / 2}]

  # Leaves of each pair node: its channel's region, the two tiles beside
  # it, and the outer region for the outer pairs
  set pair_leaves {
    pair0 {west g0 g1 pair0}
    pair1 {g2 g3 pair1}
    pair2 {g4 g5 pair2}
    pair3 {g6 g7 pair3 east}
  }
  set half_pairs {west {pair0 pair1} east {pair2 pair3}}

  # Taps first, on the root net, then moved below their nodes. Each region
  # has one tap for its registers and one for its clock gates, so that
  # delaying the first in the branch balance never moves a gated branch.
  set leaf_nets [dict create]
  foreach region [dict keys $spans] {
    if {![dict exists $groups $region]} {
      continue
    }
    lassign [dict get $spans $region] low high
    set x [expr {($low + $high) / 2}]
    set registers {}
    set gates {}
    foreach iterm [dict get $groups $region] {
      if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend gates $iterm
      } else {
        lappend registers $iterm
      }
    }
    set taps {}
    if {[llength $registers]} {
      lappend tree_nets [spine_buffer clock_tap_$region $::spine_tap_master $root_net $registers $x $y]
      lappend taps [[$block findInst clock_tap_$region] findITerm A]
    }
    if {[llength $gates]} {
      lappend tree_nets [spine_buffer clock_gates_$region $::spine_tap_master $root_net $gates $x $y]
      lappend taps [[$block findInst clock_gates_$region] findITerm A]
    }
    dict set leaf_nets $region $taps
  }
  set index 0
  foreach tile $tiles {
    dict set leaf_nets g$index [dict get $groups [$tile getName]]
    incr index
  }

  # Arm drivers
  # The pin is east of the die's middle, so the west half node lies further
  # from it than the east one. Driven from the root, the west arm was long
  # enough for repair_clock_nets to give it an SLVT buffer of its own (run
  # 022), which the east arm did not have. Each arm now starts at its own
  # driver in the center region, as far from its half node as the nearer
  # half node is from the pin, so that both arms have the same cells and
  # the same wire length.
  set reach [expr {min($pin_x - [dict get $half_x west], [dict get $half_x east] - $pin_x)}]
  set arm_x [dict create]
  dict set arm_x west [expr {[dict get $half_x west] + $reach}]
  dict set arm_x east [expr {[dict get $half_x east] - $reach}]

  # Half and pair nodes
  dict for {half pairs} $half_pairs {
    set half_sinks {}
    foreach pair $pairs {
      foreach leaf [dict get $pair_leaves $pair] {
        if {[dict exists $leaf_nets $leaf]} {
          lappend half_sinks {*}[dict get $leaf_nets $leaf]
        }
      }
    }
    set arm_net [spine_buffer clock_spine_${half}_arm $::spine_node_master $root_net {} [dict get $arm_x $half] $y]
    set half_net [spine_buffer clock_spine_$half $::spine_node_master $arm_net $half_sinks [dict get $half_x $half] $y]
    foreach pair $pairs {
      set sinks {}
      foreach leaf [dict get $pair_leaves $pair] {
        if {[dict exists $leaf_nets $leaf]} {
          lappend sinks {*}[dict get $leaf_nets $leaf]
        }
      }
      lassign [dict get $spans $pair] low high
      spine_buffer clock_spine_$pair $::spine_node_master $half_net $sinks [expr {($low + $high) / 2}] $y
    }
  }

  # Gated clocks of both clocks, and aclk, get trees of their own
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gated [[$inst findITerm GCLK] getNet]
      if {$gated ne "NULL"} {
        lappend tree_nets $gated
      }
    }
  }
  # aclk taps
  # aclk clocks the AXI port in the west region and the register file in the
  # center. One tap at its pin grew a tree over both, with 332 um of wire to
  # the average sink and 200 ps of skew (run 019), so each region gets a
  # register tap and a gate tap of its own, fed from the pin.
  set aclk_net [[$block findBTerm aclk] getNet]
  set aclk_groups [dict create]
  foreach iterm [$aclk_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set kind [expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? "gates" : "tap"}]
    dict lappend aclk_groups [list [nearest_region [$iterm getInst] $spans] $kind] $iterm
  }
  foreach key [lsort [dict keys $aclk_groups]] {
    lassign $key region kind
    lassign [dict get $spans $region] low high
    lappend tree_nets [spine_buffer clock_${kind}_aclk$region $::spine_tap_master $aclk_net \
      [dict get $aclk_groups $key] [expr {($low + $high) / 2}] $y]
  }
  puts "clock: [dict size $groups] sink groups, trees below [llength $tree_nets] nets"
  return [lmap net $tree_nets {$net getName}]
}
