# the resolver slice, hardened once and placed eight times
kind = "block"
kit = "asap7"
cells = 18000

[limits]
ir_drop_pct = 0.5

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[goal]]
figure = "bench_lookups_per_cycle"
min = 1.0

# the outline fixed at RTL freeze: 87.912 um by 112.320 um at 56% placed utilization
[[goal]]
figure = "die_area_um2"
min = 9874.2
max = 9874.3
