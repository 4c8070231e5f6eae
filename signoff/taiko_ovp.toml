include = "signoff/taiko_ovp.limits.toml"
design = "design.json"

[files]
synth = "build/taiko_ovp/synth/synth.v"
def = "build/taiko_ovp/final/final.def"
gds = "build/taiko_ovp/final/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]
