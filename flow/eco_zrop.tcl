# Top routed repair, reroute, fill and final database
#
# The partition's ECO stage (eco.tcl) tears up only the nets of new and moved cells and routes them
# again incrementally. At the top that was about 10,000 nets, and the incremental global route of
# them ran 77 minutes without ending (run r20). This stage repairs on extracted parasitics as
# eco.tcl does, then tears up every signal wire and routes the whole top again: global route with
# the settings of the global route stage, then detailed route.

source flow/platform.tcl
source flow/corners.tcl
source flow/config_$::env(LEVEL).tcl
source flow/cts_zrop_pipes.tcl
set out_dir $::env(BUILD_DIR)
set reports $out_dir/reports
load_corner_stage $out_dir/5_2_route.odb 1
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

# Find what routing left
# The round judges on extracted parasitics, from a session of its own, because extraction here
# would drop the router's patches from the database in memory.
set ::env(EXTRACT_ODB) $out_dir/5_2_route.odb
set ::env(EXTRACT_SPEF) $out_dir/5_2_route.spef
exec openroad -no_splash -exit flow/extract.tcl >@ stdout 2>@ stderr
read_spef -corner SS $out_dir/5_2_route.spef
read_spef -corner FF $out_dir/5_2_route.spef
proc eco_figures {when} {
  puts [format "eco: %s, setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" $when \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
eco_figures "routed"
report_checks -path_delay max -scenes SS -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/eco_setup_before.txt
report_checks -path_delay min -scenes FF -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/eco_hold_before.txt

# Balance the routed register tree
# The tree stage balances the top's registers on placement estimates, with delay buffers
# (clkpad_*) in front of early subtrees (flow/clock_balance.tcl). On the routed top the registers
# spread from 734 to 1,091 ps at SS (run r20): the west column's branch, which carried three of
# those buffers, came out the latest, with stages of 56 to 67 ps where the pipe links' branch had
# 25 to 34, and a distributor queue's register was clocked 236 ps after the link that it feeds.
# On the extracted parasitics, each delay buffer whose removal keeps every sink below it at or
# after the median sink arrival is removed, from the root down; then each subtree whose latest sink
# is early of the median gets delay buffers in front of it, as the tree stage does. Both kinds of
# change leave the new or merged nets without extracted parasitics, so their wires are not counted
# until the stage routes and extracts again.
source flow/clock_balance.tcl

# The pipes' clock pins are balanced on their own below, with their insertion delay.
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

# Earliest sink below each node, filled into ::clock_earliest
proc clock_earliest_subtree {node net arrivals} {
  set earliest ""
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
      clock_earliest_subtree $inst [$output getNet] $arrivals
      if {![dict exists $::clock_earliest $inst]} {
        continue
      }
      set child [dict get $::clock_earliest $inst]
    } elseif {[dict exists $arrivals $iterm]} {
      set child [dict get $arrivals $iterm]
    } else {
      continue
    }
    if {$earliest eq "" || $child < $earliest} {
      set earliest $child
    }
  }
  if {$earliest ne ""} {
    dict set ::clock_earliest $node $earliest
  }
}

# Remove a buffer from the tree, its loads moved to its input net
proc clock_remove_buffer {inst} {
  set input [[clock_node_input $inst] getNet]
  set output [[clock_node_output $inst] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Remove late delay buffers, from the root down
# A delay buffer goes where the earliest sink below it, less what was removed above it and its own
# delay (unit), stays at or after the target.
proc clock_tree_children {net} {
  set children {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [dict exists $::clock_earliest $inst]} {
      set input [clock_node_input $inst]
      if {$input ne "NULL" && [$input getMTerm] eq [$iterm getMTerm]} {
        lappend children $inst
      }
    }
  }
  return $children
}

proc clock_unpad_node {node removed target unit} {
  set below [clock_tree_children [[clock_node_output $node] getNet]]
  if {[string match clkpad_* [$node getName]] && [dict get $::clock_earliest $node] - $removed - $unit >= $target} {
    clock_remove_buffer $node
    set removed [expr {$removed + $unit}]
    incr ::clock_unpads
  }
  foreach child $below {
    clock_unpad_node $child $removed $target $unit
  }
}

proc clock_unpad {clock corner percent unit} {
  set arrivals [clock_sink_arrivals $clock $corner]
  set target [clock_percentile [dict values $arrivals] $percent]
  set ::clock_earliest [dict create]
  set ::clock_unpads 0
  set root_net [[ord::get_db_block] findNet $clock]
  foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    set input [clock_node_input $inst]
    if {![$iterm isInputSignal] || $input eq "NULL" || [$input getMTerm] ne [$iterm getMTerm]} {
      continue
    }
    set output [clock_node_output $inst]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      clock_earliest_subtree $inst [$output getNet] $arrivals
    }
  }
  foreach child [clock_tree_children $root_net] {
    clock_unpad_node $child 0.0 $target $unit
  }
  puts [format "eco: %s target %.1f ps, %d delay buffers removed" $corner $target $::clock_unpads]
}

