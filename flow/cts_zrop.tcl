# Pipe clock taps

source flow/cts_zrop_pipes.tcl

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Move leaf buffers to their flops
# The tree builder places a clock gate's subtree on the grid of its H tree, and a leaf buffer could
# stand 60 um from the flops that it drives (run r17), beyond the corner of a pipe. The global
# router takes leaf nets on the signal layers, and there such a net went round the congestion north
# of the west column: 155 ps from buffer to flop at FF, against 16 ps on the placement estimate. A
# leaf buffer more than 10 um from the median of its flops moves to that median, with the tree
# builder's dummy loads on its net, so that the long wire is on its parent net, which the router
# keeps on the clock layers.
proc move_leaf_buffers {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  set distance 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set loads {}
    set xs {}
    set ys {}
    set leaf 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
        continue
      }
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[string match clkload* [$inst getName]]} {
        lappend loads $inst
        continue
      }
      if {[regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
        set leaf 0
        break
      }
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    if {!$leaf || $driver eq "" || [llength $xs] < 2 || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      continue
    }
    set x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
    set y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
    lassign [$driver getLocation] driver_x driver_y
    set away [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$away > $limit * $dbu} {
      foreach inst [concat [list $driver] $loads] {
        $inst setLocation $x $y
      }
      incr moved
      incr distance $away
    }
  }
  puts [format "cts: %d leaf buffers moved to the median of their flops, %.0f um in all" $moved \
    [expr {double($distance) / $dbu}]]
}

move_leaf_buffers 10
global_connect
legalize
estimate_parasitics -placement

# Find the free clock nets of the built tree
# A branch must start ahead of every clock gate, and not on the memories' or pipes' own buffers.
set dbu [$block getDbUnitsPerMicron]
sta::worst_slack_cmd max
set registers [mean_clock_arrival clk SS]
set insertion [view_insertion $extra_libs(SS)]
set target [expr {$registers - $insertion}]
set taps {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [string match clknet_memory_* [$net getName]]
      || [$net getName] eq "clknet_trunk"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || [clock_root_gate $driver] ne ""} {
    continue
  }
  set driver_pin [get_pins -quiet "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  if {$driver_pin eq ""} {
    continue
  }
  set arrival [clock_arrival $driver_pin SS]
  if {$arrival eq ""} {
    continue
  }
  lappend taps [list $net $arrival]
}
puts [format "cts: %d free clock nets, top registers at %.1f ps, pipe insertion %.1f ps, taps wanted at %.1f ps" \
  [llength $taps] $registers $insertion $target]

# Build a branch to each pipe
# Each pipe's buffer is fed from the earliest free clock net through BUFx12f repeaters at most 80 um
# apart, which climb to the pipe row in the nearest channel. A tap deep in the built tree gave
# 180 ps from the tap to the pin, most of it in one long wire. No cell may stand in a channel, so
# a repeater that falls there moves to the nearer end of the channel, and the climb past the pipes
# is one wire. Where the earliest free net is north of the pipe row, as behind the clock trunk, the
# branch runs along the north strip to the pipe's buffer and climbs no channel.
set channels {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set row [expr {round(0.27 * $dbu)}]
set root [lindex [lsort -real -index 1 $taps] 0]
set root_net [lindex $root 0]
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} {
    lassign [pin_location $iterm] root_x root_y
  }
}
set pipes [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} \
  [lmap pin [get_pins u_pipe*/clk] {[sta::sta_to_db_pin $pin] getInst}]]
