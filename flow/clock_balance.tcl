# Clock leaf balancing

# Walk the built tree
# Buffers, inverters and clock gates are tree nodes, passed through their clock input. Every other
# cell on a clock net (a flop, a synchronizer, a memory) is a sink.
proc clock_node_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [$inst findITerm CLK]
  }
  if {[regexp {^(BUF|INV|CKINV)} $master]} {
    return [$inst findITerm A]
  }
  return NULL
}

proc clock_node_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Latest sink below each node
# Fills ::clock_children (node to child nodes), ::clock_latest (node to latest sink arrival),
# ::clock_sinks (node to sink count) and ::clock_direct (node to its own sinks and their arrivals).
proc clock_subtree {node net arrivals} {
  set latest ""
  set sinks 0
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set input [clock_node_input $inst]
    if {$input ne "NULL" && [$input getMTerm] eq [$iterm getMTerm]} {
      set output [clock_node_output $inst]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      clock_subtree $inst [$output getNet] $arrivals
      if {![dict exists $::clock_latest $inst]} {
        continue
      }
      lappend children $inst
      set child [dict get $::clock_latest $inst]
      incr sinks [dict get $::clock_sinks $inst]
    } elseif {[dict exists $arrivals $iterm]} {
      set child [dict get $arrivals $iterm]
      incr sinks
      dict lappend ::clock_direct $node [list $iterm $child]
    } else {
      continue
    }
    if {$latest eq "" || $child > $latest} {
      set latest $child
    }
  }
  if {$latest ne ""} {
    dict set ::clock_latest $node $latest
    dict set ::clock_sinks $node $sinks
    dict set ::clock_children $node $children
  }
}

# Read the sink arrivals of one clock at one corner
proc clock_sink_arrivals {clock corner} {
  sta::worst_slack_cmd max
  set arrivals [dict create]
  foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -quiet -hierarchical */clk]] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [clock_node_input [$iterm getInst]] ne "NULL"} {
      continue
    }
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {[dict exists $times $clock $corner]} {
      dict set arrivals $iterm [sta::time_sta_ui [dict get $times $clock $corner]]
    }
  }
  return $arrivals
}

proc clock_percentile {values percent} {
  set values [lsort -real $values]
  set index [expr {min([llength $values] - 1, int([llength $values] * $percent / 100.0))}]
  return [lindex $values $index]
}

# Delay early subtrees
# From the root down, a node whose latest sink is early of the target by more than the tolerance
# gets a chain of delay buffers in front of its input, sized by the delay of one buffer. Its
# children are then judged with that delay added, so a subtree is delayed once, as high as it can be.
proc clock_pad_chain {input count cell x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  for {set step 0} {$step < $count} {incr step} {
    set name clkpad_${::clock_pads}
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$input getNet]
    [$buffer findITerm Y] connect $net
    $input disconnect
    $input connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr ::clock_pads
  }
}

proc clock_pad_subtree {node added target unit tolerance cell} {
  set early [expr {$target - [dict get $::clock_latest $node] - $added}]
  if {$early > $tolerance} {
    set count [expr {int(round($early / $unit))}]
    lassign [$node getLocation] x y
    clock_pad_chain [clock_node_input $node] $count $cell $x $y
    set added [expr {$added + $count * $unit}]
  }

  # Delay early sinks of an inner node
  # The tree builder hangs a few registers straight on inner nodes, whose latest sink lies in a
  # deeper child, so padding the node leaves them early. In run r27 link_up_reg on
  # clknet_4_12_0_clk_regs sat 51 ps before the port registers' mean and failed their skew limit.
  # Such a register gets delay buffers of its own, beside it. A leaf node's sinks are left to its
  # pad, and the pipes and memories to their own pads.
  if {[llength [dict get $::clock_children $node]] && [dict exists $::clock_direct $node]} {
    foreach sink [dict get $::clock_direct $node] {
      lassign $sink iterm arrival
      set early [expr {$target - $arrival - $added}]
      if {$early > $tolerance && ![[[$iterm getInst] getMaster] isBlock]} {
        lassign [[$iterm getInst] getLocation] x y
        clock_pad_chain $iterm [expr {int(round($early / $unit))}] $cell $x $y
      }
    }
  }
  foreach child [dict get $::clock_children $node] {
    clock_pad_subtree $child $added $target $unit $tolerance $cell
  }
}

proc clock_balance_pass {clock corner percent unit tolerance cell} {
  set arrivals [clock_sink_arrivals $clock $corner]
  set target [clock_percentile [dict values $arrivals] $percent]
  set ::clock_latest [dict create]
  set ::clock_sinks [dict create]
  set ::clock_children [dict create]
  set ::clock_direct [dict create]
  set before $::clock_pads
  set root_net [[ord::get_db_block] findNet $clock]
  foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set input [clock_node_input $inst]
    if {$input eq "NULL" || [$input getMTerm] ne [$iterm getMTerm]} {
      continue
    }
    set output [clock_node_output $inst]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    clock_subtree $inst [$output getNet] $arrivals
    if {[dict exists $::clock_latest $inst]} {
      clock_pad_subtree $inst 0.0 $target $unit $tolerance $cell
    }
  }
  set values [lsort -real [dict values $arrivals]]
  puts [format "clock_balance: %s %d sinks from %.1f to %.1f ps, target %.1f ps, %d delay buffers added" \
    $corner [llength $values] [lindex $values 0] [lindex $values end] $target [expr {$::clock_pads - $before}]]
  return $target
}

# Balance one clock's sinks
# The first pass aims short of the target, with the nominal buffer delay. The second measures the
# delay that the first pass added and tops up what is still early.
proc balance_clock_leaves {clock percent} {
  set cell BUFx2_ASAP7_75t_L
  set ::clock_pads 0
  set first [clock_balance_pass $clock SS $percent 20.0 20.0 $cell]
  global_connect
  legalize
  estimate_parasitics -placement
  clock_balance_pass $clock SS $percent 20.0 8.0 $cell
  global_connect
  legalize
  estimate_parasitics -placement
  set arrivals [clock_sink_arrivals $clock SS]
  set values [lsort -real [dict values $arrivals]]
  puts [format "clock_balance: SS after %d delay buffers, sinks from %.1f to %.1f ps, 2%% to 98%% from %.1f to %.1f ps" \
    $::clock_pads [lindex $values 0] [lindex $values end] [clock_percentile $values 2] [clock_percentile $values 98]]
}
