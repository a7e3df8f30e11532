# Top routed ECO rounds
#
# Every round judges the routed top on extracted parasitics, changes what it must, legalizes only
# the changed cells, tears up only their nets, routes those again (incremental global and detailed
# route) and extracts again. The clock rounds come first, so that the signal rounds repair against
# the routed tree, and the signal rounds never touch a clock net. In run r23 this stage instead
# repaired on estimates and then routed the whole top again, which took the repair's -49.3 ps of
# setup to -236.5 ps.

source flow/platform.tcl
source flow/corners.tcl
source flow/config_$::env(LEVEL).tcl
source flow/cts_zrop_pipes.tcl
source flow/clock_balance.tcl
set out_dir $::env(BUILD_DIR)
set reports $out_dir/reports
load_corner_stage $out_dir/5_2_route.odb 1
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

# Reserve routing resources as the global route stage does
set_global_routing_layer_adjustment M3-[lindex $routing_layers end] 0.25
set_global_routing_layer_adjustment M2 0.50

source flow/eco_rounds.tcl

# Remember the database of the best round
proc eco_keep {name figures markers} {
  set ::eco_best [list $name $figures $markers]
}

# Clock tree by role
# Each buffer on the clock is a trunk buffer, a leaf buffer (it drives a register, a clock gate,
# a memory or a pipe), a balancing delay (clkpad_*) or a clock-pin pad (clkbuf_eco_*).
proc eco_clock_report {path when} {
  set roles [dict create trunk 0 leaf 0 balancing 0 pin_pad 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set input [clock_node_input $inst]
    if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getSigType] ne "CLOCK"
        || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    if {[string match clkpad_* $name]} {
      dict incr roles balancing
    } elseif {[string match clkbuf_eco_* $name]} {
      dict incr roles pin_pad
    } else {
      set output [clock_node_output $inst]
      set leaf 0
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        foreach iterm [[$output getNet] getITerms] {
          if {[$iterm isInputSignal] && [clock_node_input [$iterm getInst]] eq "NULL"} {
            set leaf 1
          }
        }
      }
      dict incr roles [expr {$leaf ? "leaf" : "trunk"}]
    }
  }
  set values [lsort -real [dict values [clock_sink_arrivals clk SS]]]
  set line [format "%s: %d trunk, %d leaf, %d balancing delay and %d pin pad buffers, registers at SS from %.1f to %.1f ps, mean %.1f ps" \
    $when [dict get $roles trunk] [dict get $roles leaf] [dict get $roles balancing] [dict get $roles pin_pad] \
    [lindex $values 0] [lindex $values end] [mean_clock_arrival clk SS]]
  set report [open $path a]
  puts $report $line
  close $report
  puts "eco: clock tree $line"
}

# The pipes' clock pins are balanced on their own, with their insertion delay.
rename clock_sink_arrivals clock_sink_arrivals_all
proc clock_sink_arrivals {clock corner} {
  set arrivals [clock_sink_arrivals_all $clock $corner]
  foreach iterm [dict keys $arrivals] {
    if {[[[$iterm getInst] getMaster] getName] eq "stencil_pipe"} {
      dict unset arrivals $iterm
    }
  }
  return $arrivals
}

# Judge the routed top
set ::env(EXTRACT_ODB) $out_dir/5_2_route.odb
set ::env(EXTRACT_SPEF) $out_dir/5_3_routed.spef
exec openroad -no_splash -exit flow/extract.tcl >@ stdout 2>@ stderr
read_spef -corner SS $out_dir/5_3_routed.spef
read_spef -corner FF $out_dir/5_3_routed.spef
set figures [eco_figures "routed"]
report_checks -path_delay max -scenes SS -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/eco_setup_before.txt
report_checks -path_delay min -scenes FF -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/eco_hold_before.txt
if {![regexp {router_violations (\d+)} [exec cat $reports/route_summary.txt] -> markers]} {
  error "eco: no router count in $reports/route_summary.txt"
}
file delete -force $reports/eco_clock.txt
eco_clock_report $reports/eco_clock.txt "routed"
eco_keep routed $figures $markers

# Clock rounds

