# rxdsp grid: rails and M5 straps where the top has cells, an M8/M9 mesh over everything

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [expr {([$core xMin] - [[$block getDieArea] xMin]) / 1000.0}]
set core_y [expr {[$core yMin] / 1000.0}]

set tiles {}
set srams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    lane_tile { lappend tiles [$inst getBBox] }
    fakeregfile_32x46 { lappend srams [$inst getBBox] }
  }
}
set tile [lindex $tiles 0]
set tile_middle [expr {([$tile yMin] + [$tile yMax]) / 2000.0}]

# M5 over the tiles
# The tile's view keeps its M5 obstruction only in the strip of its north
# pins. The global router takes about half of the M6 capacity above an
# instance's topmost obstruction, which left the buses over the tiles with
# four M6 tracks per routing cell instead of eight. A routing blockage of the
# top covers the rest of each tile on M5 and costs M6 nothing. It is made
# before pdngen so that the core's M5 straps stop at the tiles instead of
# running over the tiles' own M5 wiring.
set m5 [[ord::get_db_tech] findLayer M5]
set north_strip [ord::microns_to_dbu 0.54]
foreach box $tiles {
  odb::dbObstruction_create $block $m5 [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMax] - $north_strip}]
}

# Core grid
define_pdn_grid -name top -voltage_domains CORE -pins M9 -starts_with GROUND
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# Straps every 2.7 um keep each rail run to a strap under 1.4 um. At 5.4 um
# the rails under the clock buffers beside the macros dropped 5 to 6 mV.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35

# M8 pairs (VSS below VDD) at the widest pitch of at least 6 um that puts
# one pair across the tiles' mid-height and a strap on each core edge. The
# top's ir check loads each tile at the middle of its M5 straps.
set m8_width 2.0
set m8_spacing 1.0
set m8_span [expr {$tile_middle - ($m8_width + $m8_spacing) / 2 - $core_y - $m8_width / 2}]
set m8_steps [expr {int(floor($m8_span / 6.0))}]
set m8_pitch [expr {round($m8_span / $m8_steps * 1000) / 1000.0}]
set m8_offset [expr {max($m8_width / 2, round(($m8_span - $m8_steps * $m8_pitch) * 1000) / 1000.0 + $m8_width / 2)}]
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset

# M9 under the bump columns (signoff/bumps.py): a VSS strap on 7.56 um from
# the die's west edge and VDD 3.2 um east of it. 7.2 um divides the 43.2 um
# bump pitch, so every bump lands on straps of its own supply.
set m9_pitch 7.2
set m9_offset [expr {fmod(7.56 - $core_x + 10 * $m9_pitch, $m9_pitch)}]
if {$m9_offset < 1.0} {
  set m9_offset [expr {$m9_offset + $m9_pitch}]
}
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.2 -pitch $m9_pitch -offset $m9_offset

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# The deck wants wider cut pitches above M5 than pdngen's default arrays give.
# Stacks in the channels and regions keep four rows of cuts, which leaves
# most M6 tracks to the buses that cross them.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 4
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Tiles
# The top's M5 straps keep 0.5 um from the tiles' west and east edges, where
# the via stacks down to the rails left the router no room to reach the
# tiles' M4 pins (shorts to VSS at the pins of tiles 1, 2 and 6 in the first
# detailed route).
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells lane_tile -halo {0.5 0 0.5 0}
add_pdn_connect -grid tiles -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 2

# SRAMs
# Wide M5 straps across their M4 supply bars. The grid's halo closes the gap
# between neighbouring SRAMs, because pdngen cannot repair the sliver of core
# grid that 2.16 um halos leave there (PDN-0179).
set sram_gap 1e9
set srams [lsort -integer -index 1 [lmap box $srams {list $box [$box yMin]}]]
for {set i 1} {$i < [llength $srams]} {incr i} {
  set below [lindex $srams [expr {$i - 1}] 0]
  set above [lindex $srams $i 0]
  set sram_gap [expr {min($sram_gap, [$above yMin] - [$below yMax])}]
}
set sram_halo 2.16
if {$sram_gap < 8640} {
  set sram_halo [expr {$sram_gap / 2000.0}]
}
define_pdn_grid -name srams -voltage_domains CORE -macro -cells fakeregfile_32x46 -halo [list 2.16 $sram_halo 2.16 $sram_halo]
add_pdn_stripe -grid srams -layer M5 -width 0.312 -spacing 0.228 -pitch 1.08 -offset 0.54
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 8

