# Placed cells of a level by kind
#   openroad -no_init -exit flow/cell_census.tcl  (DB=build/LEVEL/final.odb)
read_db $::env(DB)

# Kinds by the names that the flow's steps give their cells
set kinds {
  {^TAPCELL|^PHY_EDGE|^FILLER}  taps
  {^repeater_}                  planned_repeaters
  {^hold[0-9]}                  hold_buffers
  {^(clkbuf|clkload|clock_|clone_|sram_clock_)} clock_tree
  {^(wire|max_length|rebuffer|split|load_slew|buffer)[0-9]|^eco[0-9]+_} repair_buffers
  {^input[0-9]|_buffer_}        port_buffers
  {^TIE}                        ties
}

set counts [dict create]
foreach name {logic planned_repeaters repair_buffers port_buffers hold_buffers clock_tree ties taps fill} {
  dict set counts $name 0
}
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    incr macros
    continue
  }
  if {[string match FILLER* $master]} {
    dict incr counts fill
    continue
  }
  set kind logic
  foreach {pattern name} $kinds {
    if {[regexp $pattern $master] || [regexp $pattern [$inst getName]]} {
      set kind $name
      break
    }
  }
  dict incr counts $kind
}

set placed 0
dict for {kind count} $counts {
  if {$kind ne "fill"} {
    incr placed $count
  }
  puts [format "census: %-18s %7d" $kind $count]
}
puts [format "census: %-18s %7d" "placed, no fill" $placed]
puts [format "census: %-18s %7d" macros $macros]
