# Verdict lines and database reading shared by the layout target checks

proc verdict {ok name figure limit {details {}}} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name $figure (limit $limit)"
  foreach line [lrange $details 0 11] {
    puts "  $line"
  }
  if {[llength $details] > 12} {
    puts "  ... [expr {[llength $details] - 12}] more"
  }
  if {!$ok} {
    set ::failed 1
  }
}

proc unmeasured {name message} {
  puts "FAIL $name unmeasured ($message)"
  exit 2
}

proc finish {} {
  exit [expr {[info exists ::failed] ? 1 : 0}]
}

# The block of a database file, in a database of its own
proc read_block {name path} {
  if {![file isfile $path]} {
    unmeasured $name "missing database $path"
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    unmeasured $name "cannot read $path: $message"
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    unmeasured $name "$path holds no block"
  }
  return [$chip getBlock]
}

proc um {block dbu} {
  return [expr {double($dbu) / [$block getDbUnitsPerMicron]}]
}

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

# Lane tiles of the top, west to east
proc tiles_west_to_east {block} {
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lane_tile"} {
      lappend tiles [list [[$inst getBBox] xMin] $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 $tiles] {lindex $entry 1}]
}
