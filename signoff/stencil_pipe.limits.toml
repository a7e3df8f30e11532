# Stencil pipe partition limits

kind = "block"
kit = "asap7"

# ceiling at twice the planned 26,000 cells
cells = 52000

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

# scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# partition share of the 3% static drop
[limits]
ir_drop_pct = 0.5

# partitions route M1 to M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# macro power for IR analysis
[power]
macro_mw.fakeram_256x64 = 3.0

# outline fixed at RTL freeze from 53% utilization of the frozen netlist
[[goal]]
figure = "die_area_um2"
min = 19900
max = 21000
