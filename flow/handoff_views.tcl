# Hand-off timing and physical views

source flow/platform.tcl
set level $::env(LEVEL)
source flow/config_$level.tcl
set_thread_count $::env(FLOW_THREADS)
set corner $::env(CORNER)
set source_dir $::env(HANDOFF_SOURCE)
set out_dir $::env(HANDOFF_DIR)/$level
file mkdir $out_dir

# Take the pipe's views from the source folder
# The top's settings name the pipe's build folder, which a hand-off from a copy must not read.
set extra_lefs [string map [list build/stencil_pipe $source_dir/stencil_pipe] $extra_lefs]
foreach {view_corner path} [array get extra_libs] {
  set extra_libs($view_corner) [string map [list build/stencil_pipe $source_dir/stencil_pipe] $path]
}

# Read the routed block at one corner
# A session with several corners would give the fast view the slow clock-to-output.
load_views $corner
read_db $source_dir/$level/6_final.odb
puts "handoff_views: $level at $corner from $source_dir/$level/6_final.odb"

# Read constraints without the driving cell
# write_timing_model would count the clock port's driver into every arc. The pipe's SDC leaves the
# driver out for an abstract view, but the top's SDC has no such guard, so set_driving_cell is
# skipped while the file is read.
set ::abstract_view 1
set ::clock_tree_built 1
set skipped_drivers 0
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {
  incr ::skipped_drivers
}
read_constraints $::env(SDC_FILE)
rename set_driving_cell {}
rename handoff_set_driving_cell set_driving_cell
puts "handoff_views: read $::env(SDC_FILE), $skipped_drivers set_driving_cell left out"
read_spef $source_dir/$level/6_final.spef

# Write the timing view
write_timing_model -library_name ${level}_$corner $out_dir/${level}_$corner.lib
puts "handoff_views: wrote $out_dir/${level}_$corner.lib"

# Write the physical view once
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
  puts "handoff_views: wrote $out_dir/$level.lef"
}
