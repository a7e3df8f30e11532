# Final reports

source flow/platform.tcl
source flow/corners.tcl
source flow/config_$::env(LEVEL).tcl
set out_dir $::env(BUILD_DIR)
set reports $out_dir/reports
load_corner_stage $out_dir/6_final.odb 1
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]

# Extract the routed parasitics
# ASAP7 has one set of extraction rules, so both corners read the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/6_final.spef
read_spef -corner SS $out_dir/6_final.spef
read_spef -corner FF $out_dir/6_final.spef
report_parasitic_annotation -report_unannotated > $reports/final_annotation.txt
puts "final: wrote $out_dir/6_final.spef"

# Report setup at SS and hold at FF
report_checks -path_delay max -scenes SS -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/final_setup.txt
report_checks -path_delay min -scenes FF -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/final_hold.txt
report_checks -path_delay max -scenes SS -group_path_count 200 -format end -digits 1 > $reports/final_setup_endpoints.txt
report_checks -path_delay min -scenes FF -group_path_count 200 -format end -digits 1 > $reports/final_hold_endpoints.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/final_electrical.txt

# Report the clock tree
report_clock_skew -setup -digits 1 > $reports/final_skew.txt
report_clock_skew -hold -digits 1 >> $reports/final_skew.txt
report_clock_groups $reports/final_latency.txt

# Measure the routed wire length
set block [ord::get_db_block]
report_wire_length -net * -detailed_route -summary
report_wire_length -net * -detailed_route -file $reports/final_wire_length.txt
set wire_length 0.0
foreach line [split [exec cat $reports/final_wire_length.txt] \n] {
  if {[regexp {^drt: \S+ ([0-9.]+)} $line -> length]} {
    set wire_length [expr {$wire_length + $length}]
  }
}
report_design_area

# Record the main figures
write_summary $reports/final_summary.txt 6_final
set summary [open $reports/final_summary.txt a]
puts $summary "wire_length_um [format %.0f $wire_length]"
if {![regexp {router_violations (\d+)} [exec cat $reports/eco_summary.txt] -> markers]} {
  error "final: no router count in $reports/eco_summary.txt"
}
puts $summary "router_violations $markers"
close $summary
puts "final: [join [split [string trim [exec cat $reports/final_summary.txt]] \n] {, }]"
