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
  foreach scan_enable {0 1} {
    set_case_analysis $scan_enable [get_ports scan_en]
    if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffers} message]} {
      puts "repair: hold repair with scan_en at $scan_enable stopped: $message"
    }
  }
  set_case_analysis 0 [get_ports scan_en]
}
