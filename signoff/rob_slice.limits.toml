# rob_slice: one slot slice of the reorder buffer, hardened and placed eight times

kind = "block"
kit = "asap7"
cells = 37000

[timing]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 6.0

# outline at RTL freeze: 122.256 x 41.040 um core at 62% utilization, 124.416 x 43.200 um die
[[goal]]
figure = "die_area_um2"
max = 5375

# power at the bench's workload, at least 8% under that of release 1.0 (24.8 mW)
[[goal]]
figure = "power_mw"
max = 22.8
