# Loads the slew report parser of flow/rxdsp.route_eco3.tcl without running
# the stage, and gives it a good report, a report with a line it cannot
# read, and a count of violations with no pin listed. The stage's timing
# commands are replaced by stubs that write the case's report.
set handle [open flow/rxdsp.route_eco3.tcl]
set text [read $handle]
close $handle
set start [string first "# Pins over the slew limit" $text]
set end [string first "# One drive step up" $text]
if {$start < 0 || $end < 0} {
  puts "eco_slew: FAIL: slew report parser not found in flow/rxdsp.route_eco3.tcl"
  exit 1
}
eval [string range $text $start [expr {$end - 1}]]

proc report_check_types {args} {
  set handle [open [lindex $args end] w]
  puts -nonewline $handle $::case_text
  close $handle
}
namespace eval sta {
  proc max_slew_violation_count {} {
    return $::case_count
  }
}

set header "max slew\n\nPin                                     Limit     Slew    Slack\n---------------------------------------------------------------\n"
set good "${header}_27207_/A                             320.000  354.931  -34.931 (VIOLATED)\ng_pair\[2\].u_pair_sum.pair_sum\[125\]_reg/SI    320.000  352.171  -32.171 (VIOLATED)\n\n"
set file /tmp/eco_slew_[pid].rpt
set failed 0

set case_text $good
set case_count 2
if {[catch {slew_violators $file} pins] || $pins ne [lsort {_27207_/A g_pair[2].u_pair_sum.pair_sum[125]_reg/SI}]} {
  puts "eco_slew: FAIL: the good report read as: $pins"
  set failed 1
} else {
  puts "eco_slew: good report: [llength $pins] pins, as expected"
}

# A line in a form the parser does not know
set case_text "${header}_27207_/A                             320.000  354.931  -34.931 (VIOLATED)\nCorner: ss\n"
set case_count 1
if {[catch {slew_violators $file} message]} {
  puts "eco_slew: report with an unknown line fails as expected: $message"
} else {
  puts "eco_slew: FAIL: a report with an unknown line passed as: $message"
  set failed 1
}

# Violations counted, none listed
set case_text $header
set case_count 3
if {[catch {slew_violators $file} message]} {
  puts "eco_slew: counted but unlisted violations fail as expected: $message"
} else {
  puts "eco_slew: FAIL: counted but unlisted violations passed as: $message"
  set failed 1
}
file delete $file
exit $failed
