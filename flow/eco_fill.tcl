# Fill and final database after the top's ECO rounds

source flow/platform.tcl
source flow/corners.tcl
source flow/config_$::env(LEVEL).tcl
set out_dir $::env(BUILD_DIR)
set reports $out_dir/reports
load_corner_stage $::env(ECO_ODB) 1
read_spef -corner SS $::env(ECO_SPEF)
read_spef -corner FF $::env(ECO_SPEF)
puts "eco_fill: filling $::env(ECO_ODB)"
report_checks -path_delay max -scenes SS -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/eco_setup_after.txt
report_checks -path_delay min -scenes FF -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/eco_hold_after.txt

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
puts $summary "router_violations $::env(ECO_MARKERS)"
close $summary
puts "eco_fill: wrote $out_dir/6_final.odb, 6_final.def and 6_final.v"
