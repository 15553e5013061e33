# Bad copy of a database or netlist for the target checks, one fault per case
read_db $::env(IN)
set block [ord::get_db_block]

proc find_plain {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq $name} {
      return $inst
    }
  }
  error "no instance $name"
}

# One scan flop between a tile pin and its net
proc insert_flop {tile pin} {
  set block [ord::get_db_block]
  set iterm [[find_plain $tile] findITerm $pin]
  set net [$iterm getNet]
  set own [odb::dbNet_create $block extra_flop_net]
  set flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] extra_flop]
  $iterm disconnect
  $iterm connect $own
  if {[$iterm isOutputSignal]} {
    lassign [list $own $net] early late
  } else {
    lassign [list $net $own] early late
  }
  [$flop findITerm D] connect $early
  [$flop findITerm SI] connect $early
  [$flop findITerm SE] connect [[$block findBTerm scan_en] getNet]
  [$flop findITerm CLK] connect [[$block findBTerm clk] getNet]
  [$flop findITerm QN] connect $late
}

switch $::env(CASE) {
  utilization_low {
    # Every fourth logic cell goes, as if the netlist had shrunk
    set count 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] ne "CORE"} continue
      if {[incr count] % 4 == 0} {
        odb::dbInst_destroy $inst
      }
    }
  }
  channel_15um {
    # Tiles 6 and 7 move east, which opens 15.12 um between tiles 5 and 6
    set step [ord::microns_to_dbu 11.664]
    foreach lane {6 7} {
      set tile [find_plain "g_tile\[$lane\].u_tile"]
      lassign [$tile getLocation] x y
      $tile setPlacementStatus PLACED
      $tile setLocation [expr {$x + $step}] $y
      $tile setPlacementStatus LOCKED
    }
  }
  slvt_over {
    # Every third LVT cell with an SLVT twin is swapped to it
    set count 0
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {![string match *_ASAP7_75t_L $name]} continue
      set twin [[ord::get_db] findMaster [string range $name 0 end-1]SL]
      if {$twin ne "NULL" && [incr count] % 3 == 0} {
        $inst swapMaster $twin
      }
    }
  }
  outline_square {
    set die [$block getDieArea]
    $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + [$die dy] * 13 / 10}]]
  }
  pin_off_center {
    # rst_n leaves the center for the west end of the north edge
    set bterm [$block findBTerm rst_n]
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set width [$box getDX]
    set x [ord::microns_to_dbu 120]
    set y_min [$box yMin]
    set y_max [$box yMax]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x $y_min [expr {$x + $width}] $y_max
    $bpin setPlacementStatus PLACED
  }
  phase_extra_flop {
    insert_flop {g_tile[2].u_tile} {bcast[150]}
  }
  lane_extra_flop {
    insert_flop {g_tile[5].u_tile} {lane_in[3]}
  }
  metric_extra_flop {
    insert_flop {g_tile[6].u_tile} {metric[20]}
  }
  ungated_pair_sum {
    set flop [find_plain {g_pair[1].u_pair_sum.pair_sum[7]_reg}]
    set clock [$flop findITerm CLK]
    $clock disconnect
    $clock connect [[$block findBTerm clk] getNet]
  }
  netlist {
  }
  default {
    error "unknown case $::env(CASE)"
  }
}

if {[info exists ::env(OUT)]} {
  write_db $::env(OUT)
}
if {[info exists ::env(OUT_V)]} {
  write_verilog $::env(OUT_V)
}
