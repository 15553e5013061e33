# Third route ECO round of the top: the shared stage (flow/route_eco.tcl)
# once more, on the second round's route (eco3/drt.odb), its extraction
# (eco3/drt.spef) and its router report (eco3/reports/drt_drc.rpt).
#
# Run 035's second round left four kinds of miss that repair alone does not
# reach. This round makes four changes, by wrapping the commands that the
# shared stage calls:
#
# 1. Tile clock pins. The tree builder put four delay buffers ahead of tiles
#    2 to 5 and three ahead of the others, and the pins arrive at 318.1 to
#    398.5 ps at SS (run 035, final.odb with its extraction), so that the
#    registers across the hierarchy spread 136.2 ps (flat timing, limit
#    100 ps). Each chain longer than the shortest loses one buffer whose
#    input and output nets both span less than 5 um, the one nearest the
#    root end (never the first, whose input is a spine net: run 034 changed
#    those nets and their new route on M2 and M3 clocked tiles 2, 4 and 5
#    later). A chain buffer that drives the next one more than 20 um away
#    (tile 3's, across its tile to the last buffer by the pin on the far
#    edge, which then switches in 62 ps against 40 ps in the other chains)
#    becomes a BUFx12f. On run 035's database
#    with its extraction, these moves bring the pins to 318.1 to 343.7 ps
#    at SS with setup and hold unchanged at both corners.
#
# 2. Slew. Sign-off found 25 pins over the 320 ps limit at SS. 22 of them
#    are the far ends of 130 um nets over two tiles, driven by planned
#    repeaters (BUFx4) or relay inverters (INVx1) that repair_design leaves
#    as they are (on run 035 it found 22 and left 19 over). Before repair,
#    each net with a pin over the limit gets its driver one drive step up,
#    for up to three passes; a net driven by a tile pin gets a BUFx12f
#    halfway along. On run 035's database (placement estimates for the new
#    net), this left none of the 25 over after two passes.
#
# 3. Setup keeps 12 ps of margin (the second round kept 5): sign-off read
#    the output path from tile 1's scan_out[0] to scan_out[2] at -0.2 ps,
#    where the flow's own extraction reads +7.4 ps. Hold keeps 10 ps.
#
# 4. The detailed route may run 32 iterations instead of 16. The second
#    round's route was still converging when it stopped (111 violations
#    after the 15th iteration, 72 after the 16th), all but 5 of them in
#    pair channel 2, on nets that this round routes again.
#
# The incremental global route ignores capacity and the guides of each net
# to route are checked for connection, as in the second round, whose
# procedures are read from its script unchanged.

set handle [open $::env(FLOW_DIR)/rxdsp.route_eco2.tcl]
set eco2_text [read $handle]
close $handle
set eco2_start [string first "# Groups of a net's guides" $eco2_text]
set eco2_end [string first "rename detailed_route" $eco2_text]
if {$eco2_start < 0 || $eco2_end < 0} {
  error "eco3: guide procedures not found in rxdsp.route_eco2.tcl"
}
eval [string range $eco2_text $eco2_start [expr {$eco2_end - 1}]]

rename global_route shared_global_route
proc global_route {args} {
  if {"-start_incremental" in $args || "-end_incremental" in $args} {
    lappend args -infinite_cap
  }
  shared_global_route {*}$args
}

rename repair_timing shared_repair_timing
proc repair_timing {args} {
  set index [lsearch -exact $args -hold_margin]
  if {$index >= 0} {
    lset args [expr {$index + 1}] [expr {[lindex $args [expr {$index + 1}]] + 5}]
  }
  if {"-setup" in $args && "-setup_margin" ni $args} {
    lappend args -setup_margin 12
  }
  shared_repair_timing {*}$args
}

# Centre of a pin, in database units
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A net's driving pin and its farthest load pin, with their distance in um
proc net_reach {net} {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || ![llength $loads]} {
    error "eco3: net [$net getName] lacks a driver or a load"
  }
  lassign [pin_centre $driver] x0 y0
  set span -1
  foreach iterm $loads {
    lassign [pin_centre $iterm] x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$distance > $span} {
      set span $distance
      set far $iterm
    }
  }
  return [list $driver $far [ord::dbu_to_microns $span]]
}

