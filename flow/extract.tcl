# Routed parasitics

source flow/platform.tcl
source flow/corners.tcl
source flow/config_$::env(LEVEL).tcl
set odb $::env(EXTRACT_ODB)
set spef $::env(EXTRACT_SPEF)

# Extract in a session of its own
# Extraction drops the router's patches from the database in memory, so the stage that called
# this one keeps its own copy and reads only the SPEF.
read_db $odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
puts "extract: wrote $spef"
