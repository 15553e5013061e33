# Sixth route ECO round of the top: the fifth round's script
# (flow/rxdsp.route_eco5.tcl) read unchanged but for its last line, on the
# fifth round's route (eco6/drt.odb), its extraction and its router report,
# with six changes. Run 043's sign-off of the fifth round's layout failed
# on one input path, four slew pins and one short, and its flat timing on
# the stall path into tile 7 and on clock skew (106.3 ps against 100 ps).
#
# 1. Port budgets. The SDC sets each port's delay against the register
#    nearest the mean clock arrival (at_mean_arrival), which it measures on
#    whatever parasitics the session holds when it reads the SDC. The shared
#    stage reads the SDC before the extraction, so the earlier rounds took
#    the reference on unextracted wires: a register 25 ps earlier at SS than
#    sign-off's (u_soft_relay_east.data_out[105]_reg at 526.0 ps against
#    u_ingress.entry[1][71]_reg at 527.6 ps on run 043's final database, and
#    the input path into u_ingress.port_lost_reg read -3.6 ps in the fifth
#    round where sign-off read -26.1 ps; read after the extraction, the same
#    database reads -24.5 ps). Here the extraction is read before the SDC.
#
# 2. Input paths through hold buffers. Flat timing reads the input paths
#    22 ps worse than sign-off (-48.6 ps against -26.1 ps on run 043's
#    input path into u_ingress.port_lost_reg), since its port budgets count
#    from the mean arrival of the tiles' registers too. An input port with a
#    path under 40 ps of setup slack at SS (up to 100 paths an endpoint, for
#    up to three passes), which reaches its first fanout through hold
#    buffers, has those buffers stepped down (HB4xp67 to HB3xp67 and so on
#    to BUFx2), the one nearest the fanout first, while its worst hold
#    slack stays at 15 ps or more and its setup slack is under 40 ps. On
#    run 043, stokes_data[134] had two HB4xp67 and its input buffer ahead of
#    the gates that lead to u_ingress.port_lost_reg (about 215 ps at SS).
#    A first attempt of this round gave those gates the port's net through
#    a new BUFx2 each, ahead of the hold buffers, for 27 ports at the west
#    edge: its detailed route stalled at 306 violations after 16
#    iterations, and was stopped. Stepping cells down adds no net.
#
# 3. The stall broadcast. Flat timing reads the stall path into tile 7 32 ps
#    worse than the top reads it against the tile's view (-7.4 ps against
#    +24.7 ps): the view's setup is one figure for any input slew, and the
#    pin sees 108 ps of slew from a BUFx4f across 30 um of wire, ahead of the
#    tile's own hold buffers. Each tile's run_next input with less than
#    60 ps of setup slack at SS gets the buffers below a BUFx6f on its path
#    from the stall register stepped up to BUFx12f (tiles 6 and 7:
#    repeater_1500 and repeater_1498 on run 043, +27.9 ps at tile 7's pin on
#    placement estimates for the changed nets).
#
# 4. Tile clock pins. Tiles 2 and 3 arrive 10 to 12 ps after the median tile
#    pin at SS (347.1 and 345.4 ps against 334.8 to 335.7 ps for tiles 0, 1
#    and 4), and their stall registers, which each tile clocks 16 ps after
#    its other registers, are the latest of the design in flat timing
#    (557.4 and 557.9 ps). A tile pin more than 8 ps after the median tile
#    pin loses the middle buffer of its three-buffer chain (both of its nets
#    span less than 5 um), about 25 ps at SS: 321.4 and 317.6 ps on run
#    043's final database. The latest register is then tile 4's stall
#    register (549.7 ps in flat timing).
#
# 5. The earliest registers. The pair sums of pair 0 arrive first of all
#    registers in flat timing (451.5 to 456.4 ps, the next group u_egress
#    from 460.5 ps). Their clock gate gets one BUFx4 ahead of its clock pin,
#    about 23 ps at SS, which leaves u_egress earliest. With change 4 the
#    spread estimated from run 043's flat figures is 549.7 - 460.5 = 89.2 ps.
#
# 6. Strap via stacks. The fifth round left one short between VDD and
#    net5871 on M3 at (214.35, 99.09) um, in the column of M2-to-M5 via
#    stacks under the M5 straps of pair channel 1, where the fourth round
#    had left the same net at M3 spacing to VSS. Beside each router
#    violation between a signal net and a supply on M3, an M3 keep-out
#    covers the via stack column of that supply's M5 strap within 0.4 um of
#    the violation, for 2 um above and below it, and each signal net with an
#    M3 wire or a via to M3 in it is routed again from its guide (17 nets on
#    run 043's final database; over both supplies' columns and 4 um each way
#    it would have been 62).
#
# The slew step is the third round's: on run 043's final database it steps
# g_pair[2].u_pair_sum.pair_sum[103]_reg up to SDFHx2, whose net _03004_
# carried the four pins over the limit, and none is left over on placement
# estimates.

