# Scan insertion on the database: flop swap after linking, stitching after
# global placement

proc scan_master {flop_master} {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|SL)$} [$flop_master getName] -> size flavour]} {
    return NULL
  }
  return [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$flavour]
}

# Disconnect a net's drivers and drop every cell that then drives nothing
proc drop_dead_drivers {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    $iterm disconnect
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs [$input getNet]
      }
    }
    set loaded 0
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set loaded 1
      }
    }
    if {!$loaded} {
      odb::dbInst_destroy $inst
      foreach input $inputs {
        if {[llength [$input getITerms]] == 0 && [llength [$input getBTerms]] == 0} {
          odb::dbNet_destroy $input
        } elseif {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
          drop_dead_drivers $input
        }
      }
    }
  }
}

proc scan_enable_net {block} {
  set bterm [$block findBTerm scan_en]
  if {$bterm eq "NULL"} {
    error "scan: no scan_en port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_en]
    $bterm connect $net
  }
  return $net
}

# Swap every DFFHQN for the SDFH of the same drive, keeping its name and nets,
# and put scan_en on the flops' SE and the clock gates' test enable.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set enable [scan_enable_net $block]
  set swapped 0
  set gates 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match ICGx*_ASAP7_75t_* $name]} {
      set pin [$inst findITerm SE]
      set old [$pin getNet]
      $pin disconnect
      $pin connect $enable
      if {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
        drop_dead_drivers $old
      }
      incr gates
      continue
    }
    if {![string match DFF* $name]} continue
    set target [scan_master $master]
    if {$target eq "NULL"} {
      error "scan: [$inst getName] is a $name, which has no scan twin"
    }
    set inst_name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $target $inst_name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $enable
    incr swapped
  }
  puts "scan: $swapped flops swapped, $gates clock gates on scan_en"
}

# The clock port behind a clock pin, through buffers, inverters and gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set next NULL
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set next $input
        break
      }
    }
    if {$next eq "NULL"} break
    set net [$next getNet]
  }
  return ""
}

# Order scan elements along a serpentine of vertical strips, so that each link
# is short. An element is {x y weight input output}.
proc serpentine {elements strip_width} {
  set keyed {}
  foreach element $elements {
    lassign $element x y
    set strip [expr {$x / $strip_width}]
    set key [expr {$strip % 2 ? -$y : $y}]
    lappend keyed [list $strip $key $x $element]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
    lappend ordered [lindex $item 3]
  }
  return $ordered
}

# Scan order of a domain's elements: serpentine over the die, or, where the
# level names a clock branch for each element (scan_branch), one branch after
# another, each in serpentine order and the branches in that of their centres
proc order_elements {elements strip} {
  if {![llength [info procs ::scan_branch]]} {
    return [serpentine $elements $strip]
  }
  set groups [dict create]
  foreach element $elements {
    dict lappend groups [scan_branch [lindex $element 3]] $element
  }
  set centres {}
  dict for {key members} $groups {
    set sum_x 0
    set sum_y 0
    foreach element $members {
      incr sum_x [lindex $element 0]
      incr sum_y [lindex $element 1]
    }
    lappend centres [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] 0 $key]
  }
  set ordered {}
  foreach centre [serpentine $centres $strip] {
    lappend ordered {*}[serpentine [dict get $groups [lindex $centre 3]] $strip]
  }
  return $ordered
}

# Scan elements by clock port: every scan flop, and every chain of a
# hardened block, whose length comes from the block's own chain report
proc scan_elements {block_chains} {
  set block [ord::get_db_block]
  set lengths {}
  if {$block_chains ne ""} {
    set handle [open $block_chains]
    gets $handle
    while {[gets $handle line] >= 0} {
      lassign [split $line \t] chain - flops
      dict set lengths $chain $flops
    }
    close $handle
  }
  set domains {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match SDFH* [$master getName]]} {
      lassign [$inst getLocation] x y
      set element [list $x $y 1 [$inst findITerm SI] [$inst findITerm QN]]
      dict lappend domains [clock_source [$inst findITerm CLK]] $element
    } elseif {[$master isBlock] && [$inst findITerm "scan_in\[0\]"] ne "NULL"} {
      set clock [clock_source [$inst findITerm clk]]
      dict for {chain flops} $lengths {
        set input [$inst findITerm "scan_in\[$chain\]"]
        set output [$inst findITerm "scan_out\[$chain\]"]
        set box [$input getBBox]
        set element [list [$box xCenter] [$box yCenter] $flops $input $output]
        dict lappend domains $clock $element
      }
    }
  }
  return $domains
}

# Point an input pin at a net, dropping whatever drove it before
proc reconnect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    if {[llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
      drop_dead_drivers $old
    }
  }
  $iterm connect $net
}

# The net on an element's output pin, made if the pin drives nothing yet
proc element_output_net {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Stitch the chains. chain_counts is a dict of clock port to chain count, and
# the chains take scan_in[k] and scan_out[k] in that order. Each chain gets an
# equal share of its domain's flops.
proc stitch_scan_chains {chain_counts report {block_chains ""}} {
  set block [ord::get_db_block]
  set strip [ord::microns_to_dbu 10]
  set domains [scan_elements $block_chains]
  foreach domain [dict keys $domains] {
    if {![dict exists $chain_counts $domain]} {
      error "scan: [llength [dict get $domains $domain]] scan elements clocked from '$domain', which has no chains"
    }
  }
  set handle [open $report w]
  puts $handle "chain\tclock\tflops\telements"
  set chain 0
  dict for {domain count} $chain_counts {
    if {![dict exists $domains $domain]} {
      error "scan: no flops on $domain"
    }
    set ordered [order_elements [dict get $domains $domain] $strip]
    set total 0
    foreach element $ordered {
      incr total [lindex $element 2]
    }

    # Cut where the running flop count passes each equal share
    set chains {}
    set members {}
    set running 0
    set k 1
    foreach element $ordered {
      lappend members $element
      incr running [lindex $element 2]
      if {$k < $count && $running >= $k * $total / $count} {
        lappend chains $members
        set members {}
        incr k
      }
    }
    lappend chains $members
    if {[llength $chains] != $count} {
      error "scan: $domain gives [llength $chains] chains, not $count"
    }

    foreach members $chains {
      set in_port [$block findBTerm "scan_in\[$chain\]"]
      set out_port [$block findBTerm "scan_out\[$chain\]"]
      if {$in_port eq "NULL" || $out_port eq "NULL"} {
        error "scan: no scan_in or scan_out port for chain $chain"
      }
      set net [$in_port getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $in_port connect $net
      }
      set flops 0
      foreach element $members {
        lassign $element x y weight input output
        reconnect $input $net
        set net [element_output_net $block $output]
        incr flops $weight
      }

      set old [$out_port getNet]
      $out_port disconnect
      if {$old ne "NULL"} {
        drop_dead_drivers $old
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
          odb::dbNet_destroy $old
        }
      }

      # A port buffer, so that scan_out is not driven by the flop itself
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
      set port_net [odb::dbNet_create $block "scan_out_$chain"]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $port_net
      $out_port connect $port_net
      set pin_box [$out_port getBBox]
      set core [$block getCoreArea]
      set master [$buffer getMaster]
      set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
      set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      puts $handle "$chain\t$domain\t$flops\t[llength $members]"
      incr chain
    }
  }
  close $handle
  puts "scan: $chain chains stitched"
}
