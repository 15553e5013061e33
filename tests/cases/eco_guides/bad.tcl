# Loads the guide procedures of flow/rxdsp.route_eco2.tcl without running
# the stage, and gives them a net with split guides
read_db $::env(DB)
set handle [open flow/rxdsp.route_eco2.tcl]
set text [read $handle]
close $handle
set start [string first "# Groups of a net's guides" $text]
set end [string first "rename detailed_route" $text]
if {$start < 0 || $end < 0} {
  puts "eco_guides: FAIL: guide procedures not found in flow/rxdsp.route_eco2.tcl"
  exit 1
}
eval [string range $text $start [expr {$end - 1}]]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m1 [$tech findLayer M1]
set m2 [$tech findLayer M2]
set net [odb::dbNet_create $block eco_guides_test_net]
# Two guides that touch along x = 570 nm, on adjacent layers: split
odb::dbGuide_create $net $m1 $m1 [odb::new_Rect 0 0 570 570] 0
odb::dbGuide_create $net $m2 $m2 [odb::new_Rect 570 0 1140 570] 0
set before [guide_groups [$net getGuides]]
if {$before != 2} {
  puts "eco_guides: FAIL: split guides read as $before groups, expected 2"
  exit 1
}
join_split_guides
set after [guide_groups [$net getGuides]]
if {$after != 1} {
  puts "eco_guides: FAIL: guides in $after groups after the join"
  exit 1
}
puts "eco_guides: PASS: split guides found (2 groups) and joined (1 group, [llength [$net getGuides]] guides)"
