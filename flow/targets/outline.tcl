# Outline of the top
source [file join [file dirname [info script]] common.tcl]

set block [read_block outline $::env(DB)]
set die [$block getDieArea]
if {[$die dy] <= 0} {
  unmeasured outline "no die area in $::env(DB)"
}

# The height is the tile's and the width the sum of the regions, so the
# ratio is held to 5.0 within 0.25
set aspect [expr {double([$die dx]) / [$die dy]}]
verdict [expr {abs($aspect - 5.0) <= 0.25}] outline [format "%.3f" $aspect] "5.00+-0.25" \
  [list [format "die %.3f x %.3f um" [um $block [$die dx]] [um $block [$die dy]]]]
finish
