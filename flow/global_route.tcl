# Global route

source flow/platform.tcl
source flow/corners.tcl
source flow/config_$::env(LEVEL).tcl
set out_dir $::env(BUILD_DIR)
set reports $out_dir/reports
load_corner_stage $out_dir/4_cts.odb 1
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]

# Reserve routing resources
# M2 carries a supply rail on every row and most cell pin access, so half of its tracks are left
# to the detailed router. The other layers keep the platform's quarter.
set_global_routing_layer_adjustment M3-[lindex $routing_layers end] 0.25
set_global_routing_layer_adjustment M2 0.50

# Route globally
# The route may end with overflow so that its congestion map is written, and the stage then stops,
# because detailed routing does not close an overflowing global route. A level may give fewer
# rip-up rounds (congestion_iterations) where each round takes minutes.
if {![info exists congestion_iterations]} {
  set congestion_iterations 50
}
# A level may have the router weigh wire resistance in layer assignment (grt_resistance_aware), so
# that its long critical nets are lifted to the upper layers.
set route_options {}
if {[info exists grt_resistance_aware] && $grt_resistance_aware} {
  lappend route_options -resistance_aware
}
puts "global_route: routing [llength [get_nets *]] nets"
pin_access
file delete -force $reports/grt_congestion.rpt
global_route -congestion_iterations $congestion_iterations -allow_congestion \
  -congestion_report_file $reports/grt_congestion.rpt -verbose {*}$route_options
if {[file exists $reports/grt_congestion.rpt] && [file size $reports/grt_congestion.rpt] > 0} {
  write_db $out_dir/5_1_grt_overflow.odb
  error "global_route: overflow left after $congestion_iterations rounds, see $reports/grt_congestion.rpt"
}
estimate_parasitics -global_routing
report_checks -path_delay max -scenes SS -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/grt_setup_before_repair.txt
puts "global_route: before repair, setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"

# Repair slew, capacitance and fanout on routed estimates
# A level whose ECO stage repairs on extracted parasitics and then routes every net again may leave
# this to that stage (grt_design_repair 0).
set grt_changed 0
if {![info exists grt_design_repair] || $grt_design_repair} {
  repair_design
  global_route -start_incremental
  legalize
  global_route -end_incremental -congestion_report_file $reports/grt_congestion_design.rpt
  set grt_changed 1
}

# Repair setup, then hold
# A level may repair setup at only the worst share of its failing endpoints (setup_repair_share, in
# percent), where repairing them all would take hours, or leave setup to the ECO stage
# (grt_setup_repair 0).
if {![info exists setup_repair_share]} {
  set setup_repair_share 100
}
estimate_parasitics -global_routing
if {![info exists grt_setup_repair] || $grt_setup_repair} {
  repair_timing -setup -setup_margin 5 -repair_tns $setup_repair_share
  set grt_changed 1
}
# A level may leave hold to the ECO stage too (grt_hold_repair 0), where each hold buffer on the
# routed estimates would cost a pin access update of its own.
if {![info exists grt_hold_repair] || $grt_hold_repair} {
  repair_hold $hold_margin
  set grt_changed 1
}
if {$grt_changed} {
  global_route -start_incremental
  global_connect
  legalize
  global_route -end_incremental -congestion_report_file $reports/grt_congestion_timing.rpt
}
check_placement -verbose

# Check antennas
# ASAP7 has no antenna rules, so this finds nothing, and no diode is inserted.
check_antennas -report_file $reports/grt_antennas.txt

# Report at SS and FF on routed estimates
estimate_parasitics -global_routing
report_checks -path_delay max -scenes SS -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/grt_setup.txt
report_checks -path_delay min -scenes FF -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/grt_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/grt_electrical.txt
report_clock_skew -setup -digits 1 > $reports/grt_skew.txt
report_clock_skew -hold -digits 1 >> $reports/grt_skew.txt
write_summary $reports/grt_summary.txt 5_1_grt

write_db $out_dir/5_1_grt.odb
puts "global_route: wrote $out_dir/5_1_grt.odb"
