# Placement repair and legalization

source flow/platform.tcl
source flow/config_$::env(LEVEL).tcl
set_thread_count 8
set out_dir $::env(BUILD_DIR)
set reports $out_dir/reports
load_stage $out_dir/3_2_chains.odb SS
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]

# Strip synthesis buffers
puts "place: [llength [get_cells *]] instances after global placement"
remove_buffers

# Buffer every port
# Sign-off wants a buffer at each port that switches, and the buffer isolates the pin from the logic.
buffer_ports -inputs -outputs

# Repair slew, capacitance and fanout
# The fanout limit makes repair build trees for scan_en and the reset, which it would otherwise
# buffer as one long chain.
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
puts "place: repairing design"
repair_design

# Repair setup
puts "place: repairing setup"
repair_timing -setup

# Connect supplies of new cells
global_connect

# Legalize
puts "place: detailed placement"
legalize
optimize_mirroring
check_placement -verbose

# Check the grid with every cell
check_power_grid -net VDD
check_power_grid -net VSS

# Report timing at SS
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/place_setup.txt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $reports/place_endpoints.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/place_electrical.txt
report_design_area

# Record the main figures
set summary [open $reports/place_summary.txt w]
puts $summary "wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $summary "tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match *_ASAP7_75t_* $master] && ![string match TAPCELL* $master]} {
    incr cells
    if {[string match *_SL $master]} {
      incr slvt
    }
  }
}
puts $summary "cells $cells"
puts $summary "slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]]"
close $summary
puts "place: [exec cat $reports/place_summary.txt]"

write_db $out_dir/3_place.odb
puts "place: wrote $out_dir/3_place.odb"
