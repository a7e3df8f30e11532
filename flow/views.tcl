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

# Write the mean clock arrival of the registers
# The top pads its pipe clock pins to this figure. The view's max_clock_tree_path is the latest
# register, 51 ps past the mean at SS in run r28, and pads aimed at it left every pipe's registers
# 47 to 77 ps before the top's (run r27).
set mean [mean_clock_arrival clk]
set clock_file [open $out_dir/stencil_pipe_$corner.clock w]
puts $clock_file [format "clk mean_register_arrival %.2f" $mean]
close $clock_file
puts [format "views: registers' mean clock arrival at %s %.2f ps" $corner $mean]

# Write the physical view once
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/stencil_pipe.lef
  puts "views: wrote $out_dir/stencil_pipe.lef"
}
