# Stencil unit top floorplan

source flow/platform.tcl
source flow/config_zrop.tcl
set_thread_count 8
set out_dir $::env(BUILD_DIR)

# Read the netlist with the pipe abstract
load_views SS
read_verilog $out_dir/1_synth.v
link_design zrop
read_constraints $::env(SDC_FILE)
puts "floorplan: linked [llength [get_cells *]] instances"

# Size the die from the pipe row
# Pipes step on a 0.432 um grid, a common multiple of the site width and the M5 pitch, so that
# their rows and pins line up with the top's.
set db [ord::get_db]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set pipe [$db findMaster stencil_pipe]
set pipe_width [expr {double([$pipe getWidth]) / $dbu}]
set pipe_height [expr {double([$pipe getHeight]) / $dbu}]
set pipe_pitch [expr {0.432 * ceil(($pipe_width + $pipe_channel) / 0.432)}]
set row_width [expr {3 * $pipe_pitch + $pipe_width}]
set site_width 0.054
set row_height 0.27
set core_width [expr {$site_width * ceil(($west_column + $row_width + $east_column) / $site_width)}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set core_height [expr {$row_height * round(($die_width / $die_aspect - 2 * $core_margin_y) / $row_height)}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
set north_strip [expr {$core_height - $south_strip - $pipe_height}]
puts [format "floorplan: pipe %.2f x %.2f um at a %.3f um pitch, die %.2f x %.2f um, north strip %.2f um" \
  $pipe_width $pipe_height $pipe_pitch $die_width $die_height $north_strip]

# Create the die and rows
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# Create routing tracks
source $platform_dir/openRoad/make_tracks.tcl

write_db $out_dir/2_1_init.odb
puts "floorplan: wrote $out_dir/2_1_init.odb"
