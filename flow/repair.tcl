# Timing repair after the clock tree, used again after global routing

# Setup and hold run with scan_en at 0, as in functional mode. Hold repair
# then runs again with scan_en at 1, so that each flop's path to the next
# one's scan input gets its hold buffers too.
#
# HOLD_BUFFERS caps the hold buffers as a percentage of the cells. At the
# top the registers of one clock gate span 200 um and the scan chains cross
# between gates, so thousands of scan paths miss hold by up to 220 ps, and
# buffering all of them overfills the west region until legalization fails.
# Reaching the cap stops a pass with RSZ-0060, and the rest is left to
# sign-off, where every miss is reported.
proc repair_all_timing {hold_margin {hold 1}} {
  set hold_buffers $::env(HOLD_BUFFERS)
  repair_design
  repair_timing -setup -repair_tns 100
  if {!$hold} {
    return
  }
  # HOLD_CELLS frees the level's hold buffers for hold repair only
  set hold_cells {}
  if {$::env(HOLD_CELLS) ne ""} {
    set hold_cells [get_lib_cells $::env(HOLD_CELLS)]
    unset_dont_use $hold_cells
  }
  foreach scan_enable {0 1} {
    set_case_analysis $scan_enable [get_ports scan_en]
    if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffers} message]} {
      puts "repair: hold repair with scan_en at $scan_enable stopped: $message"
    }
  }
  set_case_analysis 0 [get_ports scan_en]
  if {[llength $hold_cells]} {
    set_dont_use $hold_cells
  }
}

# Planned repeaters stand FIRM, those in the channels in slots as wide as a
# BUFx6f and those at the chains' starts on a BUFx4's site beside their
# driver (flow/rxdsp.repeaters.tcl). One that repair sized past its room
# may move in the legalization that follows, and is held again after it.
# A chain-start BUFx4 made a BUFx6f beside a row's end cap stopped run
# 043's clock-tree stage (DPL-0033).
proc release_oversized_repeaters {} {
  set slot [[[ord::get_db] findMaster BUFx6f_ASAP7_75t_L] getWidth]
  set site [[[ord::get_db] findMaster BUFx4_ASAP7_75t_L] getWidth]
  set released {}
  foreach inst [[ord::get_db_block] getInsts] {
    set room [expr {[string match repeater_source_* [$inst getName]] ? $site : $slot}]
    if {[$inst getPlacementStatus] eq "FIRM" && [string match repeater_* [$inst getName]] &&
        [[$inst getMaster] getWidth] > $room} {
      $inst setPlacementStatus PLACED
      lappend released $inst
    }
  }
  if {[llength $released]} {
    puts "repair: [llength $released] planned repeaters sized past their slots"
  }
  return $released
}

proc hold_repeaters {released} {
  foreach inst $released {
    $inst setPlacementStatus FIRM
  }
}
