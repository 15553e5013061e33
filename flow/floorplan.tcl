# Floorplan: netlist, scan flops, outline, rows, macros, taps and pins
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/$level.floorplan.tcl

read_verilog $out/synth.v
link_design $level
swap_scan_flops
apply_dont_use

# Outline
initialize_floorplan -site asap7sc7p5t -die_area $die -core_area $core
source $platform/openRoad/make_tracks.tcl
set block [ord::get_db_block]

# Macros
place_level_macros

# Taps and end caps, with rows cut around the macros
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x [lindex $row_halo 0] -halo_width_y [lindex $row_halo 1]

# Pins
place_level_pins

# Cells that the level places before global placement
if {[llength [info procs place_level_cells]]} {
  place_level_cells
}

# Utilization against the target
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_box [$block getCoreArea]
set core_um2 [expr {[ord::dbu_to_microns [$core_box dx]] * [ord::dbu_to_microns [$core_box dy]]}]
set free_um2 [expr {$core_um2 - $macro_area - $macro_keepout_um2}]
set utilization [expr {100.0 * $cell_area / $free_um2}]
puts [format "floorplan: core %.1f um2, macros %.1f um2, free %.1f um2, cells %.1f um2, utilization %.1f%% (target %s%%)" \
  $core_um2 $macro_area $free_um2 $cell_area $utilization $target_utilization]
if {abs($utilization - $target_utilization) > 3.0 && ![info exists ::env(FLOORPLAN_ANY_SIZE)]} {
  error "floorplan: utilization $utilization% is more than 3 points from $target_utilization%"
}

write_db $out/floorplan.odb