proc net_span {net} {
  return [lindex [net_reach $net] 2]
}

# The delay buffers between each tile's clock pin and the spine, pin end first
proc tile_clock_chains {} {
  set chains {}
  set tiles {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "lane_tile"} {
      lappend tiles $inst
    }
  }
  if {[llength $tiles] != 8} {
    error "eco3: [llength $tiles] lane_tile instances, expected 8"
  }
  foreach tile $tiles {
    set net [[$tile findITerm clk] getNet]
    set chain {}
    while {1} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq ""} break
      set inst [$driver getInst]
      if {![string match clock_delay_* [$inst getName]] || [llength [$net getITerms]] != 2} break
      lappend chain $inst
      set net [[$inst findITerm A] getNet]
    }
    if {[llength $chain] < 2} {
      error "eco3: [$tile getName] has [llength $chain] delay buffers ahead of its clock pin"
    }
    dict set chains [$tile getName] $chain
  }
  return $chains
}

# A buffer is removed with drop_delay_buffer (flow/clock_balance.tcl, which
# the shared stage sources before repair): its loads move to its input net,
# and its output net goes.

proc balance_tile_clocks {} {
  set chains [tile_clock_chains]
  set shortest [tcl::mathfunc::min {*}[lmap chain [dict values $chains] {llength $chain}]]
  set dropped {}
  set sized {}
  dict for {tile chain} $chains {
    if {[llength $chain] > $shortest} {
      # Pin end first: the candidates lie between the first and last
      set choice ""
      for {set index [expr {[llength $chain] - 2}]} {$index >= 1} {incr index -1} {
        set inst [lindex $chain $index]
        if {[net_span [[$inst findITerm A] getNet]] < 5 && [net_span [[$inst findITerm Y] getNet]] < 5} {
          set choice $inst
          break
        }
      }
      if {$choice eq ""} {
        error "eco3: no delay buffer of $tile between two short nets"
      }
      lappend dropped "[$choice getName] ($tile)"
      set chain [lsearch -all -inline -not -exact $chain $choice]
      drop_delay_buffer $choice
    }
    # The buffer at the pin end drives the tile's pin, 30 to 39 um from it
    # in every chain, and keeps its size
    foreach inst [lrange $chain 1 end] {
      if {[net_span [[$inst findITerm Y] getNet]] > 20} {
        replace_cell [get_cells [$inst getName]] BUFx12f_ASAP7_75t_L
        release_firm $inst
        lappend sized "[$inst getName] ($tile)"
      }
    }
  }
  puts "eco3: clock delay buffers removed: $dropped"
  puts "eco3: clock delay buffers made BUFx12f: $sized"
}

# A held cell that this round sizes up may move in the legalization that
# follows (run 036's first attempt left five planned repeaters, made
# BUFx6f where they stood, overlapping their neighbours: DPL-0033), and is
# held again after it, with the shared stage's released repeaters
set ::eco3_released {}
proc release_firm {inst} {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    lappend ::eco3_released $inst
  }
}
# flow/repair.tcl defines hold_repeaters when the shared stage sources it,
# so the wrapper is made once repair starts
proc wrap_hold_repeaters {} {
  rename ::hold_repeaters ::shared_hold_repeaters
  proc ::hold_repeaters {released} {
    shared_hold_repeaters [concat $released $::eco3_released]
    if {[llength $::eco3_released]} {
      puts "eco3: [llength $::eco3_released] held cells sized up here, legalized and held again"
    }
  }
}

# Pins over the slew limit, from the checks' report
proc slew_violators {file} {
  report_check_types -max_slew -violators > $file
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  set pins {}
  foreach line $lines {
    if {[regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin]} {
      lappend pins $pin
    } elseif {![regexp {^(\s*|max slew|Pin\s+Limit\s+Slew\s+Slack|-+)$} $line]} {
      error "eco3: unparsed line in $file: $line"
    }
  }
  set count [sta::max_slew_violation_count]
  if {$count > 0 && ![llength $pins]} {
    error "eco3: $count slew violations counted, none listed in $file"
  }
  return [lsort -unique $pins]
}