set handle [open $::env(FLOW_DIR)/rxdsp.route_eco5.tcl]
set eco5_text [read $handle]
close $handle
set eco5_end [string last "source \$::env(FLOW_DIR)/route_eco.tcl" $eco5_text]
if {$eco5_end < 0 || [string trim [string range $eco5_text $eco5_end end]] ne "source \$::env(FLOW_DIR)/route_eco.tcl"} {
  error "eco6: rxdsp.route_eco5.tcl does not end by sourcing the shared stage"
}
eval [string range $eco5_text 0 [expr {$eco5_end - 1}]]

# 1. The extraction before the SDC. The shared stage sources platform.tcl,
# which defines read_sdc_strict, and then reads the database, so the wrapper
# is made once the database is read.
rename read_db eco6_read_db
proc read_db {args} {
  eco6_read_db {*}$args
  rename ::read_sdc_strict ::eco6_read_sdc_strict
  proc ::read_sdc_strict {file} {
    if {![info exists ::eco6_sdc_read]} {
      set spef $::out/drt.spef
      if {![file exists $spef]} {
        error "eco6: no extracted parasitics $spef to read before the SDC"
      }
      foreach corner {ss ff} {
        read_spef -corner $corner $spef
      }
      set ::eco6_sdc_read 1
      puts "eco6: $spef read before the SDC, so that its port budgets count from the extracted clock arrivals"
    }
    eco6_read_sdc_strict $file
  }
}

proc eco6_master {inst} {
  return [[$inst getMaster] getName]
}

# The net's only driving instance pin, or ""
proc eco6_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# 2. Input ports through hold buffers
# Input ports with a path under the margin at SS, up to 100 paths an endpoint
proc eco6_failing_inputs {margin} {
  set file $::reports/eco6_inputs.rpt
  report_checks -path_delay max -corner ss -from [all_inputs] -slack_max $margin \
    -group_path_count 400 -endpoint_path_count 100 -format full > $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  set ports {}
  set starts 0
  set ends 0
  set endpoint ""
  foreach line [split $text \n] {
    if {[regexp {^Startpoint: (\S+) \(input port} $line -> port]} {
      incr starts
      set start $port
    } elseif {[regexp {^Startpoint: } $line]} {
      error "eco6: a path from a register in $file, which reports inputs only: $line"
    } elseif {[regexp {^Endpoint: (\S+)} $line -> endpoint]} {
    } elseif {[regexp {^\s*-?[0-9.]+\s+slack \((VIOLATED|MET)\)$} $line]} {
      incr ends
      if {![dict exists $ports $start]} {
        dict set ports $start $endpoint
      }
    }
  }
  if {$starts != $ends} {
    error "eco6: $starts start points and $ends slacks in $file"
  }
  return $ports
}

set ::eco6_port_margin 40
# Hold buffers one step smaller, down to a BUFx2
set ::eco6_hold_steps {}
foreach {from to} {HB4xp67 HB3xp67 HB3xp67 HB2xp67 HB2xp67 HB1xp67 HB1xp67 BUFx2} {
  dict set ::eco6_hold_steps ${from}_ASAP7_75t_L ${to}_ASAP7_75t_L
}
# Worst slack through an instance's input, setup or hold, in ps
proc eco6_input_slack {inst min_max} {
  return [get_property [get_pins [string map {\\ {}} [$inst getName]]/A] slack_$min_max]
}

proc step_down_port_holds {} {
  set block [ord::get_db_block]
  set done {}
  set steps 0
  # A port made faster here can leave another one the worst on the same endpoint
  for {set pass 1} {$pass <= 3} {incr pass} {
    set before $steps
    dict for {port endpoint} [eco6_failing_inputs $::eco6_port_margin] {
      if {[dict exists $done $port]} continue
      dict set done $port 1
      incr steps [step_down_port_hold $port $endpoint]
    }
    if {$steps == $before} break
  }
}

# The port's chain of single-load buffers up to its first fanout; each hold
# buffer in it steps down, the one nearest the fanout first, while the
# port's worst hold slack at its first buffer stays at 15 ps or more (the
# round's hold margin of 10 ps and 5 ps besides) and its setup slack there
# is under the margin. Returns the number of steps taken.
proc step_down_port_hold {port endpoint} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "eco6: no port $port"
  }
  set net [$bterm getNet]
  set chain {}
  while {1} {
    set loads [lsearch -all -inline -not -exact [$net getITerms] [eco6_driver $net]]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![string match {HB*} [eco6_master $inst]] && ![string match {BUF*} [eco6_master $inst]]} break
    lappend chain $inst
    set net [[$inst findITerm Y] getNet]
  }
  set holds {}
  foreach inst $chain {
    if {[string match {HB*} [eco6_master $inst]]} {
      set holds [linsert $holds 0 $inst]
    }
  }
  if {![llength $holds]} {
    puts "eco6: $port misses setup at $endpoint with no hold buffer ahead of its fanout, left to repair"
    return 0
  }
  set first [lindex $chain 0]
  set setup_before [eco6_input_slack $first max]
  set hold_before [eco6_input_slack $first min]
  set changes {}
  foreach inst $holds {
    while {[eco6_input_slack $first max] < $::eco6_port_margin && [dict exists $::eco6_hold_steps [eco6_master $inst]]} {
      set master [eco6_master $inst]
      replace_cell [get_cells [$inst getName]] [dict get $::eco6_hold_steps $master]
      if {[eco6_input_slack $first min] < 15} {
        replace_cell [get_cells [$inst getName]] $master
        break
      }
      lappend changes "[$inst getName] $master -> [eco6_master $inst]"
    }
  }
  puts [format "eco6: %s (setup at %s): setup %.1f -> %.1f ps, hold %.1f -> %.1f ps at its first buffer: %s" $port $endpoint \
    $setup_before [eco6_input_slack $first max] $hold_before [eco6_input_slack $first min] [join $changes {, }]]
  return [llength $changes]
}

