# Stencil unit top-level limits

kind = "block"
kit = "asap7"

# ceiling at twice the top level's planned 42,000 cells, which include the distributor queues
cells = 84000

# register port crossings and reset inputs
[timing]
max_delay_ns = 0.909

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

# register port clock
[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

# scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "reg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.120]

# quad input, west edge
[[timing.port]]
name = "qi_*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# coverage output and stall input, east edge
[[timing.port]]
name = "co_*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# L2 credit link, north edge
[[timing.port]]
name = "l2_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# register port, south edge
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# top share of the 3% static drop
[limits]
ir_drop_pct = 2.5

# top routes to M7, M8 and M9 carry power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# staging buffer power for IR analysis
[power]
macro_mw.fakeram7_64x256 = 6.0

# sustained workload rate
[[goal]]
figure = "bench_quads_per_cycle"
min = 3.2

# west port register to east port register without contention
[[goal]]
figure = "bench_max_latency_cycles"
max = 12

# outline fixed at RTL freeze: four partitions in one row, channels at most 12 um
[[goal]]
figure = "die_area_um2"
max = 175000

# long east-west at about 1.6:1
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.55
max = 1.65
