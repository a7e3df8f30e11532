include = "signoff/stencil_pipe.limits.toml"
design = "designs/stencil_pipe.json"

[files]
synth = "build/stencil_pipe/1_synth.v"
odb = "build/stencil_pipe/6_final.odb"
gds = "build/stencil_pipe/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/stencil_pipe.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stencil_pipe_shift.sdc"]

# Port budgets chosen for the top
# Every pipe port is registered on both sides, so the pipe and the top each take about half a cycle.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Cache banks
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched by location after global placement"
