include = ["signoff/taiko_ovp_fast.limits.toml", "signoff/taiko_ovp_fast_bumps.toml"]
design = "designs/taiko_ovp_fast.json"

# Folder of the partitions' views: abstract for the finished layouts, abstract_place for CI's early run
[vars]
views = "abstract"

[files]
synth = "build/taiko_ovp_fast/synth/synth.v"
def = "build/taiko_ovp_fast/final/final.def"
gds = "build/taiko_ovp_fast/final/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "ovp_lane"
lef = "build/ovp_lane_fast/$views/ovp_lane.lef"
gds = "build/ovp_lane_fast/final/final.gds"
lib = { slow = "build/ovp_lane_fast/$views/ovp_lane_SS.lib", typical = "build/ovp_lane_fast/$views/ovp_lane_TT.lib", fast = "build/ovp_lane_fast/$views/ovp_lane_FF.lib" }
report = "build/signoff/ovp_lane_fast/report.json"

[[macro]]
name = "ovp_map_cache"
lef = "build/ovp_map_cache_fast/$views/ovp_map_cache.lef"
gds = "build/ovp_map_cache_fast/final/final.gds"
lib = { slow = "build/ovp_map_cache_fast/$views/ovp_map_cache_SS.lib", typical = "build/ovp_map_cache_fast/$views/ovp_map_cache_TT.lib", fast = "build/ovp_map_cache_fast/$views/ovp_map_cache_FF.lib" }
report = "build/signoff/ovp_map_cache_fast/report.json"

[[mode]]
name = "func"
sdc = ["constraints/taiko_ovp_fast.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/taiko_ovp_fast.sdc"]
vars = { SDC_MODE = "shift" }

# header ports in shift: the functional budgets, which the 10 ns clock meets with room
[[timing.port]]
name = ["in_*", "out_*"]
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]

# scan chains outside shift: nothing samples them, but they stay timed
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# raw resets into their two-flop synchronizers in every level
# raw resets into the partitions, which synchronize them themselves
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_lane*.rst_n", "u_lane*.ring_rst_n", "u_map_cache.rst_n", "u_map_cache.ring_rst_n"]
modes = ["func"]
reason = "each partition takes the raw resets into its own two-flop synchronizers, which its own crossings check proves"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "rst_n and ring_rst_n are asynchronous pins; each reaches only ovp_reset_sync chains on clk and ring_clk"

# command handshake toggles
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.u_ring_node.request_toggle*", "u_registers.u_ring_node.acknowledge_toggle*"]
reason = "the request toggle (ring_clk to clk) and the acknowledge toggle (clk to ring_clk) each enter an ovp_sync two-flop synchronizer"

# command, held on the ring side until the acknowledge
# The top's node has no tables, so its staged word never crosses.
[[crossing]]
scheme = "qualified"
from = ["u_registers.u_ring_node.command_word*"]
reason = "held from the request toggle until the acknowledge returns, and captured on clk only when the synchronized request arrives"

# read data and result, held on the clk side until the ring side copies them
[[crossing]]
scheme = "qualified"
from = ["u_registers.u_ring_node.read_hold*", "u_registers.u_ring_node.aborted_hold*", "u_registers.u_ring_node.error_hold*"]
reason = "loaded on clk before the acknowledge toggles, and copied on ring_clk only after the synchronized acknowledge balances the request"

# scan chains, swapped in and stitched by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and chains are stitched after global placement; the RTL ties scan_out low"
