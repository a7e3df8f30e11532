# Hand-off constraints of one mode and corner

source flow/platform.tcl
set level $::env(LEVEL)
source flow/config_$level.tcl
set_thread_count $::env(FLOW_THREADS)
set corner $::env(CORNER)
set mode $::env(MODE)
set source_dir $::env(HANDOFF_SOURCE)
set out_dir $::env(HANDOFF_DIR)/$level
file mkdir $out_dir

# Take the pipe's views from the source folder
set extra_lefs [string map [list build/stencil_pipe $source_dir/stencil_pipe] $extra_lefs]
foreach {view_corner path} [array get extra_libs] {
  set extra_libs($view_corner) [string map [list build/stencil_pipe $source_dir/stencil_pipe] $path]
}

# Read the routed block with its parasitics
load_views $corner
read_db $source_dir/$level/6_final.odb
read_spef $source_dir/$level/6_final.spef
puts "handoff_sdc: $level $mode at $corner from $source_dir/$level"

# Read the mode's constraints as sign-off does
# Sign-off reads them on the built tree with its mode, corner and role set. The port budgets then
# name the register nearest the mean clock arrival at this corner, so each corner gets its own file.
set roles {SS slow TT typical FF fast}
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner SIGNOFF_ROLE [dict get $roles $corner]] {
  set ::$name $value
  set ::env($name) $value
}
read_constraints $::env(SDC_FILE)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# Write the constraints as the timer holds them
set sdc $out_dir/${level}_${mode}_$corner.sdc
write_sdc -no_timestamp -digits 6 $sdc
set references [lsort -unique [regexp -all -inline {reference_pin \[get_pins \{[^\}]*\}\]} [exec cat $sdc]]]
puts "handoff_sdc: wrote $sdc, [llength $references] reference pins"
foreach reference $references {
  puts "handoff_sdc:   $reference"
}
