# rxdsp outline, macros and pins

# From west to east: west region, tiles 0 to 3, center region, tiles 4 to 7,
# east region. The tiles span the core height, and the outline is 5:1.
# The regions, channels and planned repeaters together start at 52%. A pair
# channel holds its pair sum and a few repeaters, a plain channel most of
# the repeaters. Widths are on the 0.432 um grid of the tile's width, so
# that sites and M5 tracks line up.
# After the clock tree, run 021 held cells over 78% of the west region
# (hold buffers on the converter inputs) and 71% of the center's free area,
# against 67% in the east; the west takes 0.432 um and the center gives
# 0.864 um, which also brings the start to 51.1%, inside 52% +-1%.
set target_utilization 52
set margin 2.16
set west_width 17.28
set center_width 32.4
set east_width 13.824
set pair_channel 3.888
set plain_channel 2.592

set tile_master [[ord::get_db] findMaster lane_tile]
set tile_width [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]
set core_width [expr {$west_width + 8 * $tile_width + 4 * $pair_channel + 2 * $plain_channel + $center_width + $east_width}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$tile_height + 2 * $margin}]
set die [list 0 0 $die_width $die_height]
set core [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
puts [format "floorplan: die %.3f x %.3f um, aspect %.2f" $die_width $die_height [expr {$die_width / $die_height}]]

# Halos: the SRAMs keep 2 um clear for their pin escapes and grid, the tiles
# none beyond the row cut, so the channels keep their width
set sram_halo 2.16
set row_halo {0 0}
set macro_keepout_um2 0

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      if {![regexp {(\d+)} [$inst getName] -> index]} {
        error "floorplan: [$inst getName] has no index"
      }
      lappend found [list $index $inst]
    }
  }
  set ordered {}
  foreach item [lsort -integer -index 0 $found] {
    lappend ordered [lindex $item 1]
  }
  return $ordered
}

proc place_level_macros {} {
  global margin pair_channel plain_channel west_width center_width tile_width tile_height sram_halo macro_keepout_um2
  set block [ord::get_db_block]

  # Tiles in one row, R0, tile i for lane i
  set tiles [instances_of lane_tile]
  if {[llength $tiles] != 8} {
    error "floorplan: [llength $tiles] lane tiles, not 8"
  }
  set x [expr {$margin + $west_width}]
  set lane 0
  foreach tile $tiles {
    place_macro -macro_name [$tile getName] -location [list $x $margin] -orientation R0
    # Pair sums sit between tiles 0 and 1, 2 and 3, 4 and 5, 6 and 7
    set gap [expr {$lane == 3 ? $center_width : ($lane % 2 == 0 ? $pair_channel : $plain_channel)}]
    set x [expr {$x + $tile_width + $gap}]
    incr lane
  }

  # SRAMs in one column at the die's center line, mirrored (MY) so that their
  # pins face east, where the read data registers and window accumulators sit.
  # Each SRAM's bottom edge sits on a multiple of 2.16 um, which is both a row
  # boundary and an M4 track for its pins. Off the row grid, the detailed
  # placer rounds the macro to the nearest row when it checks padding, and
  # then counts a legal cell in the row above the SRAM as a violation.
  set srams [instances_of fakeregfile_32x46]
  set sram_master [[lindex $srams 0] getMaster]
  set sram_width [ord::dbu_to_microns [$sram_master getWidth]]
  set sram_height [ord::dbu_to_microns [$sram_master getHeight]]
  set pitch [expr {ceil(($sram_height + 2 * $sram_halo) / 2.16) * 2.16}]
  set column_height [expr {[llength $srams] * $pitch}]
  set die_center [expr {[ord::dbu_to_microns [[$block getDieArea] dx]] / 2.0}]
  set sram_x [expr {round(($die_center - $sram_width / 2.0) / 0.432) * 0.432}]
  set y [expr {$margin + round(($tile_height - $column_height) / 2.0 / 2.16) * 2.16 + $sram_halo}]
  foreach sram $srams {
    place_macro -macro_name [$sram getName] -location [list $sram_x $y] -orientation MY
    # Soft, so that the end caps of the rows cut at the SRAM may stand in it
    set blockage [odb::dbBlockage_create $block \
      [ord::microns_to_dbu [expr {$sram_x - $sram_halo}]] [ord::microns_to_dbu [expr {$y - $sram_halo}]] \
      [ord::microns_to_dbu [expr {$sram_x + $sram_width + $sram_halo}]] [ord::microns_to_dbu [expr {$y + $sram_height + $sram_halo}]]]
    $blockage setSoft
    set macro_keepout_um2 [expr {$macro_keepout_um2 + ($sram_width + 2 * $sram_halo) * ($sram_height + 2 * $sram_halo) - $sram_width * $sram_height}]
    set y [expr {$y + $pitch}]
  }
}

