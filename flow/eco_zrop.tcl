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

# Round helpers

# Extract the database in memory
# Extraction runs in a session of its own on a written copy, because extraction here would drop
# the router's patches from the database in memory.
proc eco_extract {name} {
  global out_dir
  write_db $out_dir/5_3_$name.odb
  set ::env(EXTRACT_ODB) $out_dir/5_3_$name.odb
  set ::env(EXTRACT_SPEF) $out_dir/5_3_$name.spef
  exec openroad -no_splash -exit flow/extract.tcl >@ stdout 2>@ stderr
  read_spef -corner SS $out_dir/5_3_$name.spef
  read_spef -corner FF $out_dir/5_3_$name.spef
}

proc eco_figures {when} {
  set figures [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts [format "eco: %s, setup %.1f ps (TNS %.1f ns), hold %.1f ps, %d slew and %d capacitance violations" $when \
    [lindex $figures 0] [expr {[lindex $figures 4] / 1000.0}] [lindex $figures 1] [lindex $figures 2] [lindex $figures 3]]
  return $figures
}

# Note every cell's master and location, and every net's pins
proc eco_note_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set nets [$net getName] [eco_net_pins $net]
    }
  }
  return [list $cells $nets]
}

proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

# Legalize new and resized cells only
# Unchanged cells are locked. The changed ones are padded by two sites on each side, because a new
# cell next to a flop took the access point of the flop's scan input (DRT-1231 in trial r23a).
proc eco_legalize {before} {
  set before [lindex $before 0]
  set block [ord::get_db_block]
  set locked {}
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend changed $inst
    }
  }
  foreach inst $changed {
    dpl::set_padding_inst $inst 2 2
  }
  global_connect
  legalize
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  return [llength $changed]
}

# Tear up the wires of every net of a changed cell, and of every net whose pins changed
# The second covers a removed buffer's input net, cloned gates and swapped pins.
proc eco_tear_up {before} {
  lassign $before cells nets
  set touched [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [dict get $cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched $net 1
      }
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && ![dict exists $touched $net]
        && (![dict exists $nets [$net getName]] || [dict get $nets [$net getName]] ne [eco_net_pins $net])} {
      dict set touched $net 1
    }
  }

  # Take the flops beside changed cells too
  # Each DRT-1231 of run r25's first signal round (three in one round) was on the scan input or
  # enable of an unchanged flop beside a legalized new cell, whose net the router kept until a
  # later iteration ripped it up. The signal nets of every flop in the same or an abutting row and
  # within 0.5 um of a changed cell are torn up before the route instead, clock nets excepted.
  set block [ord::get_db_block]
  set reach [expr {[$block getDbUnitsPerMicron] / 2}]
  set bin [expr {20 * $reach}]
  set changed_boxes [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      set box [$inst getBBox]
      dict lappend changed_boxes [expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}] \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set beside 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x_bin [expr {[$box xMin] / $bin}]
    set y_bin [expr {[$box yMin] / $bin}]
    set near 0
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key [expr {$x_bin + $dx}],[expr {$y_bin + $dy}]
        if {![dict exists $changed_boxes $key]} {
          continue
        }
        foreach other [dict get $changed_boxes $key] {
          lassign $other x0 y0 x1 y1
          if {$x1 >= [$box xMin] - $reach && $x0 <= [$box xMax] + $reach
              && $y1 >= [$box yMin] && $y0 <= [$box yMax]} {
            set near 1
          }
        }
      }
    }
    if {!$near} {
      continue
    }
    incr beside
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
        dict set touched $net 1
      }
    }
  }
  puts "eco: nets of $beside flops beside a changed cell torn up as well"

  set touched [dict keys $touched]
  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return $touched
}

# Detailed route with pin access retries
# An unchanged pin next to a changed cell can lose its access point in the incremental detailed
# route, which then stops (DRT-1231, on a flop's scan pin in trial r23a and on a queue flop's scan
# enable in trial r24a). The nets of that cell and of its neighbours within 2 um are torn up too
# and the route is run again, which computes the pin access anew, up to six times. In r24a the
# second attempt ran through, and in run r25 the fourth.
proc eco_detailed_route {name} {
  global reports
  set block [ord::get_db_block]
  set reach [expr {2 * [$block getDbUnitsPerMicron]}]
  for {set attempt 0} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $reports/eco_${name}_drc.rpt -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return [drt::detailed_route_num_drvs]
    }
    set pins [lsort -unique [regexp -all -inline {Pin \S+ does not have access point} $log]]
    if {$attempt >= 6 || ![llength $pins]} {
      error "eco: detailed route of round $name stopped: $message"
    }
    set torn 0
    foreach line $pins {
      regexp {Pin (\S+) does not} $line -> pin
      set inst_name [regsub {/[^/]+$} $pin {}]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
      }
      if {$inst eq "NULL"} {
        error "eco: no cell for pin $pin after DRT-1231"
      }
      set box [$inst getBBox]
      foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {[$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach
            || [$other_box yMax] < [$box yMin] - $reach || [$other_box yMin] > [$box yMax] + $reach
            || [[$other getMaster] isBlock]} {
          continue
        }
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr torn
          }
        }
      }
      puts "eco: DRT-1231 on $pin"
    }
    puts "eco: wires of $torn more nets torn up around [llength $pins] pins, routing round $name again"
  }
}

