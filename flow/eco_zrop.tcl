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
# them. A level may repair setup at only the worst share of its failing endpoints.
repair_design
if {![info exists setup_repair_share]} {
  set setup_repair_share 100
}
repair_timing -setup -setup_margin 0 -repair_tns $setup_repair_share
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
