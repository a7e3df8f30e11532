# Stencil unit top settings

# Views
# The placed pipe enters as a hard macro, with its abstract and one Liberty view for each corner.
set extra_lefs {build/stencil_pipe/abstract/stencil_pipe.lef}
set extra_libs(SS) build/stencil_pipe/abstract/stencil_pipe_SS.lib
set extra_libs(TT) build/stencil_pipe/abstract/stencil_pipe_TT.lib
set extra_libs(FF) build/stencil_pipe/abstract/stencil_pipe_FF.lib

# Synthesis
set clock_period 909
set synth_blackboxes {stencil_pipe}

# Floorplan
# The die is 1.6 times as wide as it is high. Its width is the pipe row (four pipes and their
# channels) with the west column for the port register and distributor and the east column for the
# collector. The pipe row stands on the south strip, and the north strip above it carries the pipe
# buses, the fill and evict engine and both staging buffers.
set die_aspect 1.6
set pipe_channel 10.8
set west_column 48.6
set east_column 27.0
set south_strip 23.76
set engine_gap 21.6
set middle_register co_stall_held_reg
set core_margin_x 1.08
set core_margin_y 2.16
set routing_layers {M2 M7}
set clock_layers {M4 M7}

# Macro keep-outs
set macro_halo 1.08
set hold_band 2.16

# Placement
set place_density 0.45
set max_fanout 24

# Scan
# Chains 0 to 15 pass through the pipes. The top's own flops take 16 to 19 on clk and 20 on reg_clk.
set scan_chains_clk {16 17 18 19}
set scan_chains_reg_clk {20}
set sync_first_stage \.first_reg$
