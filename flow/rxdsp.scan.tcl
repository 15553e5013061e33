# Scan order of the top by clock branch
# Most of the top's hold misses at FF were scan hops between registers under
# different clock gates or region taps (3,091 of 3,684 failing endpoints in
# run 019), because the branches are balanced by their mean arrival at SS
# and lie tens of ps apart at FF. Each chain therefore runs through one
# branch's registers before it moves to the next: the clock gate that
# clocks a register, or its region's tap, or a tile.
source $::env(FLOW_DIR)/rxdsp.regions.tcl
set scan_spans [region_spans]

proc scan_branch {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    return [$inst getName]
  }
  set driver [net_driver [[$inst findITerm CLK] getNet]]
  if {$driver ne "" && [is_clock_gate [$driver getMaster]]} {
    return [$driver getName]
  }
  return [nearest_region $inst $::scan_spans]
}