set climbs [list [expr {[[[lindex $pipes 0] getBBox] xMin] / 2}]]
foreach west [lrange $pipes 0 end-1] east [lrange $pipes 1 end] {
  lappend climbs [expr {([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2}]
}
lappend climbs [expr {([[[lindex $pipes end] getBBox] xMax] + [[$block getCoreArea] xMax]) / 2}]
set row_top [tcl::mathfunc::max {*}[lmap pipe $pipes {[$pipe getBBox] yMax}]]
set repeater [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set step [expr {80 * $dbu}]
set index 0
foreach pin [get_pins u_pipe*/clk] {
  set iterm [sta::sta_to_db_pin $pin]
  foreach candidate [[$iterm getNet] getITerms] {
    if {[$candidate isOutputSignal]} {
      set buffer [$candidate getInst]
    }
  }
  set input [$buffer findITerm A]
  lassign [pin_location $input] x y
  if {$root_y > $row_top} {
    set corners [list [list $root_x $root_y] [list $x $root_y] [list $x $y]]
  } else {
    set climb [lindex [lsort -command [list apply {{x a b} {expr {abs($a - $x) - abs($b - $x)}}} $x] $climbs] 0]
    set corners [list [list $root_x $root_y] [list $climb $root_y] [list $climb $y] [list $x $y]]
  }
  set length 0
  foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  set count [expr {int(ceil(double($length) / $step)) - 1}]
  set net $root_net
  unset -nocomplain last_at
  for {set repeat 1} {$repeat <= $count} {incr repeat} {
    set remaining [expr {$length * $repeat / ($count + 1)}]
    foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
      set span [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
      if {$remaining <= $span} {
        set fraction [expr {$span ? double($remaining) / $span : 0.0}]
        set at_x [expr {round([lindex $from 0] + $fraction * ([lindex $to 0] - [lindex $from 0]))}]
        set at_y [expr {round([lindex $from 1] + $fraction * ([lindex $to 1] - [lindex $from 1]))}]
        break
      }
      set remaining [expr {$remaining - $span}]
    }
    foreach channel $channels {
      lassign $channel x0 y0 x1 y1
      if {$at_x >= $x0 && $at_x <= $x1 && $at_y > $y0 - $row && $at_y < $y1 + $row} {
        set at_y [expr {$at_y - $y0 < $y1 - $at_y ? $y0 - $row : $y1 + $row}]
      }
    }
    if {[info exists last_at] && $last_at eq [list $at_x $at_y]} {
      continue
    }
    set last_at [list $at_x $at_y]
    set stage [odb::dbInst_create $block $repeater clkbuf_pipe_${index}_$repeat]
    set stage_net [odb::dbNet_create $block clknet_pipe_${index}_$repeat]
    $stage_net setSigType CLOCK
    [$stage findITerm A] connect $net
    [$stage findITerm Y] connect $stage_net
    $stage setLocation $at_x $at_y
    $stage setPlacementStatus PLACED
    set net $stage_net
  }
  $input disconnect
  $input connect $net
  puts [format "cts: %s fed from %s through %d repeaters over %.0f um" [get_full_name $pin] \
    [$root_net getName] $count [expr {double($length) / $dbu}]]
  incr index
}
global_connect
legalize
estimate_parasitics -placement

# Pad early pipes
# A pipe still early by more than 10 ps gets a BUFx4 in front of its pin, one at a time.
set index 0
foreach pin [get_pins u_pipe*/clk] {
  set count [pad_clock_pin $pin $target BUFx4_ASAP7_75t_L clkbuf_pipe_pad_$index 8 {estimate_parasitics -placement}]
  puts [format "cts: %s at %.1f ps after %d pad buffers, wanted %.1f ps" [get_full_name $pin] \
    [clock_arrival $pin SS] $count $target]
  incr index
}
global_connect
legalize
estimate_parasitics -placement

# Compare each pipe with the top's registers
set balance [open $reports/cts_pipes.txt w]
sta::worst_slack_cmd max
foreach corner {SS FF} {
  set registers [mean_clock_arrival clk $corner]
  set insertion [view_insertion $extra_libs($corner)]
  foreach pin [get_pins u_pipe*/clk] {
    set arrival [clock_arrival $pin $corner]
    set line [format "%s %s arrival %.1f + insertion %.1f = %.1f ps, top registers %.1f ps, difference %+.1f ps" \
      $corner [get_full_name $pin] $arrival $insertion [expr {$arrival + $insertion}] $registers \
      [expr {$arrival + $insertion - $registers}]]
    puts $balance $line
    puts "cts: $line"
  }
}
close $balance

# Reorder the top's scan chains by clock skew
# Stitched by location before the tree (run r17), most shift paths ran between flops whose clock
# paths part high in the tree, often behind different clock gates, and 9,168 of the tree stage's
# hold buffers sat on scan inputs; on the global route 5,418 endpoints missed hold by up to 162 ps.
# A shift path from flop A to flop B, whose clock paths part at tree node C, loses about
# 1.05 (M(B) - M(C)) - 0.95 (M(A) - M(C)) of hold slack at FF, where M is the mean of the early
# and late arrival (the SDC derates cells and wires by 5% each way). Each chain keeps its flops, its
# first flop and its last flop. From the first flop, the chain goes on to the nearest flop left,
# where a step that loses more than 5 ps counts 1 um further for each ps beyond that, since it
# needs hold delay. Buffers left driving nothing on the old scan nets are removed.
proc scan_successor {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        set found [scan_successor $output]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}

proc scan_chain_flops {index} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL"} {
    error "cts: no scan_in\[$index\] port"
  }
  set chain {}
  set inst [scan_successor [$port getNet]]
  while {$inst ne ""} {
    lappend chain $inst
    set inst [scan_successor [[$inst findITerm QN] getNet]]
  }
  if {[llength $chain] < 3} {
    error "cts: scan chain $index has [llength $chain] flops"
  }
  return $chain
}

proc scan_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc scan_si_length {chain} {
  set length 0
  foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
    set length [expr {$length + [scan_distance [$from getLocation] [$to getLocation]]}]
  }
  return $length
}

# Clock tree nodes from the root down to a clock net's driver
proc clock_path {net} {
  if {[dict exists $::clock_paths $net]} {
    return [dict get $::clock_paths $net]
  }
  set path {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set input [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set input [$inst findITerm A]
    } else {
      error "cts: clock net [$net getName] driven by $master"
    }
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict set ::clock_node_arrival $inst [sta::time_sta_ui [dict get $times [dict get $::clock_of_net $net] FF]]
    dict set ::clock_of_net [$input getNet] [dict get $::clock_of_net $net]
    set path [concat [clock_path [$input getNet]] [list $inst]]
  }
  dict set ::clock_paths $net $path
  return $path
}

