# M6 and M7 tracks over tile 3 that a supply shape blocks: a minimum-width
# wire on the track would come within 0.072 um of a supply wire or via
#   DB=build/rxdsp/pdn.odb openroad -no_init -exit flow/grid_tracks.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set tile [[$block findInst {g_tile\[3\].u_tile}] getBBox]

# Supply shapes on one layer, via enclosures included
proc supply_shapes {layer_name} {
  set shapes {}
  foreach name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          if {[[$box getTechLayer] getName] eq $layer_name} {
            lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
          continue
        }
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        lassign [$box getViaXY] x y
        foreach via_box [$via getBoxes] {
          set layer [$via_box getTechLayer]
          if {$layer eq "NULL" || [$layer getName] ne $layer_name} continue
          lappend shapes [list [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
            [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
        }
      }
    }
  }
  return $shapes
}

foreach {layer_name horizontal} {M6 1 M7 0} {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set reach [expr {[$layer getWidth] / 2 + 72}]
  set shapes [supply_shapes $layer_name]
  if {$horizontal} {
    set tracks [$grid getGridY]
    lassign [list [$tile yMin] [$tile yMax] [$tile xMin] [$tile xMax]] low high along_low along_high
  } else {
    set tracks [$grid getGridX]
    lassign [list [$tile xMin] [$tile xMax] [$tile yMin] [$tile yMax]] low high along_low along_high
  }
  set total 0
  set blocked 0
  foreach track $tracks {
    if {$track < $low || $track > $high} continue
    incr total
    foreach shape $shapes {
      lassign $shape x0 y0 x1 y1
      if {$horizontal} {
        lassign [list $x0 $x1 $y0 $y1] a0 a1 c0 c1
      } else {
        lassign [list $y0 $y1 $x0 $x1] a0 a1 c0 c1
      }
      if {$a1 <= $along_low || $a0 >= $along_high} continue
      if {$c1 > $track - $reach && $c0 < $track + $reach} {
        incr blocked
        break
      }
    }
  }
  puts "grid_tracks: $layer_name over tile 3, $blocked of $total tracks blocked"
}
