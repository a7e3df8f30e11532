# Stencil unit top settings

# Views
# The routed pipe enters as a hard macro, with its abstract and one Liberty view for each corner.
set extra_lefs {build/stencil_pipe/views/stencil_pipe.lef}
set extra_libs(SS) build/stencil_pipe/views/stencil_pipe_SS.lib
set extra_libs(TT) build/stencil_pipe/views/stencil_pipe_TT.lib
set extra_libs(FF) build/stencil_pipe/views/stencil_pipe_FF.lib

# Clock tree
# The pipes' clock pins are taken off the tree builder with the memories' and tapped from the built
# tree where the arrival plus a pipe's own insertion delay meets the top's registers. Left on it,
# they went onto the tree of the clock gates, and the builder balanced their 330 ps of insertion
# with a chain of 14 delay buffers at the head of the register tree, shared with no other branch.
lappend macro_names stencil_pipe

# Leaf balancing
# The tree builder left the top's flops spread from 500 to 750 ps at SS, mostly between the
# subtrees of different clock gates in one area, and hold repair then ran out of buffers on scan
# paths (run r11). Early subtrees are delayed toward the 99th percentile of the sinks' arrivals,
# which put 96% of the sinks within 24 ps in run r12 (470 delay buffers).
set clock_balance_percentile 99

# Synthesis
set clock_period 909
set synth_blackboxes {stencil_pipe}

# Floorplan
# The die is 1.6 times as wide as it is high. Its width is the pipe row (four pipes and their
# channels) with the west column for the port register and distributor and the east column for the
# collector. The pipe row stands on the south strip, and the north strip above it carries the pipe
# buses, the fill and evict engine and both staging buffers. At 48.6 um the west column held half
# of the west port register and distributor, and the rest spread over the north strip above the
# first two pipes (runs r10 and r11). At 86.4 um placement keeps all but 73 of their 7,356 cells in
# it (run r12).
set die_aspect 1.6
set pipe_channel 10.8
set west_column 86.4
set east_column 27.0
set south_strip 23.76
set core_margin_x 1.08
set core_margin_y 2.16
set routing_layers {M2 M7}
set clock_layers {M4 M7}

# Pipe links and pin registers
# Each pipe's link registers are fenced in a band this high above the pipe, and link_up_reg, which
# drives l2_link_up, beside its pin.
set link_band 16.2
set pin_registers {link_up_reg l2_link_up}

# The co_stall register stands halfway along the wire from the co_stall pin to the qi_stall pin,
# just north of the link bands. In the middle of the south strip (runs r13 and r14) it lay 411 um
# from the co_stall pin and 543 um from the qi_stall pin, which sits at the north end of the west
# edge, and the input path missed by 86 ps on a 239 ps wire (run r14).
set middle_register {co_stall_held_reg co_stall qi_stall}

# Staging buffers and L2 pins
# The staging buffers stand 10.8 um apart, room for the evict buffer's pin access and hold band,
# and the L2 pins every 10 M5 tracks (0.48 um) over about 270 um of the north edge, so that they
# do not crowd above the engine.
set engine_gap 10.8
set north_pin_tracks 10

# Macro keep-outs
set macro_halo 1.08
set hold_band 2.16

# Placement
# Repair puts long-wire buffers on the straight line between a net's pins, which can cross a pipe or
# a blocked channel. Legalizing may move them up to 2,000 sites and 500 rows, out to a strip.
set place_density 0.45
set legalize_displacement {2000 500}
set max_fanout 24

# Timing repair
# After the tree, setup is repaired at the worst tenth of the failing endpoints. The clock gates'
# enables and the gated distributor queues fail in their thousands once the tree is built, and
# repairing a fifth of 2,600 of them took 16 minutes.
set setup_repair_share 10

# Global route
# Each rip-up round of the top's global route takes about 90 seconds. Ten rounds left 38 edges over
# at the north-east corner of the west column, where the distributor's buses enter the north strip
# (run r13), so the top takes up to 30. Setup repair on the global
# route had not finished its first pass after 30 minutes (run r12), so the top repairs setup on
# extracted parasitics in the ECO stage.
set congestion_iterations 30
set grt_setup_repair 0

# Layer assignment on the stock cost put the distributor-to-link nets mostly on M2 and M3 (46 and
# 36 ohm/um) rather than M6 and M7 (12 ohm/um), and their wire buffers took 60 to 110 ps each
# (run r20). Weighing resistance took setup before repair on the global route from -413.7 ps to
# -76.8 ps and hold from -103.9 ps to -69.5 ps on the same tree, still with no overflow (run r21).
set grt_resistance_aware 1

# Hold repair on the global route re-routes the new buffer's nets and updates the detailed router's
# pin access after every buffer (FlexPA::updateDirtyInsts under RepairHold::makeHoldDelay, seen in
# a stack of run r19). The partition's 261 endpoints took minutes; the top's 2,147 printed no
# progress line in 10 minutes (r19) and its 5,418 none in 45 (r17). The top repairs hold in the ECO
# stage on extracted parasitics, as it does setup.
set grt_hold_repair 0

# Slew repair on the global route put 1,199 buffers on 562 nets and took setup from -85.1 ps to
# -237.0 ps on the routed estimates (run r22), and it needs an incremental global route after it,
# which at the top has been slow (run r20). The ECO stage repairs slew again on extracted parasitics
# and then routes every net anew, so this repair only served a detailed route that the ECO stage
# tears up. The top leaves all repair after the tree to the ECO stage.
set grt_design_repair 0

# Scan
# Chains 0 to 15 pass through the pipes. The top's own flops take 16 to 19 on clk and 20 on reg_clk.
set scan_chains_clk {16 17 18 19}
set scan_chains_reg_clk {20}
set sync_first_stage \.first_reg$
