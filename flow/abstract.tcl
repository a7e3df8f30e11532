# Pipe abstract views

source flow/platform.tcl
source flow/config_stencil_pipe.tcl
set_thread_count 8
set corner $::env(CORNER)
set out_dir $::env(BUILD_DIR)/abstract
file mkdir $out_dir

# Read the placed pipe at one corner
load_views $corner
read_db $::env(BUILD_DIR)/3_place.odb
source $platform_dir/setRC.tcl

# Read constraints without the driving cell
# write_timing_model would count the port driver into every arc.
set ::abstract_view 1
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement

# Write the timing view
write_timing_model -library_name stencil_pipe_$corner $out_dir/stencil_pipe_$corner.lib
puts "abstract: wrote $out_dir/stencil_pipe_$corner.lib"

# Write the physical view once
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/stencil_pipe.lef
  puts "abstract: wrote $out_dir/stencil_pipe.lef"
}
