# Stencil unit functional constraints

# Core clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register port clock
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set_clock_uncertainty -setup 120 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Hold scan off in sign-off's functional mode
# The flow reads this file with scan_en free, so that shift paths are repaired too.
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# Drive inputs and load outputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate typical-only memories
# fakeram7_64x256 has only a typical Liberty, so its delays are widened by 10% at every corner.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_64x256]

# Budget ports against the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set port [at_mean_arrival reg_clk]

# Quad input, west edge
set quad_inputs [get_ports {qi_valid* qi_tile_x* qi_tile_y* qi_quad* qi_cov* qi_zpass* qi_back* qi_slot* qi_ref_sel* qi_ref*}]
set_input_delay {*}$core -max 360 $quad_inputs
set_input_delay {*}$core -min 0 $quad_inputs
set_output_delay {*}$core -max 360 [get_ports qi_stall]
set_output_delay {*}$core -min 0 [get_ports qi_stall]

# Coverage output and stall input, east edge
set_output_delay {*}$core -max 410 [get_ports {co_valid* co_cov*}]
set_output_delay {*}$core -min 0 [get_ports {co_valid* co_cov*}]
set_input_delay {*}$core -max 410 [get_ports co_stall]
set_input_delay {*}$core -min 0 [get_ports co_stall]

# L2 credit link, north edge
set link_inputs [get_ports {l2_req_credit l2_rsp_valid l2_rsp_tag* l2_rsp_data*}]
set link_outputs [get_ports {l2_req_valid l2_req_write l2_req_addr* l2_req_tag* l2_req_data* l2_rsp_credit l2_link_up}]
set_input_delay {*}$core -max 500 $link_inputs
set_input_delay {*}$core -min 0 $link_inputs
set_output_delay {*}$core -max 500 $link_outputs
set_output_delay {*}$core -min 0 $link_outputs

# Register port, south edge
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_rdata* reg_ack}]
set_input_delay {*}$port -max 2000 $register_inputs
set_input_delay {*}$port -min 0 $register_inputs
set_output_delay {*}$port -max 2000 $register_outputs
set_output_delay {*}$port -min 0 $register_outputs

# Scan ports
# Chain 20 runs through the register port's flops, so its scan pins are timed on reg_clk. The
# budgets below serve the hold checks, since setup on scan ports is cut further down.
set core_scan_in [get_ports scan_en]
set core_scan_out {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 450 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 200 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$port -max 450 [get_ports {scan_in[20]}]
set_input_delay {*}$port -min 0 [get_ports {scan_in[20]}]
set_output_delay {*}$port -max 200 [get_ports {scan_out[20]}]
set_output_delay {*}$port -min 0 [get_ports {scan_out[20]}]

# Scan ports are shifted at 10 ns only
# scan_in feeds nothing but scan inputs of flops, which scan_en holds off in functional mode. The
# pipe's timing view has no such condition, so setup from scan_in is cut here and kept in shift mode.
# scan_out carries only the last flop of each chain, and nothing reads it in functional mode, so its
# setup check is cut too. Hold stays on every scan port.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]

# Register port crossings
# reg_clk and clk are asynchronous. Every crossing is a two-flop synchronizer or held data that a
# synchronized level qualifies, so each path is bounded to one core cycle and has no hold check.
set_max_delay 909 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# Asynchronous resets
# rst_n and reg_rst_n reach only the asynchronous pins of their reset synchronizers, which release
# on the clock, so each is bounded to one core cycle and has no hold check.
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
