# Stencil pipe settings

# Views
set extra_lefs {}

# Synthesis
set clock_period 909
set synth_blackboxes {}

# Floorplan
# Utilization counts cells, with every flop at its scan size, and macros over the core. The core keeps
# the plan's 90 by 205 um proportion, so that the four banks stand in two columns of four macros with
# the queue and tag logic north of them. The margin below and above the core is 2.16 um, a common
# multiple of the row height and the M4 pitch, so that macros on that grid have their pins on tracks.
set core_utilization 0.53
set core_aspect 2.278
set core_margin_x 1.08
set core_margin_y 2.16
set routing_layers {M2 M6}
set clock_layers {M4 M6}

# Macro keep-outs
# Rows stop 1.08 um from every macro edge. On the pin edge a further 2.16 um band is kept free of
# global placement for the hold buffers of the 74 fakeram inputs, about five BUFx2 each.
set macro_halo 1.08
set hold_band 2.16

# Placement
set place_density 0.60
set max_fanout 24

# Scan
# Four chains on the core clock, stitched after global placement.
set scan_chains_clk {0 1 2 3}