proc clock_spread {clock when} {
  set values [lsort -real [dict values [clock_sink_arrivals $clock SS]]]
  puts [format "eco: %s, clk sinks at SS from %.1f to %.1f ps, 2%% to 98%% from %.1f to %.1f ps, median %.1f ps" \
    $when [lindex $values 0] [lindex $values end] [clock_percentile $values 2] [clock_percentile $values 98] \
    [clock_percentile $values 50]]
}

clock_spread clk "routed"
clock_unpad clk SS 50 20.0
clock_spread clk "late delay buffers removed"
set ::clock_pads 100000
clock_balance_pass clk SS 50 20.0 20.0 BUFx2_ASAP7_75t_L
clock_spread clk "early subtrees delayed"

# Delay the early pipes and memories
# The pipes' clock taps are chosen on placement estimates in the tree stage. On the routed top the
# top's registers came out at a mean of 843.5 ps at SS, and the pipes' registers 278 to 327 ps
# before that (run r20): every path from a pipe into the top missed hold, by up to 228 ps at FF.
# On the extracted parasitics, each pipe whose clock pin plus its view's insertion delay is early
# on the top's registers' mean gets buffers in front of its pin, and each memory whose clock pin is
# early gets them too. The new nets have no extracted parasitics, so each buffer's delay is judged
# without its wire; they stand beside the pin once legalized.
set registers [mean_clock_arrival clk SS]
set insertion [view_insertion $extra_libs(SS)]
set index 0
foreach pin [get_pins u_pipe*/clk] {
  set before [clock_arrival $pin SS]
  set count [pad_clock_pin $pin [expr {$registers - $insertion}] BUFx2_ASAP7_75t_L clkbuf_eco_pipe_$index 32 {}]
  puts [format "eco: %s at %.1f ps, %.1f ps after %d buffers, wanted %.1f ps" [get_full_name $pin] \
    $before [clock_arrival $pin SS] $count [expr {$registers - $insertion}]]
  incr index
}
set index 0
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [get_pins "[$inst getName]/clk"]
  set before [clock_arrival $pin SS]
  set count [pad_clock_pin $pin $registers BUFx2_ASAP7_75t_L clkbuf_eco_memory_$index 8 {}]
  puts [format "eco: %s at %.1f ps, %.1f ps after %d buffers, wanted %.1f ps" [get_full_name $pin] \
    $before [clock_arrival $pin SS] $count $registers]
  incr index
}
eco_figures "clock pins delayed"

# Repair on the extracted parasitics
# Changed nets are judged on wire-load estimates (EST-0027), since the session holds no route for
# them. Setup is repaired at the worst 30% of the failing endpoints, three times the tree stage's
# share: on r20's routed database, after the clock steps above, repair_design, setup repair at 10%
# (183 of 1,837 endpoints) and hold repair took 6 minutes at 6 threads, from -513.1 ps to
# -160.2 ps of setup and from -129.0 ps to -43.2 ps of hold (trial r22b, see runs/).
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 30
repair_hold $hold_margin
eco_figures "repaired"
global_connect
legalize
check_placement -verbose

# Route again
# Every signal wire is torn up and the top is routed as in the global and detailed route stages,
# with their layer adjustments and options.
set torn 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr torn
  }
}
puts "eco: wires of $torn nets torn up"
set_global_routing_layer_adjustment M3-[lindex $routing_layers end] 0.25
set_global_routing_layer_adjustment M2 0.50
set route_options {}
if {[info exists grt_resistance_aware] && $grt_resistance_aware} {
  lappend route_options -resistance_aware
}
pin_access
file delete -force $reports/eco_congestion.rpt
global_route -congestion_iterations $congestion_iterations -allow_congestion \
  -congestion_report_file $reports/eco_congestion.rpt -verbose {*}$route_options
if {[file exists $reports/eco_congestion.rpt] && [file size $reports/eco_congestion.rpt] > 0} {
  write_db $out_dir/5_3_eco_overflow.odb
  error "eco: overflow left after $congestion_iterations rounds, see $reports/eco_congestion.rpt"
}
estimate_parasitics -global_routing
eco_figures "global route"
puts "eco: detailed routing on $flow_threads threads"
detailed_route \
  -output_drc $reports/eco_drc.rpt \
  -drc_report_iter_step 10 \
  -droute_end_iter 64 \
  -verbose 1
set markers [drt::detailed_route_num_drvs]
puts "eco: $markers violations left"
check_antennas -report_file $reports/eco_antennas.txt

# Fill the rows
# Filler only, because decap cells added after routing can break spacing to the wires. The placer
# wants a filler of every threshold voltage that stands in the rows (DPL-0050).
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement
global_connect

# Write the final database, DEF and netlist
write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $out_dir/6_final.v
write_summary $reports/eco_summary.txt 6_final
set summary [open $reports/eco_summary.txt a]
puts $summary "router_violations $markers"
close $summary
puts "eco: wrote $out_dir/6_final.odb, 6_final.def and 6_final.v"