proc clock_spread {clock when} {
  set values [lsort -real [dict values [clock_sink_arrivals $clock SS]]]
  puts [format "eco: %s, clk sinks at SS from %.1f to %.1f ps, 2%% to 98%% from %.1f to %.1f ps, median %.1f ps" \
    $when [lindex $values 0] [lindex $values end] [clock_percentile $values 2] [clock_percentile $values 98] \
    [clock_percentile $values 50]]
}

# Delay the early pipes and memories
# The pipes' clock taps are chosen on placement estimates in the tree stage. Each pipe whose clock
# pin plus its view's insertion delay is early on the top's registers' mean gets buffers in front
# of its pin, and each memory whose clock pin is early gets them too. A new buffer's own wire is
# not counted until the round routes and extracts, and routed pads came out up to 18 ps later than
# judged (trial r24a), so the first round aims 20 ps short and the second tops up with the wires.
proc clock_pad_pins {round short} {
  global extra_libs
  set block [ord::get_db_block]
  set registers [expr {[mean_clock_arrival clk SS] - $short}]
  set insertion [view_insertion $extra_libs(SS)]
  set added 0
  set index 0
  foreach pin [get_pins u_pipe*/clk] {
    set before [clock_arrival $pin SS]
    set count [pad_clock_pin $pin [expr {$registers - $insertion}] BUFx2_ASAP7_75t_L clkbuf_eco_${round}_pipe_$index 32 {}]
    puts [format "eco: %s at %.1f ps, %.1f ps after %d buffers, wanted %.1f ps" [get_full_name $pin] \
      $before [clock_arrival $pin SS] $count [expr {$registers - $insertion}]]
    incr added $count
    incr index
  }
  set index 0
  foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [get_pins "[$inst getName]/clk"]
    set before [clock_arrival $pin SS]

    # Pad a memory only where it is early by more than half a pad
    # A BUFx2 in front of a staging buffer's clock pin adds about 46 ps. Aimed within 10 ps, run
    # r29's second round took the two memories from 656.9 and 653.8 ps to 703.1 and 700.0 ps for
    # a mean of 669.7 ps. Trial r28b's came out at 698 to 701 ps for 666 ps, and hold into the
    # evict buffer's data pins then missed by up to 21.5 ps at FF with too little setup slack to
    # delay them (trial r29a). The target is set 13 ps short, so a pad goes in only below 23 ps
    # early.
    set count [pad_clock_pin $pin [expr {$registers - 13.0}] BUFx2_ASAP7_75t_L clkbuf_eco_${round}_memory_$index 8 {}]
    if {$count} {
      puts [format "eco: %s at %.1f ps, %.1f ps after %d buffers, wanted %.1f ps" [get_full_name $pin] \
        $before [clock_arrival $pin SS] $count $registers]
    }
    incr added $count
    incr index
  }
  return $added
}

# Pad the pipes and memories on the routed tree
# The tree stage balances the top's registers on placement estimates, with delay buffers (clkpad_*)
# in front of early subtrees, and the detailed route follows it. The rounds here only pad the
# pipes' and memories' clock pins, which stand in the north strip. Removing and adding delay
# buffers in the west column's subtrees on the routed top left 442 violations between its clock
# nets that the incremental detailed route reproduced exactly (run r24). A second round judges the
# first round's pads with their routed wires.
for {set round 1} {$round <= 2} {incr round} {
  set before [eco_note_cells]
  global_route -start_incremental
  clock_spread clk "clock round $round"
  set changes 0
  incr changes [clock_pad_pins $round [expr {$round == 1 ? 20.0 : 0.0}]]
  if {$changes == 0} {
    global_route -end_incremental
    puts "eco: clock round $round changes nothing"
    break
  }
  eco_legalize $before
  set torn [eco_tear_up $before]
  puts "eco: clock round $round, $changes buffers added, [llength $torn] nets to reroute"
  set markers [eco_route clock$round 1]
  eco_extract clock$round
  set figures [eco_figures "after clock round $round"]
  eco_clock_report $reports/eco_clock.txt "after clock round $round"
  eco_keep clock$round $figures $markers
}
report_clock_groups $reports/eco_clock_groups.txt

