include = ["signoff/zrop.limits.toml", "signoff/zrop_bumps.toml"]
design = "designs/zrop.json"

[vars]
pipe = "build/stencil_pipe"

[files]
synth = "build/zrop/1_synth.v"
odb = "build/zrop/6_final.odb"
gds = "build/zrop/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/zrop.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zrop_shift.sdc"]

# Scan, clock and reset ports in functional mode
# The specification budgets only the four interfaces. Scan inputs keep half a core cycle outside,
# and scan outputs 200 ps. In the functional mode the SDC cuts setup to and from the scan ports,
# because nothing reads scan_out and scan_en holds every scan input off, so these budgets serve the
# hold checks there. The shift mode times every scan port, scan_en included, at 10 ns. Every input is driven as the
# others are.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.200]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Register port bits above the widest field
[[allow]]
what = "constant_output"
names = ["reg_rdata[24]", "reg_rdata[25]", "reg_rdata[26]", "reg_rdata[27]", "reg_rdata[28]", "reg_rdata[29]", "reg_rdata[30]", "reg_rdata[31]"]
reason = "no register has a field above bit 23, and unused bits read 0"

[[allow]]
what = "unread_input"
names = ["reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has a field above bit 23, and unused bits are ignored on writes"

# Macros
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "stencil_pipe"
lef = "$pipe/views/stencil_pipe.lef"
gds = "$pipe/6_final.gds"
lib = { slow = "$pipe/views/stencil_pipe_SS.lib", typical = "$pipe/views/stencil_pipe_TT.lib", fast = "$pipe/views/stencil_pipe_FF.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the top chains are stitched by location after global placement"

# Reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously at its own synchronizer and released on that synchronizer's clock"

[[crossing]]
scheme = "static"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "the shift mode holds both resets inactive"

# Scan inputs into the pipes
# The functional SDC cuts setup from scan_in, which makes it asynchronous in that mode.
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_pipe*.scan_in"]
modes = ["func"]
reason = "scan_in reaches only scan inputs, which scan_en holds off in the functional mode, and shifts only in the shift mode"

# Register port request
[[crossing]]
scheme = "synchroniser"
from = ["request_reg"]
reason = "the request level enters the core clock domain through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["request_phase_reg", "held_write_reg", "held_addr*", "held_wdata*"]
reason = "held stable from before the request level rises until the done level returns, and copied by the core only after the synchronized request"

# Register port done, busy and ready
[[crossing]]
scheme = "synchroniser"
from = ["core_done_reg", "core_busy_reg", "core_ready_reg"]
reason = "each core level enters the register clock domain through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["core_done_phase_reg", "core_rdata*"]
reason = "held stable while the done level is high, and read by the register port only after the synchronized done"
