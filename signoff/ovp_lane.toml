include = "signoff/ovp_lane.limits.toml"
design = "designs/ovp_lane.json"

[files]
synth = "build/ovp_lane/synth/synth.v"
def = "build/ovp_lane/final/final.def"
gds = "build/ovp_lane/final/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]
