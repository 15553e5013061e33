# Libraries, layers and common settings for every OpenROAD stage
set level $::env(LEVEL)
set out $::env(OUT)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# Physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# Timing views of one corner (SS unless told otherwise), or of several for
# the repair stages, which set corners before sourcing this file
if {![info exists corner]} {
  set corner ss
}
if {![info exists corners]} {
  set corners [list $corner]
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
set lib_dir $platform/lib/NLDM
source $platform/liberty_suppressions.tcl
foreach timing_corner $corners {
  set corner_tag [dict get {ss SS ff FF tt TT} $timing_corner]
  set libs {}
  foreach flavour {LVT SLVT} {
    lappend libs {*}[lsort [glob $lib_dir/asap7sc7p5t_*_${flavour}_${corner_tag}_nldm_2*.lib*]]
  }
  lappend libs $lib_dir/asap7sc7p5t_SEQ_RVT_${corner_tag}_nldm_220123.lib
  lappend libs {*}$::env(MACRO_LIBS_$corner_tag)
  foreach lib $libs {
    if {[llength $corners] > 1} {
      read_liberty -corner $timing_corner $lib
    } else {
      read_liberty $lib
    }
  }
}

# Cells kept out of repair: the platform's own list, DFFHQx4 (no scan twin) and
# every RVT cell but the clock gates, which are the only RVT cells in the netlist.
# Called once the design is loaded.
proc apply_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL*}
  set_dont_use [get_lib_cells {*_ASAP7_75t_R}]
  unset_dont_use [get_lib_cells {ICGx*_ASAP7_75t_R}]
}

# Read an SDC and fail on any object query that matches nothing. OpenSTA only
# warns there, and a constraint on nothing must never pass silently.
proc read_sdc_strict {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename $query ::strict_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::strict_QUERY {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        error "QUERY $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {uplevel #0 [list read_sdc $file]} message]
  foreach query $queries {
    rename ::$query {}
    rename ::strict_$query ::$query
  }
  if {$failed} {
    error "$file: $message"
  }
}

proc load_rc {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
