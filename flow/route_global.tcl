# Global route of the clock-tree database, with repair on the routed estimates
# Hold is repaired at both corners, since the fast one is where it fails
set corners {ss ff}
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/repair.tcl
read_db $out/cts.odb
apply_dont_use
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)
set_propagated_clock [all_clocks]
load_rc
set top_layer $::env(TOP_LAYER)
set reports $out/reports
file mkdir $reports

if {$level eq "rxdsp"} {
  source $::env(FLOW_DIR)/rxdsp.route_blockages.tcl
}

set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
# M6 and M7 at the top carry the buses over the tiles as long straight
# wires with no cell pins to reach, so they keep nothing in reserve. With
# 0.10 the clock-tree database still had 208 overflow after 30 iterations.
if {$top_layer eq "M7"} {
  set_global_routing_layer_adjustment M6-M7 0
}
# Without -allow_congestion the router stops on any overflow that is left,
# so detailed routing only ever starts from a clean global route
global_route -congestion_iterations 30 -verbose \
  -congestion_report_file $reports/grt_congestion.rpt

# Repair on global-route parasitics
estimate_parasitics -global_routing
global_route -start_incremental
# At the top, hold repair on the routed estimates ran for more than 20
# minutes without finishing a pass, so there it is left to the clock tree
# stage (GRT_HOLD)
repair_all_timing 10 $::env(GRT_HOLD)
set released [release_oversized_repeaters]
detailed_placement -max_displacement $::env(DPL_DISPLACEMENT)
hold_repeaters $released
global_route -end_incremental -congestion_report_file $reports/grt_congestion_incremental.rpt
global_connect

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_db $out/grt.odb
