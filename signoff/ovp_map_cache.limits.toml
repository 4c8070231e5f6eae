# Taiko-OVP map-cache partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 38000                  # ceiling: twice the map-cache's estimate of 19,000 cells

[limits]
ir_drop_pct = 0.5              # the partition's share of the 3% static drop per rail; the top has 2.5

[routing]
top_layer = "M6"               # partitions use M1 to M6 only
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 5.0 # full-rate power assumed for each way macro

[timing]
max_delay_ns = 1.0             # longest bound on a crossing or an asynchronous input: one core period

# core clock: 1.0 GHz in function, 100 MHz in scan shift
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# register ring clock: 100 MHz, asynchronous to clk, in both modes
[[timing.clock]]
name = ["ring_clk"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# four lanes' lookups with ring writes at the ring's full rate ('FIGURE mpps N')
[[goal]]
figure = "bench_mpps"
min = 500

# a lane's request pin to its response pin, worst lookup of the workload ('FIGURE lookup_latency_cycles N')
[[goal]]
figure = "bench_lookup_latency_cycles"
max = 9

# map-cache outline fixed at RTL freeze from 56% utilization: die 175.014 x 135.270 um (23,674.1 um2); it does not grow
[[goal]]
figure = "die_area_um2"
max = 23675
