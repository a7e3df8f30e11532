# Detailed route

source flow/platform.tcl
source flow/corners.tcl
source flow/config_$::env(LEVEL).tcl
set out_dir $::env(BUILD_DIR)
set reports $out_dir/reports
load_corner_stage $out_dir/5_1_grt.odb 1
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
if {![grt::have_routes]} {
  error "detail_route: $out_dir/5_1_grt.odb holds no global route"
}

# Route
puts "detail_route: routing on $flow_threads threads"
detailed_route \
  -output_drc $reports/route_drc.rpt \
  -drc_report_iter_step 10 \
  -droute_end_iter 64 \
  -verbose 1

# Count what the router left
set markers [drt::detailed_route_num_drvs]
puts "detail_route: $markers violations left"

# Check antennas
# ASAP7 has no antenna rules, so this finds nothing.
check_antennas -report_file $reports/route_antennas.txt

# Write the database and DEF before any extraction
# Extraction drops the router's patches, which sign-off then misses.
write_db $out_dir/5_2_route.odb
write_def $out_dir/5_2_route.def
puts "detail_route: wrote $out_dir/5_2_route.odb and 5_2_route.def"

# Report on routed wire estimates
estimate_parasitics -global_routing
report_design_area
write_summary $reports/route_summary.txt 5_2_route
set summary [open $reports/route_summary.txt a]
puts $summary "router_violations $markers"
close $summary
