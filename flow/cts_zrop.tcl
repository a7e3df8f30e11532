# Pipe clock taps

# Read a pipe view's insertion delay
# The view gives it as max_clock_tree_path on clk, the latency of the pipe's own tree.
proc view_insertion {path} {
  set text [exec cat $path]
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $text -> value]} {
    error "cts: no max_clock_tree_path in $path"
  }
  return $value
}

proc clock_arrival {pin corner} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times clk $corner]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $times clk $corner]]
}

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the free clock nets of the built tree
# A branch must start ahead of every clock gate, and not on the memories' or pipes' own buffers.
set dbu [$block getDbUnitsPerMicron]
sta::worst_slack_cmd max
set registers [mean_clock_arrival clk SS]
set insertion [view_insertion $extra_libs(SS)]
set target [expr {$registers - $insertion}]
set taps {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [string match clknet_memory_* [$net getName]]} {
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
# is one wire.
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
  set climb [lindex [lsort -command [list apply {{x a b} {expr {abs($a - $x) - abs($b - $x)}}} $x] $climbs] 0]
  set corners [list [list $root_x $root_y] [list $climb $root_y] [list $climb $y] [list $x $y]]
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
  for {set count 0} {$count < 8} {incr count} {
    sta::worst_slack_cmd max
    set arrival [clock_arrival $pin SS]
    if {$arrival + 10.0 >= $target} {
      break
    }
    set iterm [sta::sta_to_db_pin $pin]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [[$iterm getNet] getName]] -load_pins $pin \
      -buffer_name clkbuf_pipe_pad_${index}_$count -net_name clknet_pipe_pad_${index}_$count
    estimate_parasitics -placement
  }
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
