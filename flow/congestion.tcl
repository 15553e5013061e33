# Global route of the placed database, for overflow and the congestion map
source $::env(FLOW_DIR)/platform.tcl
read_db $out/place.odb
set top_layer $::env(TOP_LAYER)

set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
file mkdir $out/reports
global_route -allow_congestion -verbose -congestion_report_file $out/reports/place_congestion.rpt
