# Stencil unit scan shift constraints

# Shift clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 120 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Hold both resets inactive
# scan_en is left free, so that its paths to the scan enables of flops and clock gates are timed
# here at 10 ns, and the functional paths with them. Its paths to chain 20's flops on reg_clk fall
# under the one-cycle crossing bound below.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports reg_rst_n]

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

# Budget every port for shift
# The register port and scan chain 20 keep their own clock, and the other ports the core clock.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set port [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata* scan_in[20]}]
set register_outputs [get_ports {reg_rdata* reg_ack scan_out[20]}]
set core_inputs [get_ports {qi_valid* qi_tile_x* qi_tile_y* qi_quad* qi_cov* qi_zpass* qi_back* qi_slot* qi_ref_sel* qi_ref* co_stall l2_req_credit l2_rsp_valid l2_rsp_tag* l2_rsp_data* scan_en rst_n reg_rst_n}]
set core_outputs [get_ports {qi_stall co_valid* co_cov* l2_req_valid l2_req_write l2_req_addr* l2_req_tag* l2_req_data* l2_rsp_credit l2_link_up}]
for {set chain 0} {$chain < 20} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$port -max 3000 $register_inputs
set_input_delay {*}$port -min 0 $register_inputs
set_output_delay {*}$port -max 3000 $register_outputs
set_output_delay {*}$port -min 0 $register_outputs

# Register port crossings
# The clocks stay asynchronous in shift. Every crossing is a two-flop synchronizer or held data
# that a synchronized level qualifies, so each path is bounded to one core cycle and has no hold check.
set_max_delay 909 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
