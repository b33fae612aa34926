include = "signoff/nls.limits.toml"
design = "design.json"

[files]
synth = "build/nls/synth.v"
def = "build/nls/final.def"
gds = "build/nls/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]
