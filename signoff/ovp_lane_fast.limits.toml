# Taiko-OVP lane partition, 1.1 GHz grade: the specification's limits
kind = "block"
kit = "asap7"
cells = 48000                  # ceiling: twice the lane's estimate of 24,000 cells

[limits]
ir_drop_pct = 0.5              # the partition's share of the 3% static drop per rail; the top has 2.5

[routing]
top_layer = "M6"               # partitions use M1 to M6 only
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 3.3  # full-rate power of each instance-table macro: 3 mW at 1.0 GHz, scaled to 1.1 GHz
macro_mw.fakeram_256x128 = 5.5 # full-rate power of the template macro: 5 mW at 1.0 GHz, scaled to 1.1 GHz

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

# one lane at one window every eight cycles of 0.909 ns ('FIGURE mpps N')
[[goal]]
figure = "bench_mpps"
min = 137.5

# the same rate of accepted windows in a mixed stream with drops ('FIGURE drop_stream_mpps N')
[[goal]]
figure = "bench_drop_stream_mpps"
min = 137.5

# the released lane outline: die 123.282 x 123.390 um (15,211.8 um2); it does not grow
[[goal]]
figure = "die_area_um2"
max = 15212
