# Repair and legal placement
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/repair.tcl
read_db $out/stitch.odb
apply_dont_use
read_sdc_strict $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)

# Electrical repair, then setup repair, on the placed wires. Repair skips
# constant nets, so scan_en gets its buffer tree with the case analysis lifted.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup

# Legal placement, without the padding that global placement spread cells with.
# The level sets how far a cell may move (DPL_DISPLACEMENT, x and y in um).
set_placement_padding -global -left 0 -right 0
set released [release_oversized_repeaters]
detailed_placement -max_displacement $::env(DPL_DISPLACEMENT)
hold_repeaters $released
optimize_mirroring
check_placement -verbose
global_connect

write_db $out/place.odb
