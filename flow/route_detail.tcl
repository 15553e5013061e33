# Detailed route from the global route
source $::env(FLOW_DIR)/platform.tcl
read_db $out/grt.odb
set top_layer $::env(TOP_LAYER)
set reports $out/reports

if {![grt::have_routes]} {
  error "route: $out/grt.odb has no global route"
}

set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
detailed_route -output_drc $reports/route_drc.rpt -save_guide_updates -verbose 1

write_db $out/route.odb
