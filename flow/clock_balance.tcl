# Clock branch balance on the extracted wires, for the route ECO stage

# The tree stage's branch procedures (flow/cts.tcl), read from its text so
# that both stages measure the branches the same way
set handle [open $::env(FLOW_DIR)/cts.tcl]
set cts_text [read $handle]
close $handle
foreach name {branch_root block_insertion branch_means} {
  set first [string first "\nproc $name " $cts_text]
  if {$first < 0} {
    error "clock balance: flow/cts.tcl has no proc $name"
  }
  set last [string first "\n\}\n" $cts_text $first]
  eval [string range $cts_text $first [expr {$last + 2}]]
}
if {![info exists ::unrooted]} {
  set ::unrooted [dict create]
}

# Delay buffers that the tree stage put in a chain straight ahead of a
# branch root, nearest the root first. A buffer that drives anything else
# ends the chain.
proc delay_chain {root} {
  set chain {}
  set net [$root getNet]
  for {set depth 0} {$depth < 60} {incr depth} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$driver eq "" || $loads != 1 || [llength [$net getBTerms]] ||
        ![string match clock_delay_* [$driver getName]]} {
      break
    }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

# Removes a buffer in the database: its loads move to its input net, and its
# output net goes. The incremental global route takes the changed nets as
# dirty, and the stage routes them again.
proc drop_delay_buffer {inst} {
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}

# The tree stage balances the branches on placement estimates. After the
# detailed route the spine's long wires can come out slower: in run 041 the
# west region's registers, the input port registers among them, came about
# 60 ps later than in run 039 at SS and 50 ps at FF, and in run 042 35 ps
# later at FF, so that 256 input ports missed hold. A branch that stands
# later than the median branch at SS by more than the window loses delay
# buffers from its chain, about 15 ps each, nearest the root first, and
# never the chain's first buffer, whose input is the spine's wire. The
# tiles' clock pins keep theirs: in run 041 their arrivals, their own trees
# included, stood 57 to 70 ps after the median, and taking those buffers
# out as well left hold at SS at -74.2 ps against -33.8 ps with them kept.
# Returns the number of buffers removed.
proc rebalance_routed_tree {window} {
  set means [branch_means]
  set sorted [lsort -real [dict values $means]]
  set target [lindex $sorted [expr {[llength $sorted] / 2}]]
  set removed {}
  dict for {root mean} $means {
    set label "[[$root getInst] getName]/[[$root getMTerm] getName]"
    set chain [delay_chain $root]
    if {$mean <= $target + $window || [[[$root getInst] getMaster] isBlock] || [llength $chain] < 2} continue
    set count [expr {min([llength $chain] - 1, int(round(($mean - $target) / 15.0)))}]
    puts [format "clock balance: %s %.1f ps late, %d of its %d delay buffers removed" \
      $label [expr {$mean - $target}] $count [llength $chain]]
    lappend removed {*}[lrange $chain 0 [expr {$count - 1}]]
  }
  foreach inst $removed {
    drop_delay_buffer $inst
  }
  puts [format "clock balance: median branch %.1f ps, latest %.1f ps, %d delay buffers removed" \
    $target [lindex $sorted end] [llength $removed]]
  return [llength $removed]
}
