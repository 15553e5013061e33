# Layout picture of a stage's database, cells and pins only
set out $::env(OUT)
set stage $::env(STAGE)
read_db $out/$stage.odb

set box [[ord::get_db_block] getDieArea]
set width [expr {[$box dx] >= [$box dy] ? 1600 : int(640.0 * [$box dx] / [$box dy])}]
save_image -width $width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  $out/$stage.png
