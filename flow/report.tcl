# Timing and design checks at SS on a stage's database
source $::env(FLOW_DIR)/platform.tcl
set stage $::env(STAGE)
read_db $out/$stage.odb
read_sdc_strict $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement
set reports $out/reports
file mkdir $reports

# Constraint coverage: every endpoint constrained, no loop, every register clocked
check_setup -verbose > $reports/${stage}_check_setup.rpt
report_checks -unconstrained -path_delay max -group_path_count 10 > $reports/${stage}_unconstrained.rpt
set handle [open $reports/${stage}_check_setup.rpt]
set setup_issues [string trim [read $handle]]
close $handle

# Macros inside the core, on the placement grid and apart, and every supply pin
# on its net
set block [ord::get_db_block]
set core_box [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set problems {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
    }
  }
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "[$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] ||
      [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
    lappend problems "[$inst getName] leaves the core"
  }
  if {([$box xMin] - [$core_box xMin]) % $site_width != 0} {
    lappend problems "[$inst getName] is off the site grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "[$inst getName] overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
set handle [open $reports/${stage}_design_checks.rpt w]
puts $handle [join $problems \n]
close $handle

# Paths
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/${stage}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt

# Figures
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set cells 0
set area 0.0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
  if {[string match TAPCELL* [$master getName]]} continue
  incr cells
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set summary [format "level=%s stage=%s wns_ps=%.1f tns_ps=%.1f hold_wns_ps=%.1f cells=%d area_um2=%.1f slvt_pct=%.1f" \
  $level $stage [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold] $cells $area [expr {100.0 * $slvt / $cells}]]
puts $summary
set handle [open $reports/${stage}_summary.txt w]
puts $handle $summary
close $handle

# CI holds the constraints to the design
if {[info exists ::env(STRICT)] && $::env(STRICT)} {
  if {$setup_issues ne ""} {
    puts $setup_issues
    error "report: check_setup is not clean"
  }
  if {[llength $problems]} {
    puts [join $problems \n]
    error "report: [llength $problems] macro or supply problems"
  }
}
