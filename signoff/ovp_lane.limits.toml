# Taiko-OVP lane partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 48000                  # ceiling: twice the lane's estimate of 24,000 cells

[limits]
ir_drop_pct = 0.5              # the partition's share of the 3% static drop per rail; the top has 2.5

[routing]
top_layer = "M6"               # partitions use M1 to M6 only
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 3.0  # full-rate power assumed for each instance-table macro
macro_mw.fakeram_256x128 = 5.0 # full-rate power assumed for the template macro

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

# one lane at one window every eight cycles ('FIGURE mpps N')
[[goal]]
figure = "bench_mpps"
min = 125

# lane outline fixed at RTL freeze from 56% utilization: die 123.282 x 123.390 um (15,211.8 um2); it does not grow, the ECO build included
[[goal]]
figure = "die_area_um2"
max = 15212
