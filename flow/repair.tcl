# Timing repair after the clock tree, used again after global routing

# Setup and hold run with scan_en at 0, as in functional mode. Hold repair
# then runs again with scan_en at 1, so that each flop's path to the next
# one's scan input gets its hold buffers too.
proc repair_all_timing {hold_margin} {
  repair_design
  repair_timing -setup -repair_tns 100
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
  set_case_analysis 1 [get_ports scan_en]
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
  set_case_analysis 0 [get_ports scan_en]
}
