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

# Port buffers of the scan inputs
# The floorplan buffers every input port, but the scan ports have no net
# until the chains are stitched here, and a chain whose first element is a
# tile took scan_in straight to the tile's pin (6 ports in run 028, which
# sign-off's port check failed). After stitching, each scan_in port drives
# a BUFx2 of its own beside its pin, like the scan_out buffers.
# The planned chains' nets are held from repair (flow/rxdsp.repeaters.tcl),
# and the database refuses new pins on a held net (ODB-0373), so they are
# let go while the chains are stitched and held again after.
source $::env(FLOW_DIR)/rxdsp.repeaters.tcl
rename stitch_scan_chains stitch_scan_chains_unbuffered
proc stitch_scan_chains {args} {
  hold_planned_nets 0
  stitch_scan_chains_unbuffered {*}$args
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set core [$block getCoreArea]
  set count 0
  foreach port [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$port getName] -> chain]} {
      continue
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
      error "scan: [$port getName] has no net after stitching"
    }
    set buffer [odb::dbInst_create $block $master "scan_in_buffer_$chain"]
    set load_net [odb::dbNet_create $block "scan_in_$chain"]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $load_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $load_net
    set pin_box [$port getBBox]
    set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr count
  }
  puts "scan: $count scan_in port buffers"
  hold_planned_nets 1
}