# Signal rounds
# Each signal round runs in an OpenROAD session of its own, on the database and parasitics of the
# round before it. The detailed router of one session keeps its pin access from its first call
# and updates only the cells that changed, so in run r25 the signal round, which followed two clock
# rounds in the same session, met DRT-1231 on unchanged flops beside new cells and then stuck at
# 3,754 violations that tearing up their nets twice did not clear. A new session computes the pin
# access of every cell again. A round takes about an hour, most of it in routing.
#
# A round is judged on its routed and extracted figures, by the sum of its worst setup and worst
# hold misses, and it counts only where it leaves no more slew and capacitance misses. The next
# round starts from the round before it even where that round was not the best, because a first
# round that repairs thousands of slew misses moves the worst path (run r26: -91.3 ps and -55.2 ps
# with 4,271 slew misses went to -121.2 ps and -32.6 ps with 263, trial r26c) and the second round
# repairs what the first one's routed wires showed (-94.7 ps and -46.0 ps with 151, trial r26d).
# The stage keeps the best round of all.
proc eco_score {figures} {
  lassign $figures setup hold
  return [expr {min($setup, 0.0) + min($hold, 0.0)}]
}

proc eco_better {figures than} {
  set misses [expr {[lindex $figures 2] + [lindex $figures 3]}]
  set than_misses [expr {[lindex $than 2] + [lindex $than 3]}]
  return [expr {[eco_score $figures] > [eco_score $than] + 1.0 && $misses <= $than_misses}]
}

# One signal round
# A second round never routed clean (332 violations in run r27, not reached in run r28), and a round
# with its retries takes one to two hours, which a release build cannot spend.
set limit 1
set start [lindex $::eco_best 0]
foreach path [glob -nocomplain $out_dir/5_3_signal*.figures] {
  file delete $path
}
for {set round 1} {$round <= $limit} {incr round} {
  lassign $figures setup hold slews caps
  if {$setup >= 0 && $hold >= 0 && $slews == 0 && $caps == 0} {
    puts "eco: nothing left to repair"
    break
  }
  set ::env(ECO_ROUND) $round
  set ::env(ECO_ODB) [expr {$start eq "routed" ? "$out_dir/5_2_route.odb" : "$out_dir/5_3_$start.odb"}]
  set ::env(ECO_SPEF) $out_dir/5_3_$start.spef
  if {[catch {exec openroad -no_splash -exit flow/eco_zrop_signal.tcl >@ stdout 2>@ stderr} message]} {
    puts "eco: signal round $round stopped, no more rounds: $message"
    break
  }
  if {![file exists $out_dir/5_3_signal$round.figures]} {
    puts "eco: signal round $round gave no figures, no more rounds"
    break
  }
  set result [open $out_dir/5_3_signal$round.figures]
  lassign [read $result] round_figures round_markers
  close $result
  if {$round_markers != 0} {
    puts "eco: signal round $round left $round_markers router violations, no more rounds"
    break
  }
  lassign $::eco_best best best_figures
  if {[eco_better $round_figures $best_figures]} {
    puts [format "eco: signal round %d is the best so far (%.1f ps of worst setup and hold against %.1f ps)" \
      $round [eco_score $round_figures] [eco_score $best_figures]]
    eco_keep signal$round $round_figures $round_markers
  } else {
    puts [format "eco: signal round %d is not better than round %s (%.1f ps of worst setup and hold against %.1f ps)" \
      $round $best [eco_score $round_figures] [eco_score $best_figures]]
  }
  set figures $round_figures
  set start signal$round
}
lassign $::eco_best best best_figures best_markers
puts "eco: best round $best, setup [lindex $best_figures 0] ps, hold [lindex $best_figures 1] ps, $best_markers router violations"

# Fill and write the best round
# The fill runs in a session of its own on the best round's database, which may be an earlier
# round than the one in memory.
set ::env(ECO_ODB) [expr {$best eq "routed" ? "$out_dir/5_2_route.odb" : "$out_dir/5_3_$best.odb"}]
set ::env(ECO_SPEF) $out_dir/5_3_$best.spef
set ::env(ECO_MARKERS) $best_markers
exec openroad -no_splash -exit flow/eco_fill.tcl >@ stdout 2>@ stderr
foreach path [glob -nocomplain $out_dir/5_3_*.odb $out_dir/5_3_*.spef] {
  file delete $path
}
