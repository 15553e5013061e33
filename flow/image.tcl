# Layout picture of a stage's database
set out $::env(OUT)
set stage $::env(STAGE)
read_db $out/$stage.odb

set box [[ord::get_db_block] getDieArea]
set width [expr {[$box dx] >= [$box dy] ? 1600 : int(640.0 * [$box dx] / [$box dy])}]
# Routed databases show their signal and clock wires
set wires [expr {$stage eq "final" ? "true" : "false"}]
save_image -width $width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option [list Nets/Signal $wires] \
  -display_option [list Nets/Clock $wires] \
  $out/$stage.png
