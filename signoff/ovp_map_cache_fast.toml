include = "signoff/ovp_map_cache_fast.limits.toml"
design = "designs/ovp_map_cache_fast.json"

# The grade's map-cache runs the released sources at 0.909 ns. Its layout, constraints and views are not built yet.

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]
