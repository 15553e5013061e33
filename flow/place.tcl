# Repair and legal placement
source $::env(FLOW_DIR)/platform.tcl
read_db $out/stitch.odb
apply_dont_use
read_sdc_strict $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)

# Electrical repair, then setup repair, on the placed wires
estimate_parasitics -placement
repair_design
repair_timing -setup

# Legal placement, without the padding that global placement spread cells with
set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $out/place.odb
