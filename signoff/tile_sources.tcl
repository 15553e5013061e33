# Print the [power] feed points of signoff/lane_tile.toml: the sites where the
# top's via stacks land on the tile's M5 straps, in tile coordinates.
#   openroad -no_init -exit signoff/tile_sources.tcl  (DB=build/rxdsp/pdn.odb)

# OpenROAD's stdout garbles a line of over 4 kB unless the buffer holds it
fconfigure stdout -buffersize 1000000

set db_file build/rxdsp/pdn.odb
if {[info exists ::env(DB)]} {
  set db_file $::env(DB)
}
read_db $db_file
set block [ord::get_db_block]

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lane_tile"} continue
  if {[$inst getOrient] ne "R0"} {
    error "tile_sources: [$inst getName] is placed [$inst getOrient], only R0 is handled"
  }
  lappend tiles $inst
}
if {![llength $tiles]} {
  error "tile_sources: no lane_tile in $db_file"
}

# Sites of each tile
set sites [dict create]
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL" || [[[$via getViaParams] getBottomLayer] getName] ne "M5"} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach inst $tiles {
        set tile [$inst getBBox]
        if {$x > [$tile xMin] && $x < [$tile xMax] && $y > [$tile yMin] && $y < [$tile yMax]} {
          dict lappend sites "[$inst getName] $name" [list [expr {$x - [$tile xMin]}] [expr {$y - [$tile yMin]}]]
        }
      }
    }
  }
}

# The sparsest tile, counting both supplies
set chosen ""
foreach inst $tiles {
  set count 0
  foreach name {VDD VSS} {
    set key "[$inst getName] $name"
    if {![dict exists $sites $key]} {
      error "tile_sources: no $name via stack lands on [$inst getName]"
    }
    incr count [llength [lsort -unique [dict get $sites $key]]]
  }
  if {$chosen eq "" || $count < $fewest} {
    set chosen [$inst getName]
    set fewest $count
  }
}

puts "# feed points written by signoff/tile_sources.tcl from the top's grid, over [string map {\\ {}} $chosen]"
foreach name {VDD VSS} {
  set points {}
  foreach site [lsort -unique -dictionary [dict get $sites "$chosen $name"]] {
    lassign $site x y
    lappend points [format {["M5", %.3f, %.3f]} [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
  puts "sources.$name = \[[join $points {, }]\]"
}
