include = "signoff/stencil_pipe.limits.toml"
design = "designs/stencil_pipe.json"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]
