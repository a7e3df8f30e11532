# Global placement

source flow/platform.tcl
source flow/config_$::env(LEVEL).tcl
set_thread_count 8
set out_dir $::env(BUILD_DIR)
load_stage $out_dir/2_floorplan.odb SS
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]

# Place globally, timing driven
puts "global_place: placing [llength [get_cells *]] instances at a density of $place_density"
global_placement -timing_driven -density $place_density

# Connect supplies of new buffers
global_connect

write_db $out_dir/3_1_global.odb
puts "global_place: wrote $out_dir/3_1_global.odb"
