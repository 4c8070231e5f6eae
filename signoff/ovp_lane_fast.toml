include = "signoff/ovp_lane_fast.limits.toml"
design = "designs/ovp_lane_fast.json"

# The grade's function is the lane with the late change, so its sources are the patched ones that make eco-src
# writes. Its layout, constraints and views are not built yet.

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]
