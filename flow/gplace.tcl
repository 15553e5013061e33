# Global placement, timing-driven
source $::env(FLOW_DIR)/platform.tcl
read_db $out/pdn.odb
apply_dont_use
read_sdc_strict $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)

set pad $::env(PLACE_PAD)
global_placement -timing_driven {*}$::env(GPL_ARGS) -density $::env(PLACE_DENSITY) -pad_left $pad -pad_right $pad

# Cells outside their region, at a level that has regions
set regions $::env(FLOW_DIR)/$level.regions.tcl
if {[file exists $regions]} {
  source $regions
  pull_into_regions
}

# Timing-driven placement keeps the buffers it adds, and they need supplies
global_connect

write_db $out/gplace.odb
