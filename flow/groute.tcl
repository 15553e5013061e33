# Global route of the placed database, with its congestion map
source $::env(FLOW_DIR)/platform.tcl
read_db $out/place.odb
set top_layer $::env(TOP_LAYER)
set reports $out/reports
file mkdir $reports

set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
# M6 and M7 at the top carry the buses over the tiles as long straight
# wires with no cell pins to reach, so they keep nothing in reserve. With
# 0.10 the clock-tree database still had 208 overflow after 30 iterations.
if {$top_layer eq "M7"} {
  set_global_routing_layer_adjustment M6-M7 0
}

# A routable placement clears its overflow in a few extra iterations. Stop
# after ten and report what is left rather than grind on for an hour.
global_route -allow_congestion -congestion_iterations 10 -verbose \
  -congestion_report_file $reports/groute_congestion.rpt

write_db $out/groute.odb

# Congestion of the level's top layer pair. The lower layers read full over
# the tiles at the top, whose views block M1 to M5.
set box [[ord::get_db_block] getDieArea]
set width [expr {[$box dx] >= [$box dy] ? 1600 : int(640.0 * [$box dx] / [$box dy])}]
set horizontal [expr {$top_layer eq "M7" ? "M6" : "M4"}]
gui::set_heatmap Routing Layer $horizontal
save_image -width $width \
  -display_option {{Heat Maps/Routing Congestion} true} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  $out/groute_congestion.png
