# Stencil pipe floorplan

source flow/platform.tcl
source flow/config_stencil_pipe.tcl
set_thread_count 8
set out_dir $::env(BUILD_DIR)

# Read the netlist
load_views SS
read_verilog $out_dir/1_synth.v
link_design stencil_pipe
read_constraints $::env(SDC_FILE)
puts "floorplan: linked [llength [get_cells *]] instances"

# Measure cells as they will be after the scan swap
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the core
# Width is a whole number of sites and height a whole number of rows.
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set site_width 0.054
set row_height 0.27
set core_width [expr {$site_width * round(sqrt($core_area / $core_aspect) / $site_width)}]
set core_height [expr {$row_height * round($core_area / $core_width / $row_height)}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height]

# Create the die and rows
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# Create routing tracks
source $platform_dir/openRoad/make_tracks.tcl

write_db $out_dir/2_1_init.odb
puts "floorplan: wrote $out_dir/2_1_init.odb"