# Stacks over the tiles
# pdngen drops a two-row stack on every tile strap under every M8 strap. We
# keep them under the M8 straps at mid-height and at the core's edges and
# under straps evenly between, at most three apart, which holds the M6 tracks
# that they block over a tile below run 013's count. The mid-height pair's
# stacks are filled to 8 rows of cuts: their M6 pads are then 600 nm tall,
# within the deck's 640 nm for M6 (M6.W.2). Run 022 had 14 rows, 1,068 nm of
# M6 at every such stack. Each filled stack gets one M6 pad over the union of
# its cuts' M6 enclosures, as pdngen gives its own stacks, since pads of
# different widths left notches that the deck reads as bends (M6.AUX.3).
# VSS at mid-height gets two such stacks, one above the other in its M8
# strap: with one, the top's drop at the specification's 3 mW per SRAM was
# 1.35% on VSS at the tiles' mid-height load points (ir check alone on run
# 039's layout), and with two it was 1.13% (VDD 1.23%), for 11 more M6
# tracks blocked over a tile (flow/grid_tracks.tcl: 93 of 1,721).
proc after_grid {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lane_tile"} {
      lappend tiles [$inst getBBox]
    }
  }
  set middle [expr {([[lindex $tiles 0] yMin] + [[lindex $tiles 0] yMax]) / 2}]
  set mid_rows 8
  # Two filled stacks 0.7 um apart leave 0.1 um between their M6 pads
  set pair_offset [ord::microns_to_dbu 0.35]
  set removed 0
  set filled 0
  set made [dict create]
  set pads [dict create]

  foreach name {VDD VSS} {
    set net [$block findNet $name]

    # M8 straps, and the stack shapes over the tiles
    set straps {}
    set shapes {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          set layer [[$box getTechLayer] getName]
          if {$layer eq "M8" && [$box getDX] > [$box getDY]} {
            lappend straps [list [$box yMin] [$box yMax]]
            continue
          }
          if {$layer ne "M6"} continue
          set via ""
        } else {
          set via [$box getBlockVia]
          if {$via eq "NULL" || ![regexp -nocase {^via(5_?6|6_7|7_8)} [$via getName]]} continue
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach tile $tiles {
          if {$x > [$tile xMin] && $x < [$tile xMax] && $y > [$tile yMin] && $y < [$tile yMax]} {
            lappend shapes [list $swire $box $via $x $y]
            break
          }
        }
      }
    }

    # Straps that pdngen gave stacks over the tiles, bottom to top
    set fed {}
    foreach strap [lsort -integer -index 0 $straps] {
      lassign $strap low high
      foreach shape $shapes {
        set y [lindex $shape 4]
        if {$y >= $low && $y <= $high} {
          lappend fed $strap
          break
        }
      }
    }
    set mid 0
    for {set i 1} {$i < [llength $fed]} {incr i} {
      lassign [lindex $fed $i] low high
      lassign [lindex $fed $mid] best_low best_high
      if {abs(($low + $high) / 2 - $middle) < abs(($best_low + $best_high) / 2 - $middle)} {
        set mid $i
      }
    }
    set keep [list $mid]
    foreach {from to} [list 0 $mid $mid [expr {[llength $fed] - 1}]] {
      set steps [expr {max(1, int(ceil(($to - $from) / 3.0)))}]
      for {set j 0} {$j <= $steps} {incr j} {
        lappend keep [expr {round($from + ($to - $from) * double($j) / $steps)}]
      }
    }

    foreach shape $shapes {
      lassign $shape swire box via x y
      set row -1
      for {set i 0} {$i < [llength $fed]} {incr i} {
        lassign [lindex $fed $i] low high
        if {$y >= $low && $y <= $high} {
          set row $i
        }
      }
      if {$row < 0} continue

      if {$row ni $keep} {
        odb::dbSBox_destroy $box
        incr removed
        continue
      }
      if {$row != $mid} continue
      if {$via eq ""} {
        # pdngen's M6 pad, made again below over the filled stack
        odb::dbSBox_destroy $box
        continue
      }

      # Fill the stack, centred on the M8 strap. On VSS the mid-height strap
      # takes two filled stacks, one above the other.
      lassign [lindex $fed $row] low high
      set centre [expr {($low + $high) / 2}]
      if {$name eq "VSS"} {
        set offsets [list [expr {-$pair_offset}] $pair_offset]
      } else {
        set offsets {0}
      }
      set shape_type [$box getWireShapeType]
      odb::dbSBox_destroy $box
      foreach offset $offsets {
        set params [$via getViaParams]
        $params setNumCutRows $mid_rows
        set full_name "[$via getName]_rows$mid_rows"
        if {[$params getTopLayer] eq [$tech findLayer M8]} {
          set cuts_height [expr {$mid_rows * [$params getYCutSize] + ($mid_rows - 1) * [$params getYCutSpacing]}]
          $params setYTopEnclosure [expr {($high - $low - $cuts_height) / 2 - abs($offset)}]
          if {$offset != 0} {
            append full_name _pair
          }
        }
        if {![dict exists $made $full_name]} {
          set full [$block findVia $full_name]
          if {$full eq "NULL"} {
            set full [odb::dbVia_create $block $full_name]
            $full setViaParams $params
          }
          dict set made $full_name $full
        }
        set y_stack [expr {$centre + $offset}]
        odb::dbSBox_create $swire [dict get $made $full_name] $x $y_stack $shape_type
        incr filled
        # The M6 enclosure of this cut layer, for the stack's pad
        foreach via_box [[dict get $made $full_name] getBoxes] {
          if {[$via_box getTechLayer] eq "NULL" || [[$via_box getTechLayer] getName] ne "M6"} continue
          set key [list $swire $x $y_stack]
          set extent [list [$via_box xMin] [$via_box yMin] [$via_box xMax] [$via_box yMax]]
          if {[dict exists $pads $key]} {
            lassign [dict get $pads $key] x0 y0 x1 y1
            set extent [list [expr {min($x0, [lindex $extent 0])}] [expr {min($y0, [lindex $extent 1])}] \
              [expr {max($x1, [lindex $extent 2])}] [expr {max($y1, [lindex $extent 3])}]]
          }
          dict set pads $key $extent
        }
      }
    }
  }
  set m6 [$tech findLayer M6]
  dict for {key extent} $pads {
    lassign $key swire x y
    lassign $extent x0 y0 x1 y1
    odb::dbSBox_create $swire $m6 [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] DRCFILL
  }
  puts "pdn: [dict size $pads] M6 pads over the filled stacks"

  trim_sram_rails
  puts "pdn: $removed stack vias and pads removed over the tiles, $filled filled at mid-height"

  check_power_grid -net VDD
  check_power_grid -net VSS
}