# Hold slack lost on a shift path between two clock nets
proc scan_step_loss {from_net to_net} {
  set key "$from_net $to_net"
  if {[dict exists $::scan_losses $key]} {
    return [dict get $::scan_losses $key]
  }
  set from_path [clock_path $from_net]
  set to_path [clock_path $to_net]
  set common 0.0
  foreach a $from_path b $to_path {
    if {$a ne $b} {
      break
    }
    set common [dict get $::clock_node_arrival $a]
  }
  set loss [expr {1.05 * ([dict get $::clock_net_arrival $to_net] - $common) \
    - 0.95 * ([dict get $::clock_net_arrival $from_net] - $common)}]
  dict set ::scan_losses $key $loss
  return $loss
}

proc reorder_scan_chains {indices} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set penalty [expr {1.0 * $dbu}]
  set tolerance 5.0
  sta::worst_slack_cmd min
  set ::clock_paths [dict create]
  set ::clock_node_arrival [dict create]
  set ::clock_net_arrival [dict create]
  set ::clock_of_net [dict create]
  set ::scan_losses [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    foreach clock {clk reg_clk} {
      if {[dict exists $times $clock FF]} {
        set net [$iterm getNet]
        dict set ::clock_of_net $net $clock
        if {![dict exists $::clock_net_arrival $net]} {
          dict set ::clock_net_arrival $net [sta::time_sta_ui [dict get $times $clock FF]]
        }
      }
    }
  }
  set removed 0
  foreach index $indices {
    set chain [scan_chain_flops $index]
    set before [scan_si_length $chain]
    set first [lindex $chain 0]
    set last [lindex $chain end]

    # Walk the flops
    # Flops are binned 10 um square, and rings of bins are searched outward from the current flop
    # until no flop further out can cost less than the best found.
    set bin [expr {10 * $dbu}]
    set bins [dict create]
    foreach inst [lrange $chain 1 end-1] {
      if {![dict exists $::clock_net_arrival [[$inst findITerm CLK] getNet]]} {
        error "cts: no clock arrival at [$inst getName]/CLK"
      }
      lassign [$inst getLocation] x y
      dict lappend bins "[expr {$x / $bin}] [expr {$y / $bin}]" $inst
    }
    set order [list $first]
    set here [$first getLocation]
    set net_now [[$first findITerm CLK] getNet]
    set later_steps 0
    set left [expr {[llength $chain] - 2}]
    while {$left > 0} {
      lassign $here x y
      set bx [expr {$x / $bin}]
      set by [expr {$y / $bin}]
      set best ""
      for {set ring 0} {$best eq "" || $best_cost > ($ring - 1) * $bin} {incr ring} {
        for {set i [expr {$bx - $ring}]} {$i <= $bx + $ring} {incr i} {
          for {set j [expr {$by - $ring}]} {$j <= $by + $ring} {incr j} {
            if {max(abs($i - $bx), abs($j - $by)) != $ring || ![dict exists $bins "$i $j"]} {
              continue
            }
            foreach inst [dict get $bins "$i $j"] {
              set cost [scan_distance $here [$inst getLocation]]
              set late [expr {[scan_step_loss $net_now [[$inst findITerm CLK] getNet]] - $tolerance}]
              if {$late > 0} {
                set cost [expr {$cost + $penalty * $late}]
              }
              if {$best eq "" || $cost < $best_cost} {
                set best $inst
                set best_cost $cost
                set best_bin "$i $j"
              }
            }
          }
        }
      }
      set members [dict get $bins $best_bin]
      set position [lsearch -exact $members $best]
      set members [lreplace $members $position $position]
      if {[llength $members]} {
        dict set bins $best_bin $members
      } else {
        dict unset bins $best_bin
      }
      set best_net [[$best findITerm CLK] getNet]
      if {[scan_step_loss $net_now $best_net] > $tolerance} {
        incr later_steps
      }
      lappend order $best
      set here [$best getLocation]
      set net_now $best_net
      incr left -1
    }
    lappend order $last

    # Reconnect the scan inputs
    set old_nets {}
    foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
      set si [$to findITerm SI]
      lappend old_nets [$si getNet]
      $si disconnect
      $si connect [[$from findITerm QN] getNet]
    }
    set destroyed [dict create]
    foreach net [lsort -unique $old_nets] {
      while {$net ne "NULL" && ![dict exists $destroyed $net] && ![llength [$net getBTerms]]} {
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            incr loads
          } elseif {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        if {$loads || $driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
          break
        }
        set upstream [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        dict set destroyed $net 1
        incr removed
        set net $upstream
      }
    }
    puts [format "cts: scan chain %d, %d flops, %d steps losing more than %.0f ps of hold, scan wire %.0f um, was %.0f um" \
      $index [llength $order] $later_steps $tolerance [expr {double([scan_si_length $order]) / $dbu}] [expr {double($before) / $dbu}]]
  }
  puts "cts: $removed buffers on the old scan nets removed"
}

reorder_scan_chains [concat $scan_chains_clk $scan_chains_reg_clk]
estimate_parasitics -placement
