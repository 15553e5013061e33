# Views of the placed tile for the top: LEF once, Liberty for one corner a session
set corner $::env(CORNER)
source $::env(FLOW_DIR)/platform.tcl
read_db $out/$::env(STAGE).odb
apply_dont_use

# The clock pin stays undriven in the model, because the top's tree drives it
set ::timing_model 1
read_sdc_strict $::env(SDC)

# The top applies its own OCV to the model's arcs
unset_timing_derate

source $platform/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
}