# 3. Buffers on the stall broadcast into tiles with little setup slack
proc step_stall_broadcast {} {
  set changed {}
  foreach tile [eco3_tile_insts] {
    set name [$tile getName]
    set pin [get_pins [string map {\\ {}} $name]/run_next]
    set slack [get_property $pin slack_max]
    if {$slack >= 60} continue
    set net [[$tile findITerm run_next] getNet]
    while {1} {
      set driver [eco6_driver $net]
      if {$driver eq ""} break
      set inst [$driver getInst]
      set master [eco6_master $inst]
      if {![regexp {^BUFx([0-9]+)f?_ASAP7_75t_(L|SL)$} $master -> drive flavour]} break
      if {$drive < 6} {
        replace_cell [get_cells [$inst getName]] BUFx12f_ASAP7_75t_$flavour
        release_firm $inst
        lappend changed "[$inst getName] $master"
      }
      set net [[$inst findITerm A] getNet]
    }
    puts [format "eco6: %s/run_next setup slack %.1f ps" $name $slack]
  }
  puts "eco6: stall broadcast buffers made BUFx12f: [lsort -unique $changed]"
}

proc eco3_tile_insts {} {
  set tiles {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[eco6_master $inst] eq "lane_tile"} {
      lappend tiles $inst
    }
  }
  if {[llength $tiles] != 8} {
    error "eco6: [llength $tiles] lane_tile instances, expected 8"
  }
  return $tiles
}

# 4. Late tile clock pins
proc drop_late_tile_buffers {} {
  set arrivals {}
  foreach tile [eco3_tile_insts] {
    set pin [get_pins [string map {\\ {}} [$tile getName]]/clk]
    dict set arrivals [$tile getName] [sta::pin_property $pin arrival_max_rise]
  }
  set sorted [lsort -real [dict values $arrivals]]
  set median [expr {([lindex $sorted 3] + [lindex $sorted 4]) / 2}]
  set dropped {}
  dict for {tile chain} [tile_clock_chains] {
    set arrival [dict get $arrivals $tile]
    if {$arrival - $median <= 8} continue
    if {[llength $chain] != 3} {
      error "eco6: $tile has [llength $chain] delay buffers ahead of its clock pin, expected 3"
    }
    set inst [lindex $chain 1]
    if {[net_span [[$inst findITerm A] getNet]] >= 5 || [net_span [[$inst findITerm Y] getNet]] >= 5} {
      error "eco6: the middle delay buffer of $tile, [$inst getName], has a net of 5 um or more"
    }
    lappend dropped [format "%s (%s at %.1f ps, median %.1f ps)" [$inst getName] $tile $arrival $median]
    drop_delay_buffer $inst
  }
  puts "eco6: tile clock chain buffers removed: $dropped"
}

