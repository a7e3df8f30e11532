# Stencil pipe functional constraints

# Core clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan off in sign-off's functional mode
# The flow reads this file with scan_en free, so that shift paths are repaired too.
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# Drive inputs and load outputs
# Abstract views are written without the driving cell, because write_timing_model would add it to every arc.
if {![info exists ::abstract_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate typical-only memories
# fakeram_256x64 has only a typical Liberty, so its delays are widened by 10% at every corner.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# Budget pipe ports against the mean clock arrival
# Every pipe port is a register in the pipe and a register in the top, so each side gets about half
# of the cycle, 450 ps, for its wire across the channel.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Quad bus
set_input_delay {*}$outside -max 450 [get_ports {q_valid q_kind* q_data*}]
set_input_delay {*}$outside -min 0 [get_ports {q_valid q_kind* q_data*}]
set_output_delay {*}$outside -max 450 [get_ports q_credit]
set_output_delay {*}$outside -min 0 [get_ports q_credit]

# Coverage
set_output_delay {*}$outside -max 450 [get_ports {c_valid c_cov*}]
set_output_delay {*}$outside -min 0 [get_ports {c_valid c_cov*}]
set_input_delay {*}$outside -max 450 [get_ports c_credit]
set_input_delay {*}$outside -min 0 [get_ports c_credit]

# Tile requests
set_output_delay {*}$outside -max 450 [get_ports tr_*]
set_output_delay {*}$outside -min 0 [get_ports tr_*]

# Fill data
set_input_delay {*}$outside -max 450 [get_ports {fd_valid fd_index* fd_data*}]
set_input_delay {*}$outside -min 0 [get_ports {fd_valid fd_index* fd_data*}]
set_output_delay {*}$outside -max 450 [get_ports fd_credit]
set_output_delay {*}$outside -min 0 [get_ports fd_credit]

# Evict data
set_output_delay {*}$outside -max 450 [get_ports {ed_valid ed_index* ed_data*}]
set_output_delay {*}$outside -min 0 [get_ports {ed_valid ed_index* ed_data*}]
set_input_delay {*}$outside -max 450 [get_ports ed_credit]
set_input_delay {*}$outside -min 0 [get_ports ed_credit]

# Core reset from a top register
set_input_delay {*}$outside -max 450 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan ports
set_input_delay {*}$outside -max 450 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 450 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Scan outputs are shifted at 10 ns only
# scan_out carries the last flop of a chain and nothing reads it in functional mode, so sign-off's
# functional mode drops its setup check. The shift mode times it at 10 ns, and hold stays in both.
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) eq "func"} {
  set_false_path -setup -to [get_ports scan_out*]
}
