# Taiko-OVP top level, 1.1 GHz grade: the specification's limits
kind = "block"
kit = "asap7"
cells = 20000                  # ceiling: twice the top's own estimate of 10,000 cells

[limits]
ir_drop_pct = 2.5              # the top's share of the 3% static drop per rail; each partition has 0.5

[routing]
top_layer = "M7"               # signal and clock nets on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power only

[timing]
max_delay_ns = 0.909           # longest bound on a crossing or an asynchronous input: one core period

# core clock: 1.1 GHz in function, 100 MHz in scan shift
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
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

# header ingress (west edge) and rewritten-header egress (east edge): the released absolute delays
[[timing.port]]
name = ["in_*", "out_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]

# register ring (north edge), on ring_clk in both modes
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# scan chains in shift mode, at the ring's 100 MHz budget
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# every port: driver and load
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# sustained workload: four lanes at 137.5 Mpps each at 0.909 ns ('FIGURE mpps N')
[[goal]]
figure = "bench_mpps"
min = 550

# first beat in to first beat out, worst window of the workload ('FIGURE latency_cycles N')
[[goal]]
figure = "bench_latency_cycles"
max = 32

# the 9-cycle bound from a lane's request pin to its response pin sits inside the top, where no bench of the top
# can observe it: the map-cache's limits hold its own pins to 9, and make check-lane-lookup holds the lanes' pins

# the released top die: 256.338 x 402.030 um (103,055.6 um2); it does not grow
[[goal]]
figure = "die_area_um2"
max = 103056