# 5. The clock gate of the earliest registers
proc delay_earliest_gate {} {
  set block [ord::get_db_block]
  # The registers' clock pins and their arrivals, gate by gate
  set groups {}
  foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    # Back through the tree's buffers to the gate
    set gate ""
    for {set depth 0} {$depth < 12} {incr depth} {
      set driver [eco6_driver $net]
      if {$driver eq ""} break
      set cell [$driver getInst]
      if {[string match ICG* [eco6_master $cell]]} {
        set gate $cell
        break
      }
      if {![string match BUF* [eco6_master $cell]]} break
      set net [[$cell findITerm A] getNet]
    }
    if {$gate eq ""} continue
    set arrival [sta::pin_property $pin arrival_max_rise]
    dict lappend groups [$gate getName] $arrival
  }
  set earliest ""
  dict for {gate arrivals} $groups {
    set low [tcl::mathfunc::min {*}$arrivals]
    if {$earliest eq "" || $low < [lindex $earliest 1]} {
      set earliest [list $gate $low [llength $arrivals]]
    }
  }
  lassign $earliest gate_name low size
  set gate [$block findInst $gate_name]
  set clock_pin [$gate findITerm CLK]
  set in_net [$clock_pin getNet]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $master eco6_gate_delay_0]
  set out_net [odb::dbNet_create $block eco6_gate_delay_0_out]
  $clock_pin disconnect
  $clock_pin connect $out_net
  [$buffer findITerm A] connect $in_net
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation {*}[$gate getLocation]
  $buffer setPlacementStatus PLACED
  puts [format "eco6: earliest gate %s (%d registers from %.1f ps at SS): eco6_gate_delay_0 (BUFx4) ahead of its clock pin" $gate_name $size $low]
}

# The fifth round runs the fourth round's clock step (balance_tile_clocks),
# then the slew step, ahead of repair. This round's edits go with the clock
# step, so that the slew step and the estimates read after both see them.
rename balance_tile_clocks eco5_balance_tile_clocks
proc balance_tile_clocks {} {
  eco5_balance_tile_clocks
  step_down_port_holds
  step_stall_broadcast
  drop_late_tile_buffers
  delay_earliest_gate
}

# 6. M3 keep-outs over the strap via stacks beside supply violations
proc supply_violations {report} {
  set handle [open $report]
  set lines [split [read $handle] \n]
  close $handle
  set found {}
  set sources {}
  foreach line $lines {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    if {[regexp {^\s*bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
      foreach supply {VDD VSS} {
        if {$layer eq "M3" && [string match *net:$supply* $sources]} {
          lappend found [list $supply [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
        }
      }
    }
  }
  return $found
}

proc strap_via_keepouts {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set m3 [$tech findLayer M3]
  set straps {}
  foreach supply {VDD VSS} {
    foreach swire [[$block findNet $supply] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
          dict lappend straps $supply [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
      }
    }
  }
  set keepouts {}
  foreach point [supply_violations $::reports/drt_drc.rpt] {
    lassign $point supply x y
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]
    set reach [ord::microns_to_dbu 0.4]
    set low ""
    set high ""
    foreach strap [dict get $straps $supply] {
      lassign $strap sx0 sx1 sy0 sy1
      if {$sx1 < $x - $reach || $sx0 > $x + $reach || $y < $sy0 || $y > $sy1} continue
      set low [expr {$low eq "" ? $sx0 : min($low, $sx0)}]
      set high [expr {$high eq "" ? $sx1 : max($high, $sx1)}]
    }
    if {$low eq ""} {
      puts "eco6: no $supply strap on M5 within 0.4 um of the violation at [ord::dbu_to_microns $x], [ord::dbu_to_microns $y] um"
      continue
    }
    set span [ord::microns_to_dbu 2]
    set box [list $low [expr {$y - $span}] $high [expr {$y + $span}]]
    odb::dbObstruction_create $block $m3 {*}$box
    lappend keepouts $box
    puts "eco6: M3 keep-out [lmap v $box {ord::dbu_to_microns $v}] um over the $supply via stacks beside the violation at [ord::dbu_to_microns $x], [ord::dbu_to_microns $y] um"
  }
  if {![llength $keepouts]} return
  set crossing {}
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $itr begin $wire
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL" || "M3" ni [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]} continue
        } elseif {[[$shape getTechLayer] getName] ne "M3"} {
          continue
        }
        foreach keepout $keepouts {
          lassign $keepout x0 y0 x1 y1
          if {[$shape xMax] > $x0 && [$shape xMin] < $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1} {
            dict set crossing [$net getName] $net
          }
        }
      }
    }
  }
  dict for {name net} $crossing {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco6: [dict size $crossing] nets with M3 in the keep-outs routed again: [lsort [dict keys $crossing]]"
}

rename detailed_route eco5_detailed_route
set ::eco6_keepouts_made 0
proc detailed_route {args} {
  if {!$::eco6_keepouts_made} {
    strap_via_keepouts
    set ::eco6_keepouts_made 1
  }
  eco5_detailed_route {*}$args
}

source $::env(FLOW_DIR)/route_eco.tcl
