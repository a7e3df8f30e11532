# Pipe hand-off views

source flow/platform.tcl
source flow/config_stencil_pipe.tcl
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
set corner $::env(CORNER)
set out_dir $::env(BUILD_DIR)/views
file mkdir $out_dir

# Read the routed pipe at one corner
load_views $corner
read_db $::env(BUILD_DIR)/6_final.odb

# Read constraints without the driving cell
# write_timing_model would count the port driver into every arc.
set ::abstract_view 1
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
read_spef $::env(BUILD_DIR)/6_final.spef

# Write the timing view
write_timing_model -library_name stencil_pipe_$corner $out_dir/stencil_pipe_$corner.lib
puts "views: wrote $out_dir/stencil_pipe_$corner.lib"

# Write the physical view once
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/stencil_pipe.lef
  puts "views: wrote $out_dir/stencil_pipe.lef"
}