# One drive step up for the drivers of nets over the slew limit
set ::drive_steps {}
foreach flavour {L SL} {
  foreach {from to} {INVx1 INVx3 INVx2 INVx3 INVx3 INVx4 BUFx2 BUFx4 BUFx3 BUFx4 BUFx4 BUFx6f
      BUFx6f BUFx12f BUFx8 BUFx12f BUFx12 BUFx16f BUFx12f BUFx16f SDFHx1 SDFHx2 SDFHx2 SDFHx3} {
    dict set ::drive_steps ${from}_ASAP7_75t_$flavour ${to}_ASAP7_75t_$flavour
  }
}

proc repair_slew_drivers {} {
  set buffered {}
  for {set pass 1} {$pass <= 3} {incr pass} {
    set pins [slew_violators $::reports/eco3_slew_$pass.rpt]
    puts "eco3: slew pass $pass: [llength $pins] pins over the limit"
    if {![llength $pins]} break
    set done {}
    foreach name $pins {
      set net [get_nets -of_objects [get_pins $name]]
      set driver [lindex [sta::net_driver_pins $net] 0]
      if {$driver eq ""} {
        puts "eco3: $name: net [get_full_name $net] has no driving pin, left to repair_design"
        continue
      }
      set inst [$driver instance]
      set inst_name [get_full_name $inst]
      if {[dict exists $done $inst_name]} continue
      dict set done $inst_name 1
      set master [get_name [$inst liberty_cell]]
      if {[dict exists $::drive_steps $master]} {
        replace_cell $inst [dict get $::drive_steps $master]
        release_firm [sta::sta_to_db_inst $inst]
        puts "eco3: $name: driver $inst_name $master -> [dict get $::drive_steps $master]"
      } elseif {[[[sta::sta_to_db_inst $inst] getMaster] isBlock] && ![dict exists $buffered [get_full_name $net]]} {
        dict set buffered [get_full_name $net] 1
        puts "eco3: $name: [buffer_block_output [sta::sta_to_db_net $net]]"
      } else {
        puts "eco3: $name: driver $inst_name $master has no step up, left to repair_design"
      }
    }
  }
}

# A BUFx12f halfway along a net that a block's pin drives, with the loads
# behind it. Made in the database, since insert_buffer stops on parasitics
# read from SPEF over placement estimates (EST-0104); legalization then
# moves it to a free site.
proc buffer_block_output {net} {
  set block [ord::get_db_block]
  lassign [net_reach $net] driver far span
  lassign [pin_centre $driver] x0 y0
  lassign [pin_centre $far] x1 y1
  set name eco3_slew_buffer_[llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] eco3_slew_buffer_*]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] $name]
  set new_net [odb::dbNet_create $block ${name}_out]
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      $iterm disconnect
      $iterm connect $new_net
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  $buffer setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
  $buffer setPlacementStatus PLACED
  return "$name (BUFx12f) halfway along [$net getName] ([format %.1f $span] um) from [[$driver getInst] getName]"
}

rename repair_design shared_repair_design
set ::eco3_prepared 0
proc repair_design {args} {
  if {!$::eco3_prepared} {
    wrap_hold_repeaters
    balance_tile_clocks
    repair_slew_drivers
    # Nets that these edits changed lose their parasitics, and repair then
    # stops on the mix of estimates and SPEF (EST-0104): both are read again,
    # as the shared stage reads them, so that changed nets keep their SPEF
    # wires and new ones get placement estimates
    estimate_parasitics -placement
    read_routed_parasitics [expr {[info exists ::eco3_spef] ? $::eco3_spef : "$::out/drt.spef"}]
    set ::eco3_prepared 1
  }
  shared_repair_design {*}$args
}

rename detailed_route shared_detailed_route
proc detailed_route {args} {
  set index [lsearch -exact $args -droute_end_iter]
  if {$index >= 0} {
    lset args [expr {$index + 1}] 32
  }
  join_split_guides
  shared_detailed_route {*}$args
}

source $::env(FLOW_DIR)/route_eco.tcl
