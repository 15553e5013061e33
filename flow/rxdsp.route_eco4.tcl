# Fourth route ECO round of the top: the third round's script
# (flow/rxdsp.route_eco3.tcl) read unchanged but for its last line, on the
# third round's route (eco4/drt.odb), its extraction and its router report,
# with one change to its clock step.
#
# Run 036's third round brought the clock pins of tiles 2, 4 and 5 to
# 327.6, 344.5 and 328.4 ps at SS, as planned, but tile 3's to 400.6 ps
# (was 398.5): its cross-tile chain buffer, made a BUFx12f, found no free
# site beside its driver and was legalized 24 um south, and the net that it
# drives across the tile to the last buffer by the pin was routed again
# with 33 ps of wire delay where it had 12.6 ps. Tile 3 then clocked later
# at FF too, and the broadcast inputs of tile 3 missed hold by 3.7 ps at FF
# in the stage's own timing.
#
# Here a chain buffer that drives the next one more than 20 um away goes
# back to a BUFx4 placed on its driver, so that legalization returns it to
# the free site beside the driver, and if the next buffer is the last one
# (at the pin), that one is removed: the chain buffer then drives the
# tile's pin across the tile directly. On run 036's final database with
# placement estimates for every net, this moves tile 3's pin 81 ps earlier
# at SS and 59 ps earlier at FF against the same estimates of the other
# tiles' pins, which stay as they are.
#
# The rest is the third round's: slew drivers stepped up, setup repaired to
# 12 ps and hold to 10 ps, 32 detailed route iterations, the capacity-free
# incremental global route and the guide check. Its procedures print their
# lines under "eco3:".

set handle [open $::env(FLOW_DIR)/rxdsp.route_eco3.tcl]
set eco3_text [read $handle]
close $handle
set eco3_end [string last "source \$::env(FLOW_DIR)/route_eco.tcl" $eco3_text]
if {$eco3_end < 0 || [string trim [string range $eco3_text $eco3_end end]] ne "source \$::env(FLOW_DIR)/route_eco.tcl"} {
  error "eco4: rxdsp.route_eco3.tcl does not end by sourcing the shared stage"
}
eval [string range $eco3_text 0 [expr {$eco3_end - 1}]]

proc balance_tile_clocks {} {
  set changed {}
  dict for {tile chain} [tile_clock_chains] {
    # Pin end first: the buffer at index 0 drives the tile's pin
    for {set index 1} {$index < [llength $chain]} {incr index} {
      set inst [lindex $chain $index]
      if {[net_span [[$inst findITerm Y] getNet]] <= 20} continue
      set driver [lindex $chain [expr {$index + 1}]]
      if {$driver eq ""} {
        error "eco4: the first buffer of $tile's chain, [$inst getName], drives more than 20 um"
      }
      replace_cell [get_cells [$inst getName]] BUFx4_ASAP7_75t_L
      $inst setLocation {*}[$driver getLocation]
      $inst setPlacementStatus PLACED
      lappend changed "[$inst getName] ($tile) BUFx4 on [$driver getName]"
      if {$index == 1} {
        set last [lindex $chain 0]
        lappend changed "[$last getName] ($tile) removed"
        drop_delay_buffer $last
      }
    }
  }
  puts "eco4: tile clock chains: $changed"
}

source $::env(FLOW_DIR)/route_eco.tcl