# Rails along the SRAMs' edges
# Each SRAM's south edge lies on a row boundary, so pdngen leaves the VSS
# rail there (M1 and M2, 18 nm wide) running over the macro's bottom 9 nm,
# into its M2 obstruction (run 022: 4 shorts to VSS, one per SRAM). Such a
# rail is cut at the macro's west and east edges, where pdngen ends the rails
# of the rows beside it, and the M1 to M2 vias over the macro go too.
proc trim_sram_rails {} {
  set block [ord::get_db_block]
  set cut 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_32x46"} continue
    set bb [$inst getBBox]
    set x0 [$bb xMin]
    set x1 [$bb xMax]
    foreach name {VDD VSS} {
      foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
          if {[$box yMax] <= [$bb yMin] || [$box yMin] >= [$bb yMax]} continue
          if {[$box xMax] <= $x0 || [$box xMin] >= $x1} continue
          if {[$box isVia]} {
            # The rail's M1 to M2 cut row, made again on each side
            set via [$box getBlockVia]
            if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M1" || ![$via hasParams]} continue
            set params [$via getViaParams]
            set pitch [expr {[$params getXCutSize] + [$params getXCutSpacing]}]
            set enclosure [expr {max([$params getXBottomEnclosure], [$params getXTopEnclosure])}]
            lassign [$box getViaXY] - y
            lassign [list [$box xMin] [$box xMax] [$box getWireShapeType]] bx0 bx1 type
            odb::dbSBox_destroy $box
            foreach {a b} [list $bx0 $x0 $x1 $bx1] {
              set columns [expr {($b - $a - 2 * $enclosure - [$params getXCutSize]) / $pitch + 1}]
              if {$columns < 1} continue
              set name "[$via getName]_c$columns"
              set piece [$block findVia $name]
              if {$piece eq "NULL"} {
                $params setNumCutCols $columns
                set piece [odb::dbVia_create $block $name]
                $piece setViaParams $params
              }
              odb::dbSBox_create $swire $piece [expr {($a + $b) / 2}] $y $type
            }
            continue
          }
          set layer [$box getTechLayer]
          if {[$layer getName] ni {M1 M2}} continue
          lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]] bx0 by0 bx1 by1 type
          odb::dbSBox_destroy $box
          if {$bx0 < $x0} {
            odb::dbSBox_create $swire $layer $bx0 $by0 $x0 $by1 $type
          }
          if {$bx1 > $x1} {
            odb::dbSBox_create $swire $layer $x1 $by0 $bx1 $by1 $type
          }
          incr cut
        }
      }
    }
  }
  puts "pdn: $cut rails cut back from the SRAMs' edges"
}
