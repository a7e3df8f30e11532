# Stencil pipe taps and power grid

source flow/platform.tcl
source flow/config_stencil_pipe.tcl
set_thread_count 8
set out_dir $::env(BUILD_DIR)
load_views SS
read_db $out_dir/2_3_scan.odb

# Insert taps and end caps
# Rows stop one halo short of every macro, and taps stand every 25 um for the 30 um well rule.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Build the core grid
# Rails on M1 and M2 under every row, M5 and M6 straps at 5.4 um, and the supply pins on M6.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Build the memory grid
# The macros' supply pins are M4 bars across their whole width, so M5 straps cross every macro
# and join the M6 straps above it.
define_pdn_grid -name memory -macro -cells fakeram_256x64 -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid memory -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid memory -layers {M4 M5}
add_pdn_connect -grid memory -layers {M5 M6}

pdngen

# Check the grid
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out_dir/2_floorplan.odb
puts "pdn: wrote $out_dir/2_floorplan.odb"