# Route the torn nets
# The clock rounds and the later signal rounds route their torn nets globally in the incremental
# session that they opened before their changes, as 2,884 nets took minutes in trial r23a. The
# incremental route of more ran without ending, in FastRoute's maze routing of the congested west column (10,095 nets for 77
# minutes in run r20, 5,206 for over 30 minutes in trial r24a, with or without capacity), so the
# first signal round, which repairs the most, opens no session and routes every net globally as
# the global route stage does. Either way the detailed router routes only the torn nets and keeps
# every other net's wires.
proc eco_route {name incremental} {
  global reports routing_layers congestion_iterations grt_resistance_aware
  set block [ord::get_db_block]
  if {$incremental} {
    global_route -end_incremental -congestion_iterations 10 -allow_congestion \
      -congestion_report_file $reports/eco_${name}_congestion.rpt
  } else {
    set route_options {}
    if {[info exists grt_resistance_aware] && $grt_resistance_aware} {
      lappend route_options -resistance_aware
    }
    puts "eco: round $name routes every net globally"
    global_route -congestion_iterations $congestion_iterations -allow_congestion \
      -congestion_report_file $reports/eco_${name}_congestion.rpt {*}$route_options
  }
  set markers [eco_detailed_route $name]

  # Route again around what is left
  # The detailed router keeps the unchanged nets' wires, so a torn net that it cannot finish without
  # a short to one of them stays in violation (256, mostly shorts of clock nets in the west column,
  # in trial r24a). Every net named in a violation is torn up and the route is run again, up to
  # twice.
  for {set pass 0} {$markers > 0 && $pass < 2} {incr pass} {
    set named {}
    foreach {all net_name} [regexp -all -inline {net:(\S+)} [exec cat $reports/eco_${name}_drc.rpt]] {
      lappend named $net_name
    }
    set torn 0
    foreach net_name [lsort -unique $named] {
      set net [$block findNet $net_name]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
      }
      odb::dbWire_destroy [$net getWire]
      incr torn
    }
    if {$torn == 0} {
      break
    }
    puts "eco: round $name left $markers violations, wires of the $torn nets in them torn up, routing again"
    set markers [eco_detailed_route $name]
  }
  puts "eco: round $name routed, $markers violations left"
  return $markers
}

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
    set count [pad_clock_pin $pin $registers BUFx2_ASAP7_75t_L clkbuf_eco_${round}_memory_$index 8 {}]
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

# Keep the tree out of the signal rounds
# Registers, clock gates and latches are barred from resizing, so that no clock net is torn up.
# Marking them dont_touch instead stopped slew repair, which then could not buffer their D pins
# (RSZ-3006 in trial r24a).
set sequential {}
foreach pattern {DFF* SDF* ICG* DHL* DLL* ASYNC_DFF*} {
  set sequential [concat $sequential [get_lib_cells -quiet */$pattern]]
}
set_dont_use $sequential
puts "eco: [llength $sequential] sequential library cells barred from resizing"

# Repair on the extracted parasitics
# Setup is repaired at the worst 30% of the failing endpoints. Hold repair keeps 20 ps of setup
# slack at every path it delays, because a delay cell on an input's trunk in run r23 cost a quad
# input 227 ps at an early-clocked enable register. Every move of repair_timing is allowed,
# because the tree stage's hold cells on the quad inputs' trunks cost 105 ps of setup at the pipe 3
# queue's enable registers and the stall gate drives qi_stall and 18 other loads (trial r24b).
# Buffer removal and gate cloning need them, and the tear-up then finds their nets by their pins.
set limit 2
for {set round 1} {$round <= $limit} {incr round} {
  lassign $figures setup hold slews caps
  if {$setup >= 0 && $hold >= 0 && $slews == 0 && $caps == 0} {
    puts "eco: nothing left to repair"
    break
  }
  set before [eco_note_cells]
  if {$round > 1} {
    global_route -start_incremental
  }
  repair_design
  repair_timing -setup -setup_margin 0 -repair_tns 30
  set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_L]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $hold_margin -setup_margin 20 -max_buffer_percent 20
  set_dont_use $delay_cells
  eco_figures "round $round repaired, on extracted and estimated parasitics"
  set changed [eco_legalize $before]
  set torn [eco_tear_up $before]
  puts "eco: round $round, $changed cells new or resized, [llength $torn] nets to reroute"
  set round_markers [eco_route signal$round [expr {$round > 1}]]
  eco_extract signal$round
  set round_figures [eco_figures "after round $round"]

  # Keep the round only where it helped
  # A round is worse when setup or hold is more than 2 ps worse than before it, slew misses grew,
  # or it left more router violations.
  lassign $round_figures new_setup new_hold new_slews
  if {$new_setup < $setup - 2.0 || $new_hold < $hold - 2.0 || $new_slews > $slews || $round_markers > $markers} {
    puts "eco: round $round made things worse, the stage keeps round [lindex $::eco_best 0]"
    break
  }
  eco_keep signal$round $round_figures $round_markers
  set figures $round_figures
  set markers $round_markers
  if {$new_setup < $setup + 1.0 && $new_hold < $hold + 1.0 && $new_slews >= $slews} {
    puts "eco: round $round gained less than 1 ps, no more rounds"
    break
  }
}
lassign $::eco_best best best_figures best_markers
puts "eco: best round $best, setup [lindex $best_figures 0] ps, hold [lindex $best_figures 1] ps, $best_markers router violations"
report_checks -path_delay max -scenes SS -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/eco_setup_after.txt
report_checks -path_delay min -scenes FF -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/eco_hold_after.txt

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
