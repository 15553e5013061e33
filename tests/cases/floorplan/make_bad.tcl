# Bad copy of a database for the floorplan check, one fault per case
read_db $::env(IN)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

switch $::env(CASE) {
  tile_mirrored {
    set tile [$block findInst {g_tile\[5\].u_tile}]
    $tile setPlacementStatus PLACED
    $tile setOrient MX
    $tile setPlacementStatus LOCKED
  }
  pin_on_west_edge {
    # soft_valid leaves the east edge for the same height on the west edge
    set bterm [$block findBTerm soft_valid]
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set width [expr {[$box xMax] - [$box xMin]}]
    set y_min [$box yMin]
    set y_max [$box yMax]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [[$block getDieArea] xMin] $y_min [expr {[[$block getDieArea] xMin] + $width}] $y_max
    $bpin setPlacementStatus PLACED
  }
  chain_split {
    # The 100th flop on chain 0 loses its scan input
    set net [[$block findBTerm {scan_in[0]}] getNet]
    for {set step 0} {$step < 100} {incr step} {
      set next NULL
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set next $iterm
        }
      }
      if {$next eq "NULL"} {
        error "chain 0 ends after $step flops"
      }
      set net [[[$next getInst] findITerm QN] getNet]
    }
    $next disconnect
  }
  signal_above_top_layer {
    # One route guide on M6 over the tile
    set net [[$block findBTerm {lane_in[0]}] getNet]
    set layer [$tech findLayer M6]
    odb::dbGuide_create $net $layer $layer [odb::new_Rect 10000 10000 20000 20000] 0
  }
  sram_unmirrored {
    # One SRAM turned to R0, its pins facing west
    set sram [$block findInst {u_window.g_sram\[0\].u_sram.u_macro}]
    $sram setPlacementStatus PLACED
    $sram setOrient R0
    $sram setPlacementStatus FIRM
  }
  sram_halo_dropped {
    # The halo blockage of one SRAM removed
    set box [[$block findInst {u_window.g_sram\[2\].u_sram.u_macro}] getBBox]
    foreach blockage [$block getBlockages] {
      set ring [$blockage getBBox]
      if {[$ring xMin] <= [$box xMin] && [$ring xMax] >= [$box xMax] &&
          [$ring yMin] <= [$box yMin] && [$ring yMax] >= [$box yMax]} {
        odb::dbBlockage_destroy $blockage
      }
    }
  }
  default {
    error "unknown case $::env(CASE)"
  }
}

write_db $::env(OUT)
