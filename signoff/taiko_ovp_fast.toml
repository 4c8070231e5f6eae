include = "signoff/taiko_ovp_fast.limits.toml"
design = "designs/taiko_ovp_fast.json"

# The grade's top runs the sources with the late change at 0.909 ns. Its layout, constraints, bumps and the
# partitions' views are not built yet.

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]
