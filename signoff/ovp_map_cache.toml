include = "signoff/ovp_map_cache.limits.toml"
design = "designs/ovp_map_cache.json"

[files]
synth = "build/ovp_map_cache/synth/synth.v"
def = "build/ovp_map_cache/final/final.def"
gds = "build/ovp_map_cache/final/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]
