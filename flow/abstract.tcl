# Views of a level for the level above: LEF once, Liberty for one corner a session
set corner $::env(CORNER)
set stage $::env(STAGE)
set views $::env(VIEWS)
file mkdir $views
source $::env(FLOW_DIR)/platform.tcl
read_db $out/$stage.odb
apply_dont_use

# Ports stay undriven in the model, because the level above drives them.
# write_timing_model counts a port's driving cell into every arc from it,
# which put up to 57 ps of the constraint's BUFx4 into the top's input arcs.
set ::timing_model 1
if {$stage eq "final"} {
  set ::clock_tree_built 1
}
rename set_driving_cell ::constraint_set_driving_cell
proc set_driving_cell {args} {}
read_sdc_strict $::env(SDC)
rename set_driving_cell {}
rename ::constraint_set_driving_cell set_driving_cell

# The top applies its own OCV to the model's arcs
unset_timing_derate

if {$stage eq "final"} {
  set_propagated_clock [all_clocks]
  read_spef $out/final_$corner.spef
} else {
  load_rc
  estimate_parasitics -placement
}
write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib

if {$corner ne "ss"} {
  exit
}
write_abstract_lef -bloat_occupied_layers $views/$level.lef

# A tile's M5 obstruction stays only in the strip of its north pins, where
# the top routes down to them. The top blocks M5 over the rest of the tile
# itself, because its global router halves the M6 capacity above an
# instance's topmost obstruction.
if {$level eq "lane_tile"} {
  set handle [open $views/$level.lef]
  set text [read $handle]
  close $handle
  set height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]
  set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
  set full [format "LAYER M5 ;\n     RECT  0 0 %s %s ;" [format %g $width] [format %g $height]]
  if {[string first $full $text] < 0} {
    error "abstract: no full-area M5 obstruction in $views/$level.lef"
  }
  set strip [format "LAYER M5 ;\n     RECT  0 %g %g %g ;" [expr {$height - 0.54}] $width $height]
  set handle [open $views/$level.lef w]
  puts -nonewline $handle [string map [list $full $strip] $text]
  close $handle
}