proc bus {name} {
  set pins {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^${name}(\\\[(\\d+)\\\])?\$" [$bterm getName] -> - bit]} {
      lappend pins [list [expr {$bit eq "" ? 0 : $bit}] [$bterm getName]]
    }
  }
  if {![llength $pins]} {
    error "floorplan: no port $name"
  }
  set names {}
  foreach pin [lsort -integer -index 0 $pins] {
    lappend names [lindex $pin 1]
  }
  return $names
}

# Lane 0 sits at the south end of the west and east edges. The AXI pins take
# the north edge over the west region and tile 0, and clk, rst_n and the scan
# pins sit at the center, where the SRAMs and the flow controller are.
proc place_level_pins {} {
  global margin tile_height
  set block [ord::get_db_block]
  set width [ord::dbu_to_microns [[$block getDieArea] dx]]
  set center [expr {$width / 2.0}]
  set low [expr {$margin + 2}]
  set high [expr {$margin + $tile_height - 2}]
  set_io_pin_constraint -region left:$low-$high -group -order \
    -pin_names [concat [bus stokes_data] [bus stokes_valid] [bus stokes_ready]]
  set_io_pin_constraint -region right:$low-$high -group -order \
    -pin_names [concat [bus soft_data] [bus soft_valid] [bus soft_ready]]
  set axi {}
  foreach bterm [$block getBTerms] {
    if {[string match s_axi_* [$bterm getName]]} {
      lappend axi [$bterm getName]
    }
  }
  set_io_pin_constraint -region top:4-70 -pin_names [concat aclk aresetn [lsort -dictionary $axi]]
  set_io_pin_constraint -region top:[expr {$center - 10}]-[expr {$center + 10}] -pin_names {clk rst_n}

  # Scan pins stay over the center region, 1 um clear of tiles 3 and 4
  set tiles [instances_of lane_tile]
  set center_west [expr {[ord::dbu_to_microns [[[lindex $tiles 3] getBBox] xMax]] + 1}]
  set center_east [expr {[ord::dbu_to_microns [[[lindex $tiles 4] getBBox] xMin]] - 1}]
  set_io_pin_constraint -region bottom:$center_west-$center_east \
    -pin_names [concat scan_en [bus scan_in] [bus scan_out]]
  place_pins -hor_layers M6 -ver_layers M7 -min_distance 2 -min_distance_in_tracks
}

# Regions and planned repeaters
# A first placement, without timing, gives every cell a height. Each
# region's cells then move into the region, and every long net gets its
# repeaters in the channels that it crosses. Only the repeaters keep their
# places, held FIRM. Global placement places the rest, and its cells that
# land outside their region are pulled back in (flow/rxdsp.regions.tcl).
proc place_level_cells {} {
  # Port buffers
  # Every input but the clocks gets a buffer of its own before any logic
  # (sign-off's electrical check). Run 022 had 100 AXI inputs straight into
  # gates, and the converter's inputs went straight into their registers,
  # where the buffer's delay also counts toward their hold at FF. The SDC
  # names the clocks, which buffer_ports leaves alone, and scan_en, which is
  # under case analysis and drives a buffer already.
  read_sdc_strict $::env(SDC)
  buffer_ports -inputs
  uplevel #0 source $::env(FLOW_DIR)/rxdsp.regions.tcl
  uplevel #0 source $::env(FLOW_DIR)/rxdsp.repeaters.tcl
  global_placement -density 0.6 -pad_left 1 -pad_right 1

  # Synthesis leaves one tie cell of each kind for the whole die, and the
  # low one fed tile pins and output buffers 500 um apart (2.2 ns of slew)
  repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
  repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H

  bound_registers
  plan_repeaters

  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match TAPCELL* [$master getName]] && ![string match repeater_* [$inst getName]]} {
      $inst setPlacementStatus UNPLACED
    }
  }
}
