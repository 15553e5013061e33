# SLVT share of a level's standard cells
source [file join [file dirname [info script]] common.tcl]

set level $::env(LEVEL)
set block [read_block slvt_$level $::env(DB)]

# Fill, decap, tap and end-cap cells carry no logic and are left out
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock] || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} continue
  if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
if {!$cells} {
  unmeasured slvt_$level "no standard cells in $::env(DB)"
}
set share [expr {100.0 * $slvt / $cells}]
verdict [expr {$share <= 28.0}] slvt_$level [format "%.1f%%" $share] "<=28%" [list "$slvt of $cells cells"]
finish
