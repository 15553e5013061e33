# lane_tile outline and pins

# The tile spans the top's core height. Its width gives 58% utilization with
# scan flops, rounded to 0.432 um so that sites and M5 tracks line up with the
# top's.
set target_utilization 58
set die {0 0 61.776 110.16}
set core {1.08 1.08 60.696 109.08}
set macro_keepout_um2 0
set row_halo {0 0}

proc place_level_macros {} {}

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

# Neighbour fields at fixed heights, one M4 track per bit and the same track on
# both edges: field_to_east meets the east tile's field_west straight across
# the channel, and field_to_west meets the west tile's field_east.
proc place_field_pins {west_bus east_bus low high} {
  set west_pins [bus $west_bus]
  set east_pins [bus $east_bus]
  if {[llength $west_pins] != [llength $east_pins]} {
    error "floorplan: $west_bus and $east_bus differ in width"
  }
  set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
  set track 0.048
  set offset 0.012
  set step [expr {floor(double($high - $low) / [llength $west_pins] / $track) * $track}]
  set y [expr {ceil(($low - $offset) / $track) * $track + $offset}]
  foreach west_pin $west_pins east_pin $east_pins {
    place_pin -pin_name $west_pin -layer M4 -location [list 0.042 $y] -pin_size {0.084 0.024}
    place_pin -pin_name $east_pin -layer M4 -location [list [expr {$width - 0.042}] $y] -pin_size {0.084 0.024}
    set y [expr {$y + $step}]
  }
}

proc place_level_pins {} {
  place_field_pins field_west field_to_east 50 62
  place_field_pins field_to_west field_east 70 82
  set_io_pin_constraint -region left:10-40 -group -order -pin_names [bus lane_in]
  set_io_pin_constraint -region right:10-40 -group -order -pin_names [bus soft_out]
  set_io_pin_constraint -region right:86-95 -group -order -pin_names [bus field_early]
  set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
  set north_metric [format "top:%.2f-%.2f" [expr {0.02 * $width}] [expr {0.40 * $width}]]
  set north_clock [format "top:%.2f-%.2f" [expr {0.43 * $width}] [expr {0.47 * $width}]]
  set north_bcast [format "top:%.2f-%.2f" [expr {0.50 * $width}] [expr {0.98 * $width}]]
  set_io_pin_constraint -region $north_metric -group -order -pin_names [bus metric]
  set_io_pin_constraint -region $north_clock -pin_names [concat [bus clk] [bus run_next]]
  set_io_pin_constraint -region $north_bcast -group -order -pin_names [bus bcast]

  # Scan pins on M3, so that the only M5 pins are on the north edge. The top
  # then blocks M5 over the rest of the tile itself, and its global router
  # keeps the full M6 capacity there.
  set x 20.025
  foreach pin_name [concat [bus scan_en] [bus scan_in] [bus scan_out]] {
    place_pin -pin_name $pin_name -layer M3 -location [list $x 0.042] -pin_size {0.018 0.084}
    set x [expr {$x + 0.432}]
  }
  place_pins -hor_layers M4 -ver_layers M5 -min_distance 3 -min_distance_in_tracks
}
