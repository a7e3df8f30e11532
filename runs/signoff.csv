name,figure,value
stencil_pipe,bench_latency_cycles,12
stencil_pipe,bench_quads_per_cycle,3.68
stencil_pipe,cell_area_um2,5832.07
stencil_pipe,core_area_um2,19624.3
stencil_pipe,die_area_um2,20491.3
stencil_pipe,excepted_endpoints,4
stencil_pipe,exceptions,2
stencil_pipe,hold_slack_ns,0.004597
stencil_pipe,period_ns,0.909
stencil_pipe,power_mw,54.4149
stencil_pipe,setup_slack_ns,0.000704
stencil_pipe,synth_cells,25922
stencil_pipe,timed_endpoints,41299
stencil_pipe,wire_length_um,310381
