include = "signoff/ovp_lane_fast.limits.toml"
design = "designs/ovp_lane_fast.json"

[files]
synth = "build/ovp_lane_fast/synth/synth.v"
def = "build/ovp_lane_fast/final/final.def"
gds = "build/ovp_lane_fast/final/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/ovp_lane_fast.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/ovp_lane_fast.sdc"]
vars = { SDC_MODE = "shift" }

# partition port budgets: 300 ps inside the lane on every core link
[[timing.port]]
name = ["in_*", "lookup_*", "out_*"]
input_ns = [0.0, 0.609]
output_ns = [0.0, 0.609]

# register ring: 4 ns inside each node, 2 ns on the top's wires
[[timing.port]]
name = ["ring_in_*", "ring_out_*", "ring_node*"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

# scan chains: the top's 4.5 ns in shift and 1.5 ns on its wires
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

# scan chains outside shift: nothing samples them, but they stay timed (100 ps outside the top, 400 ps on its wires)
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# every port: the top's drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# raw resets into their two-flop synchronizers in every level
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "rst_n and ring_rst_n are asynchronous pins; each reaches only ovp_reset_sync chains on clk and ring_clk"

# command handshake toggles
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request_toggle*", "u_ring_node.acknowledge_toggle*"]
reason = "the request toggle (ring_clk to clk) and the acknowledge toggle (clk to ring_clk) each enter an ovp_sync two-flop synchronizer"

# command and staged entry, held on the ring side until the acknowledge
[[crossing]]
scheme = "qualified"
from = ["u_ring_node.command_word*", "u_ring_node.stage_data*"]
reason = "held from the request toggle until the acknowledge returns, and captured on clk only when the synchronized request arrives"

# read data and result, held on the clk side until the ring side copies them
[[crossing]]
scheme = "qualified"
from = ["u_ring_node.read_hold*", "u_ring_node.aborted_hold*", "u_ring_node.error_hold*"]
reason = "loaded on clk before the acknowledge toggles, and copied on ring_clk only after the synchronized acknowledge balances the request"

# scan chains, swapped in and stitched by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and chains are stitched after global placement; the RTL ties scan_out low"

# the late change's drop counter, read across the carry of its low 16 bits in the patched bench
[[goal]]
figure = "bench_drops_counted"
min = 70000
